# ----------------------------------------------------------------------------
# global_place.tcl : first global placement, before the scan stitch
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Capture half selects at the pin edges
# ----------------------------------------------------------------------------
# The capture read is a two-cycle path from the macros through the half
# select and the 16-to-1 select into the one read register. Each macro's
# half select, the cells that its read data pins load, is kept in the pin
# channel that the macro faces, so that 32 wires of each macro leave the
# channel where 64 would. The select and the read register are left to the
# placer. Other cells may still be placed in the channels.
proc pin_edge_x {macro} {
    set box [$macro getBBox]
    if {[$macro getOrient] in {MY S FN R180}} {
        return [$box xMax]
    }
    return [$box xMin]
}

set halo_x  [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y  [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set members [dict create]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(MACRO_MASTER)
        || ![string match $::env(MACRO_CAPTURE) [$macro getName]]} {
        continue
    }
    set cells {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$load isInputSignal] && ![$master isBlock] && ![$master isSequential]} {
                lappend cells $inst
            }
        }
    }
    if {![llength $cells]} {
        error "global_place: nothing loads the read data pins of [$macro getName]"
    }
    dict set members [$macro getName] [lsort -unique $cells]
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
    error "global_place: half selects of $macros capture macros found, not 16"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(ODB_OUT)
