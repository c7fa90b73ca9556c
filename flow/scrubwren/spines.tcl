source $::env(LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]
set top_metal [[[ord::get_db] getTech] findLayer TopMetal2]
set vdd [$block findNet VDD]
set vdd_ch [$block findNet VDD_CH]
set vss [$block findNet VSS]
set die_east [flow::microns [[$block getDieArea] xMax]]
set strip_bottom [flow::microns [[$block getCoreArea] yMin]]
set spine_width 10.0
set clearance 4.0

set partitions {}
foreach index {0 1 2 3} {
  lappend partitions [flow::find_macro u_channel$index]
}
set partition_top [flow::microns [[[lindex $partitions 0] getBBox] yMax]]

# VSS spines over the side margins and the channels, from the south edge up to the strip's lowest VSS strap
set lowest_strap {}
foreach shape [flow::net_shapes $vss TopMetal2] {
  set box [lindex $shape 0]
  set y [flow::microns [$box yMin]]
  if {$y >= $strip_bottom && ($lowest_strap eq "" || $y < [flow::microns [$lowest_strap yMin]])} {
    set lowest_strap $box
  }
}
set spine_top [flow::microns [$lowest_strap yMax]]
set spine_centres [list [expr {[flow::microns [[[lindex $partitions 0] getBBox] xMin]] / 2.0}]]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lappend spine_centres [expr {([flow::microns [[$left getBBox] xMax]] + [flow::microns [[$right getBBox] xMin]]) / 2.0}]
}
lappend spine_centres [expr {([flow::microns [[[lindex $partitions end] getBBox] xMax]] + $die_east) / 2.0}]
foreach centre $spine_centres {
  flow::supply_box $vss $top_metal [expr {$centre - $spine_width / 2}] 0.0 [expr {$centre + $spine_width / 2}] $spine_top
}

# VSS fingers reach out to the spines each side of their partition
foreach partition $partitions west_spine [lrange $spine_centres 0 end-1] east_spine [lrange $spine_centres 1 end] {
  set box [$partition getBBox]
  foreach shape [flow::net_shapes $vss TopMetal2] {
    set finger [lindex $shape 0]
    set x1 [flow::microns [$finger xMin]]
    set x2 [flow::microns [$finger xMax]]
    set y1 [flow::microns [$finger yMin]]
    set y2 [flow::microns [$finger yMax]]
    if {$y2 > $partition_top || $x1 < [flow::microns [$box xMin]] || $x2 > [flow::microns [$box xMax]]} {
      continue
    }
    flow::supply_box $vss $top_metal $west_spine $y1 [expr {$x1 + 1.0}] $y2
    flow::supply_box $vss $top_metal [expr {$x2 - 1.0}] $y1 $east_spine $y2
  }
}

# VDD_CH spine through the centre of each partition: VSS fingers and their vias give way to it
# the spines meet a TopMetal1 bar in the keep-out above the partitions, which makes VDD_CH one grid
set bar_bottom [expr {$partition_top + 2.0}]
set bar_top [expr {$bar_bottom + 6.0}]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set first [[lindex $partitions 0] getBBox]
set last [[lindex $partitions end] getBBox]
flow::supply_box $vdd_ch $top_metal1 [expr {([flow::microns [$first xMin]] + [flow::microns [$first xMax]] - $spine_width) / 2}] \
  $bar_bottom [expr {([flow::microns [$last xMin]] + [flow::microns [$last xMax]] + $spine_width) / 2}] $bar_top
foreach partition $partitions {
  set box [$partition getBBox]
  set centre [expr {([flow::microns [$box xMin]] + [flow::microns [$box xMax]]) / 2.0}]
  set gap_west [expr {$centre - $spine_width / 2 - $clearance}]
  set gap_east [expr {$centre + $spine_width / 2 + $clearance}]
  foreach shape [concat [flow::net_shapes $vss TopMetal2] [flow::net_shapes $vss via]] {
    lassign $shape sbox swire
    set x1 [flow::microns [$sbox xMin]]
    set x2 [flow::microns [$sbox xMax]]
    if {[flow::microns [$sbox yMax]] > $partition_top || $x2 <= $gap_west || $x1 >= $gap_east} {
      continue
    }
    set y1 [flow::microns [$sbox yMin]]
    set y2 [flow::microns [$sbox yMax]]
    set is_via [$sbox isVia]
    odb::dbSBox_destroy $sbox
    if {!$is_via} {
      flow::supply_box $vss $top_metal $x1 $y1 $gap_west $y2
      flow::supply_box $vss $top_metal $gap_east $y1 $x2 $y2
    }
  }
  flow::supply_box $vdd_ch $top_metal [expr {$centre - $spine_width / 2}] [flow::microns [$box yMin]] \
    [expr {$centre + $spine_width / 2}] $bar_top
  flow::supply_vias $vdd_ch TopVia2EWNS [expr {$centre - $spine_width / 2}] $bar_bottom \
    [expr {$centre + $spine_width / 2}] $bar_top 1.96
  set middle [expr {([flow::microns [$box yMin]] + [flow::microns [$box yMax]]) / 2.0}]
  flow::supply_pin $vdd_ch $top_metal [expr {$centre - $spine_width / 2}] \
    [expr {$middle - 10.0}] [expr {$centre + $spine_width / 2}] [expr {$middle + 10.0}]
}

# taps: VDD six and VSS three on the strip's northernmost straps, VSS three on the spines at the south edge
proc northernmost {net layer} {
  set found ""
  foreach shape [flow::net_shapes $net $layer] {
    set box [lindex $shape 0]
    if {$found eq "" || [$box yMax] > [$found yMax]} {
      set found $box
    }
  }
  return $found
}
set strap [northernmost $vdd TopMetal2]
foreach tap {0 1 2 3 4 5} {
  set x [expr {$die_east * (2 * $tap + 1) / 12.0}]
  flow::supply_pin $vdd $top_metal [expr {$x - 10.0}] [flow::microns [$strap yMin]] \
    [expr {$x + 10.0}] [flow::microns [$strap yMax]]
}
set strap [northernmost $vss TopMetal2]
foreach x [list 40.0 [expr {$die_east / 2.0}] [expr {$die_east - 40.0}]] {
  flow::supply_pin $vss $top_metal [expr {$x - 10.0}] [flow::microns [$strap yMin]] \
    [expr {$x + 10.0}] [flow::microns [$strap yMax]]
}
foreach centre [list [lindex $spine_centres 0] [lindex $spine_centres 2] [lindex $spine_centres end]] {
  flow::supply_pin $vss $top_metal [expr {$centre - $spine_width / 2}] 0.0 \
    [expr {$centre + $spine_width / 2}] 20.0
}

# the column's TopMetal1 straps run on into the strip's, which start a few rows higher
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set column_top [flow::microns [[lindex [$::flow::column_region getBoundaries] 0] yMax]]
foreach net [list $vdd $vss] {
  foreach shape [flow::net_shapes $net TopMetal1] {
    set box [lindex $shape 0]
    if {[flow::microns [$box yMax]] > $column_top + 0.01} {
      continue
    }
    set joined 0
    foreach upper [flow::net_shapes $net TopMetal1] {
      set upper_box [lindex $upper 0]
      if {[$upper_box xMin] == [$box xMin] && [$upper_box xMax] == [$box xMax] && [$upper_box yMin] >= [$box yMax]} {
        flow::supply_box $net $top_metal1 [flow::microns [$box xMin]] [expr {[flow::microns [$box yMax]] - 1.0}] \
          [flow::microns [$box xMax]] [expr {[flow::microns [$upper_box yMin]] + 1.0}]
        set joined 1
        break
      }
    }
    if {!$joined} {
      error "[$net getName] strap of the trunk's column meets no strap of the strip"
    }
  }
}
odb::dbRegion_destroy $::flow::column_region

# the core is the whole block again for the placer
$block setCoreArea $::flow::full_core
