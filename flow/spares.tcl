# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters for metal-only changes
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc clamp {value low high} {
    expr {min(max($value, $low), $high)}
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set barred [concat $::env(DONT_USE_CELLS) $::env(LAYOUT_DONT_USE_CELLS)]
set masters {}
foreach name [concat $::env(SPARE_CELLS) [list $::env(SPARE_TIE_CELL) $::env(SPARE_FLOP_CELL)]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    foreach pattern $barred {
        if {[string match $pattern $name]} {
            error "spares: $name is barred by $pattern"
        }
    }
    dict set masters $name $master
}

# ----------------------------------------------------------------------------
# Band between the macro rows
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_mid  [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $core_mid} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    incr macro_count
}
if {$macro_count == 0} {
    error "spares: no macros, so no band between their rows"
}

set halo      [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set band_west [microns [$core xMin]]
set band_east [microns [$core xMax]]
set band_low  [microns [expr {$south_top + $halo}]]
set band_high [microns [expr {$north_bottom - $halo}]]
puts [format "spares: band %.2f to %.2f um high, %.2f to %.2f um wide" \
    $band_low $band_high $band_west $band_east]

# Cluster centres keep this far from the band edges, clear of the halos and
# of the lane cells that the clock tree step sets at the east end of rows.
set margin $::env(SPARE_MARGIN)
set low_x  [expr {$band_west + $margin}]
set high_x [expr {$band_east - $margin}]
set low_y  [expr {$band_low + $margin}]
set high_y [expr {$band_high - $margin}]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A unit is each distinct instance path that a pattern matches, so the lane
# pattern gives one unit a lane. Only registers and other named cells carry
# the path, and their places after global placement mark the unit.
set units [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::env(SPARE_UNITS) {
        if {[regexp "^($pattern)\\." $name -> unit]} {
            set box [$inst getBBox]
            dict lappend units $unit [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                           [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            break
        }
    }
}
foreach pattern $::env(SPARE_UNITS) {
    set found 0
    foreach unit [dict keys $units] {
        incr found [regexp "^($pattern)\$" $unit]
    }
    if {!$found} {
        error "spares: no instance under $pattern"
    }
}

set unit_centres [dict create]
dict for {unit places} $units {
    dict set unit_centres $unit [list [median [lmap place $places {lindex $place 0}]] \
                                      [median [lmap place $places {lindex $place 1}]]]
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# A grid over the band first, then clusters on each unit, as many as the odd
# number nearest to its named cells over SPARE_UNIT_CELLS. A unit's cells are
# cut into that many slices of equal count along its longer side, and each
# cluster goes to the median of its slice, pulled into the band. The count is
# odd so that the middle slice holds the unit's median.
set clusters {}
set columns $::env(SPARE_GRID_COLUMNS)
set rows    $::env(SPARE_GRID_ROWS)
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$band_west + ($column + 0.5) * ($band_east - $band_west) / $columns}]
        set y [expr {$band_low + ($row + 0.5) * ($band_high - $band_low) / $rows}]
        lappend clusters [list $x $y grid]
    }
}

dict for {unit places} $units {
    set count [expr {max(1, 2 * round(([llength $places] / double($::env(SPARE_UNIT_CELLS)) - 1) / 2) + 1)}]
    set xs [lsort -real [lmap place $places {lindex $place 0}]]
    set ys [lsort -real [lmap place $places {lindex $place 1}]]
    set tenth [expr {[llength $places] / 10}]
    set spread_x [expr {[lindex $xs end-$tenth] - [lindex $xs $tenth]}]
    set spread_y [expr {[lindex $ys end-$tenth] - [lindex $ys $tenth]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -real -index $axis $places]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * [llength $sorted] / $count}]
        set last  [expr {($slice + 1) * [llength $sorted] / $count - 1}]
        set part  [lrange $sorted $first $last]
        set x [clamp [median [lmap place $part {lindex $place 0}]] $low_x $high_x]
        set y [clamp [median [lmap place $part {lindex $place 1}]] $low_y $high_y]
        lappend clusters [list $x $y $unit]
    }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every input of a cluster is held low by its own tie cell, and every output
# is left without a net. Repair steps size, remove or rebuild cells that
# drive nothing, so the cells and the tie net are marked dont_touch.
# The cells stay PLACED, not FIXED. Detailed placement in the next step
# spreads them from the centre into free sites, and later legalization moves
# a legal cell only where a clock, lane or hold cell needs its site.
proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
                      [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set tie_name $::env(SPARE_TIE_CELL)
set flop_name $::env(SPARE_FLOP_CELL)
set clock_net  [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: clk_core or $::env(SCAN_ENABLE_PORT) has no net"
}
set kinds    [dict create]
set area     0.0
set index    0
set report_rows {}
foreach cluster $clusters {
    lassign $cluster x y source
    set label [format c%02d $index]

    set tie [odb::dbInst_create $block [dict get $masters $tie_name] spare_${label}_tielo]
    set net [odb::dbNet_create $block spare_${label}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    place_at $tie $x $y

    set used [dict create]
    foreach name $::env(SPARE_CELLS) {
        set master [dict get $masters $name]
        set kind   [string tolower [regsub {_ASAP7.*$} $name ""]]
        set copy   [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
        dict set used $kind [expr {$copy + 1}]
        set inst [odb::dbInst_create $block $master spare_${label}_${kind}_$copy]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        place_at $inst $x $y
        dict incr kinds $name
        set area [expr {$area + [master_area $master]}]
    }
    # Spare flops
    # Each joins the clk_core port net as a sink of the tree to come, with
    # SI and QN left open for the stitch after the tree.
    set flop_master [dict get $masters $flop_name]
    for {set copy 0} {$copy < $::env(SPARE_FLOPS)} {incr copy} {
        set flop [odb::dbInst_create $block $flop_master spare_${label}_flop_$copy]
        [$flop findITerm D] connect $net
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SE] connect $enable_net
        place_at $flop $x $y
        dict incr kinds $flop_name
        set area [expr {$area + [master_area $flop_master]}]
    }

    # The flops are dont_touch only until the tree, which refuses such a
    # sink, since placement repair could remove a flop that drives nothing.
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
    dict incr kinds $tie_name
    set area [expr {$area + [master_area [$tie getMaster]]}]

    set nearest  ""
    set distance 0.0
    dict for {unit places} $units {
        foreach place $places {
            lassign $place unit_x unit_y
            set span [expr {hypot($unit_x - $x, $unit_y - $y)}]
            if {$nearest eq "" || $span < $distance} {
                set nearest  $unit
                set distance $span
            }
        }
    }
    lappend report_rows [list spare_$label $x $y [expr {[llength $::env(SPARE_CELLS)] + 1 + $::env(SPARE_FLOPS)}] \
                             $source $nearest $distance]
    incr index
}

global_connect

# ----------------------------------------------------------------------------
# Summary and report
# ----------------------------------------------------------------------------
set total 0
dict for {name count} $kinds {
    puts [format "spares: %-22s %4d" $name $count]
    incr total $count
}
set unit_clusters [llength [lsearch -all -not -exact -index 4 $report_rows grid]]
puts "spares: $total cells, [format %.1f $area] um2, in $index clusters of\
      [expr {[llength $::env(SPARE_CELLS)] + 1 + $::env(SPARE_FLOPS)}]: [expr {$index - $unit_clusters}] on a\
      ${columns} x ${rows} grid and $unit_clusters on units"
dict for {unit centre} $unit_centres {
    set count [llength [lsearch -all -exact -index 4 $report_rows $unit]]
    puts [format "spares: %-20s %5d named cells at %6.1f %6.1f um, %d clusters" \
        $unit [llength [dict get $units $unit]] {*}$centre $count]
}

set report [open $::env(REPORT_DIR)/2_2_spares.rpt w]
puts $report [format "%-14s %9s %9s %6s  %-18s %-18s %9s" \
    cluster x_um y_um cells placed_for nearest_unit unit_um]
foreach entry $report_rows {
    puts $report [format "%-14s %9.2f %9.2f %6d  %-18s %-18s %9.2f" {*}$entry]
}
puts $report ""
puts $report [format "%-14s %9d" cells $total]
puts $report [format "%-14s %9.1f" area_um2 $area]
puts $report [format "%-14s %9d" clusters $index]
close $report

write_db $::env(ODB_OUT)
