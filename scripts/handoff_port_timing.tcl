# An error anywhere ends the session with status 1, so that a check that
# cannot run fails.
if {[catch {

  # DESIGN AND CORNER
  # The same database, libraries, parasitics and mode as the view's session.
  read_db $::env(HANDOFF_ODB)
  foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
  }
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  proc set_driving_cell {args} {}
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # PORT CONDITIONS
  # A view's arc is the port's timing with an ideal edge at the port, no
  # external load, and no uncertainty, which the integrator adds itself.
  set_clock_uncertainty 0 [all_clocks]
  set_load 0 [all_outputs]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }

  # The view gives each reset an ordinary setup arc to the clock that takes
  # it, without the one-period bound of the mode, so that bound is taken back
  # here as well.
  set resets [get_ports -quiet {sample_rst_n reg_rst_n rst_n}]
  if {[llength $resets]} {
    unset_path_exceptions -setup -from $resets
  }

  set out [open $::env(HANDOFF_TIMING) w]
  puts $out "session $::env(HANDOFF_CORNER)"

  # One pass per clock, with every data port at that clock's edge, so that no
  # path between the asynchronous clocks stands in for a port's own.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    catch {unset_input_delay [all_inputs]}
    catch {unset_output_delay [all_outputs]}
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock [all_outputs]

    # Setup and hold at each input, the worst over its endpoints. The setup
    # margin is the data delay less the capture latency plus the setup time.
    foreach port $inputs {
      set port_name [get_full_name $port]
      foreach direction {rise fall} {
        foreach path [find_timing_paths -${direction}_from $port -to $clock -path_delay max] {
          set margin [expr {[get_property $path arrival] - [get_property $path required] + $period}]
          puts $out "setup $port_name $name $direction $margin"
        }
        foreach path [find_timing_paths -${direction}_from $port -to $clock -path_delay min] {
          set margin [expr {[get_property $path required] - [get_property $path arrival]}]
          puts $out "hold $port_name $name $direction $margin"
        }
      }
    }

  }

  # The view's delay arcs carry no derate, unlike its checks.
  unset_timing_derate
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    catch {unset_input_delay [all_inputs]}
    catch {unset_output_delay [all_outputs]}
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock [all_outputs]

    # Clock to output, latest and earliest
    foreach port [all_outputs] {
      set port_name [get_full_name $port]
      foreach direction {rise fall} {
        foreach {bound delay} {late max early min} {
          foreach path [find_timing_paths -from $clock -${direction}_to $port -path_delay $delay] {
            set arrival [expr {[get_property $path arrival] - $edge}]
            puts $out "$bound $port_name $name $direction $arrival"
          }
        }
      }
    }
  }
  close $out

} message]} {
  puts "Error: $message"
  exit 1
}
