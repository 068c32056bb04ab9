# ----------------------------------------------------------------------------
# cts.tcl : clock trees, DAC lane clusters and SRAM clocks
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_net {name} {
    [$::block findBTerm $name] getNet
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "cts: no cell $name"
    }
    return $found
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The row that holds a height in database units
proc row_at {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "cts: no row at [expr {$y / double($::dbu)}] um"
}

# Cells in a row from the east end of the core leftwards, locked in place
proc place_from_east {insts row} {
    set box  [$row getBBox]
    set x    [expr {[$box xMax] - [[master $::env(TAP_CELL)] getWidth]}]
    foreach inst $insts {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
    }
    return $x
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Setup repair at placement may put buffers between a lane inverter and its
# output buffer when the placed timing misses by far. Each such buffer
# drives only the next one, so it is taken out and the output buffer is
# joined to the net before it.
proc take_out_buffers {output} {
    set input [$output findITerm A]
    while {1} {
        set net    [$input getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return
        }
        if {[llength [$net getITerms]] != 2} {
            error "cts: [$inst getName] before [$output getName] drives more than the lane buffer"
        }
        set name     [$inst getName]
        set upstream [[$inst findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $input connect $upstream
        puts "cts: buffer $name taken off the lane path of [$output getName]"
    }
}

# The buffer at a lane port, the one that placement put there or a new one,
# as the lane's output buffer
proc output_buffer {port name} {
    set driver [[driver_of [port_net $port]] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        $driver swapMaster [master $::env(LANE_OUTPUT_BUFFER)]
        take_out_buffers $driver
        return $driver
    }
    insert_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_cell $::env(LANE_OUTPUT_BUFFER) -buffer_name $name -net_name $name
    [driver_of [port_net $port]] getInst
}

# ----------------------------------------------------------------------------
# DAC lane clusters
# ----------------------------------------------------------------------------
# Each lane pin gets the same output buffer, placed at the east end of the
# row of its pin, with its register and data inverter beside it. The lane
# clock runs from its inverter through the delay cells to its own buffer.
set lane_cells {}
set lane_clock_pins [dict create]
foreach lane {0 1 2 3} {
    set bits {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend bits "dac_data\[[expr {8 * $lane + $bit}]\]" "data$bit"
    }
    lappend bits "dac_frame\[$lane\]" frame

    set sinks {}
    foreach {port label} $bits {
        set output   [output_buffer $port lane${lane}_${label}_output]
        set inverter [[driver_of [[$output findITerm A] getNet]] getInst]
        set register [[driver_of [[$inverter findITerm A] getNet]] getInst]
        if {![string match INV* [[$inverter getMaster] getName]]
            || ![[$register getMaster] isSequential]} {
            error "cts: $port is not driven by a register and an inverter"
        }
        # Other loads of the register, as the output capture and the scan
        # link that the stitch adds after the tree, go behind a buffer of
        # their own beside it, so that every register sees the same load.
        # Repair is free to work behind that buffer.
        set others {}
        foreach iterm [[[$inverter findITerm A] getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
                lappend others [sta_pin $iterm]
            }
        }
        if {[llength $others]} {
            set split [insert_buffer -load_pins $others -buffer_cell $::env(LANE_SPLIT_BUFFER) \
                -buffer_name lane${lane}_${label}_split -net_name lane${lane}_${label}_split]
            set split [$block findInst [get_full_name $split]]
        } else {
            set split [odb::dbInst_create $block [master $::env(LANE_SPLIT_BUFFER)] lane${lane}_${label}_split]
            [$split findITerm A] connect [[$inverter findITerm A] getNet]
            [$split findITerm Y] connect [odb::dbNet_create $block lane${lane}_${label}_link]
        }
        $split setDoNotTouch 1
        set cluster [list $split]
        $inverter swapMaster [master $::env(LANE_INVERTER)]
        $register swapMaster [master $::env(LANE_REGISTER)]
        lassign [centre [[[$block findBTerm $port] getBPins] getBBox]] x y
        place_from_east [concat [list $output $inverter $register] $cluster] [row_at $y]
        lappend sinks [$register findITerm CLK]
        lappend lane_cells $register $inverter $output
    }

    set port "fwd_clk\[$lane\]"
    set output   [output_buffer $port lane${lane}_clock_output]
    set inverter [[driver_of [[$output findITerm A] getNet]] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
        error "cts: $port is not driven by the lane clock inverter"
    }
    $inverter swapMaster [master $::env(LANE_INVERTER)]
    set chain [list $output]
    set index 0
    foreach cell $::env(LANE_CLOCK_DELAY) {
        insert_buffer -load_pins [get_pins [$output getName]/A] -buffer_cell $cell \
            -buffer_name lane${lane}_clock_delay$index -net_name lane${lane}_clock_delay$index
        set chain [linsert $chain 1 [[driver_of [[$output findITerm A] getNet]] getInst]]
        incr index
    }
    lappend chain $inverter
    lassign [centre [[[$block findBTerm $port] getBPins] getBBox]] x y
    place_from_east $chain [row_at $y]
    lappend sinks [$inverter findITerm A]
    lappend lane_cells {*}$chain
    dict set lane_clock_pins $lane $sinks
}
detailed_placement
puts "cts: [llength $lane_cells] lane cells placed beside their pins"

# ----------------------------------------------------------------------------
# SRAM gates off the tree
# ----------------------------------------------------------------------------
# Each macro is clocked through its own gate. The tree builder would balance
# the gate's clock pin as a register, and the macro would then arrive late by
# the gate's delay, so the gates wait outside the tree and join it after.
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set pin    [$inst findITerm clk]
    set driver [driver_of [$pin getNet]]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "cts: [$inst getName] is not clocked through its own gate"
    }
    set gate [$driver getInst]
    if {[llength [[$pin getNet] getITerms]] != 2} {
        error "cts: the gate of [$inst getName] drives more than the macro"
    }
    set gate_clock [$gate findITerm CLK]
    if {[[$gate_clock getNet] getName] ne [[port_net clk_core] getName]} {
        error "cts: the gate of [$inst getName] is not clocked straight from clk_core"
    }
    $gate_clock disconnect
    lappend sram_gates $gate $pin
}
puts "cts: [expr {[llength $sram_gates] / 2}] SRAM gates off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The spare flops are sinks like any other, and the tree builder stops at a
# dont_touch sink.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 0
    }
}

estimate_parasitics -placement
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
estimate_parasitics -placement

set ::clock_tree_built 1
set means [dict create]
foreach corner $corners {
    foreach clock {clk_core clk_cfg} {
        dict set means $corner $clock [mean_clock_arrival $clock $corner]
    }
}

# Buffers and leaf nets of the tree below a port, up to the clock gates.
# Cells left alone on purpose, as the lane chains, are not part of it.
proc tree_below {port} {
    set buffers {}
    set leaves  {}
    set queue   [list [port_net $port]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $name] && ![$inst isDoNotTouch]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $name]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    list $buffers $leaves
}

# The free-standing spot in the rows nearest to a point, for a cell of the
# given width; the legalizer settles any overlap.
proc row_spot {x y width} {
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set spot_x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set d [expr {abs($spot_x + $width / 2 - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $spot_x [$box yMin]]
        }
    }
    lrange $best 1 2
}

# A new leaf beside the nearest leaf buffer of clk_core, fed from the same
# net or the one before it, or from the given feeds, and sized so that its
# sinks see the mean arrival of the registers at every corner.
proc add_leaf {name pins x y {feeds {}}} {
    lassign [tree_below clk_core] buffers leaves
    set nearest  NULL
    set distance {}
    foreach net $leaves {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [centre [[$driver getInst] getBBox]] bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance eq "" || $d < $distance} {
            set nearest  [$driver getInst]
            set distance $d
        }
    }
    if {![llength $feeds]} {
        set parent [[$nearest findITerm A] getNet]
        set feeds  [list $parent]
        set upper  [driver_of $parent]
        if {$upper ne "NULL"} {
            lappend feeds [[[$upper getInst] findITerm A] getNet]
        }
    }

    # The net must not share the name of the cell. A SPEF reader takes a node
    # such as lane0_clock_leaf:3 for a pin of the cell of that name, and the
    # net then loses its parasitics.
    set leaf [odb::dbInst_create $::block [$nearest getMaster] $name]
    set net  [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach pin $pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
    lassign [row_spot $x $y [[$leaf getMaster] getWidth]] spot_x spot_y
    $leaf setLocation $spot_x $spot_y
    $leaf setPlacementStatus PLACED

    set probe [sta_pin [lindex $pins 0]]
    set best {}
    foreach feed $feeds {
        [$leaf findITerm A] connect $feed
        foreach size $::env(CLOCK_LEAF_SIZES) {
            $leaf swapMaster [master $size]
            estimate_parasitics -placement
            set miss 0.0
            set offsets {}
            foreach corner $::corners {
                set offset [expr {[arrival $probe $corner clk_core]
                                  - [dict get $::means $corner clk_core]}]
                set miss [expr {max($miss, abs($offset))}]
                lappend offsets [format %+.1f $offset]
            }
            if {$best eq "" || $miss < [lindex $best 2]} {
                set best [list $feed $size $miss $offsets]
            }
        }
        [$leaf findITerm A] disconnect
    }
    lassign $best feed size miss offsets
    [$leaf findITerm A] connect $feed
    $leaf swapMaster [master $size]
    puts "cts: leaf $name from [$feed getName], $size, [join $offsets {, }] ps from the mean"
    return $leaf
}

# ----------------------------------------------------------------------------
# SRAM gates on the register tree
# ----------------------------------------------------------------------------
# Each gate stands beside its macro's clock pin. The gates of one kind in a
# quarter of the core share a feed buffer at their centre, fed from the net
# of the register tree, at any depth, at which their macro pins arrive
# nearest their target at both corners. The gate's delay is made up by
# joining it higher in the tree than a leaf. Wired straight to those nets,
# the 18 gates slowed the registers below them by up to 23 ps.
#
# A coefficient bank's target lies CLOCK_BANK_LEAD ahead of the mean
# register arrival. A capture macro's target lies CLOCK_CAPTURE_LEAD ahead
# of the mean arrival of its own read registers, found by tracing rd_out. The
# leads are given at SS and taken by the same share of the tree's delay at
# FF. They ease the hold of the write pins, and the capture read, a two-cycle
# path to one read register behind another gate, does not need its own. A
# tap that moves the read registers counts as a miss, so that the lead is
# never bought by delaying them.

# Nets of the tree with their depth below the port
# The lane chains, whose clock is inverted, and the feeds are no part of it.
set sram_feeds {}
proc tree_depths {port} {
    set depths [dict create [port_net $port] 0]
    set queue  [list [port_net $port]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && ![$inst isDoNotTouch] && $inst ni $::lane_cells && $inst ni $::sram_feeds} {
                set below [[$inst findITerm Y] getNet]
                dict set depths $below [expr {[dict get $depths $net] + 1}]
                lappend queue $below
            }
        }
    }
    return $depths
}

# Distance from a point to the nearest cell on a net
proc net_distance {net x y} {
    set distance {}
    foreach iterm [$net getITerms] {
        lassign [centre [[$iterm getInst] getBBox]] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
        }
    }
    return $distance
}

# Read registers of a capture macro: the flops whose D comes from its
# rd_out, through logic only
proc read_registers {macro} {
    set found {}
    set seen  [dict create]
    set queue {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ni $found} {
                    lappend found [$inst findITerm CLK]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc read_mean {registers corner} {
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [arrival [sta_pin $register] $corner clk_core]}]
    }
    expr {$total / [llength $registers]}
}

# Target of a macro pin at a corner, and how far its read registers moved
# from their arrival before its group joined
proc pin_target {pin corner} {
    if {![dict exists $::capture_reads $pin]} {
        return [list [expr {[dict get $::means $corner clk_core] - [dict get $::bank_lead $corner]}] 0.0]
    }
    set registers [dict get $::capture_reads $pin]
    set mean [read_mean $registers $corner]
    list [expr {$mean - [dict get $::capture_lead $corner]}] \
         [expr {$mean - [dict get $::read_base $pin $corner]}]
}

# Largest miss of the macro pins from their targets, and the offsets of the
# worst pin by corner
proc pin_offsets {pins} {
    estimate_parasitics -placement
    set worst {0.0 {}}
    foreach pin $pins {
        set probe [sta_pin $pin]
        set miss 0.0
        set offsets {}
        foreach corner $::corners {
            lassign [pin_target $pin $corner] target shift
            set offset [expr {[arrival $probe $corner clk_core] - $target}]
            set miss [expr {max($miss, abs($offset) + abs($shift))}]
            lappend offsets [format %+.1f $offset]
        }
        if {$miss >= [lindex $worst 0]} {
            set worst [list $miss $offsets]
        }
    }
    return $worst
}

proc join_group {name members} {
    set gates [dict keys $members]
    set pins  [dict values $members]
    foreach pin $pins {
        if {[dict exists $::capture_reads $pin]} {
            foreach corner $::corners {
                dict set ::read_base $pin $corner [read_mean [dict get $::capture_reads $pin] $corner]
            }
        }
    }
    set xs [lmap gate $gates {lindex [centre [$gate getBBox]] 0}]
    set ys [lmap gate $gates {lindex [centre [$gate getBBox]] 1}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set sizes [split $::env(CLOCK_LEAF_SIZES)]
    set feed_cell [odb::dbInst_create $::block [master [lindex $sizes 0]] sram_feed_$name]
    set feed_net  [odb::dbNet_create $::block sram_feed_${name}_net]
    $feed_net setSigType CLOCK
    [$feed_cell findITerm Y] connect $feed_net
    foreach gate $gates {
        [$gate findITerm CLK] connect $feed_net
    }
    lassign [row_spot $x $y [[$feed_cell getMaster] getWidth]] spot_x spot_y
    $feed_cell setLocation $spot_x $spot_y
    $feed_cell setPlacementStatus PLACED
    lappend ::sram_feeds $feed_cell

    # The nets nearest the feed at each depth below the root buffer. A load
    # on the port net would delay every register with the macros.
    set nearest [dict create]
    dict for {net depth} [tree_depths clk_core] {
        if {$depth > 0} {
            dict lappend nearest $depth [list [net_distance $net $x $y] $net]
        }
    }
    set taps {}
    dict for {depth nets} $nearest {
        foreach entry [lrange [lsort -real -index 0 $nets] 0 $::env(CLOCK_SRAM_GATE_FEEDS)-1] {
            lappend taps [lindex $entry 1]
        }
    }
    if {$::capture_root ne "" && [string match capture_* $name]} {
        set taps [list [[[lindex $::capture_root end] findITerm Y] getNet]]
    }

    # Taps with the first size, then every size on the two best taps
    set input [$feed_cell findITerm A]
    set trials {}
    foreach tap $taps {
        $input connect $tap
        lappend trials [concat [list $tap [lindex $sizes 0]] [pin_offsets $pins]]
        $input disconnect
    }
    set trials [lsort -real -index 2 $trials]
    foreach trial [lrange $trials 0 1] {
        set tap [lindex $trial 0]
        $input connect $tap
        foreach size [lrange $sizes 1 end] {
            $feed_cell swapMaster [master $size]
            lappend trials [concat [list $tap $size] [pin_offsets $pins]]
        }
        $input disconnect
    }
    lassign [lindex [lsort -real -index 2 $trials] 0] tap size miss offsets
    $input connect $tap
    $feed_cell swapMaster [master $size]
    puts "cts: feed sram_feed_$name of [llength $gates] gates from [$tap getName], $size,\
          worst macro [join $offsets {, }] ps from its target"

    # Each gate in the size whose macro pin lies nearest the mean
    foreach gate $gates {
        set pin [dict get $members $gate]
        set best {}
        foreach gate_size $::env(CLOCK_SRAM_GATE_SIZES) {
            $gate swapMaster [master $gate_size]
            set trial [concat [list $gate_size] [pin_offsets [list $pin]]]
            if {$best eq "" || [lindex $trial 1] < [lindex $best 1]} {
                set best $trial
            }
        }
        lassign $best gate_size miss offsets
        $gate swapMaster [master $gate_size]
        puts "cts: gate [$gate getName], $gate_size, [join $offsets {, }] ps from its target"
    }
}

# Capture macros, their read registers and the lead at each corner
set capture_reads [dict create]
set read_base     [dict create]
set capture_lead  [dict create]
set bank_lead     [dict create]
foreach corner $corners {
    set scale [expr {[dict get $means $corner clk_core] / [dict get $means slow clk_core]}]
    dict set capture_lead $corner [expr {$::env(CLOCK_CAPTURE_LEAD) * $scale}]
    dict set bank_lead    $corner [expr {$::env(CLOCK_BANK_LEAD) * $scale}]
}
foreach {gate pin} $sram_gates {
    set macro [$pin getInst]
    if {![string match $::env(MACRO_CAPTURE) [$macro getName]]} {
        continue
    }
    set registers [read_registers $macro]
    if {![llength $registers]} {
        error "cts: no register reads rd_out of [$macro getName]"
    }
    dict set capture_reads $pin $registers
}
puts [format "cts: %d capture macros with %d read registers, lead %.1f ps at slow, %.1f at fast" \
          [dict size $capture_reads] [llength [lsort -unique [concat {*}[dict values $capture_reads]]]] \
          [dict get $capture_lead slow] [dict get $capture_lead fast]]

# Capture root
# With CLOCK_CAPTURE_ROOT the feeds of the capture macros hang on a branch
# of their own from the clk_core port, a chain of buffers at the centre of
# the core, so that they load no net of the register tree and the four
# quarters lie alike from it. How much of the chain they take, and its
# size, are set once the feeds are in.
set capture_root {}
if {$::env(CLOCK_CAPTURE_ROOT)} {
    lassign [centre [$block getCoreArea]] x y
    set upstream [port_net clk_core]
    set size [lindex $::env(CLOCK_LEAF_SIZES) end]
    for {set index 0} {$index < $::env(CLOCK_CAPTURE_ROOT_DEPTH)} {incr index} {
        set cell [odb::dbInst_create $block [master $size] capture_root$index]
        set net  [odb::dbNet_create $block capture_root${index}_net]
        $net setSigType CLOCK
        [$cell findITerm A] connect $upstream
        [$cell findITerm Y] connect $net
        lassign [row_spot $x $y [[$cell getMaster] getWidth]] spot_x spot_y
        $cell setLocation $spot_x $spot_y
        $cell setPlacementStatus PLACED
        lappend capture_root $cell
        lappend sram_feeds $cell
        set upstream $net
    }
}

# Gates beside their pins, grouped by kind and quarter of the core
set core_box [$block getCoreArea]
lassign [centre $core_box] core_x core_y
set groups [dict create]
foreach {gate pin} $sram_gates {
    lassign [centre [$pin getBBox]] x y
    lassign [row_spot $x $y [[$gate getMaster] getWidth]] spot_x spot_y
    $gate setLocation $spot_x $spot_y
    $gate setPlacementStatus PLACED
    set kind    [expr {[dict exists $capture_reads $pin] ? "capture" : "coefficient"}]
    set quarter [expr {$y > $core_y ? "north" : "south"}]_[expr {$x < $core_x ? "west" : "east"}]
    dict set groups ${kind}_$quarter $gate $pin
}

# Each group that joins moves the register means, so they are measured again
# for the next group and for the leaves below. In release 3.0 the means
# before the gates served every group and the lanes, and the feeds moved
# them by 27.5 ps at SS.
set means_before $means
dict for {name members} $groups {
    join_group $name $members
    estimate_parasitics -placement
    foreach corner $corners {
        dict set means $corner clk_core [mean_clock_arrival clk_core $corner]
    }
    puts [format "cts: register mean after %s %.1f ps at slow, %.1f at fast" $name \
              [dict get $means slow clk_core] [dict get $means fast clk_core]]
}

# Capture root length and size on the worst capture macro
if {[llength $capture_root]} {
    set capture_pins [dict keys $capture_reads]
    set capture_feeds [lmap cell $sram_feeds {
        expr {[string match sram_feed_capture_* [$cell getName]] ? $cell : [continue]}}]
    set trials {}
    for {set length 1} {$length <= [llength $capture_root]} {incr length} {
        set net [[[lindex $capture_root $length-1] findITerm Y] getNet]
        foreach feed $capture_feeds {
            [$feed findITerm A] disconnect
            [$feed findITerm A] connect $net
        }
        foreach size $::env(CLOCK_LEAF_SIZES) {
            foreach cell [lrange $capture_root 0 $length-1] {
                $cell swapMaster [master $size]
            }
            lappend trials [concat [list $length $size] [pin_offsets $capture_pins]]
        }
    }
    lassign [lindex [lsort -real -index 2 $trials] 0] length size miss offsets
    set net [[[lindex $capture_root $length-1] findITerm Y] getNet]
    foreach feed $capture_feeds {
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
    }
    foreach cell [lrange $capture_root $length end] {
        set tail_net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tail_net
    }
    set capture_root [lrange $capture_root 0 $length-1]
    foreach cell $capture_root {
        $cell swapMaster [master $size]
    }
    puts "cts: capture root of $length $size, worst macro [join $offsets {, }] ps from its target"
    estimate_parasitics -placement
    foreach corner $corners {
        dict set means $corner clk_core [mean_clock_arrival clk_core $corner]
    }
}
foreach corner $corners {
    puts [format "cts: register mean at %s %.1f ps before the SRAM gates, %.1f after" $corner \
              [dict get $means_before $corner clk_core] [dict get $means $corner clk_core]]
}

# ----------------------------------------------------------------------------
# West input leaf
# ----------------------------------------------------------------------------
# The sample registers sit at the west edge below a long trunk from the
# centre, whose wire delay grows less from FF to SS than the cell delay of
# the other branches. In release 3.0 they took their clock 5.3 ps after the
# mean at SS and 8.9 ps after it at FF, and their port budgets count from the
# mean. They get a leaf of their own, tried on the nearest nets of every
# depth of the tree in every leaf size, and kept where the worse corner lies
# nearest the mean.
proc port_registers {ports} {
    set found {}
    set seen  [dict create]
    set queue [lmap port $ports {port_net $port}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL" && $clock ni $found} {
                    lappend found $clock
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

if {$::env(CLOCK_INPUT_LEAF)} {
    set input_ports {}
    foreach bterm [$block getBTerms] {
        if {[string match $::env(CLOCK_INPUT_PORTS) [$bterm getName]]} {
            lappend input_ports [$bterm getName]
        }
    }
    set input_pins [port_registers $input_ports]
    set xs [lmap pin $input_pins {lindex [centre [[$pin getInst] getBBox]] 0}]
    set ys [lmap pin $input_pins {lindex [centre [[$pin getInst] getBBox]] 1}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest [dict create]
    dict for {net depth} [tree_depths clk_core] {
        if {$depth > 0} {
            dict lappend nearest $depth [list [net_distance $net $x $y] $net]
        }
    }
    set input_feeds {}
    dict for {depth nets} $nearest {
        foreach entry [lrange [lsort -real -index 0 $nets] 0 $::env(CLOCK_SRAM_GATE_FEEDS)-1] {
            lappend input_feeds [lindex $entry 1]
        }
    }
    puts "cts: [llength $input_pins] registers of [llength $input_ports] sample ports,\
          [llength $input_feeds] feeds tried"
    add_leaf input_clock_leaf $input_pins $x $y $input_feeds
}

# ----------------------------------------------------------------------------
# Lane leaves
# ----------------------------------------------------------------------------
# One leaf drives the nine registers and the clock inverter of a lane, so
# that the path to the pins is common up to it.
dict for {lane pins} $lane_clock_pins {
    set xs [lmap pin $pins {lindex [centre [[$pin getInst] getBBox]] 0}]
    set ys [lmap pin $pins {lindex [centre [[$pin getInst] getBBox]] 1}]
    set x  [expr {[tcl::mathfunc::min {*}$xs] - 2 * $dbu}]
    set y  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lappend lane_cells [add_leaf lane${lane}_clock_leaf $pins $x $y]
}

# Repair leaves the lanes as they are built.
foreach inst $lane_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# ----------------------------------------------------------------------------
# clk_cfg insertion
# ----------------------------------------------------------------------------
# Paths between the two clocks are single-cycle both ways, so the clk_cfg
# tree is delayed at its root until its mean arrival lies within half a
# delay cell of clk_core's at the slow corner.
proc mean_gap {corner} {
    expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_cfg $corner]}
}
set root [[lindex [[port_net clk_cfg] getITerms] 0] getInst]
lassign [centre [$root getBBox]] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set previous [mean_gap slow]
for {set index 0} {$index < 24} {incr index} {
    insert_buffer -net [get_nets -of_objects [get_ports clk_cfg]] \
        -buffer_cell $::env(CLOCK_CFG_DELAY_CELL) -location $location \
        -buffer_name clk_cfg_delay$index -net_name clk_cfg_delay$index
    estimate_parasitics -placement
    set gap [mean_gap slow]
    if {$gap < ($previous - $gap) / 2} {
        break
    }
    set previous $gap
}
puts "cts: [expr {$index + 1}] delay cells at the clk_cfg root"

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Nets of the trees that reach no register run on the clock layers with
# double width and spacing.
create_ndr -name clock_trunk \
    -width   "*$::env(CLOCK_NDR_WIDTH)" \
    -spacing "*$::env(CLOCK_NDR_SPACING)"
set trunks 0
foreach port {clk_core clk_cfg} {
    lassign [tree_below $port] buffers leaves
    foreach net [concat [list [port_net $port]] [lmap inst $buffers {[$inst findITerm Y] getNet}]] {
        if {$net ni $leaves} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "cts: $trunks trunk nets on the clock rule"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the tree's registers, and the
# lane window replaces the bound of the lane ports.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Lead of each capture macro over its read registers
set least [dict create]
dict for {pin registers} $capture_reads {
    set line {}
    foreach corner $corners {
        set clock [arrival [sta_pin $pin] $corner clk_core]
        set mean  [read_mean $registers $corner]
        set lead  [expr {$mean - $clock}]
        if {![dict exists $least $corner] || $lead < [dict get $least $corner]} {
            dict set least $corner $lead
        }
        lappend line [format "%s %.1f ps, registers %.1f, lead %.1f" $corner $clock $mean $lead]
    }
    puts "cts: capture [[$pin getInst] getName] [join $line {; }]"
}

set stem $::env(REPORT_DIR)/3_1_cts
dict for {corner lead} $least {
    figure cts capture_lead_${corner}_ps [format %.1f $lead]
}
clock_report  $stem cts
timing_report $stem cts
write_figures $stem

write_db $::env(ODB_OUT)
