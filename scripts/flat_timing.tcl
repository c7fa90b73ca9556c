proc record {args} {
  puts "FLAT [join $args]"
}

proc ns {value} {
  format %.4f $value
}

# an unannotated driver counts only when it drives a load
proc drives_nothing {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "unannotated driver $name is not in the netlist"
    }
    set pin [sta::get_port_pin $port]
  }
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

proc level_of {name instances} {
  set head [lindex [split $name /] 0]
  if {$head in $instances} {
    return $head
  }
  return top
}

proc with_error_exit {body} {
  if {[catch {uplevel 1 $body} message]} {
    record error [string map {\n " "} $message]
    exit 1
  }
}

with_error_exit {
  set top $::env(FLAT_TOP)
  set partition $::env(FLAT_PARTITION)
  set instances $::env(FLAT_INSTANCES)
  set clock_name $::env(FLAT_CLOCK)
  set macro_cells $::env(FLAT_MACRO_CELLS)

  # libraries and netlists
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design -no_black_boxes $top
  record linked [llength [get_cells -hierarchical *]]

  set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] {get_full_name $cell}]]
  if {$found ne [lsort $instances]} {
    error "instances of $partition in $top are {$found}, expected {$instances}"
  }
  foreach instance $instances {
    if {![get_property [get_cells $instance] is_hierarchical]} {
      error "$instance is not linked to the $partition netlist"
    }
  }

  # parasitics
  set annotated {}
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    lappend annotated top
    record spef top $::env(FLAT_TOP_SPEF)
  }
  if {$::env(FLAT_PARTITION_SPEF) ne ""} {
    foreach instance $instances {
      read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
      lappend annotated $instance
      record spef $instance $::env(FLAT_PARTITION_SPEF)
    }
  }

  # constraints
  # the port budgets of the SDC refer to the propagated tree only when this is set before it is read
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # unannotated drivers by level
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set counts [dict create top 0]
  foreach instance $instances {
    dict set counts $instance 0
  }
  set section ""
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      set section $line
      continue
    }
    if {$section eq ""} {
      error "unexpected line in the annotation report: $line"
    }
    # a level read without parasitics keeps every driver in its count
    set level [level_of $line $instances]
    if {$level in $annotated && [drives_nothing $line]} {
      continue
    }
    dict incr counts $level
    if {[dict get $counts $level] <= 3} {
      record unannotated_pin $level $line
    }
  }
  dict for {level count} $counts {
    record unannotated $level $count
  }

  # slack
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set total [total_negative_slack -$side]
    record slack $check [ns $worst] $failing [ns $total]
  }

  sta::redirect_file_begin $::env(FLAT_PATHS)
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
  sta::redirect_file_end

  # clock arrival at register clock pins
  if {$::env(FLAT_MEASURE_CLOCK)} {
    set clock [get_clocks $clock_name]
    if {[llength [all_registers -clock_pins -fall_clock $clock]]} {
      error "registers clocked on the falling edge of $clock_name are not measured"
    }
    set groups {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set name [get_full_name $pin]
      set clocks [lmap item [get_property $pin clocks] {get_name $item}]
      if {$clocks ne $clock_name} {
        error "$name is clocked by {$clocks}"
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "$name has no arrival of $clock_name"
      }
      set arrival [expr {($early + $late) / 2.0}]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {$cell in $macro_cells} {
        record macro_clock [level_of $name $instances] $name [ns $arrival] [ns $early] [ns $late]
        continue
      }
      set level [level_of $name $instances]
      if {![dict exists $groups $level]} {
        dict set groups $level [list 0 0.0 $arrival $name $arrival $name]
      }
      lassign [dict get $groups $level] count sum low low_pin high high_pin
      if {$arrival < $low} {
        set low $arrival
        set low_pin $name
      }
      if {$arrival > $high} {
        set high $arrival
        set high_pin $name
      }
      dict set groups $level [list [expr {$count + 1}] [expr {$sum + $arrival}] $low $low_pin $high $high_pin]
    }
    dict for {level values} $groups {
      lassign $values count sum low low_pin high high_pin
      record register_clock $level $count [ns $low] [ns [expr {$sum / $count}]] [ns $high] $low_pin $high_pin
    }
  }
}
record done
