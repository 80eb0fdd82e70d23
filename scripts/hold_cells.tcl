# Hold repair names its buffers hold<N>. Delay cells serve no other purpose,
# so one under another name counts as well, as in the share. A hold record
# (HOLD_RECORD: pass, instance, master a line) adds its cells whatever their
# names.
proc hold_cells {block} {
  set recorded {}
  if {[info exists ::env(HOLD_RECORD)] && $::env(HOLD_RECORD) ne ""} {
    set stream [open $::env(HOLD_RECORD)]
    foreach line [split [read $stream] "\n"] {
      if {[llength $line] == 3 && ![string match "#*" $line]} {
        dict set recorded [lindex $line 1] 1
      }
    }
    close $stream
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]] ||
        [dict exists $recorded [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Each hold cell's loads go back onto its input net. A cell that drives a
# port keeps the port's net, which then takes the input net's pins.
proc remove_hold_cells {cells} {
  foreach inst $cells {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getBTerms]] && ![llength [$input getBTerms]]} {
      set keep $output
      set gone $input
    } else {
      set keep $input
      set gone $output
    }
    foreach iterm [$gone getITerms] {
      $iterm disconnect
      $iterm connect $keep
    }
    odb::dbNet_destroy $gone
  }
}
