proc record {args} {
  puts "HANDOFF [join $args]"
}

# abstract, in openroad
proc read_abstract {} {
  read_lef $::env(HANDOFF_TECH_LEF)
  foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
  }
  record phase lef
  read_lef $::env(HANDOFF_LEF)
  set lib [lindex [[ord::get_db] getLibs] end]
  set masters [$lib getMasters]
  if {[llength $masters] != 1} {
    error "[llength $masters] macros in $::env(HANDOFF_LEF), expected one"
  }
  set master [lindex $masters 0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$master getOrigin] origin_x origin_y
  record macro [$master getName] [$master getType] [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}]
  foreach mterm [$master getMTerms] {
    record pin [$mterm getName] [$mterm getSigType] [$mterm getIoType]
  }

  # supply pins of the cells and macros, which the netlist with supplies connects
  foreach cell_lib [lrange [[ord::get_db] getLibs] 0 end-1] {
    foreach cell [$cell_lib getMasters] {
      foreach mterm [$cell getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          record supply_pin [$cell getName] [$mterm getName]
        }
      }
    }
  }
}

# timing models, in sta
proc read_models {} {
  foreach library $::env(HANDOFF_LIBERTY) {
    record phase liberty $library
    set known [lmap lib [get_libs -quiet *] {get_name $lib}]
    read_liberty $library
    set added {}
    foreach lib [get_libs *] {
      if {[get_name $lib] ni $known} {
        lappend added $lib
      }
    }
    if {[llength $added] != 1} {
      error "[llength $added] libraries read from $library, expected one"
    }
    set lib [lindex $added 0]
    foreach cell [get_lib_cells [get_name $lib]/*] {
      record cell [get_name $lib] [get_name $cell]
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
          set members [$port member_iterator]
          while {[$members has_next]} {
            set member [$members next]
            record lib_pin [get_name $lib] [get_name $member] [get_property $member direction]
          }
          $members finish
        } else {
          record lib_pin [get_name $lib] [get_name $port] [get_property $port direction]
        }
      }
      $ports finish
    }
  }
}

# an unannotated driver counts only when it drives a timing arc
proc has_load {name} {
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
    set loaded [$edges has_next]
    $edges finish
    if {$loaded} {
      return 1
    }
  }
  return 0
}

# netlist, then its parasitics or constraints, in sta
proc read_netlist {} {
  record phase link
  foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
  }
  link_design -no_black_boxes $::env(HANDOFF_TOP)
  record linked [llength [get_cells -hierarchical *]]
  foreach port [get_ports *] {
    record port [get_full_name $port] [get_property $port direction]
  }
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      record hierarchical [get_full_name $cell] [get_property $cell ref_name]
    }
  }

  if {[info exists ::env(HANDOFF_SPEF)]} {
    record phase spef
    foreach {spef instance} $::env(HANDOFF_SPEF) {
      if {$instance eq "-"} {
        read_spef $spef
      } else {
        read_spef -path $instance $spef
      }
    }
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    record phase annotation
    set section ""
    set unannotated 0
    set idle 0
    set supplies 0
    foreach line [split $annotation \n] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
        set section $line
        record section $line
        continue
      }
      if {$section eq ""} {
        error "unexpected line in the annotation report: $line"
      }
      # supply nets have no parasitics in the SPEF
      if {$line in $::env(HANDOFF_SUPPLIES)} {
        incr supplies
      } elseif {[has_load $line]} {
        incr unannotated
        if {$unannotated <= 5} {
          record unannotated_driver $line
        }
      } else {
        incr idle
      }
    }
    record unannotated $unannotated $idle $supplies
  }

  if {[info exists ::env(HANDOFF_SDC)]} {
    record phase sdc
    read_sdc $::env(HANDOFF_SDC)
    record phase sdc_read
    record clocks [lmap clock [all_clocks] {get_name $clock}]
    record propagated [llength [lsearch -all -inline [lmap clock [all_clocks] {get_property $clock is_propagated}] 1]]
  }
}

if {[catch {
  switch $::env(HANDOFF_VIEW) {
    lef {
      read_abstract
    }
    liberty {
      read_models
    }
    netlist {
      read_netlist
    }
    default {
      error "unknown view $::env(HANDOFF_VIEW)"
    }
  }
} message]} {
  record error [string map {\n " "} $message]
  exit 1
}
record done
