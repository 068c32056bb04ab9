# ----------------------------------------------------------------------------
# decap.tcl : decap cells at clock drivers, lanes and SRAM edges
# ----------------------------------------------------------------------------

# Decap goes into the free sites before detailed routing, so that the router
# sees its M1. Only the sites near the switching hot spots are taken, and
# the rest stays free for the ECO and the fill.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell table
# ----------------------------------------------------------------------------
# Masters by falling width, with their capacitance in fF
set decap_masters {}
set decap_farads  [dict create]
set table [open $::env(DECAP_TABLE)]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name width capacitance
    if {$name in $::env(DECAP_CELLS)} {
        dict set decap_farads $name $capacitance
    }
}
close $table
foreach name $::env(DECAP_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "decap: master $name is not in the libraries"
    }
    if {![dict exists $decap_farads $name]} {
        error "decap: $name has no capacitance in $::env(DECAP_TABLE)"
    }
    lappend decap_masters [list $master [$master getWidth]]
}
set decap_masters [lsort -integer -decreasing -index 1 $decap_masters]

# ----------------------------------------------------------------------------
# Target areas
# ----------------------------------------------------------------------------
# Each area is {x0 y0 x1 y1} in database units.
proc grown_box {box margin} {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

set targets {}
set target_counts [dict create clock 0 lane 0 sram 0]

# Clock drivers, gates and leaves included
set clock_margin [expr {round($::env(DECAP_CLOCK_MARGIN) * $dbu)}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend targets [grown_box [$inst getBBox] $clock_margin]
        dict incr target_counts clock
    }
}

# Lane registers, inverters and output buffers
set lane_margin [expr {round($::env(DECAP_LANE_MARGIN) * $dbu)}]
foreach inst [$block getInsts] {
    foreach pattern $::env(DECAP_LANE_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            lappend targets [grown_box [$inst getBBox] $lane_margin]
            dict incr target_counts lane
            break
        }
    }
}

# A strip around every SRAM
set sram_strip [expr {round($::env(DECAP_SRAM_STRIP) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        lappend targets [grown_box [$inst getBBox] $sram_strip]
        dict incr target_counts sram
    }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Cells taken by row, keyed by the row's lower edge
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fills x0 to x1 of a row from the west, on the site grid, with the widest
# cell that fits, and adds what it placed to the totals of its kind.
set placed 0
set placed_area 0.0
set placed_farads 0.0
set kind_counts [dict create target 0 background 0]
proc fill_span {row x0 x1 kind} {
    global block placed placed_area placed_farads decap_masters decap_farads dbu kind_counts
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]
    set origin  [$row_box xMin]
    set height  [expr {[$row_box yMax] - [$row_box yMin]}]
    set x0 [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
    foreach entry $decap_masters {
        lassign $entry master width
        while {$x0 + $width <= $x1} {
            set inst [odb::dbInst_create $block $master "decap_[incr placed]"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x0 [$row_box yMin]
            $inst setPlacementStatus PLACED
            set x0 [expr {$x0 + $width}]
            set placed_area [expr {$placed_area + $width * $height / double($dbu * $dbu)}]
            set placed_farads [expr {$placed_farads + [dict get $decap_farads [$master getName]]}]
            dict incr kind_counts $kind
        }
    }
}

# Away from the targets each gap keeps DECAP_KEEP_FREE at its west end for
# the ECO's buffers, and only gaps wider than that get decap.
set keep_free [expr {round($::env(DECAP_KEEP_FREE) * $dbu)}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0  [$row_box yMin]
    set row_y1  [$row_box yMax]

    # Target spans that cross this row, merged from the west
    set spans {}
    foreach area $targets {
        lassign $area x0 y0 x1 y1
        if {$y0 < $row_y1 && $y1 > $row_y0} {
            lappend spans [list [expr {max($x0, [$row_box xMin])}] [expr {min($x1, [$row_box xMax])}]]
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }

    # Free gaps of the row
    set cells {}
    if {[dict exists $taken $row_y0]} {
        set cells [lsort -integer -index 0 [dict get $taken $row_y0]]
    }
    set gaps {}
    set edge [$row_box xMin]
    foreach cell $cells {
        lassign $cell x0 x1
        if {$x1 <= [$row_box xMin] || $x0 >= [$row_box xMax]} {
            continue
        }
        if {$x0 > $edge} {
            lappend gaps [list $edge $x0]
        }
        set edge [expr {max($edge, $x1)}]
    }
    if {$edge < [$row_box xMax]} {
        lappend gaps [list $edge [$row_box xMax]]
    }

    # Each gap is cut at the target spans. The parts inside are filled, and
    # the parts outside keep their west end free.
    foreach gap $gaps {
        lassign $gap gap_x0 gap_x1
        set start $gap_x0
        foreach span $merged {
            lassign $span span_x0 span_x1
            if {$span_x1 <= $start || $span_x0 >= $gap_x1} {
                continue
            }
            if {$span_x0 > $start} {
                fill_span $row [expr {$start + $keep_free}] $span_x0 background
            }
            fill_span $row [expr {max($start, $span_x0)}] [expr {min($gap_x1, $span_x1)}] target
            set start [expr {min($gap_x1, $span_x1)}]
        }
        if {$start < $gap_x1} {
            fill_span $row [expr {$start + $keep_free}] $gap_x1 background
        }
    }
}
global_connect

set decap_summary [format "%d cells (%d at %d clock drivers, %d lane cells and %d SRAMs, %d elsewhere), %.1f um2, %.2f pF" \
    $placed [dict get $kind_counts target] [dict get $target_counts clock] \
    [dict get $target_counts lane] [dict get $target_counts sram] \
    [dict get $kind_counts background] $placed_area [expr {$placed_farads / 1000.0}]]
puts "decap: $decap_summary"
