# ----------------------------------------------------------------------------
# dpd_top_shift.sdc : dpd_top scan shift constraints
# ----------------------------------------------------------------------------
# Units: ps, fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In scan shift the chip drives the tester clock onto both clock pins, so one
# clock stands on both ports and the two domains shift as one.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_cfg}]

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# The tester holds scan_en high for the whole shift, so every scan flop takes
# SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# Typical-only SRAM view
# fakeram_256x64 has a typical view only, scaled as in the functional
# constraints: 1.67 at the slow corner on its late delay and checks, 0.63 on
# its early delay at the fast corner, 0.90 on the early delay elsewhere, and
# 1.10 on the other delays and checks.
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role slow
}
set sram_scale [expr {$corner_role eq "slow" ? 1.67 : 1.10}]
set sram_early [expr {$corner_role eq "fast" ? 0.63 : 0.90}]
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early $sram_early -cell_delay $sram_cells
set_timing_derate -late  $sram_scale -cell_delay $sram_cells
set_timing_derate -early $sram_scale -cell_check $sram_cells
set_timing_derate -late  $sram_scale -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------
# The tester drives and strobes every port on scan_clk, the resets included.
# fwd_clk[3:0] carry the inverted scan_clk here and are strobed as data.
source /opt/signoff/sdc.tcl

set scan_reference [at_mean_arrival scan_clk]
set tester_inputs  [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set_input_delay  {*}$scan_reference -max 3000 $tester_inputs
set_input_delay  {*}$scan_reference -min 0    $tester_inputs
set_output_delay {*}$scan_reference -max 3000 $tester_outputs
set_output_delay {*}$scan_reference -min 0    $tester_outputs
