# ----------------------------------------------------------------------------
# global_place.tcl : first global placement, before the scan stitch
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Capture read registers at the pin edges
# ----------------------------------------------------------------------------
# The read of a capture macro leaves about 90 ps after its access at SS, so
# each macro's read registers and the half select ahead of them are kept in
# the pin channel that the macro faces, beside its read data pins. Other
# cells may still be placed there.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc pin_edge_x {macro} {
    set box [$macro getBBox]
    if {[$macro getOrient] in {MY S FN R180}} {
        return [$box xMax]
    }
    return [$box xMin]
}

set halo_x  [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y  [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set registers [dict create]
set members   [dict create]
foreach inst [$block getInsts] {
    if {![regexp $::env(CAPTURE_READ_REGISTERS) [$inst getName] -> bit]} {
        continue
    }
    set macro [$block findInst [format $::env(CAPTURE_READ_MACRO) [expr {$bit / 32}]]]
    if {$macro eq "NULL"} {
        error "global_place: no macro for [$inst getName]"
    }

    dict lappend registers [$macro getName] $inst
}

# The half select between each macro's read data pins and its registers:
# the cells that the pins load and the drivers of the registers' D
proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

proc output_nets {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}
}

proc input_nets {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential]}
}

foreach name [dict keys $registers] {
    set macro [$block findInst $name]
    set first {}
    foreach net [output_nets $macro] {
        foreach load [loads_of $net] {
            if {[logic_cell $load]} {
                lappend first $load
            }
        }
    }
    set last {}
    foreach register [dict get $registers $name] {
        set driver [driver_of [[$register findITerm D] getNet]]
        if {$driver ne "NULL" && [logic_cell $driver]} {
            lappend last $driver
        }
    }
    set cells [concat [dict get $registers $name] $first $last]
    dict set members $name [lsort -unique $cells]
}

# One region a pin channel, which two facing macros share
set all_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channels [dict create]
foreach name [dict keys $members] {
    set macro [$block findInst $name]
    set edge  [pin_edge_x $macro]
    set box   [$macro getBBox]
    set facing [expr {$edge == [$box xMax] ? [[$block getDieArea] xMax] : [[$block getDieArea] xMin]}]
    foreach other $all_macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {$edge == [$box xMax] && [$other_box xMin] >= $edge} {
            set facing [expr {min($facing, [$other_box xMin])}]
        } elseif {$edge == [$box xMin] && [$other_box xMax] <= $edge} {
            set facing [expr {max($facing, [$other_box xMax])}]
        }
    }
    set x0 [expr {min($edge, $facing) + $halo_x}]
    set x1 [expr {max($edge, $facing) - $halo_x}]
    if {$x1 <= $x0} {
        error "global_place: the pin channel of $name holds no rows"
    }
    dict lappend channels [list $x0 [expr {[$box yMin] + $halo_y}] $x1 [expr {[$box yMax] - $halo_y}]] $name
}

set groups 0
set macros 0
foreach area [dict keys $channels] {
    set label  capture_read_[incr groups]
    set region [odb::dbRegion_create $block $label]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$area
    set group [odb::dbGroup_create $region $label]
    set count 0
    foreach name [dict get $channels $area] {
        foreach inst [dict get $members $name] {
            $group addInst $inst
            incr count
        }
        incr macros
    }
    puts "global_place: $label, $count cells of [join [dict get $channels $area] {, }]"
}
if {$macros != 16} {
    error "global_place: read registers of $macros capture macros found, not 16"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(ODB_OUT)
