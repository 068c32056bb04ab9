# ----------------------------------------------------------------------------
# load_layout.tcl : one corner of the layout, timed with parasitics
# ----------------------------------------------------------------------------

proc check_fail {tag message} {
    puts "$tag: FAIL ($message)"
    exit 1
}

proc check_setting {tag name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        check_fail $tag "$name is not set"
    }
    return $::env($name)
}

proc check_file {tag path} {
    if {![file isfile $path]} {
        check_fail $tag "$path is missing"
    }
    return $path
}

# Names of drivers that the parasitics leave out. The report escapes the
# brackets of instance names and get_full_name does not, so both are
# compared without backslashes.
proc plain_name {object} {
    string map {\\ ""} [get_full_name $object]
}

proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            dict set names [string map {\\ ""} $name] 1
        }
    }
    return $names
}

set_thread_count [check_setting $check_tag CHECK_THREADS]

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
set corner [check_setting $check_tag CHECK_CORNER]
set corner_roles {ss slow ff fast}
if {![dict exists $corner_roles $corner]} {
    check_fail $check_tag "corner $corner is neither ss nor ff"
}

# The constraints scale the typical-only SRAM view by the corner's role.
set ::SIGNOFF_ROLE [dict get $corner_roles $corner]

foreach library [check_setting $check_tag CHECK_LIB_FILES] {
    read_liberty [check_file $check_tag $library]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef [check_file $check_tag [check_setting $check_tag TECH_LEF]]
foreach lef [concat [check_setting $check_tag SC_LEFS] [check_setting $check_tag MACRO_LEFS]] {
    read_lef [check_file $check_tag $lef]
}
set layout_def [check_file $check_tag [check_setting $check_tag CHECK_DEF]]
read_def $layout_def

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [check_file $check_tag [check_setting $check_tag SDC_FILE]]

set layout_spef [check_file $check_tag [check_setting $check_tag CHECK_SPEF]]
read_spef $layout_spef
set missing_parasitics [unannotated_drivers]

puts "$check_tag: corner $corner, [file tail $layout_def], [file tail $layout_spef]"
