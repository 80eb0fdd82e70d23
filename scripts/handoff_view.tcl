# An error anywhere ends the session with status 1, so that a missing or
# broken input never leaves a view behind.
if {[catch {

  set view $::env(HANDOFF_VIEW)
  set out $::env(HANDOFF_OUT)
  file mkdir [file dirname $out]

  # DESIGN
  # Layout views come from the database itself, the netlists from the DEF
  # that sign-off reads.
  if {[info exists ::env(HANDOFF_ODB)]} {
    read_db $::env(HANDOFF_ODB)
  } else {
    foreach lef $::env(HANDOFF_LEFS) {
      read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)
  }

  # NETLISTS
  # Fill cells carry no connection, and sign-off's own netlists leave them out.
  if {$view in {netlist netlist_supply}} {
    set fill_cells {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[string match $::env(HANDOFF_FILL_CELLS) [$master getName]]} {
          lappend fill_cells [$master getName]
        }
      }
    }
    set supplies [expr {$view eq "netlist_supply" ? "-include_pwr_gnd" : ""}]
    write_verilog {*}$supplies -remove_cells $fill_cells $out
    exit 0
  }

  # ABSTRACT
  if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out
    exit 0
  }

  # TIMING
  foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
  }
  if {[info exists ::env(HANDOFF_SPEF)]} {
    read_spef $::env(HANDOFF_SPEF)
  }

  # The port budgets of the mode files take their reference from the built
  # tree (at_mean_arrival).
  set ::clock_tree_built 1

  # Timing views are made without the driving cells, because those name the
  # slow library and each one would count into every arc of the view.
  if {$view eq "liberty"} {
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} {}
  }
  source $::env(HANDOFF_SDC)

  if {$view eq "sdc"} {
    write_sdc -no_timestamp $out
    exit 0
  }

  if {$view eq "liberty"} {
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(HANDOFF_LIBRARY) $out
    exit 0
  }

  error "unknown view $view"

} message]} {
  puts "Error: $message"
  exit 1
}
