# PADDING BELOW THE TEST CLOCK MUXES
# The tree builder balances the branches behind each test clock mux by
# delaying the functional clock ahead of the mux, where the shift clocks do
# not pass. Each mux's functional input is joined to the clock port again,
# the cells ahead of it go, and buffers behind the mux give back the delay
# that its branch had, so that functional and shift clocks see the same
# tree. Where the level holds hardened blocks, the delay ahead of the muxes
# only balanced the level's own registers against the blocks' view, which
# counts the SRAMs' early clocks: the muxes of the level's own registers
# then get no buffers, and each block's mux gets those that put the block's
# registers at the mean arrival of the level's own, with the block's own
# latency from its report (BLOCK_CLOCK_REPORT). A level without muxes is
# left as it is.
set block [ord::get_db_block]
set corner [[lindex [sta::scenes] 0] name]
set ::pad_master [[ord::get_db] findMaster sg13g2_buf_4]

proc pad_repeater {inst} {
  return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

proc pad_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc pad_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Midway between early and late arrival of the clock's rising edge, of either
# sense, at a pin.
proc pad_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc pad_prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set pin [lindex [$net getITerms] 0]
    set inst [$pin getInst]
    if {![$pin isOutputSignal] || ![pad_repeater $inst]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# A port's net, or the net behind the port's own buffer.
proc pad_at_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [pad_driver $net]
  if {$driver eq "NULL" || ![pad_repeater [$driver getInst]]} {
    return 0
  }
  set above [[[$driver getInst] findITerm A] getNet]
  return [expr {[llength [$above getBTerms]] > 0}]
}

set muxes {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL" && [sta::is_clock [pad_sta_pin $output]]} {
      lappend muxes $inst
    }
  }
}

# The clock pins of hardened blocks that a net reaches through repeaters.
proc pad_block_pins {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        continue
      }
      if {[pad_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# The clock whose rising edge reaches a pin.
proc pad_clock {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  regexp {\((\S+) \^\) [rf] } $text -> clock
  return $clock
}

# Mean arrival over the level's own flops of a clock, without clock gates.
proc pad_register_mean {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]] || [clock_gate $cell]} {
      continue
    }
    set arrival [pad_arrival $pin $corner]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : {}}]
}

# The block's own mean register latency at the corner, from its report.
set block_latency {}
if {[info exists ::env(BLOCK_CLOCK_REPORT)] && [file exists $::env(BLOCK_CLOCK_REPORT)]} {
  set report [open $::env(BLOCK_CLOCK_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {[lindex $line 0] eq "registers" && [lindex $line 2] eq $corner && $block_latency eq {}} {
      set block_latency [expr {([lindex $line 3] + [lindex $line 4]) / 2}]
    }
  }
  close $report
}

# Buffers behind a mux, one at a time, until the given pin of its branch
# sees the target arrival.
proc pad_behind {mux measured target corner} {
  set block [ord::get_db_block]
  set output [$mux findITerm X]
  set out_net [$output getNet]
  set loads {}
  foreach pin [$out_net getITerms] {
    if {$pin ne $output} {
      lappend loads $pin
    }
  }
  # New cells and nets take the mux's name in plain characters, and no net
  # shares a cell's name, which the extracted netlist could not hold.
  set name [regsub -all {[^A-Za-z0-9_]} [$mux getName] _]
  set box [$mux getBBox]
  set count 0
  set tail $out_net
  set reached [pad_arrival [pad_sta_pin $measured] $corner]
  while {$reached < $target - 0.02 && $count < 40} {
    set pad [odb::dbInst_create $block $::pad_master "${name}_pad_buffer_$count"]
    $pad setLocation [$box xMin] [$box yMin]
    $pad setPlacementStatus PLACED
    set next [odb::dbNet_create $block "${name}_pad_net_$count"]
    $next setSigType CLOCK
    foreach pin $loads {
      $pin disconnect
      $pin connect $next
    }
    [$pad findITerm A] connect $tail
    [$pad findITerm X] connect $next
    set tail $next
    incr count
    estimate_parasitics -placement
    if {$measured eq $output} {
      set measured [$pad findITerm X]
      set output $measured
    }
    set reached [pad_arrival [pad_sta_pin $measured] $corner]
  }
  utl::info FLW 920 [format "%s: %d buffers behind the mux, %.3f ns against %.3f ns at %s" \
    $name $count $reached $target [[$measured getInst] getName]/[[$measured getMTerm] getName]]
}

# Each mux's functional input joins the clock port again, and the cells
# ahead of it go; the old arrival behind the mux is kept as a target.
set old_arrival {}
set moved {}
foreach mux $muxes {
  set output [$mux findITerm X]
  set in_net [[$mux findITerm A0] getNet]
  set root $in_net
  while {1} {
    set driver [pad_driver $root]
    if {$driver eq "NULL" || ![pad_repeater [$driver getInst]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {[llength [$above getBTerms]]} {
      break
    }
    set root $above
  }
  if {$root eq $in_net || ![pad_at_port $root]} {
    continue
  }
  dict set old_arrival [$mux getName] [pad_arrival [pad_sta_pin $output] $corner]
  [$mux findITerm A0] disconnect
  [$mux findITerm A0] connect $root
  pad_prune $in_net
  lappend moved $mux
}

# PORT BUFFERS
# A clock port that meets the muxes directly gets one buffer beside them, as
# every switching port must have.
foreach mux $muxes {
  set net [[$mux findITerm A0] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    continue
  }
  set port [lindex [$net getBTerms] 0]
  set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  set buffer [odb::dbInst_create $block $::pad_master "${name}_port_buffer"]
  set box [$mux getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set behind [odb::dbNet_create $block "${name}_port_net"]
  $behind setSigType CLOCK
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $behind
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $behind
}
estimate_parasitics -placement

# Without blocks each branch gets its old delay back. With blocks, the
# level's own registers and each block's registers are brought to the later
# of the two: the own muxes by the difference, each block's mux to that
# arrival less the block's own latency. CLOCK_ROOT_LEAD delays the level's
# own registers further, so that the SRAMs far from the root can be clocked
# from the buffers behind the mux, ahead of their flops.
source $::env(FLOW_DIR)/clock_latency.tcl
set own {}
set blocks {}
foreach mux $muxes {
  set pins [pad_block_pins [[$mux findITerm X] getNet]]
  if {[llength $pins]} {
    lappend blocks [list $mux [lindex $pins 0]]
  } else {
    lappend own $mux
  }
}
if {![llength $blocks] || $block_latency eq {}} {
  foreach mux $moved {
    pad_behind $mux [$mux findITerm X] [dict get $old_arrival [$mux getName]] $corner
  }
} else {
  set clock [pad_clock [pad_sta_pin [[lindex $blocks 0 0] findITerm X]] $corner]
  set own_mean [pad_register_mean $clock $corner]
  set lead [expr {[info exists ::env(CLOCK_ROOT_LEAD)] ? $::env(CLOCK_ROOT_LEAD) : 0.0}]
  set common [expr {$own_mean + $lead}]
  foreach item $blocks {
    lassign $item mux pin
    set common [expr {max($common, [pad_arrival [pad_sta_pin $pin] $corner] + $block_latency)}]
  }
  utl::info FLW 921 [format "own registers %.3f ns, blocks' registers aimed at %.3f ns" $own_mean $common]
  foreach mux $own {
    set output [$mux findITerm X]
    set now [pad_arrival [pad_sta_pin $output] $corner]
    if {[pad_clock [pad_sta_pin $output] $corner] eq $clock} {
      pad_behind $mux $output [expr {$now + $common - $own_mean}] $corner
    }
  }
  foreach item $blocks {
    lassign $item mux pin
    pad_behind $mux $pin [expr {$common - $block_latency}] $corner
  }
}
# REGISTER CLOCK IN SHIFT GROUP 0
# In test mode the register mux passes scan_clk[0], as group 0's mux does, so
# the register file shifts with the top's sample flops. The register mux gets
# buffers until its tree below the mux is as long as group 0's below its mux.
# Both muxes take scan_clk[0] from one net, side by side at the root.
set register_muxes {}
set sample_muxes {}
foreach mux $muxes {
  if {[pad_clock [pad_sta_pin [$mux findITerm X]] $corner] eq $clock} {
    lappend sample_muxes $mux
  } else {
    lappend register_muxes $mux
  }
}
foreach register_mux $register_muxes {
  set test_net [[$register_mux findITerm A1] getNet]
  set partner {}
  foreach mux $sample_muxes {
    if {[[$mux findITerm A1] getNet] eq $test_net} {
      set partner $mux
    }
  }
  if {$partner eq {}} {
    utl::error FLW 922 "no sample clock mux shares [$register_mux getName]'s test clock"
  }
  set register_clock [pad_clock [pad_sta_pin [$register_mux findITerm X]] $corner]
  set sample_tree [expr {[pad_register_mean $clock $corner] - [pad_arrival [pad_sta_pin [$partner findITerm X]] $corner]}]
  set register_output [$register_mux findITerm X]
  set register_root [pad_arrival [pad_sta_pin $register_output] $corner]
  set register_tree [expr {[pad_register_mean $register_clock $corner] - $register_root}]
  utl::info FLW 923 [format "%s: tree %.3f ns below the mux, %s's %.3f ns" \
    [$register_mux getName] $register_tree [$partner getName] $sample_tree]
  pad_behind $register_mux $register_output [expr {$register_root + $sample_tree - $register_tree}] $corner
  estimate_parasitics -placement
  utl::info FLW 924 [format "%s registers now %.3f ns below the mux" $register_clock \
    [expr {[pad_register_mean $register_clock $corner] - $register_root}]]
}
global_connect
