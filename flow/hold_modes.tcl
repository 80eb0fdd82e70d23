# HOLD REPAIR IN THE SIGNED-OFF MODES
# Procedures that time the top in the four signed-off modes (func, bist,
# shift, capture) at both corners at once, one scene per mode and corner,
# and repair hold there, in place of the flow's merged constraints. The
# merged constraints start clk_reg and clk_sample at their own ports with no
# common clock path, so their hold check of the handshake crossings asks far
# more than capture and shift, where both trees carry scan_clk[0]
# (runs/17). Each pass records the cells that it inserts, whatever their
# names, in the hold cell record that the hold share counts.

set ::hold_modes {func bist shift capture}

# The timer of the session takes the four modes. The first set_mode replaces
# the session's own mode, and with it the flow's constraints, so that no
# later repair of this session sees them. Each mode gets its scenes before
# its constraints are read: the port budgets count from the mean clock
# arrival in the mode's own scenes.
proc hold_modes_load {} {
  set libraries [dict create]
  foreach corner $::env(CORNERS) {
    set files [string toupper $corner]_LIB_FILES
    if {![info exists ::env($files)]} {
      utl::error FLW 960 "no libraries of corner $corner ($files)"
    }
    dict set libraries $corner $::env($files)
  }
  set ::clock_tree_built 1
  foreach mode $::hold_modes {
    # The mode files share variable names, which must not carry over.
    foreach name {scan_enable_held scan_input_groups group_clocks functional_pins} {
      catch {unset ::$name}
    }
    set_mode $mode
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
    read_sdc -mode $mode $::env(FLOW_DIR)/constraints/annecy_rdc.$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set ::hold_scenes {}
  foreach mode $::hold_modes {
    foreach corner $::env(CORNERS) {
      lappend ::hold_scenes ${mode}_$corner
    }
  }
}

# MARGINS
# The router pads ends that meet hold narrowly whenever the repair's own
# margin is 0 or more, which after global routing put one cell on each of
# about 450 crossing ends within 0.03 ns of zero (runs/23). The pass's
# margin therefore goes into each mode's hold uncertainty, and the repair
# runs with a margin 0.001 ns under zero, so that only ends below the pass's
# margin get cells. Every mode's constraints set 0.2 ns for setup and
# 0.05 ns for hold on all clocks.
set ::hold_mode_setup_uncertainty 0.2
set ::hold_mode_uncertainty 0.05

# The SRAMs keep the flow's margin of HOLD_SRAM_MARGIN at every pass. An
# uncertainty set on a clock pin stands in place of the clock's, for setup
# as well, so both are set there. The BIST clock pins time the BIST port.
proc hold_modes_sram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins "[$inst getName]/$pin"
        }
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 961 "no SRAM clock pins found"
  }
  return $pins
}

proc hold_modes_margin {margin sram_margin} {
  set ::hold_sram_pins [hold_modes_sram_pins]
  set ::hold_pass_uncertainty [expr {max(0.0, $::hold_mode_uncertainty + $margin)}]
  set ::hold_sram_uncertainty [expr {$::hold_mode_uncertainty + max($margin, $sram_margin)}]
  # A margin below -0.05 ns goes into the repair's own, which may be negative.
  set ::hold_repair_margin [expr {$::hold_mode_uncertainty + $margin - $::hold_pass_uncertainty - 0.001}]
  puts [format "HOLD margin %.3f ns, %.3f ns at %d SRAM clock pins" \
    $margin [expr {$::hold_sram_uncertainty - $::hold_mode_uncertainty}] [llength $::hold_sram_pins]]
}

# The margins in force for the repair, or the modes' own uncertainties for
# the reports.
proc hold_modes_uncertainty {repair} {
  if {$repair} {
    set hold $::hold_pass_uncertainty
    set sram_hold $::hold_sram_uncertainty
  } else {
    set hold $::hold_mode_uncertainty
    set sram_hold $::hold_mode_uncertainty
  }
  foreach mode $::hold_modes {
    set_mode $mode
    set_clock_uncertainty -hold $hold [all_clocks]
    set_clock_uncertainty -setup $::hold_mode_setup_uncertainty [get_pins $::hold_sram_pins]
    set_clock_uncertainty -hold $sram_hold [get_pins $::hold_sram_pins]
  }
}

# Worst setup and hold slack (ns) and hold TNS of each scene, on the modes'
# own constraints.
proc hold_modes_slacks {} {
  set result {}
  foreach name $::hold_scenes {
    set scene [sta::find_scene $name]
    dict set result $name [list \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return $result
}

proc hold_modes_report {title slacks} {
  puts "HOLD $title"
  puts [format "HOLD   %-14s %9s %9s %10s" scene setup hold "hold TNS"]
  dict for {name values} $slacks {
    lassign $values setup hold tns
    puts [format "HOLD   %-14s %9.3f %9.3f %10.3f" $name $setup $hold $tns]
  }
}

# THE RECORD
# A hold record lists each cell that a hold pass inserted, one line each:
# pass, instance, master. A pass reads the record of the pass before it
# (HOLD_RECORD_IN, none for the first), drops the cells that later steps
# took out and says so, adds its own and writes HOLD_RECORD.
proc hold_record_read {} {
  set entries {}
  if {[info exists ::env(HOLD_RECORD_IN)] && $::env(HOLD_RECORD_IN) ne ""} {
    set stream [open $::env(HOLD_RECORD_IN)]
    foreach line [split [read $stream] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 3} {
        close $stream
        utl::error FLW 962 "hold record line not understood: $line"
      }
      lappend entries $line
    }
    close $stream
  }
  return $entries
}

proc hold_record_write {entries} {
  set stream [open $::env(HOLD_RECORD).new w]
  puts $stream "# Cells inserted by hold repair in the signed-off modes: pass, instance, master."
  puts $stream "# Written by flow/hold_modes.tcl."
  foreach entry $entries {
    puts $stream $entry
  }
  close $stream
  file rename -force $::env(HOLD_RECORD).new $::env(HOLD_RECORD)
}

# The entries whose cells still stand, with their present masters.
proc hold_record_current {} {
  set block [ord::get_db_block]
  set kept {}
  set gone 0
  foreach entry [hold_record_read] {
    lassign $entry pass name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr gone
      puts "HOLD record: $name of pass $pass was taken out after that pass"
      continue
    }
    lappend kept [list $pass $name [[$inst getMaster] getName]]
  }
  return [list $kept $gone]
}

# REPAIR
# One pass over all eight scenes at once. Returns the names of the cells
# that it inserted.
proc hold_modes_repair {pass} {
  set block [ord::get_db_block]
  lassign [hold_record_current] entries gone
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  hold_modes_uncertainty 0
  set slacks_before [hold_modes_slacks]
  hold_modes_report "pass $pass before" $slacks_before
  hold_modes_uncertainty 1
  repair_timing -hold -hold_margin $::hold_repair_margin -verbose
  hold_modes_uncertainty 0
  set inserted {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set master [$inst getMaster]
      lappend inserted [$inst getName]
      lappend entries [list $pass [$inst getName] [$master getName]]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  hold_record_write $entries
  set slacks_after [hold_modes_slacks]
  hold_modes_report "pass $pass after" $slacks_after
  puts [format "HOLD pass %s inserted %d cells, %.0f um2; record holds %d cells (%d taken out since)" \
    $pass [llength $inserted] $area [llength $entries] $gone]

  # Setup in every mode: a scene that met setup before the pass must still.
  set broken 0
  dict for {name values} $slacks_after {
    set setup [lindex $values 0]
    set was [lindex [dict get $slacks_before $name] 0]
    if {$setup < 0 && $was >= 0} {
      puts "HOLD pass $pass broke setup in $name: [format %.3f $was] to [format %.3f $setup] ns"
      incr broken
    }
  }
  if {$broken} {
    utl::error FLW 963 "hold pass $pass broke setup in $broken scenes"
  }
  return $inserted
}
