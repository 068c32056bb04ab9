# ----------------------------------------------------------------------------
# dpd_top_func.sdc : dpd_top functional mode constraints
# ----------------------------------------------------------------------------
# Units: ps, fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Every value below that follows from the clock is derived from this one
# period: 1966.08 MHz, four times 491.52 MS/s.
set core_period 508.626
set cfg_period  [expr {2 * $core_period}]

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg comes from the chip divider on the same PLL. Its rising edges
# coincide with every other clk_core rising edge, so paths between the two
# domains are timed as single-cycle paths of clk_core.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]

# Forwarded lane clocks
# fwd_clk[k] is the lane's clk_core leaf through one inverter cell. Each is
# generated on its output port from the clk_core source, so that lane data is
# timed against the clock as it leaves the pin.
foreach lane {0 1 2 3} {
    create_generated_clock -name fwd_clk_$lane -source [get_ports clk_core] \
        -divide_by 1 -invert [get_ports "fwd_clk\[$lane\]"]
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Domain crossing skew
# The chip holds the skew between the clk_core and clk_cfg pins within 20 ps.
# That skew is added to every path between the two domains, both ways.
foreach {launch capture} {clk_core clk_cfg  clk_cfg clk_core} {
    set_clock_uncertainty -setup 40 -from $launch -to $capture
    set_clock_uncertainty -hold  28 -from $launch -to $capture
}

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# The chip holds scan_en low in functional mode, so every scan flop captures
# D and every clock gate follows its functional enable. The layout flow sets
# scan_enable_free and leaves the pin open instead, so that the paths from
# one scan flop to the next get hold repair along with the functional ones.
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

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
# fakeram_256x64 has a typical view only, so each corner scales it by the
# kit's flop ratio to typical with 10% more on the pessimistic side. The
# flops' ratio is 1.37 to 1.52 at SS and 0.70 to 0.77 at FF. At the slow
# corner the late delay and the checks take 1.67 and the early delay 0.90.
# At the fast corner the early delay takes 0.63, and the late delay and the
# checks 1.10, as at typical. The layout flow times the slow and the fast
# corner in one session without a corner role, so there the early delay
# takes the fast scale, the late delay and the setup check the slow one, and
# the hold check 1.10.
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role layout
}
set sram_late  [expr {$corner_role in {slow layout} ? 1.67 : 1.10}]
set sram_early [expr {$corner_role in {fast layout} ? 0.63 : 0.90}]
set sram_hold  [expr {$corner_role eq "slow" ? 1.67 : 1.10}]
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early $sram_early -cell_delay $sram_cells
set_timing_derate -late  $sram_late  -cell_delay $sram_cells
set_timing_derate -early $sram_hold  -cell_check $sram_cells
set_timing_derate -late  $sram_late  -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Capture buffer read
# ----------------------------------------------------------------------------
# Two-cycle path from a capture macro's read access into the read register.
# select_data_q loads at the second clk_core edge after the edge that clocks
# the macro. The macro holds rd_out until its next chip enable, and the half
# and macro selects hold from the accepted read to the next one, so every
# start point of the path keeps its value for both cycles. The RTL assertion
# read_multicycle_check in dpd_capture checks this in every testbench run.
# The exception ends at the register's data pins, so that its load enable
# from the valid chain stays a one-cycle path.
set capture_read_starts [get_pins {u_capture.g_macro*.u_sram.u_macro/clk
                                   u_capture.read_half_q*/CLK
                                   u_capture.read_macro_q*/CLK}]
set capture_read_ends   [get_pins {u_capture.select_data_q*/D}]
set_multicycle_path 2 -setup -from $capture_read_starts -to $capture_read_ends
set_multicycle_path 1 -hold  -from $capture_read_starts -to $capture_read_ends

# ----------------------------------------------------------------------------
# West edge samples
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival clk_core]
set sample_inputs  [get_ports {in_data[*] in_valid in_frame}]
set_input_delay {*}$core_reference -max 300 $sample_inputs
set_input_delay {*}$core_reference -min 0   $sample_inputs

# ----------------------------------------------------------------------------
# North edge AXI4-Lite
# ----------------------------------------------------------------------------
set cfg_reference [at_mean_arrival clk_cfg]
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$cfg_reference -max 650 $axi_inputs
set_input_delay  {*}$cfg_reference -min 0   $axi_inputs
set_output_delay {*}$cfg_reference -max 650 $axi_outputs
set_output_delay {*}$cfg_reference -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# East edge DAC lanes
# ----------------------------------------------------------------------------
# Lane k is dac_data[8k+7:8k] and dac_frame[k]. Its data leaves on the
# clk_core edge that is the falling edge of fwd_clk[k] and must switch within
# 30 ps of that edge at the pins, so the output delays are taken against the
# falling edge of the lane clock. The window compares two branches below one
# leaf of the tree, so it is applied once the tree is built, and timed one
# corner at a time.
set lane_ports [get_ports {dac_data[*] dac_frame[*]}]
if {!$tree_built || $corner_role eq "layout"} {
    # Lane ports before the tree and in the layout flow
    # With ideal clocks the window means nothing, and a session of several
    # corners mixes them in the latency of the lane clocks. The ports are
    # then held to 130 ps from the mean clk_core arrival to the pin, which
    # keeps the path from each lane register short. Hold at the pins belongs
    # to the window, so the early side of the bound is left 100 ps open.
    set_output_delay {*}$core_reference -max [expr {$core_period - 150}] $lane_ports
    set_output_delay {*}$core_reference -min 100     $lane_ports
} else {
    foreach lane {0 1 2 3} {
        set lane_names [list "dac_frame\[$lane\]"]
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend lane_names "dac_data\[[expr {8 * $lane + $bit}]\]"
        }
        set lane_ports [get_ports $lane_names]
        set_output_delay -clock fwd_clk_$lane -clock_fall -max -30 $lane_ports
        set_output_delay -clock fwd_clk_$lane -clock_fall -min 30  $lane_ports

        # Same-edge setup check. Data and lane clock leave on one edge, so
        # setup is checked against that edge instead of the next one. The
        # lane table (scripts/lane_table.tcl) measures data minus clock at
        # every lane pin from the arrivals alone, at SS and FF, and stands as
        # the check of both exceptions.
        set_multicycle_path 0 -setup -to $lane_ports

        # Same-edge hold check. Hold is moved onto that edge as well, so the
        # two checks bound data minus clock at the pin from both sides.
        set_multicycle_path -1 -hold -to $lane_ports
    }
}

# ----------------------------------------------------------------------------
# South edge scan ports
# ----------------------------------------------------------------------------
if {!$scan_enable_free} {
    # Unused scan inputs
    # scan_in only matters while scan_en is high, but the chain heads keep
    # their SI checks with it low. The pins carry no clock in this mode, so
    # they are bounded like an asynchronous input, to one clk_core period.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]

    # No hold check on scan_in, whose value the scan flops ignore in this mode.
    set_false_path -hold -from [get_ports {scan_in[*]}]

    # scan_out is gated by scan_en and is constant in this mode.
} else {
    # Scan ports in the layout flow
    # With scan_en open the scan ports carry the shift paths. They are timed
    # against clk_core at its mean arrival, as the tester's are against
    # scan_clk, so that the chain heads get hold repair.
    set scan_inputs  [get_ports {scan_in[*] scan_en}]
    set scan_outputs [get_ports {scan_out[*]}]
    set_input_delay  {*}$core_reference -max 0 $scan_inputs
    set_input_delay  {*}$core_reference -min 0 $scan_inputs
    set_output_delay {*}$core_reference -max 0 $scan_outputs
    set_output_delay {*}$core_reference -min 0 $scan_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Asynchronous core reset pin. It reaches only the first stage of its
# two-stage synchronizer, so the path is bounded to one clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]

# Asynchronous configuration reset pin. It reaches only the first stage of
# its two-stage synchronizer, so the path is bounded to one clk_cfg period.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]

if {!$scan_enable_free} {
    # No hold check on the asynchronous core reset pin, since the
    # synchronizer resolves a change in any cycle.
    set_false_path -hold -from [get_ports core_rst_n]

    # No hold check on the asynchronous configuration reset pin, since the
    # synchronizer resolves a change in any cycle.
    set_false_path -hold -from [get_ports cfg_rst_n]
} else {
    # Reset pins in the layout flow
    # In scan shift the tester drives the reset pins, and the synchronizer's
    # first stage keeps its hold check. The flow times that check against
    # the pin's own clock, so that it gets hold repair.
    set_input_delay {*}$core_reference -max 0 [get_ports core_rst_n]
    set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
    set_input_delay {*}$cfg_reference  -max 0 [get_ports cfg_rst_n]
    set_input_delay {*}$cfg_reference  -min 0 [get_ports cfg_rst_n]
}
