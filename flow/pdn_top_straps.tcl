set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set strap_pitch [dict get $::strap_figures pitch]
set first_strap [dict get $::strap_figures first]
set strap_width [dict get $::strap_figures strap_width]
set top_strap_width [dict get $::strap_figures top_strap_width]

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_pair"} {
    lappend pairs $inst
  }
}

# PARTITIONS BACK ON THE NETS
foreach pair $pairs {
  foreach net_name {VDD VSS} {
    set pin [$pair findITerm $net_name]
    $pin connect [$block findNet $net_name]
    $pin setSpecial
  }
}

# TOPMETAL2 STRAPS
# TopMetal2 runs horizontally by preference, and the grid generator draws in
# that direction only, so the vertical straps over the partitions and the top
# are drawn here. Each sits on a TopMetal1 strap or partition pin of its net
# and joins it with TopVia2 arrays along their common length.
set bus_width 16.0
set bus_spacing 2.0
set tap_height 8.0
set taps_per_rail 5

set y_edge [$die yMax]
set tap_low [expr {$y_edge - round($tap_height * $dbu)}]
set vdd_high [expr {$tap_low - round($bus_spacing * $dbu)}]
set vdd_low [expr {$vdd_high - round($bus_width * $dbu)}]
set vss_high [expr {$vdd_low - round($bus_spacing * $dbu)}]
set vss_low [expr {$vss_high - round($bus_width * $dbu)}]
set joint_high [expr {$vss_low - round($bus_spacing * $dbu)}]
# Each array is centred on a 10 nm point, so that its cuts stay on the
# manufacturing grid, and keeps that much slack inside its metal.
set ::via_slack 20
proc on_grid {value} {
  return [expr {($value / 10) * 10}]
}

# The north partition's abstract blocks TopMetal1 0.63 um beyond its edge,
# which is the core's, so the top's TopMetal1 starts a spacing above that.
set north_start [on_grid [expr {[$core yMax] + round(2.3 * $dbu)}]]
if {$joint_high - $north_start < round(2.0 * $dbu)} {
  utl::error FLW 911 "the north margin is too narrow for the supply buses"
}

# TopVia2 arrays after the kit's rule viagen67: 0.9 um cuts at a 1.96 um
# pitch, enclosed by 0.5 um of TopMetal1 and 0.55 um of TopMetal2.
set ::via_cut [expr {round(0.9 * $dbu)}]
set ::via_pitch [expr {round(1.96 * $dbu)}]
set ::via_enclosure [expr {round(0.55 * $dbu)}]

proc topvia2 {width height} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set columns [expr {max(1, ($width - 2 * $::via_enclosure - $::via_cut - $::via_slack) / $::via_pitch + 1)}]
  set rows [expr {max(1, ($height - 2 * $::via_enclosure - $::via_cut - $::via_slack) / $::via_pitch + 1)}]
  set name "topvia2_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $::via_cut
    $params setYCutSize $::via_cut
    $params setXCutSpacing [expr {$::via_pitch - $::via_cut}]
    $params setYCutSpacing [expr {$::via_pitch - $::via_cut}]
    foreach side {XBottom YBottom XTop YTop} {
      $params set${side}Enclosure $::via_enclosure
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  return $via
}

# TopMetal1 shapes of one net under the straps: the top's own straps and the
# partitions' pins, as {x_centre y_low y_high}.
proc topmetal1_runs {net_name} {
  set block [ord::get_db_block]
  set runs {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend runs [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rdc_pair"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend runs [list [expr {$x + ([$box xMin] + [$box xMax]) / 2}] \
            [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $runs
}

set half_strap [expr {round($top_strap_width * $dbu / 2)}]
set half_pin [expr {round($strap_width * $dbu / 2)}]
set step [expr {round($strap_pitch * $dbu / 2)}]
set x [expr {$first_strap - $step * (($first_strap - [$core xMin]) / $step)}]
set straps {VDD {} VSS {}}
set net_name [expr {(($first_strap - $x) / $step) % 2 == 0 ? "VDD" : "VSS"}]
while {$x + $half_strap <= [$core xMax]} {
  if {$x - $half_strap >= [$core xMin]} {
    dict lappend straps $net_name $x
  }
  set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  incr x $step
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set runs [topmetal1_runs $net_name]
  set top_end [expr {$net_name eq "VDD" ? $joint_high : $vss_high}]
  foreach x [dict get $straps $net_name] {
    odb::dbSBox_create $wire $topmetal2 [expr {$x - $half_strap}] [$core yMin] \
      [expr {$x + $half_strap}] $top_end STRIPE
    # Between the core and the VSS bus a VDD strap drops to its TopMetal1
    # underpass.
    if {$net_name eq "VDD"} {
      odb::dbSBox_create $wire [topvia2 [expr {2 * $half_pin}] [expr {$joint_high - $north_start}]] \
        [on_grid $x] [on_grid [expr {($north_start + $joint_high) / 2}]] STRIPE
    }
    foreach run $runs {
      lassign $run centre low high
      set high [expr {min($high, [$core yMax])}]
      set low [expr {max($low, [$core yMin])}]
      if {$centre == $x && $high - $low > 2 * $::via_pitch} {
        odb::dbSBox_create $wire [topvia2 [expr {2 * $half_pin}] [expr {$high - $low}]] \
          [on_grid $x] [on_grid [expr {($low + $high) / 2}]] STRIPE
      }
    }
  }
}

# NARROW VSS STRAPS
# The rows of a channel between two facing SRAMs end at the halos, and the
# wide VSS strap beside the channel lies over a halo, so only the narrow VSS
# strap in the channel joins its rails. Fed through the Metal5 mesh alone,
# the channel of the north row's east pair dropped from its south end to
# 13.9 mV at its north end. Each narrow VSS strap therefore gets a TopMetal2
# strap of its own, joined along its length and ending in the VSS bus.
set narrow_pin [expr {round(4.0 * $dbu)}]
set half_narrow [expr {round(8.0 * $dbu / 2)}]
set net [$block findNet VSS]
set narrow {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box dx] == $narrow_pin} {
      set low [expr {max([$box yMin], [$core yMin])}]
      set high [expr {min([$box yMax], [$core yMax])}]
      # The west strip's own VSS strap lies 12 um from a VDD strap, too near
      # for a TopMetal2 strap of its own.
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set clear 1
      foreach other [concat [dict get $straps VDD] [dict get $straps VSS]] {
        if {abs($other - $x) < $half_strap + $half_narrow + round(5.0 * $dbu)} {
          set clear 0
        }
      }
      if {$clear && $high - $low > 2 * $::via_pitch} {
        lappend narrow [list $x $low $high]
      }
    }
  }
}
set wire [odb::dbSWire_create $net ROUTED]
foreach run $narrow {
  lassign $run x low high
  odb::dbSBox_create $wire $topmetal2 [expr {$x - $half_narrow}] $low [expr {$x + $half_narrow}] $vss_high STRIPE
  odb::dbSBox_create $wire [topvia2 $narrow_pin [expr {$high - $low}]] \
    [on_grid $x] [on_grid [expr {($low + $high) / 2}]] STRIPE
}
utl::info FLW 941 "[llength $narrow] narrow VSS straps joined to TopMetal2"

# NORTH SUPPLY BUSES
# Above the core, a VSS bus and then a VDD bus run along the north edge on
# TopMetal2, with the ten taps in a row at the edge. VSS straps end in the VSS
# bus. VDD straps end short of the VSS bus and pass under it on TopMetal1,
# which rises to the VDD bus through a TopVia2 array. The VSS taps
# reach the VSS bus the same way, under the VDD bus.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  if {$net_name eq "VDD"} {
    odb::dbSBox_create $wire $topmetal2 [$core xMin] $vdd_low [$core xMax] $vdd_high STRIPE
  } else {
    odb::dbSBox_create $wire $topmetal2 [$core xMin] $vss_low [$core xMax] $vss_high STRIPE
  }
  # Each strap continues on TopMetal1 from the core's edge to the die's edge,
  # under the other net's bus, and rises to its own bus.
  set xs [dict get $straps $net_name]
  if {$net_name eq "VDD"} {
    set bus_low $vdd_low
    set bus_high $vdd_high
  } else {
    set bus_low $vss_low
    set bus_high $vss_high
  }
  foreach x $xs {
    odb::dbSBox_create $wire $topmetal1 [expr {$x - $half_pin}] $north_start \
      [expr {$x + $half_pin}] $y_edge STRIPE
    odb::dbSBox_create $wire [topvia2 [expr {2 * $half_pin}] [expr {$bus_high - $bus_low}]] \
      [on_grid $x] [on_grid [expr {($bus_low + $bus_high) / 2}]] STRIPE
  }

  # TAPS
  # Five taps per rail, spread evenly over the straps of that rail. They are
  # the net's only pins: those that the generator gave its straps go.
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count [llength $xs]
  for {set tap 0} {$tap < $taps_per_rail} {incr tap} {
    set x [lindex $xs [expr {int(($tap + 0.5) * $count / $taps_per_rail)}]]
    set left [expr {$x - $half_strap}]
    set right [expr {$x + $half_strap}]
    if {$net_name eq "VDD"} {
      odb::dbSBox_create $wire $topmetal2 $left $vdd_low $right $y_edge STRIPE
    } else {
      odb::dbSBox_create $wire $topmetal2 $left $tap_low $right $y_edge STRIPE
      odb::dbSBox_create $wire [topvia2 [expr {2 * $half_pin}] [expr {$y_edge - $tap_low}]] \
        [on_grid $x] [on_grid [expr {($tap_low + $y_edge) / 2}]] STRIPE
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal2 $left $tap_low $right $y_edge
    $pin setPlacementStatus FIRM
  }
}
