source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(VIEWS_SOURCE)

# the clock port goes without its driving cell, since write_timing_model counts that cell into
# every arc and the top drives the port from its own tree
set source [open $::env(RESULTS_DIR)/$stem.sdc]
set target [open $::env(RESULTS_DIR)/views.sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *\\\[get_ports {clk}\\\]" $line]} {
    puts $target $line
  }
}
close $source
close $target
load_design $stem.odb views.sdc

# extracted parasitics once routed, estimates before; a built tree is propagated
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stem 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}

# the latency from the clock port to the registers, which the top pads its own registers to; the
# arrivals are read without naming a corner, so the session holds one
if {[llength $::env(CORNERS)] != 1} {
  error "views are written one corner a session, not for $::env(CORNERS)"
}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set latency [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_latency_$::env(CORNERS).txt w]
puts $latency [format "mean %.3f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $latency [format "min %.3f" [tcl::mathfunc::min {*}$arrivals]]
puts $latency [format "max %.3f" [tcl::mathfunc::max {*}$arrivals]]
close $latency
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
