source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(REPAIR_SOURCE)
load_design $stem.odb 5_1_grt.sdc

# the database is not written again here, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OBJECTS_DIR)/$stem.spef
write_spef $nominal

# the rules are nominal only, so each corner takes the capacitance spread of the kit's other rule sets
set source [open $nominal]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 fast 0.88} {
  set target [open $::env(OBJECTS_DIR)/${stem}_$corner.spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
}
