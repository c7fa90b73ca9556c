proc record {args} {
  puts "HANDOFF [join $args]"
}

if {[catch {
  set corners $::env(HANDOFF_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(HANDOFF_LIBERTY_$corner) {
      read_liberty -corner $corner $library
    }
  }
  foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
  }
  link_design -no_black_boxes $::env(HANDOFF_TOP)

  # parasitics of every corner, since the port budgets take the register nearest the mean clock
  # arrival at every corner loaded
  foreach corner $corners {
    foreach {spef instance} $::env(HANDOFF_SPEF_$corner) {
      if {$instance eq "-"} {
        read_spef -corner $corner $spef
      } else {
        read_spef -corner $corner -path $instance $spef
      }
    }
  }

  # the budgets refer to the propagated tree only when this is set before the constraints are read
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_CONSTRAINTS)
  write_sdc -no_timestamp $::env(HANDOFF_TARGET)
  record clocks [lmap clock [all_clocks] {get_name $clock}]
} message]} {
  record error [string map {\n " "} $message]
  exit 1
}
record done
