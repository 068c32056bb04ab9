# ----------------------------------------------------------------------------
# eco_load.tcl : database of the metal-only change from its DEF
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_METAL_DEF)
write_db $::env(ODB_OUT)
