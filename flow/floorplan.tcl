# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macro rows, pins, tracks and taps
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Flops are counted at the area of the scan flop that replaces them.
set twins [dict create {*}$::env(SCAN_SWAP_MAP)]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[dict exists $twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
puts "floorplan: cell area [format %.1f $cell_area] um2 with scan flops,\
      macro area [format %.1f $macro_area] um2"
if {$::env(FLOOR_CELL_AREA) ne "measured"} {
    set cell_area $::env(FLOOR_CELL_AREA)
    puts "floorplan: outline sized for a cell area of $cell_area um2"
}

# The core height is a whole number of 2.16 um steps, which are both rows
# and M4 tracks, so that flush macros keep their pins on track.
set aspect $::env(CORE_ASPECT)
set step   $::env(CORE_GRID_Y)
if {$::env(CORE_HEIGHT) ne ""} {
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
    set core_height [expr {round(sqrt($core_area / $aspect) / $step) * $step}]
}
set core_width [expr {$aspect * $core_height}]
set margin_y   $::env(CORE_MARGIN_Y)
set margin_x   [expr {$aspect * $margin_y}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] \
                    [expr {$margin_y + $core_height}]] \
    -site      $::env(PLACE_SITE)
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set core     [$block getCoreArea]
set core_lx  [microns [$core xMin]]
set core_ly  [microns [$core yMin]]
set core_ux  [microns [$core xMax]]
set core_uy  [microns [$core yMax]]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um,\
      core [format %.3f $core_width] x [format %.3f $core_height] um,\
      [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% used"

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        lappend macros $inst
    }
}

proc macros_named {macros pattern count} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $count macros expected for $pattern, [llength $found] found"
    }
    lmap name [lsort -dictionary [lmap inst $found {$inst getName}]] {$::block findInst $name}
}

# In index order the first eight capture macros hold the input buffer and the
# last eight the output buffer.
set capture        [macros_named $macros $::env(MACRO_CAPTURE) 16]
set input_capture  [lrange $capture 0 7]
set output_capture [lrange $capture 8 15]
set coef_banks     [macros_named $macros $::env(MACRO_COEF_BANK) 2]

set sample       [lindex $macros 0]
set macro_width  [microns [[$sample getMaster] getWidth]]
set macro_height [microns [[$sample getMaster] getHeight]]

# Positions are counted in whole sites from the nearer core edge. A macro's
# slot holds its width and the least gap between two back-to-back macros,
# whose obstructions count as wide metal, rounded up to whole sites.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set slot       [expr {ceil(($macro_width + $::env(MACRO_GAP)) / $site_width - 1e-6)}]
set channel    [expr {round($::env(MACRO_CHANNEL) / $site_width)}]
set core_sites [expr {round(($core_ux - $core_lx) / $site_width)}]

# The macro's pins lie on its west edge, so MY turns them east. In each row
# the capture macros pair off across a pin channel (MY west of it, R0 east of
# it) and stand back to back between pairs. The bank sits at the centre with
# its pins to the west.
set west_sites [list 0 [expr {$slot + $channel}] [expr {2 * $slot + $channel}] \
                    [expr {3 * $slot + 2 * $channel}]]
set east_sites [lmap sites [lreverse $west_sites] {expr {$core_sites - $slot - $sites}}]
set bank_site  [expr {round(($core_sites - $slot) / 2.0)}]
set slots [concat [lmap sites $west_sites orientation {MY R0 MY R0} {list $sites $orientation}] \
                  [list [list $bank_site R0]] \
                  [lmap sites $east_sites orientation {MY R0 MY R0} {list $sites $orientation}]]

set centre_gap [expr {($bank_site - [lindex $west_sites 3] - $slot) * $site_width}]
puts "floorplan: [format %.2f $centre_gap] um between the bank and each capture group"
if {$centre_gap < 2 * $::env(MACRO_HALO_X)} {
    error "floorplan: the core is too narrow for a row of nine macros"
}

proc named {insts} {
    lmap inst $insts {$inst getName}
}
set rows [list \
    north [expr {$core_uy - $macro_height}] \
          [concat [named [lrange $input_capture 0 3]] [named [lindex $coef_banks 0]] \
                  [named [lrange $output_capture 0 3]]] \
    south $core_ly \
          [concat [named [lrange $input_capture 4 7]] [named [lindex $coef_banks 1]] \
                  [named [lrange $output_capture 4 7]]]]

# The address, control and clock pins sit at the top of the pin edge. The
# north row is mirrored top to bottom, so that in both rows they face the
# middle band and the read data pins face the die edge.
set mirrored [dict create R0 MX MY R180]

# Mirrored macros are lowered to the next M4 track below their pins.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_y    [$m4_grid getGridY]
proc track_offset {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box    [$iterm getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set below  [lindex $::m4_y [lsearch -integer -sorted -bisect $::m4_y $centre]]
            return [expr {$centre - $below}]
        }
    }
    return 0
}

set placed {}
foreach {row y names} $rows {
    foreach name $names entry $slots {
        lassign $entry sites orientation
        if {$row eq "north"} {
            set orientation [dict get $mirrored $orientation]
        }
        set x [expr {$core_lx + $sites * $site_width}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        set offset [microns [track_offset [$block findInst $name]]]
        if {$offset > 0} {
            set y_low [expr {$y - $offset}]
            [$block findInst $name] setPlacementStatus PLACED
            place_macro -macro_name $name -location [list $x $y_low] -orientation $orientation -exact
        } else {
            set y_low $y
        }
        [$block findInst $name] setPlacementStatus LOCKED
        lappend placed [list $row $name $orientation $x $y_low]
    }
}

# Every macro pin must sit on an M4 track.
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[lsearch -exact -integer -sorted $m4_y $centre] < 0} {
            puts "floorplan: warning, [$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
        }
        break
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bus {name first last} {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Ports in order along an edge, west to east or south to north, centred on
# the given place. An empty name leaves a gap.
proc place_edge {edge names centre pitch} {
    set layer [expr {$edge in {west east} ? $::env(PIN_LAYER_H) : $::env(PIN_LAYER_V)}]
    set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        incr index
        if {$name eq ""} {
            continue
        }
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

# West samples at mid-height
set west [concat [bus in_data 0 31] in_valid in_frame]
place_edge west $west [expr {$die_height / 2}] $::env(PIN_PITCH_WEST)

# East lanes at mid-height, lane 0 lowest, each lane clock amid its data
set east {}
set lane_gap [expr {round($::env(PIN_LANE_GAP) / $::env(PIN_PITCH_EAST))}]
foreach lane {0 1 2 3} {
    set low [expr {8 * $lane}]
    lappend east {*}[bus dac_data $low [expr {$low + 3}]] "fwd_clk\[$lane\]"
    lappend east {*}[bus dac_data [expr {$low + 4}] [expr {$low + 7}]] "dac_frame\[$lane\]"
    if {$lane < 3} {
        lappend east {*}[lrepeat $lane_gap ""]
    }
}
place_edge east $east [expr {$die_height / 2}] $::env(PIN_PITCH_EAST)

# North AXI4-Lite, clocks and resets at the centre
set write_channel [concat [bus s_axi_awaddr 15 0] s_axi_awvalid s_axi_awready \
                       [bus s_axi_wdata 31 0] [bus s_axi_wstrb 3 0] s_axi_wvalid \
                       s_axi_wready [bus s_axi_bresp 1 0] s_axi_bvalid s_axi_bready]
set read_channel  [concat s_axi_rready s_axi_rvalid [bus s_axi_rresp 1 0] \
                       [bus s_axi_rdata 0 31] s_axi_arready s_axi_arvalid \
                       [bus s_axi_araddr 0 15]]
set north [concat $write_channel {core_rst_n clk_core clk_cfg cfg_rst_n} $read_channel]
place_edge north $north [expr {$die_width / 2}] $::env(PIN_PITCH_NORTH)

# South scan
set south [concat [bus scan_in 15 0] scan_en [bus scan_out 0 15]]
place_edge south $south [expr {$die_width / 2}] $::env(PIN_PITCH_SOUTH)

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The halo removes the rows of the pin channels, which stay free for wires.
tapcell \
    -distance       $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -halo_width_x   $::env(MACRO_HALO_X) \
    -halo_width_y   $::env(MACRO_HALO_Y)

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set report [open $::env(REPORT_DIR)/1_1_outline.rpt w]
puts $report [format "%-16s %10.3f x %-10.3f" die  $die_width $die_height]
puts $report [format "%-16s %10.3f x %-10.3f" core $core_width $core_height]
puts $report [format "%-16s %10.1f" cell_area_um2  $cell_area]
puts $report [format "%-16s %10.1f" macro_area_um2 $macro_area]
puts $report [format "%-16s %10.2f" start_util_pct \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach entry $placed {
    puts $report [format "%-6s %-48s %-3s %9.3f %9.3f" {*}$entry]
}
close $report

write_db $::env(ODB_OUT)
