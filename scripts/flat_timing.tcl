# An error anywhere ends the session with status 1, so that a check that
# cannot run fails.
if {[catch {

  set out_dir $::env(FLAT_OUT)
  file mkdir $out_dir
  set out [open [file join $out_dir timing.txt] w]
  puts $out "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"

  # DESIGN
  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
  puts $out "cells [llength [get_cells -hierarchical *]]"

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

  # CONSTRAINTS
  # The mode's own file, as sign-off reads it, on a built tree.
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1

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

  # SLACK
  foreach {check side} {setup max hold min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {$worst eq {}} {
      puts $out "$check none"
    } else {
      puts $out [format "%s %.4f %s" $check {*}$worst]
    }
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -fields {slew capacitance} \
      -digits 3 > [file join $out_dir $check.rpt]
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
