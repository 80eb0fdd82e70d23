# Release 1.2's final top with the north supply buses 5 um apart, the kit's
# recommended TopMetal2 spacing beside wide lines (TM2.bR). Only TopMetal2
# and TopVia2 shapes of the supply nets change: the buses' facing edges move
# apart, the TopMetal2 shapes that ended on a moved edge end on the new one,
# chosen VSS taps run on TopMetal2 into the VSS bus through breaks in the
# VDD bus, the VDD bus grows into the row of taps, and the TopVia2 arrays
# under the buses are recut.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set bus_spacing [expr {round($::env(BUS_SPACING) * $dbu)}]
set vdd_share $::env(BUS_VDD_SHARE)
set grid 10

proc micron {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc on_grid {value} {
  return [expr {int(floor(double($value) / $::grid)) * $::grid}]
}

proc layer_name {box} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      return [[[$box getTechVia] getBottomLayer] getName]
    }
    return [[[$via getViaParams] getCutLayer] getName]
  }
  return [[$box getTechLayer] getName]
}

# BUSES
# A bus is the supply net's TopMetal2 line above the core that spans more
# than half its width.
set buses {}
foreach net_name {VDD VSS} {
  set found {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [layer_name $box] ne "TopMetal2"} {
        continue
      }
      if {[$box yMin] >= [$core yMax] && [$box dx] > [$core dx] / 2} {
        lappend found [list $wire $box]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "$net_name has [llength $found] TopMetal2 buses above the core, not one"
  }
  dict set buses $net_name [lindex $found 0]
}

lassign [dict get $buses VDD] vdd_wire vdd_bus
lassign [dict get $buses VSS] vss_wire vss_bus
if {[$vss_bus yMax] > [$vdd_bus yMin]} {
  utl::error FLW 921 "the VSS bus is not below the VDD bus"
}
if {[$vss_bus xMin] != [$vdd_bus xMin] || [$vss_bus xMax] != [$vdd_bus xMax]} {
  utl::error FLW 922 "the buses do not run over the same length"
}
set vss_bus_low [$vss_bus yMin]
set spacing [expr {[$vdd_bus yMin] - [$vss_bus yMax]}]
utl::info FLW 923 "buses [micron [$vss_bus dy]] um (VSS) and [micron [$vdd_bus dy]] um (VDD) wide, [micron $spacing] um apart over [micron [$vdd_bus dx]] um"
if {$spacing >= $bus_spacing} {
  utl::error FLW 924 "the buses are already [micron $spacing] um apart"
}

# NEW FACING EDGES
set widening [expr {$bus_spacing - $spacing}]
set vdd_step [on_grid [expr {round($widening * $vdd_share)}]]
set vss_step [expr {$widening - $vdd_step}]
set edges [dict create \
  VDD [list [$vdd_bus yMin] [expr {[$vdd_bus yMin] + $vdd_step}]] \
  VSS [list [$vss_bus yMax] [expr {[$vss_bus yMax] - $vss_step}]]]
utl::info FLW 925 "VDD bus narrowed by [micron $vdd_step] um, VSS bus by [micron $vss_step] um"

# TOPVIA2 ARRAYS
# An array under a bus keeps its columns and its place in x. In y it takes
# the whole length that the net's TopMetal1 run below and its TopMetal2
# above have in common around the bus, with the same cut, pitch and
# enclosure. Under the VSS bus that length takes in the VSS strap's end
# below the bus, and under the VDD bus the taps above it, so the arrays
# there gain the rows that the narrower buses lose.
proc array_via {via height} {
  set block [ord::get_db_block]
  set params [$via getViaParams]
  set cut [$params getYCutSize]
  set pitch [expr {$cut + [$params getYCutSpacing]}]
  set enclosure [expr {max([$params getYTopEnclosure], [$params getYBottomEnclosure])}]
  set rows [expr {max(1, ($height - 2 * $enclosure - $cut - 2 * $::grid) / $pitch + 1)}]
  set name "[regsub {x[0-9]+$} [$via getName] {}]x$rows"
  set recut [$block findVia $name]
  if {$recut eq "NULL"} {
    $params setNumCutRows $rows
    set recut [odb::dbVia_create $block $name]
    $recut setViaParams $params
  }
  return $recut
}

# The y extent, around y, of the net's shapes on a layer that span x_low to
# x_high, with touching shapes joined.
proc column_extent {net layer_name x_low x_high y} {
  set spans {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
  }
  set low $y
  set high $y
  set grown 1
  while {$grown} {
    set grown 0
    foreach span $spans {
      lassign $span span_low span_high
      if {$span_low <= $high && $span_high >= $low && ($span_low < $low || $span_high > $high)} {
        set low [expr {min($low, $span_low)}]
        set high [expr {max($high, $span_high)}]
        set grown 1
      }
    }
  }
  return [list $low $high]
}

# BUSES AND THE SHAPES THAT END ON THEM
set arrays {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  lassign [dict get $buses $net_name] wire bus
  lassign [dict get $edges $net_name] old_edge new_edge
  set high [expr {$net_name eq "VDD" ? [$bus yMax] : $new_edge}]
  set low [expr {$net_name eq "VDD" ? $new_edge : [$bus yMin]}]
  set bus_box [list [$bus xMin] [$bus yMin] [$bus xMax] [$bus yMax]]
  set ends {}
  foreach other [$net getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia] && [layer_name $box] eq "TopVia2" && [$box yMin] >= [lindex $bus_box 1] && [$box yMax] <= [lindex $bus_box 3]} {
        lappend arrays [list $net_name $other $box [expr {($low + $high) / 2}]]
      }
      if {$box eq $bus || [$box isVia] || [layer_name $box] ne "TopMetal2"} {
        continue
      }
      if {$new_edge == $old_edge} {
        continue
      }
      if {($net_name eq "VDD" && [$box yMin] == $old_edge) || ($net_name eq "VSS" && [$box yMax] == $old_edge)} {
        lappend ends [list $other $box]
      }
    }
  }

  odb::dbSBox_destroy $bus
  odb::dbSBox_create $wire [$tech findLayer TopMetal2] [lindex $bus_box 0] $low [lindex $bus_box 2] $high STRIPE

  foreach end $ends {
    lassign $end other box
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbSBox_destroy $box
    if {$net_name eq "VDD"} {
      lset rect 1 $new_edge
    } else {
      lset rect 3 $new_edge
    }
    odb::dbSBox_create $other [$tech findLayer TopMetal2] {*}$rect STRIPE
  }
  utl::info FLW 926 "$net_name bus now [micron $low] to [micron $high] um, [llength $ends] TopMetal2 ends moved"
}

# VSS TAP PATHS
# A VSS tap pin sits above the VDD bus and reached the VSS bus only down its
# strap's TopMetal1 underpass, 16 TopVia2 cuts and 20 um of TopMetal1 under
# the VDD bus. The VSS taps named in BUS_VSS_PATHS, counted from the west
# from 0, now run on TopMetal2 straight down into the VSS bus through a break
# in the VDD bus, the bus spacing wide on each side of the tap. A break is
# allowed only where the VDD bus keeps a VDD tap on both of its sides, so
# that every piece of the VDD bus is fed from a tap of its own. The tap's own
# TopVia2 array goes, and the VSS bus's array in that column is recut below
# over the whole common length, from the core to the die's edge.
proc pin_boxes {net_name} {
  set boxes {}
  foreach pin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set vdd_bus_box {}
foreach box [$vdd_wire getWires] {
  if {![$box isVia] && [layer_name $box] eq "TopMetal2" && [$box dx] > [$core dx] / 2} {
    set vdd_bus_box $box
  }
}
set vdd_taps [pin_boxes VDD]
set vss_taps [pin_boxes VSS]
set path_taps $::env(BUS_VSS_PATHS)
foreach ordinal $path_taps {
  if {![string is integer -strict $ordinal] || $ordinal < 0 || $ordinal >= [llength $vss_taps]} {
    utl::error FLW 938 "BUS_VSS_PATHS names VSS tap '$ordinal', but there are [llength $vss_taps]"
  }
}
set piece_low [$vdd_bus_box xMin]
set bus_right [$vdd_bus_box xMax]
set breaks {}
foreach tap $vss_taps {
  lassign $tap left tap_low right tap_high
  if {$tap_low < [$vdd_bus_box yMax]} {
    utl::error FLW 931 "the VSS tap at [micron $left] um does not lie above the VDD bus"
  }
  set break_low [expr {$left - $bus_spacing}]
  set break_high [expr {$right + $bus_spacing}]
  set fed_west 0
  set fed_east 0
  foreach vdd_tap $vdd_taps {
    lassign $vdd_tap vdd_left - vdd_right
    if {$vdd_left >= $piece_low && $vdd_right <= $break_low} {
      set fed_west 1
    }
    if {$vdd_left >= $break_high && $vdd_right <= $bus_right} {
      set fed_east 1
    }
  }
  set ordinal [lsearch -exact $vss_taps $tap]
  if {[lsearch -exact $path_taps $ordinal] < 0} {
    utl::info FLW 932 "VSS tap $ordinal at [micron [expr {($left + $right) / 2}]] um keeps its underpass alone"
    continue
  }
  if {!($fed_west && $fed_east)} {
    utl::error FLW 937 "a break at VSS tap $ordinal would leave the VDD bus with no tap on its [expr {$fed_west ? "east" : "west"}] side"
  }
  utl::info FLW 939 "VSS tap $ordinal at [micron [expr {($left + $right) / 2}]] um runs into the VSS bus through a break from [micron $break_low] to [micron $break_high] um"
  lappend breaks [list $break_low $break_high $tap]
  set piece_low $break_high
}

# No VDD TopMetal2 or TopVia2 other than the bus may lie in a break.
foreach break $breaks {
  lassign $break break_low break_high
  foreach wire [$vdd_net getSWires] {
    foreach box [$wire getWires] {
      if {$box eq $vdd_bus_box || [layer_name $box] ni {TopMetal2 TopVia2}} {
        continue
      }
      if {[$box xMax] > $break_low && [$box xMin] < $break_high && [$box yMax] > [$core yMax]} {
        utl::error FLW 933 "VDD [layer_name $box] at [micron [$box xMin]] [micron [$box yMin]] lies in the break at [micron $break_low] um"
      }
    }
  }
}

set vdd_bus_rect [list [$vdd_bus_box xMin] [$vdd_bus_box yMin] [$vdd_bus_box xMax] [$vdd_bus_box yMax]]
set vss_bus_top [lindex [dict get $edges VSS] 1]
if {[llength $breaks] > 0} {
  odb::dbSBox_destroy $vdd_bus_box
  set piece_low [lindex $vdd_bus_rect 0]
  foreach break $breaks {
    lassign $break break_low break_high tap
    lassign $tap left tap_low right tap_high
    odb::dbSBox_create $vdd_wire [$tech findLayer TopMetal2] $piece_low [lindex $vdd_bus_rect 1] \
      $break_low [lindex $vdd_bus_rect 3] STRIPE
    set piece_low $break_high
    odb::dbSBox_create $vss_wire [$tech findLayer TopMetal2] $left $vss_bus_low $right $tap_high STRIPE
    foreach wire [$vss_net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [layer_name $box] eq "TopVia2" && [$box xMin] >= $left && [$box xMax] <= $right \
              && [$box yMin] >= $tap_low && [$box yMax] <= $tap_high} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  odb::dbSBox_create $vdd_wire [$tech findLayer TopMetal2] $piece_low [lindex $vdd_bus_rect 1] \
    [lindex $vdd_bus_rect 2] [lindex $vdd_bus_rect 3] STRIPE
}
utl::info FLW 934 "[llength $breaks] of [llength $vss_taps] VSS taps run on TopMetal2 into the VSS bus through breaks in the VDD bus"

# VDD BUS INTO THE TAP ROW
# Each piece of the VDD bus carries current along the edge from its own taps
# alone, so the bus grows north into the row of taps, which holds nothing but
# the taps, and keeps the bus spacing clear of every VSS tap. Only the tap
# pins reach the die's edge: the bus stops the bus spacing less the
# TopMetal2 spacing below it, so that a wide line outside the block that
# keeps the TopMetal2 spacing off the edge stands the bus spacing from the
# bus. Each span is drawn from the bus's south edge and overlaps it, so that
# the drop solver's segments lie in one shape.
set edge_low [expr {[$die yMax] - ($bus_spacing - [[$tech findLayer TopMetal2] getSpacing])}]
set spans {}
set span_low [lindex $vdd_bus_rect 0]
foreach tap $vss_taps {
  lassign $tap left - right
  set span_high [expr {$left - $bus_spacing}]
  if {$span_high > $span_low} {
    lappend spans [list $span_low $span_high]
  }
  set span_low [expr {$right + $bus_spacing}]
}
lappend spans [list $span_low [lindex $vdd_bus_rect 2]]
foreach span $spans {
  lassign $span low high
  odb::dbSBox_create $vdd_wire [$tech findLayer TopMetal2] $low [lindex $vdd_bus_rect 1] $high $edge_low STRIPE
}
utl::info FLW 936 "VDD bus widened to [micron $edge_low] um in [llength $spans] spans of the tap row"

# RECUT ARRAYS
set changed {}
foreach array $arrays {
  lassign $array net_name wire box bus_centre
  set net [$block findNet $net_name]
  set via [$box getBlockVia]
  set old_name [$via getName]
  lassign [$box getViaXY] x y
  set metal1 [column_extent $net TopMetal1 [$box xMin] [$box xMax] $bus_centre]
  set metal2 [column_extent $net TopMetal2 [$box xMin] [$box xMax] $bus_centre]
  set low [expr {max([lindex $metal1 0], [lindex $metal2 0], [$core yMax])}]
  set high [expr {min([lindex $metal1 1], [lindex $metal2 1])}]
  if {$high - $low < [$box dy] / 2} {
    utl::error FLW 930 "$net_name array at [micron $x] [micron $y] would have [micron [expr {$high - $low}]] um of metal above and below"
  }
  set recut [array_via $via [expr {$high - $low}]]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $wire $recut $x [on_grid [expr {($low + $high) / 2}]] STRIPE
  dict incr changed "$net_name $old_name to [$recut getName]"
}
dict for {change count} $changed {
  utl::info FLW 927 "$change: $count"
}

# CHECK
# The buses must now be the asked spacing apart, with no TopMetal2 of
# either net between them but the VSS taps' paths, and no VDD TopMetal2
# nearer a VSS tap's path than the bus spacing.
set gap_low [lindex [dict get $edges VSS] 1]
set gap_high [lindex [dict get $edges VDD] 1]
if {$gap_high - $gap_low != $bus_spacing} {
  utl::error FLW 928 "the buses are [micron [expr {$gap_high - $gap_low}]] um apart"
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[layer_name $box] ni {TopMetal2 TopVia2} || [$box yMax] <= $gap_low || [$box yMin] >= $gap_high} {
        continue
      }
      set in_path 0
      foreach break $breaks {
        lassign [lindex $break 2] left - right
        if {$net_name eq "VSS" && [$box xMin] >= $left && [$box xMax] <= $right} {
          set in_path 1
        }
      }
      if {!$in_path} {
        utl::error FLW 929 "$net_name [layer_name $box] at [micron [$box xMin]] [micron [$box yMin]] lies between the buses"
      }
    }
  }
}
foreach wire [$vdd_net getSWires] {
  foreach box [$wire getWires] {
    if {[layer_name $box] ne "TopMetal2" || [$box yMax] <= $vss_bus_top} {
      continue
    }
    foreach break $breaks {
      lassign [lindex $break 2] left tap_low right
      if {[$box xMax] > $left - $bus_spacing && [$box xMin] < $right + $bus_spacing} {
        utl::error FLW 935 "VDD TopMetal2 at [micron [$box xMin]] [micron [$box yMin]] lies nearer than [micron $bus_spacing] um to the VSS tap's path at [micron $left] um"
      }
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
