proc record {args} {
  puts "SLEW [join $args]"
}

proc ns {value} {
  format %.4f $value
}

# an output without loads, such as a dummy load of the tree builder, needs no parasitics
proc drives_nothing {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set fanout [$edges has_next]
    $edges finish
    if {$fanout} {
      return 0
    }
  }
  return 1
}

proc with_error_exit {body} {
  if {[catch {uplevel 1 $body} message]} {
    record error [string map {\n " "} $message]
    exit 1
  }
}

with_error_exit {
  set top $::env(SLEW_TOP)
  set instances $::env(SLEW_INSTANCES)
  set shown $::env(SLEW_SHOWN)

  # libraries and netlists
  foreach library $::env(SLEW_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(SLEW_NETLISTS) {
    read_verilog $netlist
  }
  link_design -no_black_boxes $top
  record linked [llength [get_cells -hierarchical *]]
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
      error "$instance is not a linked partition of $top"
    }
  }

  # parasitics, the top's first and then each partition's at its instance
  foreach {instance spef} $::env(SLEW_SPEF) {
    if {$instance eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
    record spef $instance $spef
  }

  # constraints
  # the port budgets of the SDC refer to the propagated tree only when this is set before it is read
  set ::clock_tree_built 1
  read_sdc $::env(SLEW_SDC)
  set_propagated_clock [all_clocks]

  # clock-path limits as sta holds them, read back through write_sdc
  write_sdc $::env(SLEW_WRITTEN_SDC)
  set limits {}
  set handle [open $::env(SLEW_WRITTEN_SDC)]
  foreach line [split [read $handle] \n] {
    if {![string match "set_max_transition *" $line] || [string first "-data_path" $line] >= 0} {
      continue
    }
    set names {}
    foreach {found group} [regexp -all -inline {\[get_clocks \{?([^\]\}]*)\}?\]} $line] {
      lappend names {*}$group
    }
    if {$names eq ""} {
      continue
    }
    if {![regexp {\s(\d+(\.\d*)?)\s} $line found value]} {
      error "no value in the written SDC line: $line"
    }
    set edges {rise fall}
    if {[string first "-rise" $line] >= 0} {
      set edges rise
    } elseif {[string first "-fall" $line] >= 0} {
      set edges fall
    }
    foreach name $names {
      foreach edge $edges {
        dict set limits $name $edge $value
      }
    }
  }
  close $handle
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      if {![dict exists $limits $name $edge]} {
        error "the SDC sets no -clock_path max transition ($edge) on clock $name"
      }
    }
    record limit $name [dict get $limits $name rise] [dict get $limits $name fall]
  }

  # drivers the SPEF left without parasitics
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    dict set unannotated $line 1
  }

  # clock network: every leaf pin and port at which a clock arrives, by the timer's search
  # the tool's structural clock network runs on through pins held by case analysis, such as a closed
  # clock gate's tree, so it only counts the pins that the search leaves out
  set candidates {}
  foreach pin [get_pins -hierarchical *] {
    if {![$pin is_hierarchical]} {
      lappend candidates $pin
    }
  }
  foreach port [get_ports *] {
    lappend candidates [sta::get_port_pin $port]
  }
  set constant 0
  set structural 0
  set network {}
  foreach pin $candidates {
    if {[get_property $pin clocks] eq ""} {
      if {[sta::is_clock $pin]} {
        incr structural
      }
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
      continue
    }
    lappend network $pin
  }
  record candidates [llength $candidates]
  record unclocked $structural
  record constant $constant

  # slew against the smallest limit of the clocks at each pin
  set over {}
  set worst_slew -1.0
  set worst_pin ""
  set unannotated_clock 0
  set kinds {}
  set listing [open $::env(SLEW_PINS) w]
  foreach pin $network {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "$name has no slew"
    }
    set rise_limit 1e30
    set fall_limit 1e30
    foreach clock $clocks {
      set rise_limit [expr {min($rise_limit, [dict get $limits $clock rise])}]
      set fall_limit [expr {min($fall_limit, [dict get $limits $clock fall])}]
    }
    set slew [expr {max($rise, $fall)}]
    set limit [expr {$rise >= $fall ? $rise_limit : $fall_limit}]
    set excess [expr {max($rise - $rise_limit, $fall - $fall_limit)}]

    if {[$pin is_top_level_port]} {
      set kind port/[get_property $pin direction]
    } else {
      set kind [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]
    }
    if {[$pin is_driver] && [dict exists $unannotated $name] && ![drives_nothing $pin]} {
      incr unannotated_clock
      if {$unannotated_clock <= 3} {
        record unannotated_pin $name
      }
    }
    dict incr kinds $kind
    puts $listing "$name $kind [ns $rise] [ns $fall] [ns $limit] [join $clocks ,]"

    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$excess > 0} {
      lappend over [list $slew $limit $name $kind]
    }
  }
  close $listing

  record measured [llength $network]
  record unannotated $unannotated_clock
  dict for {kind count} $kinds {
    record kind $kind $count
  }
  if {[llength $network]} {
    record worst [ns $worst_slew] $worst_pin
  }
  record over [llength $over]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 [expr {$shown - 1}]] {
    lassign $item slew limit name kind
    record over_pin [ns $slew] [ns $limit] $name $kind
  }
}
record done
