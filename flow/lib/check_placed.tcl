set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# constraints: every query in them must find something
set ::unmatched 0
foreach command {get_ports get_pins get_cells get_clocks get_nets} {
  rename $command matched_$command
  proc $command {args} [format {
    set found [matched_%1$s {*}$args]
    if {![llength $found]} {
      incr ::unmatched
      puts "no match: %1$s $args"
    }
    return $found
  } $command]
}
set mode $::env(MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
if {![check_setup -verbose]} {
  fail "$mode: check_setup reports unconstrained or unclocked logic"
}
if {$::unmatched} {
  fail "$::unmatched constraint queries match nothing"
}

# macros: inside the die, on the manufacturing grid, apart from each other
set die [$block getDieArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# supplies: every supply pin on a supply net, and every supply net joined to its grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  fail "$loose supply pins on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    fail "supply [$net getName]: $message"
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}] placed $::env(DESIGN_NAME) in $mode: $failures failures"
exit [expr {$failures ? 1 : 0}]
