foreach library $::env(HOLD_LIBERTY) {
  read_liberty $library
}
read_db $::env(HOLD_DB)
set_thread_count [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 1}]
set block [ord::get_db_block]

source [file join [file dirname [info script]] hold_cells.tcl]
set hold_cells [hold_cells $block]
if {![llength $hold_cells]} {
  error "no hold cell in $::env(HOLD_DB)"
}

# PARASITICS AND CONSTRAINTS
# Without the hold cells no extraction matches the nets, so both states can
# be timed on the placement estimate for a like comparison.
set ::clock_tree_built 1
if {$::env(HOLD_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_PARASITICS)] 1]
  read_spef $::env(HOLD_PARASITICS)
  sta::set_path_divider /
}
read_sdc $::env(HOLD_SDC)

# ENDPOINTS BEHIND EACH HOLD CELL
# Register and block pins and ports, found through the loads of a cell's
# output and through any logic between. Recorded on the layout as built,
# before any cell is taken out.
proc endpoints_behind {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|lgcp)} [$master getName]]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {$depth < 8} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[endpoints_behind [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set map [open $::env(HOLD_OUT).cells w]
foreach inst $hold_cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set endpoints [endpoints_behind [[$inst findITerm X] getNet] 0]
  puts $map [join [list [$inst getName] [$master getName] $area [join $endpoints " "]] \t]
}
close $map

if {$::env(HOLD_STATE) eq "without"} {
  remove_hold_cells $hold_cells
}

if {$::env(HOLD_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
}

# WORST HOLD PATH AT EACH ENDPOINT
set endpoints {}
set cells [open $::env(HOLD_OUT).cells]
foreach line [split [read $cells] "\n"] {
  foreach name [lindex [split $line \t] 3] {
    dict set endpoints $name 1
  }
}
close $cells

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return -
  }
  return [get_full_name $object]
}

set out [open $::env(HOLD_OUT).paths w]
foreach name [dict keys $endpoints] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "endpoint $name not found after the change"
  }
  set path_ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    puts $out [join [list $name - - - - none] \t]
    continue
  }
  set path_end [lindex $path_ends 0]
  set start [get_property $path_end startpoint]
  set kind pin
  if {[$start is_top_level_port]} {
    set kind port
  }
  puts $out [join [list $name [name_of $start] $kind \
                     [name_of [get_property $path_end startpoint_clock]] \
                     [name_of [get_property $path_end endpoint_clock]] \
                     [format %.4f [get_property $path_end slack]]] \t]
}
close $out

# PATHS IN FULL
if {[info exists ::env(HOLD_REPORT_TO)]} {
  file delete $::env(HOLD_OUT).report
  foreach name $::env(HOLD_REPORT_TO) {
    report_checks -path_delay min -to [get_pins $name] -format full_clock_expanded -digits 3 >> $::env(HOLD_OUT).report
  }
}
