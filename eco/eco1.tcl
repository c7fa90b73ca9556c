source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# cells as release 1.0 placed them
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# edits of the netlist, as scripts/eco_cones.py wrote them
namespace eval eco {
  variable new_insts {}
  variable scan_insts {}
  variable touched {}
  variable deferred {}
  variable candidates [dict create]
  variable dropped {}
}

# the tree builder's net names hold escaped slashes, which the written netlist drops
proc eco::find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {/ \\/} $name]]
  }
  return $net
}

proc eco::net {name} {
  set net [eco::find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc eco::attach {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco::touched $old
    $iterm disconnect
  }
  # a clock pin on a leaf of the tree gets a leaf of its own below, like one with candidates
  if {$pin eq "CLK" && [string match clknet_leaf_* $name]} {
    set id "@leaf_$name"
    dict set ::eco::candidates $id [list [eco::find_net $name]]
    set name $id
  }
  if {[string index $name 0] eq "@"} {
    lappend ::eco::deferred [list $inst $pin $name]
    return
  }
  set net [eco::net $name]
  $iterm connect $net
  lappend ::eco::touched $net
}

proc eco::candidates {id names} {
  set nets {}
  foreach name $names {
    set net [eco::find_net $name]
    if {$net eq "NULL"} {
      error "candidate net $name is not in the database"
    }
    lappend nets $net
  }
  dict set ::eco::candidates $id $nets
}

proc eco::cell {name master connections} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  lappend ::eco::new_insts $inst
  foreach {pin net} $connections {
    eco::attach $inst $pin $net
  }
}

proc eco::scan {name} {
  lappend ::eco::scan_insts [[ord::get_db_block] findInst $name]
}

proc eco::connect {name pin net} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  eco::attach $inst $pin $net
}

# a register that keeps its place under the name that the patch's synthesis gives it
proc eco::rename {name new} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![$inst rename $new]} {
    error "could not rename $name to $new"
  }
}

# a gate whose output net takes a new driver
proc eco::detach {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  lappend ::eco::touched [$iterm getNet]
  $iterm disconnect
}

# a register that the patch's synthesis removes leaves its scan chain, whose next flop takes the removed
# flop's scan input instead; its clock net stays as it is, since the tree's buffers are frozen
proc eco::drop {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set output [[$inst findITerm Q] getNet]
  set scan_input [$inst findITerm SCD]
  if {$output ne "NULL" && $scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect [$scan_input getNet]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        lappend ::eco::touched [$iterm getNet]
      }
      $iterm disconnect
    }
  }
  lappend ::eco::dropped $name
  odb::dbInst_destroy $inst
}

# a register that now stores the other polarity: its old net keeps the old polarity through an inverter,
# and the scan input that it fed moves to the new net
proc eco::flip {name net inverter} {
  set inst [[ord::get_db_block] findInst $name]
  set output [$inst findITerm Q]
  set old [$output getNet]
  set scan {}
  foreach iterm [$old getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan $iterm
    }
  }
  eco::attach $inst Q $net
  foreach iterm $scan {
    $iterm disconnect
    $iterm connect [eco::net $net]
  }
  eco::cell $inverter sg13g2_inv_1 [list A $net Y [$old getName]]
}

source $::env(OBJECTS_DIR)/eco1_edits.tcl
utl::info FLW 950 "[llength $::eco::new_insts] cells added, [llength $::eco::deferred] pins joined to their nearest branch"

# gates whose outputs nothing reads any more, back from the nets that lost a reader
proc eco::sequential {inst} {
  regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [[$inst getMaster] getName]
}

proc eco::readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      incr count
    }
  }
  return $count
}

set removed $::eco::dropped
set destroyed [dict create]
set queue [lsort -unique $::eco::touched]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $destroyed $net]} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND CLOCK} || [eco::readers $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq [$db findMaster sg13g2_antennanp]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    } elseif {[$iterm isOutputSignal] && ![eco::sequential $inst] && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
set kept {}
foreach net $::eco::touched {
  if {![dict exists $destroyed $net]} {
    lappend kept $net
  }
}
set ::eco::touched $kept
set report [open $::env(REPORTS_DIR)/eco1_removed.txt w]
puts $report [join [lsort $removed] "\n"]
close $report
utl::info FLW 951 "[llength $removed] cells removed that read nothing"

# each new cell goes to the middle of the pins that it connects, leaving out the long clock and reset
# nets; a cell between new cells follows them, so the estimate is repeated a few times
proc eco::centre {inst positions} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[dict exists $positions $peer]} {
        lassign [dict get $positions $peer] x y
      } elseif {[$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
        lassign [$other getAvgXY] found x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set positions [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $::eco::new_insts {
    set centre [eco::centre $inst $positions]
    if {[llength $centre]} {
      dict set positions $inst $centre
    }
  }
}
foreach inst $::eco::new_insts {
  if {![dict exists $positions $inst]} {
    error "no position for [$inst getName]"
  }
  $inst setLocation {*}[dict get $positions $inst]
  $inst setPlacementStatus PLACED
}

# Liberty's fanout limit, which sign-off counts without the antenna diodes
set fanout_limit 8

proc eco::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a reset pin joins the nearest branch that has room for one more load
set clock_pins [dict create]
foreach item $::eco::deferred {
  lassign $item inst pin id
  set nets [dict get $::eco::candidates $id]
  # a clock pin, among whose candidates are leaves of the tree: the nearest leaf names the tree
  lassign [$inst getLocation] x y
  set clock ""
  set nearest ""
  foreach net $nets {
    if {![regexp {^clknet_leaf_\d+_(\S+)$} [$net getName] -> name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set clock $name
        }
      }
    }
  }
  if {$clock ne ""} {
    set name [$inst getName]
    dict lappend clock_pins [list $clock [string range $name 0 [string last / $name]]] [list $inst $pin]
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  # with every branch full, the nearest one takes the pin, and the fanout step below puts the new
  # loads behind a buffer
  foreach room {1 0} {
    foreach net $nets {
      if {$room && [llength [eco::loads $net]] >= $fanout_limit} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [$iterm getAvgXY] found px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no branch for [$inst getName] $pin"
  }
  [$inst findITerm $pin] connect [lindex $best 1]
  lappend ::eco::touched [lindex $best 1]
}

# the clock leaves already hold eight flops each, the fanout limit, so the new flops of each block get
# leaf buffers of their own, eight flops at most, of the leaves' size, on the branch above the nearest
# leaf whose branch has room; a new leaf then sits at the same depth of the tree as the others
set leaf_count 0
dict for {key all_pins} $clock_pins {
  lassign $key clock prefix
  set sorted {}
  foreach item $all_pins {
    lappend sorted [list [lindex [[lindex $item 0] getLocation] 0] $item]
  }
  set sorted [lsort -integer -index 0 $sorted]
  for {set first 0} {$first < [llength $sorted]} {incr first $fanout_limit} {
    set pins {}
    foreach entry [lrange $sorted $first [expr {$first + $fanout_limit - 1}]] {
      lappend pins [lindex $entry 1]
    }
    set xs 0
    set ys 0
    foreach item $pins {
      lassign [[lindex $item 0] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [expr {round($xs / [llength $pins])}]
    set y [expr {round($ys / [llength $pins])}]
    set best ""
    set master ""
    foreach net [$block getNets] {
      if {![regexp {^clknet_leaf_\d+_(\S+)$} [$net getName] -> name] || $name ne $clock} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set leaf [$iterm getInst]
        set master [$leaf getMaster]
        set branch [[$leaf findITerm A] getNet]
        if {[llength [eco::loads $branch]] >= $fanout_limit} {
          continue
        }
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf $branch]
        }
      }
    }
    # the input of a clock gate of the block is a branch at the leaves' depth; where the tree's own
    # branches near the block are full, a new leaf hangs there instead of far away
    foreach gate [$block getInsts] {
      if {![string match sg13g2_slgcp* [[$gate getMaster] getName]] || [string first $prefix [$gate getName]] != 0} {
        continue
      }
      set branch [[$gate findITerm CLK] getNet]
      if {$branch eq "NULL" || [llength [eco::loads $branch]] >= $fanout_limit} {
        continue
      }
      lassign [$gate getLocation] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $gate $branch]
      }
    }
    if {$best eq ""} {
      error "no branch of $clock with room for a leaf"
    }
    lassign $best distance leaf branch
    set suffix [string map {/ _ \\ {} [ _ ] _} $clock]
    set inst [odb::dbInst_create $block $master "clkbuf_eco1_${leaf_count}_$suffix"]
    set output [odb::dbNet_create $block "clknet_eco1_${leaf_count}_$suffix"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $branch
    [$inst findITerm X] connect $output
    foreach item $pins {
      lassign $item flop pin
      [$flop findITerm $pin] connect $output
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco::new_insts $inst
    lappend ::eco::touched $branch $output
    utl::info FLW 956 "[$inst getName] on [$branch getName] clocks [llength $pins] new flops of $prefix, [format %.0f [expr {$distance / 1000.0}]] um from [$leaf getName]"
    incr leaf_count
  }
}

# a new flop joins the scan chain in front of the nearest scan flop of its own block, on that flop's
# scan enable, so that the chain stays in one clock domain
foreach inst $::eco::scan_insts {
  set name [$inst getName]
  set prefix [string range $name 0 [string last / $name]]
  lassign [$inst getLocation] x y
  set best ""
  foreach other [$block getInsts] {
    if {$other in $::eco::new_insts || [string first $prefix [$other getName]] != 0} {
      continue
    }
    set input [$other findITerm SCD]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq ""} {
    error "no scan flop in the block of $name"
  }
  set next [lindex $best 1]
  set input [$next findITerm SCD]
  set chain [$input getNet]
  set output [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$inst findITerm SCD] connect $chain
  $input disconnect
  $input connect $output
  lappend ::eco::touched $chain $output
  utl::info FLW 953 "$name joins the scan chain in front of [$next getName]"
}

# a net over the fanout limit keeps its old loads where it can, and the new cells' loads go behind buffers
# placed among them, in groups along the row; a tie cell's loads are shared out among more tie cells of
# its kind
set buffer [$db findMaster sg13g2_buf_2]
set buffers 0
foreach net [lsort -unique $::eco::touched] {
  if {[catch {$net getSigType} type] || $type in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [eco::loads $net]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set tie [expr {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
  set moved {}
  set kept 0
  foreach iterm $loads {
    if {$tie || [$iterm getInst] in $::eco::new_insts} {
      lassign [$iterm getAvgXY] found x y
      lappend moved [list $x $y $iterm]
    } else {
      incr kept
    }
  }
  set moved [lsort -real -index 0 $moved]
  if {$tie} {
    set kept $fanout_limit
    set moved [lrange $moved $fanout_limit end]
  }
  set groups [expr {([llength $moved] + $fanout_limit - 1) / $fanout_limit}]
  if {!$tie && $kept + $groups > $fanout_limit} {
    # no room for a buffer beside the old loads: they go behind buffers too
    set moved {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend moved [list $x $y $iterm]
    }
    set moved [lsort -real -index 0 $moved]
    set groups [expr {([llength $moved] + $fanout_limit - 1) / $fanout_limit}]
    if {$groups > $fanout_limit} {
      error "[$net getName] needs $groups buffers for its [llength $moved] loads"
    }
  }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $moved [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
    set name "[$net getName]_eco1_fanout$group"
    set output [odb::dbNet_create $block $name]
    if {$tie} {
      set inst [odb::dbInst_create $block [$driver getMaster] "${name}_tie"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $output
        }
      }
    } else {
      set inst [odb::dbInst_create $block $buffer "${name}_buffer"]
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $output
    }
    set xs 0
    set ys 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $output
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    $inst setLocation [expr {round($xs / [llength $members])}] [expr {round($ys / [llength $members])}]
    $inst setPlacementStatus PLACED
    lappend ::eco::new_insts $inst
    lappend ::eco::touched $output
    incr buffers
  }
}
utl::info FLW 955 "$buffers buffers and tie cells added for the fanout limit"

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::eco::new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# nets of new and moved cells, and nets whose pins changed, are routed again
set rerouted 0
set nets [lsort -unique $::eco::touched]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed $name] || [dict get $routed $name] ne $now} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
foreach net [lsort -unique $nets] {
  if {[catch {$net getSigType} type] || $type in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 952 "$rerouted nets rerouted"
global_route -end_incremental
source $::env(FLOW_LIB)/fill.tcl

set drc_report $::env(REPORTS_DIR)/eco1_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
source $::env(FLOW_LIB)/antenna_route.tcl
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

# the chains as stitched now, traced from the first flop of each in release 1.0's report, through
# buffers and inverters, in the report's own format
proc eco::next_scan {inst} {
  set queue [list [[$inst findITerm Q] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set peer [$iterm getInst]
      if {$peer eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $peer
      }
      if {[regexp {^sg13g2_(buf|inv|dly)} [[$peer getMaster] getName]]} {
        foreach output [$peer getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set chains_report $::env(REPORTS_DIR)/scan_chains.txt
set source [open $chains_report]
set lines {}
while {[gets $source line] >= 0} {
  if {![regexp {^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$} $line -> index clock count first last]} {
    error "cannot read $line in $chains_report"
  }
  set inst [$block findInst $first]
  if {$inst eq "NULL"} {
    error "no first flop $first of chain $index"
  }
  set flops 0
  while {$inst ne ""} {
    incr flops
    set tail $inst
    set inst [eco::next_scan $inst]
  }
  if {$flops + [llength $::eco::dropped] < $count} {
    error "chain $index has $flops flops from $first, $count in release 1.0 and [llength $::eco::dropped] removed"
  }
  utl::info FLW 954 "scan chain $index: $flops flops, $count in release 1.0"
  lappend lines "chain $index clock $clock flops $flops first $first last [$tail getName]"
}
close $source
set target [open $chains_report w]
puts $target [join $lines "\n"]
close $target

check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_eco1_edit.odb
