# SRAM CLOCK TAPS
# After the tree is built, each SRAM's clock pins leave the branch that the
# tree builder made for them and are driven by a cell of their own, which
# taps the branch of the flops that feed the SRAM at an earlier point. The
# candidates are tried from the latest guessed arrival down, until the
# SRAM's latest arrival lies the aimed advance ahead of the earliest arrival
# at those flops, at every corner. The rest of the tree keeps its latency.
source $::env(FLOW_DIR)/sram_clock.tcl

set block [ord::get_db_block]
set aims $::env(SRAM_CLOCK_ADVANCE)

proc repeater {inst} {
  return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# The transition (r or f) and the late arrival of the clock's rising edge at
# a pin of the tree.
proc clock_sense {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) (\[rf\]) (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> sense early late]} {
    return {}
  }
  return [list $sense $late]
}

# The clock whose rising edge reaches a register clock pin.
proc clock_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r } $text -> clock]} {
    return {}
  }
  return $clock
}

# The nets below the last cell above the given net that is no repeater.
proc branch_nets {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![repeater $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Removes the repeaters that drive nothing any more, from the given net up.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set pin [lindex [$net getITerms] 0]
    set inst [$pin getInst]
    if {![$pin isOutputSignal] || ![repeater $inst]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# Earliest arrival at the flops, and the SRAM's latest, for each corner.
proc advances {clock_pin feeding} {
  set found {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set macro [lindex [rising_arrival $clock_pin $corner] 1]
    set earliest {}
    foreach pin $feeding {
      set time [lindex [rising_arrival $pin $corner] 0]
      if {$time ne {} && ($earliest eq {} || $time < $earliest)} {
        set earliest $time
      }
    }
    if {$macro eq {} || $earliest eq {}} {
      return {}
    }
    dict set found $corner [expr {$earliest - $macro}]
  }
  return $found
}

# The least margin over the aims, negative where an aim is missed.
proc score_of {found aims} {
  set score {}
  dict for {corner aim} $aims {
    if {![dict exists $found $corner]} {
      return -1e9
    }
    set margin [expr {[dict get $found $corner] - $aim}]
    if {$score eq {} || $margin < $score} {
      set score $margin
    }
  }
  return $score
}

# The point a share of the way along the path from (x0, y0) to (x1, y1) that
# runs in x first and then in y, which keeps a long tap in the strips and the
# column, where there are rows.
proc along {x0 y0 x1 y1 share} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set walked [expr {$share * (abs($dx) + abs($dy))}]
  if {$walked <= abs($dx)} {
    return [list [expr {int($x0 + ($dx < 0 ? -$walked : $walked))}] $y0]
  }
  set rest [expr {$walked - abs($dx)}]
  return [list $x1 [expr {int($y0 + ($dy < 0 ? -$rest : $rest))}]]
}

# A new tap on the given net, beside the repeater that drives it, so that the
# tree's own branch carries no long wire to the SRAM. Where the SRAM lies
# further than a span away, buffers every span carry the tap's output to it.
# The tap of a previous try, and its buffers, go first.
proc place_tap {old name net inverted tap_net target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst $old {
    set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $tap_net && $output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  set box [[driver_of $net] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  lassign $target x1 y1
  set span 300000
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($span))))}]
  set chain {}
  set input $net
  for {set step 0} {$step < $count} {incr step} {
    set master [expr {$step == 0 && $inverted ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
    set cell [odb::dbInst_create $block [$db findMaster $master] "${name}_clock_tap_buffer_$step"]
    $cell setLocation {*}[along $x0 $y0 $x1 $y1 [expr {double($step) / $count}]]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    if {$step == $count - 1} {
      set output $tap_net
    } else {
      set output [odb::dbNet_create $block "${name}_clock_tap_net_$step"]
      $output setSigType CLOCK
    }
    [$cell findITerm [expr {$master eq "sg13g2_inv_8" ? "Y" : "X"}]] connect $output
    lappend chain $cell
    set input $output
  }
  estimate_parasitics -placement
  return $chain
}

set taps 0
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $sram]
  set inst [$block findInst $name]
  set clock_pins [get_pins -of_objects $sram -filter "name =~ *CLK"]
  set inputs [get_pins -of_objects $sram -filter "direction == input && name !~ *CLK"]

  # The flop of the feeding set whose clock arrives first.
  set feeding {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend feeding $start
    }
  }
  if {![llength $feeding]} {
    utl::warn FLW 911 "$name: no flop feeds the SRAM, its clock is left as built"
    continue
  }
  set corner [[lindex [sta::scenes] 0] name]
  set first [lindex $feeding 0]
  foreach pin $feeding {
    if {[lindex [rising_arrival $pin $corner] 0] < [lindex [rising_arrival $first $corner] 0]} {
      set first $pin
    }
  }
  set flop [$block findInst [get_full_name [get_cells -of_objects $first]]]
  set earliest [lindex [rising_arrival $first $corner] 0]

  # The clock pins move to a net of their own, and the branch that the tree
  # built for them goes.
  set old_nets {}
  foreach pin [$inst getITerms] {
    if {[string match *CLK [[$pin getMTerm] getName]]} {
      lappend old_nets [$pin getNet]
    }
  }
  # New cells and nets take the SRAM's name in plain characters, and no net
  # shares a cell's name, so that the extracted parasitics find every pin.
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  set tap_net [odb::dbNet_create $block "${plain}_clock_tap_net"]
  $tap_net setSigType CLOCK
  foreach pin [$inst getITerms] {
    if {[string match *CLK [[$pin getMTerm] getName]]} {
      $pin disconnect
      $pin connect $tap_net
    }
  }
  foreach net [lsort -unique $old_nets] {
    prune $net
  }

  # Candidates: the nets of the branch that the feeding flops hang on, below
  # the last cell of the clock's path that is no repeater (a test clock mux or
  # the clock port). A net above that cell would miss the test clock.
  set pin_box [[$inst findITerm [get_property [lindex $clock_pins 0] name]] getBBox]
  set target [list [$pin_box xMin] [$pin_box yMin]]
  set latest [expr {$earliest - [dict get $aims $corner]}]
  set clock [clock_at $first $corner]
  set candidates {}
  foreach net [branch_nets [[$flop findITerm CLK] getNet]] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![repeater $driver]} {
      continue
    }
    set output {}
    foreach pin [$driver getITerms] {
      if {[$pin isOutputSignal]} {
        set output [get_pins -quiet [string map {[ \\[ ] \\]} "[$driver getName]/[[$pin getMTerm] getName]"]]
      }
    }
    if {$output eq {}} {
      continue
    }
    set sense [clock_sense $output $clock $corner]
    if {$sense eq {}} {
      continue
    }

    # The SRAM's arrival through the tap is guessed at 0.12 ns for the tap
    # and 0.55 ns/mm of buffered wire, at the slow corner, as the top's 4 mm
    # taps measured. Candidates that
    # should meet the aim come first, the latest of them first, and then
    # the others, the earliest first.
    set box [$driver getBBox]
    set distance [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / 1000.0}]
    set guess [expr {[lindex $sense 1] + 0.12 + 0.55 * $distance / 1000.0}]
    set order [expr {$guess <= $latest ? $guess : -$guess}]
    lappend candidates [list $order $net [expr {[lindex $sense 0] eq "f"}] $distance]
  }

  # From the latest guessed arrival down, keep the first tap that meets the
  # aims, or the one that comes nearest.
  set tap {}
  set best {}
  set tried 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate order net inverted distance
    set tap [place_tap $tap $plain $net $inverted $tap_net $target]
    set found [advances [lindex $clock_pins 0] $feeding]
    set score [score_of $found $aims]
    if {![llength $best] || $score > [lindex $best 0]} {
      set best [list $score $net $inverted $found]
    }
    if {$score >= 0 || [incr tried] >= 40} {
      break
    }
  }
  if {![llength $best]} {
    utl::error FLW 914 "$name: the flops' branch has no repeater to tap"
  }
  lassign $best score tapped inverted found
  if {$tapped ne $net} {
    set tap [place_tap $tap $plain $tapped $inverted $tap_net $target]
  }
  # Where no tap is early enough, the SRAM lies further from the clock's
  # entry than the flops that feed it, and those flops then wait behind
  # buffers of their own on their leaf nets, one more a round, until the
  # aims are met. Their own paths to other flops pay that delay.
  set rounds 0
  while {$score < 0 && $rounds < 4} {
    incr rounds
    set groups {}
    foreach pin $feeding {
      set cell [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      dict lappend groups [[[$cell findITerm CLK] getNet] getName] [$cell findITerm CLK]
    }
    set group 0
    dict for {net_name pins} $groups {
      set leaf [$block findNet $net_name]
      set delayed [odb::dbNet_create $block "${plain}_flop_delay_net_${rounds}_$group"]
      $delayed setSigType CLOCK
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] \
        "${plain}_flop_delay_buffer_${rounds}_$group"]
      set box [[lindex $pins 0] getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $leaf
      [$cell findITerm X] connect $delayed
      foreach pin $pins {
        $pin disconnect
        $pin connect $delayed
      }
      incr group
    }
    estimate_parasitics -placement
    set found [advances [lindex $clock_pins 0] $feeding]
    set score [score_of $found $aims]
    utl::info FLW 916 "$name: round $rounds, a delay buffer on each of $group leaf nets of the feeding flops"
  }
  if {$score < 0} {
    utl::warn FLW 915 "$name: no tap reaches the aimed advance"
  }
  incr taps
  utl::info FLW 912 "$name: clock tapped from [$tapped getName], advance [join [lmap {corner value} $found {format "%s %.3f" $corner $value}] {, }]"
}
global_connect
utl::info FLW 913 "$taps SRAMs clocked from taps ahead of their flops"
