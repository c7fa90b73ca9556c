proc record {args} {
  puts "WINDOW [join $args]"
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc with_error_exit {body} {
  if {[catch {uplevel 1 $body} message]} {
    record error [string map {\n " "} $message]
    exit 1
  }
}

proc listed {names} {
  if {$names eq ""} {
    return -
  }
  join $names ,
}

# register name as the RTL spells it, without the synthesis suffix
proc logical {name} {
  regsub {\$_[A-Z0-9_]+$} $name {} name
  string map {/ .} $name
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

# registers named by a pattern, a bus base name matching every bit and [*] any index
proc matching {pattern} {
  regsub -all {[][\\.*+?(){}^$|]} $pattern {\\&} expression
  set expression [string map [list {\[\*\]} {\[[0-9]+\]}] $expression]
  if {![string match {*\]} $pattern]} {
    append expression {(\[[0-9]+\])?}
  }
  set found [lsort -dictionary [lsearch -all -inline -regexp [dict keys $::registers] "^$expression\$"]]
  if {$found eq ""} {
    error "no register matches $pattern"
  }
  return $found
}

proc register_pin {name port} {
  set pin [get_pins -quiet "[get_full_name [dict get $::registers $name]]/$port"]
  if {$pin eq ""} {
    error "register $name has no pin $port"
  }
  return $pin
}

# asynchronous set or clear pin of a register, none for a register without one
proc async_pin {name} {
  foreach pin [get_pins -of_objects [dict get $::registers $name]] {
    if {[dict exists $::async_pins [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

# earliest and latest arrival of the assertion timed by one clock, over both edges
proc arrival {pin clock} {
  set early ""
  set late ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\d+ \S+ [v^](min|max) (\S+)} [$path tag] found tag_side tag_clock]} {
            error "unexpected tag [$path tag] at [get_full_name $pin]"
          }
          if {$tag_clock ne $clock} {
            continue
          }
          set time [$path arrival]
          if {$side eq "min" && ($early eq "" || $time < $early)} {
            set early $time
          }
          if {$side eq "max" && ($late eq "" || $time > $late)} {
            set late $time
          }
        }
        $paths finish
      }
    }
  }
  if {$early eq "" || $late eq ""} {
    return {}
  }
  list $early $late
}

# earliest and latest arrival at a pin over the paths from a port through another pin
proc through {port via to} {
  set early ""
  set late ""
  foreach side {min max} {
    set ends [find_timing_paths -from [get_ports $port] -through $via -to $to -unconstrained \
                -path_delay $side -group_path_count 4 -endpoint_path_count 4]
    foreach end $ends {
      set time [$end data_arrival_time]
      if {$side eq "min" && ($early eq "" || $time < $early)} {
        set early $time
      }
      if {$side eq "max" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
  }
  if {$early eq "" || $late eq ""} {
    return {}
  }
  list $early $late
}

with_error_exit {
  set top $::env(WINDOW_TOP)
  set spef $::env(WINDOW_SPEF)
  set resets $::env(WINDOW_RESETS)
  set crossings $::env(WINDOW_CROSSINGS)
  set_thread_count $::env(WINDOW_THREADS)

  # libraries and database
  foreach library $::env(WINDOW_LIBERTY) {
    read_liberty $library
  }
  read_db $::env(WINDOW_ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne $top} {
    error "the database holds [$block getName], not $top"
  }
  # the tree builder escapes the slashes of names under a kept module, and the SPEF was
  # extracted after the sign-off made them plain, so they are renamed here in memory alone
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  record database $::env(WINDOW_ODB) [llength [$block getInsts]] $renamed

  # parasitics
  if {![file isfile $spef]} {
    error "parasitics $spef are missing"
  }
  set handle [open $spef]
  set divider ""
  while {[gets $handle line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line found divider
  }
  close $handle
  if {$divider eq ""} {
    error "$spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  record spef $spef

  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![drives_nothing $line]} {
      lappend unannotated $line
    }
  }
  record unannotated [llength $unannotated] {*}[lrange $unannotated 0 2]

  # mode and variation as the func constraints set them
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # each reset falls at its port at time 0 on a virtual clock of its own, so that the
  # arrivals of the two resets stay apart and apart from the unclocked register outputs
  foreach {port synchronizer} $resets {
    if {[get_ports -quiet $port] eq ""} {
      error "$top has no port $port"
    }
    create_clock -name assert_$port -period 1000.0
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $port]
    set_input_delay -clock assert_$port -fall 0.0 [get_ports $port]
  }

  set ::registers [dict create]
  foreach cell [all_registers -cells] {
    dict set ::registers [logical [get_full_name $cell]] $cell
  }
  set ::async_pins [dict create]
  foreach pin [all_registers -async_pins] {
    dict set ::async_pins [get_full_name $pin] 1
  }
  record registers [dict size $::registers] [dict size $::async_pins]

  # async clear arcs, first off and then on: the synchronized reset must appear only with them
  set sta_preset_clear_arcs_enabled 0
  sta::find_timing -full_update
  foreach {port synchronizer} $resets {
    set name [lindex [matching $synchronizer] 0]
    set found [arrival [register_pin $name Q] assert_$port]
    if {$found ne ""} {
      error "$port reaches $name/Q with the async clear arcs off"
    }
    record clear_arcs off $port $name none
  }
  set sta_preset_clear_arcs_enabled 1
  if {![sta::preset_clr_arcs_enabled]} {
    error "the timer did not take sta_preset_clear_arcs_enabled"
  }
  sta::find_timing -full_update
  foreach {port synchronizer} $resets {
    set name [lindex [matching $synchronizer] 0]
    set found [arrival [register_pin $name Q] assert_$port]
    if {$found eq ""} {
      error "$port does not reach $name/Q with the async clear arcs on"
    }
    record clear_arcs on $port $name [ps [lindex $found 0]] [ps [lindex $found 1]]
  }

  # registers of each crossing, and the sources and qualifiers in each copy's fan-in
  set plan {}
  foreach crossing $crossings {
    lassign $crossing label source_patterns copy_patterns qualifier_patterns
    set sources {}
    foreach pattern $source_patterns {
      lappend sources {*}[matching $pattern]
    }
    set qualifiers {}
    foreach pattern $qualifier_patterns {
      lappend qualifiers {*}[matching $pattern]
    }
    set copies {}
    foreach pattern $copy_patterns {
      lappend copies {*}[matching $pattern]
    }
    set feeds [dict create]
    foreach copy $copies {
      set fanin [lmap cell [get_fanin -to [register_pin $copy D] -startpoints_only -only_cells] {logical [get_full_name $cell]}]
      set feeding {}
      set enabling {}
      set others {}
      foreach name [lsort -dictionary $fanin] {
        if {$name in $sources} {
          lappend feeding $name
        } elseif {$name in $qualifiers} {
          lappend enabling $name
        } elseif {[dict exists $::registers $name]} {
          lappend others $name
        }
      }
      if {$feeding eq ""} {
        error "no source of $label reaches $copy/D"
      }
      if {$qualifiers ne "" && $enabling eq ""} {
        error "no qualifier of $label reaches $copy/D"
      }
      dict set feeds $copy [list $feeding $enabling $others]
      record map $label $copy [listed $feeding] [listed $enabling] [listed $others]
    }
    # bits of a source bus that feed no copy, such as the low phase bits, are left out
    set crossing_sources {}
    foreach name $sources {
      foreach copy $copies {
        if {$name in [lindex [dict get $feeds $copy] 0]} {
          lappend crossing_sources $name
          break
        }
      }
    }
    lappend plan [list $label $crossing_sources $qualifiers $copies $feeds]
  }

  # arrivals of each reset
  set paths [open $::env(WINDOW_PATHS) w]
  foreach {port synchronizer} $resets {
    set clock assert_$port
    foreach item $plan {
      lassign $item label sources qualifiers copies feeds
      set reached [dict create]
      foreach {role names} [list source $sources qualifier $qualifiers copy $copies] {
        foreach name $names {
          set cell [get_full_name [dict get $::registers $name]]
          set reset_pin [async_pin $name]
          if {$role eq "copy"} {
            set found [expr {$reset_pin eq "" ? "" : [arrival $reset_pin $clock]}]
          } else {
            set found [arrival [register_pin $name Q] $clock]
          }
          if {$found eq "" && $reset_pin eq ""} {
            record register $port $label $role $name $cell unreached - -
          } elseif {$found eq ""} {
            set roots [lmap root [get_fanin -to $reset_pin -startpoints_only -only_cells] {logical [get_full_name $root]}]
            record register $port $label $role $name $cell unreached [get_full_name [get_nets -of_objects $reset_pin]] \
              [listed [lsort $roots]]
          } else {
            dict set reached $name 1
            record register $port $label $role $name $cell reached [ps [lindex $found 0]] [ps [lindex $found 1]]
          }
        }
      }

      set widest ""
      foreach copy $copies {
        lassign [dict get $feeds $copy] feeding enabling others
        set data_pin [register_pin $copy D]
        set total [arrival $data_pin $clock]
        set early ""
        set late ""
        set first_data ""
        set last_enable ""
        foreach {kind names} [list data $feeding enable $enabling other $others] {
          foreach name $names {
            if {$kind ne "other" && ![dict exists $reached $name]} {
              continue
            }
            if {$kind eq "other" && [arrival [register_pin $name Q] $clock] eq ""} {
              continue
            }
            set found [through $port [register_pin $name Q] $data_pin]
            if {$found eq ""} {
              record $kind $port $label $copy $name none
              continue
            }
            lassign $found low high
            record $kind $port $label $copy $name [ps $low] [ps $high]
            if {$early eq "" || $low < $early} {
              set early $low
            }
            if {$late eq "" || $high > $late} {
              set late $high
            }
            if {$kind eq "data" && ($first_data eq "" || $low < [lindex $first_data 0])} {
              set first_data [list $low $name]
            }
            if {$kind eq "enable" && ($last_enable eq "" || $high > [lindex $last_enable 0])} {
              set last_enable [list $high $name]
            }
          }
        }

        # every path of the assertion into D must pass one of the registers above
        if {$total eq "" && $early ne ""} {
          error "$copy/D shows no arrival of $port, yet paths through its fan-in reach it"
        }
        if {$total ne ""} {
          if {$early eq "" || abs($early - [lindex $total 0]) > 1e-14 || abs($late - [lindex $total 1]) > 1e-14} {
            error "$port reaches $copy/D at [ps [lindex $total 0]] to [ps [lindex $total 1]] ps through registers outside its fan-in list"
          }
        }

        if {$first_data ne "" && $last_enable ne ""} {
          set window [expr {[lindex $last_enable 0] - [lindex $first_data 0]}]
          if {$widest eq "" || $window > [lindex $widest 0]} {
            set widest [list $window $copy [lindex $first_data 1] [lindex $last_enable 1]]
          }
        }
      }

      # paths of the widest window
      if {$widest ne ""} {
        lassign $widest window copy source qualifier
        sta::redirect_string_begin
        report_checks -from [get_ports $port] -through [register_pin $source Q] -to [register_pin $copy D] \
          -unconstrained -path_delay min -fields {slew cap fanout} -digits 4
        report_checks -from [get_ports $port] -through [register_pin $qualifier Q] -to [register_pin $copy D] \
          -unconstrained -path_delay max -fields {slew cap fanout} -digits 4
        puts $paths "$port, $label: widest window [ps $window] ps at $copy\n\n[sta::redirect_string_end]"
      }
    }
  }
  close $paths
}
record done
