set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
set source $::env(HANDOFF_RESULTS)/$::env(HANDOFF_SOURCE)
read_db $source.odb

# functional constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# write_timing_model adds a port's driving cell into every arc that starts there, that of
# the clock port included, and the top would then count its own drivers a second time.
# The drivers that func.sdc sets for sign-off are taken off the inputs again.
# HANDOFF_KEEP_DRIVERS=1 leaves them on, for the view check's bad case only.
if {![info exists ::env(HANDOFF_KEEP_DRIVERS)] || $::env(HANDOFF_KEEP_DRIVERS) ne "1"} {
  foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
}

# write_timing_model also sets the output loads aside, but parasitics that were reduced
# with a load in place keep it, and every clock-to-output arc then counts the load twice.
# The loads are cleared before the parasitics are read or estimated.
set_load 0 [all_outputs]

if {$::env(HANDOFF_PARASITICS) eq "spef"} {
  read_spef $source.spef
} else {
  source flow/tcl/setup.tcl
  estimate_parasitics -$::env(HANDOFF_PARASITICS)
}

write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] $::env(HANDOFF_LIB)
