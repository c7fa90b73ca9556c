proc record {args} {
  puts "HANDOFF [join $args]"
}

proc stop_on_error {body} {
  if {[catch {uplevel 1 $body} message]} {
    record error [string map {\n " "} $message]
    exit 1
  }
}

# abstract and netlists
proc write_layout_views {level folder} {
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "the database holds [$block getName], not $level"
  }
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef

  # fill, decap, antenna diodes and taps go only into the netlist with supplies
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach type {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER} {
        if {[string match $type [$master getType]]} {
          lappend physical [$master getName]
        }
      }
    }
  }
  set used {}
  foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
  }
  foreach name $physical {
    if {[dict exists $used $name]} {
      record physical $name [dict get $used $name]
    }
  }
  write_verilog -remove_cells $physical $folder/$level.v
  write_verilog -include_pwr_gnd $folder/$level.pg.v

  # every cell and no supply port, which the constraints are written on: the SPEF names the antenna
  # diodes, and the supply ports would join the constraints' port lists
  write_verilog $::env(HANDOFF_WORK)/$level.cells.v
  record instances [llength [$block getInsts]]
}

# the netlist with supplies alone
proc write_supply_netlist {level target} {
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "the database holds [$block getName], not $level"
  }
  write_verilog -include_pwr_gnd $target
  record instances [llength [$block getInsts]]
}

# timing model at one corner
proc write_model {level folder} {
  set corner $::env(HANDOFF_CORNER)
  define_corners $corner
  foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty -corner $corner $library
  }
  read_db $::env(HANDOFF_DB)

  # the clock ports go without their driving cells, since write_timing_model counts a driving
  # cell into every arc and the receiving level drives its clocks from its own tree
  set source [open $::env(HANDOFF_SDC)]
  set text [read $source]
  close $source
  set clock_ports {}
  foreach {match port} [regexp -all -inline {create_clock [^\n]*\[get_ports \{?([^\]\}]+)\}?\]} $text] {
    lappend clock_ports $port
  }
  set kept {}
  set dropped 0
  foreach line [split $text \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{?([^\]\}]+)\}?\]$} $line -> port] && $port in $clock_ports} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set model_sdc $::env(HANDOFF_WORK)/${level}_model_$corner.sdc
  set target [open $model_sdc w]
  puts $target [join $kept \n]
  close $target
  record clock_ports $clock_ports
  record dropped_driving_cells $dropped
  read_sdc $model_sdc

  read_spef $::env(HANDOFF_SPEF)
  set_propagated_clock [all_clocks]

  # the receiving level adds its own source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${level}_$corner $folder/${level}_$corner.lib
}

stop_on_error {
  set level $::env(HANDOFF_LEVEL)
  set folder $::env(HANDOFF_FOLDER)
  switch $::env(HANDOFF_STEP) {
    layout {
      write_layout_views $level $folder
    }
    model {
      write_model $level $folder
    }
    supplies {
      write_supply_netlist $level $folder/$level.pg.v
    }
    default {
      error "unknown step $::env(HANDOFF_STEP)"
    }
  }
}
record done
