# An error anywhere ends the session with status 1, so that a check that
# cannot run fails.
if {[catch {

  set out_dir $::env(FLAT_OUT)
  file mkdir $out_dir
  set view [expr {$::env(FLAT_ROLE) eq "view"}]

  # DESIGN
  # The view session sees the top as sign-off does, with the partitions and
  # SRAMs as macros by their LEF and Liberty. The flat session reads the
  # partitions' netlists.
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
  set cells [llength [get_cells -hierarchical *]]

  # PARASITICS
  # Each block's SPEF names its nets from the block's own top, so it is read
  # under the instance's path. The divider is taken from each file, as the
  # extractor writes it.
  proc read_parasitics {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
  }
  if {$::env(FLAT_SPEF) ne ""} {
    read_parasitics $::env(FLAT_SPEF)
  }
  foreach {instance file} $::env(FLAT_BLOCK_SPEFS) {
    read_parasitics $file -path $instance
  }

  # PORT BUDGETS
  # The mode files take each budget's reference from at_mean_arrival. Sign-off
  # asks it on the top alone, where the partitions are macros, so a shift group
  # that reaches only a partition counts from its clock's edge. Flat, their
  # flops would move that reference 4 ns down the tree. The view session
  # records the helper's answers and the flat session gives the same ones.
  # Each source of the helper file defines the helper again, so the hook
  # follows every one.
  set helper_file /opt/signoff/sdc.tcl
  set budgets_file $::env(FLAT_BUDGETS)
  set budgets {}
  set asked {}

  proc view_arrival {clock} {
    set words [helper_at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    set pin [expr {$at < 0 ? "edge" : [get_full_name [lindex $words $at+1]]}]
    set name [lindex $words [lsearch -exact $words -clock]+1]
    if {[dict exists $::budgets $clock] && [dict get $::budgets $clock] ne [list $name $pin]} {
      error "the helper gave $clock two references"
    }
    dict set ::budgets $clock [list $name $pin]
    return $words
  }

  proc flat_arrival {clock} {
    if {![dict size $::budgets]} {
      if {![file exists $::budgets_file]} {
        error "no references from the top's view ($::budgets_file)"
      }
      set handle [open $::budgets_file]
      foreach line [split [read $handle] \n] {
        if {[regexp {^budget (\S+) (\S+) (\S+)$} $line -> asked_for name pin]} {
          dict set ::budgets $asked_for [list $name $pin]
        } elseif {$line ne ""} {
          error "$::budgets_file: unread line '$line'"
        }
      }
      close $handle
    }
    if {![dict exists $::budgets $clock]} {
      error "the top's view gave no reference for $clock"
    }
    dict set ::asked $clock 1
    lassign [dict get $::budgets $clock] name pin
    if {$pin eq "edge"} {
      return [list -clock $name]
    }
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
      error "the reference pin $pin of $clock is not in the flat design"
    }
    return [list -clock $name -reference_pin $found]
  }

  proc follow_helper {command code result op} {
    if {$code != 0 || [file normalize [lindex $command end]] ne [file normalize $::helper_file]} {
      return
    }
    if {[info commands ::helper_at_mean_arrival] ne ""} {
      rename ::helper_at_mean_arrival {}
    }
    rename ::at_mean_arrival ::helper_at_mean_arrival
    interp alias {} ::at_mean_arrival {} [expr {$::view ? "view_arrival" : "flat_arrival"}]
  }
  trace add execution source leave follow_helper

  # CONSTRAINTS
  # The mode's own file, as sign-off reads it, on a built tree.
  source $helper_file
  set ::clock_tree_built 1

  if {$view} {
    source $::env(FLAT_SDC)
    if {![dict size $budgets]} {
      error "the mode's constraints asked for no clock arrival"
    }
    set handle [open $budgets_file.part w]
    dict for {clock reference} $budgets {
      puts $handle "budget $clock [join $reference]"
    }
    close $handle
    file rename -force $budgets_file.part $budgets_file
    exit 0
  }

  set out [open [file join $out_dir timing.txt] w]
  puts $out "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"
  puts $out "cells $cells"

  # ANNOTATION
  # A driver whose net has no load, such as an unused SRAM output, needs none.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq {}} {
      continue
    }
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend unannotated $name
        break
      }
    }
  }
  puts $out "unannotated [llength $unannotated] [lindex $unannotated 0]"

  # The test modes count a partition's ports from its clk pin, which is a
  # hierarchical pin here, and the timer crashed on it as a reference pin. The
  # clock input of the first cell behind that pin, on the block's own net of the
  # same name, stands in for it.
  proc leaf_reference {pin} {
    set name [get_full_name $pin]
    foreach load [get_pins -of_objects [get_nets $name]] {
      if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
        return $load
      }
    }
    error "no cell behind $name"
  }
  foreach command {set_input_delay set_output_delay} {
    rename $command flat_$command
    proc $command {args} [string map [list COMMAND $command] {
      set at [lsearch -exact $args -reference_pin]
      if {$at >= 0} {
        set pin [get_pins [lindex $args $at+1]]
        if {[get_property $pin is_hierarchical]} {
          set args [lreplace $args $at+1 $at+1 [leaf_reference $pin]]
        }
      }
      flat_COMMAND {*}$args
    }]
  }
  # An exception that ends at a partition's pins, which are endpoints in
  # sign-off's view of the partition, passes through them here to the
  # registers behind them.
  foreach command {set_max_delay set_false_path} {
    rename $command flat_$command
    proc $command {args} [string map [list COMMAND $command] {
      set at [lsearch -exact $args -to]
      if {$at >= 0} {
        set pins [lindex $args $at+1]
        set hierarchical 1
        foreach pin $pins {
          if {[catch {get_property $pin is_hierarchical} flag] || !$flag} {
            set hierarchical 0
          }
        }
        if {$hierarchical && [llength $pins]} {
          set args [concat [lreplace $args $at $at -through] [list -to [all_registers -data_pins]]]
        }
      }
      # The timer reads the calling command back as a list to name its line.
      eval [linsert $args 0 flat_COMMAND]
    }]
  }
  source $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # SCAN ENABLE SWITCH
  # Every signed-off mode holds scan_en by case analysis, so its change between
  # shift and capture is timed here alone. The switch mode reads the capture
  # constraints, frees scan_en and gives it the tester's budget of the resets,
  # 0 to 5.0 ns after group 0's edge. With one scan clock for all groups, setup
  # then counts to the next edge one shift period later and hold to the launch
  # edge, and only the paths from scan_en are reported.
  set switch [expr {$::env(FLAT_MODE) in {switch switch_shift}}]
  if {$::env(FLAT_MODE) eq "switch"} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set outside [at_mean_arrival [lindex $group_clocks 0]]
    set_input_delay {*}$outside -max 5.0 $scan_enable
    set_input_delay {*}$outside -min 0.0 $scan_enable
  }

  # SCAN ENABLE SWITCH AFTER A SHIFT
  # The switch_shift mode reads the shift constraints, whose group edges differ.
  # Hold: scan_en changes no earlier than FLAT_SWITCH_START after the latest
  # edge at the pins, group 4's, and each flop's check is against its own
  # group's last shift edge. Setup: every group's next edge comes one shift
  # period after the change, so each group launches scan_en at its own edge
  # and captures it one period later, and the other groups' launches are cut.
  if {$::env(FLAT_MODE) eq "switch_shift"} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set latest [lindex $group_clocks end]
    set_input_delay -clock $latest -min $::env(FLAT_SWITCH_START) -add_delay $scan_enable
    foreach clock $group_clocks {
      set_input_delay -clock $clock -max 0.0 -add_delay $scan_enable
      foreach other $group_clocks {
        if {$other ne $clock} {
          set_false_path -setup -from [get_clocks $clock] -through $scan_enable -to [get_clocks $other]
        }
      }
    }
    puts $out "window $latest $::env(FLAT_SWITCH_START)"
  }

  dict for {clock reference} $budgets {
    if {![dict exists $asked $clock]} {
      error "the top's view counted $clock, which the flat constraints never asked for"
    }
    puts $out "reference $clock [lindex $reference 1]"
  }

  # SLACK
  # In the switch mode, every endpoint that scan_en reaches, with its worst path.
  set from {}
  set count 1
  if {$switch} {
    set from [list -from $scan_enable]
    set count 1000000
  }
  foreach {check side} {setup max hold min} {
    set worst {}
    set timed {}
    set by_clock {}
    foreach path_end [find_timing_paths {*}$from -path_delay $side -group_path_count $count -sort_by_slack] {
      set slack [get_property $path_end slack]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      dict set timed $endpoint 1
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
      if {$switch} {
        if {[catch {get_full_name [get_property $path_end endpoint_clock]} clock]} {
          set clock unclocked
        }
        if {![dict exists $by_clock $clock] || $slack < [lindex [dict get $by_clock $clock] 0]} {
          dict set by_clock $clock [list $slack $endpoint]
        }
      }
    }
    if {$worst eq {}} {
      puts $out "$check none"
    } else {
      puts $out [format "%s %.4f %s" $check {*}$worst]
    }
    if {$switch} {
      foreach clock [lsort [dict keys $by_clock]] {
        puts $out [format "group %s %s %.4f %s" $check $clock {*}[dict get $by_clock $clock]]
      }
      puts $out "endpoints $check [dict size $timed]"
      set timed_$check $timed
    }
    report_checks {*}$from -path_delay $side -group_path_count 10 -sort_by_slack \
      -fields {slew capacitance} -digits 3 > [file join $out_dir $check.rpt]
  }

  # ARRIVAL AT THE REFERENCE PINS
  # Asked only once the paths are timed: the timer crashed on an arrival asked
  # of a design that it had not yet timed.
  dict for {clock reference} $budgets {
    set pin [lindex $reference 1]
    if {$pin ne "edge"} {
      set pin [get_pins $pin]
      puts $out [format "arrival %s %.4f %.4f" $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }

  # REACH OF SCAN ENABLE
  # Counted by cell and pin, and each pin with a check but no timed path from
  # scan_en is named.
  if {$switch} {
    set kinds {}
    set untimed {}
    foreach pin [get_fanout -from $scan_enable -flat -endpoints_only -trace_arcs enabled] {
      set name [get_full_name $pin]
      if {[get_property $pin is_port]} {
        set kind port
      } else {
        set kind [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
      }
      dict incr kinds $kind
      if {![dict exists $timed_setup $name] || ![dict exists $timed_hold $name]} {
        lappend untimed $name
      }
    }
    dict for {kind count} $kinds {
      puts $out "reach $kind $count"
    }
    puts $out "untimed [llength $untimed] [lindex $untimed 0]"
  }
  close $out

  # MEASUREMENTS OF THIS MODE
  foreach script $::env(FLAT_MEASURE) {
    source $script
  }

  set done [open [file join $out_dir done] w]
  close $done

} message]} {
  puts "flat_timing: $message"
  puts $::errorInfo
  exit 1
}
