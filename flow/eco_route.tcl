# ----------------------------------------------------------------------------
# eco_route.tcl : changed nets routed with every other net held
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# The router moves the wires of neighbouring nets and clock trunks even
# where they are marked fixed. In this scratch session every net outside the
# change is made special, with its wires as special shapes, so that the
# router can only route around it. Only the changed nets' wiring is taken
# from here into the layout.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_PATCH_DEF)
set block [ord::get_db_block]

set changed {}
set file [open $::env(ECO_CHANGED_NETS)]
while {[gets $file name] >= 0} {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $file

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held   0
set shapes 0
set shape  [odb::dbShape]
set walk   [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set changed $name 0
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
dict for {name missing} $changed {
    if {$missing} {
        error "eco: changed net $name is not in the layout"
    }
}
puts "eco: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ECO_ROUTE_LAYERS)
global_route -verbose
# A further call goes on from the wires of the one before, which clears the
# last pin access conflicts on the small spare gates.
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set violations [detailed_route_num_drvs]
for {set call 2} {$violations > 0 && $call <= 3} {incr call} {
    puts "eco: $violations router violations, call $call"
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    set violations [detailed_route_num_drvs]
}
puts "eco: $violations router violations on the changed nets"
if {$violations > 0} {
    error "eco: the changed nets do not route clean"
}

write_def $::env(ECO_SCRATCH_DEF)
