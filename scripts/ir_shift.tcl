# An error anywhere ends the session with status 1, so that a check that
# cannot run fails.
if {[catch {

  set out_dir $::env(IR_OUT)
  set summary [open [file join $out_dir session.txt] w]
  proc note {args} {
    puts $::summary [join $args " "]
    flush $::summary
  }
  set start [clock seconds]

  # LAYOUT
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  foreach library $::env(IR_LIBERTY) {
    read_liberty $library
  }
  if {$::env(IR_ODB) ne ""} {
    read_db $::env(IR_ODB)
  } else {
    read_def $::env(IR_DEF)
  }
  set block [ord::get_db_block]
  note design [$block getName]

  # Fill, taps and decap draw no current and are no loads of the drop.
  set physical [open [file join $out_dir physical.txt] w]
  foreach inst [$block getInsts] {
    set signals 0
    foreach term [[$inst getMaster] getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      puts $physical [$inst getName]
    }
  }
  close $physical
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      note supply [$net getName] [$net getSigType]
    }
  }

  # PARASITICS
  read_spef $::env(IR_SPEF)
  # A driver whose net has no load, such as an unused SRAM output, needs none.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated 0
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
        incr unannotated
        break
      }
    }
  }
  note parasitics_unannotated $unannotated
  note nets [llength [$block getNets]]

  # CONSTRAINTS AND ACTIVITY
  # The shift mode's own constraints give the clocks of the simulated
  # waveform and the ports' drivers and loads. Every pin then takes its
  # activity from the dump.
  read_sdc $::env(IR_SDC)
  read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
  with_output_to_variable annotation { report_activity_annotation }
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(vcd|unannotated)\s+(\d+)} $line -> kind count]} {
      note activity_$kind $count
    }
  }
  note elapsed_activity [expr {[clock seconds] - $start}]

  # Scan flops must change state in about half of the cycles, or the dump is
  # not one of random shift. The timer keeps the clock's own activity on the
  # clock pins of some of them, so those count from either source.
  foreach port $::env(IR_CLOCK_PORTS) {
    lassign [get_property [get_ports $port] activity] density duty origin
    note clock_port $port $density $origin
  }
  set flops 0
  set from_dump 0
  set data_toggles 0.0
  set clock_toggles 0.0
  foreach pin [get_pins -hierarchical */Q] {
    set inst [$pin instance]
    if {![string match $::env(IR_SCAN_FLOPS) [get_property $inst ref_name]]} {
      continue
    }
    incr flops
    set clock [get_pins -of_objects $inst -filter "name == CLK"]
    lassign [get_property $pin activity] data_density duty data_origin
    lassign [get_property $clock activity] clock_density duty clock_origin
    if {$data_origin eq "vcd" && $clock_origin in {vcd clock}} {
      incr from_dump
      set data_toggles [expr {$data_toggles + $data_density}]
      set clock_toggles [expr {$clock_toggles + $clock_density}]
    }
  }
  set count [expr {max($from_dump, 1)}]
  note scan_flops $flops $from_dump [expr {$data_toggles / $count}] [expr {$clock_toggles / $count}]

  # POWER
  report_power > [file join $out_dir power.rpt]

  # HARDENED BLOCKS
  # A block's abstract carries no power, so each copy draws the block's own
  # shift power, which the solver spreads over the copy's supply pins.
  foreach {master watts} $::env(IR_BLOCK_POWER) {
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        note block [$inst getName] $master $watts
        incr copies
      }
    }
    if {!$copies} {
      error "no copy of $master in [$block getName]"
    }
  }

  # RESISTANCES
  # The flow's wire estimates change the layers' resistances in the database,
  # so the grid takes the kit's own.
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(IR_RESISTANCES) {
    [$tech findLayer $layer] setResistance $ohms
  }

  # SOURCES
  # The solver holds a net at its voltage over all pins of the net. So the
  # pins become plain wires, and one new pin carries the sources: each feed
  # point as a square as wide as the wire under it, or, for a net without
  # feed points, the net's own pin shapes on their highest layer.
  set units [$block getDbUnitsPerMicron]
  foreach {name volts} $::env(IR_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no supply net $name"
    }
    set pin_boxes {}
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set sources {}
    if {[dict exists $::env(IR_SOURCES) $name]} {
      set wires $pin_boxes
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            lappend wires [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      foreach {layer_name x_um y_um} [dict get $::env(IR_SOURCES) $name] {
        set layer [$tech findLayer $layer_name]
        set x [expr {round($x_um * $units)}]
        set y [expr {round($y_um * $units)}]
        set under {}
        foreach wire $wires {
          lassign $wire on left low right high
          if {$on eq $layer && $left <= $x && $x <= $right && $low <= $y && $y <= $high} {
            set under $wire
            break
          }
        }
        if {$under eq ""} {
          error "the source $layer_name ($x_um, $y_um) of $name lies on no wire of the net"
        }
        lassign $under on left low right high
        set width [expr {min($right - $left, $high - $low)}]
        set x0 [expr {min(max($x - $width / 2, $left), $right - $width)}]
        set y0 [expr {min(max($y - $width / 2, $low), $high - $width)}]
        lappend sources [list $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]]
      }
    } else {
      set top_level 0
      foreach box $pin_boxes {
        set top_level [expr {max($top_level, [[lindex $box 0] getRoutingLevel])}]
      }
      # The flow repeats a strap's ends as pin shapes of their own, which lie
      # inside the strap's shape and are left out.
      foreach box $pin_boxes {
        lassign $box layer left low right high
        if {[$layer getRoutingLevel] != $top_level} {
          continue
        }
        set inside 0
        foreach other $pin_boxes {
          lassign $other on other_left other_low other_right other_high
          if {$other ne $box && $on eq $layer && $other_left <= $left && $other_low <= $low
              && $right <= $other_right && $high <= $other_high} {
            set inside 1
            break
          }
        }
        if {!$inside && $box ni $sources} {
          lappend sources $box
        }
      }
    }
    if {![llength $sources]} {
      error "$name has no pin and no feed point"
    }

    # A pin shape that repeats a wire is not copied, because the solver
    # counted a second copy of a strap as more metal.
    set plain [odb::dbSWire_create $net ROUTED]
    foreach box $pin_boxes {
      lassign $box layer left low right high
      set covered 0
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] <= $left && [$wire yMin] <= $low
              && $right <= [$wire xMax] && $high <= [$wire yMax]} {
            set covered 1
            break
          }
        }
        if {$covered} {
          break
        }
      }
      if {!$covered} {
        odb::dbSBox_create $plain {*}$box STRIPE
        note pin_wire $name [$layer getName]
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net ${name}_source]
    }
    set feed [odb::dbBPin_create $port]
    foreach box $sources {
      odb::dbBox_create $feed {*}$box
      lassign $box layer left low right high
      note source $name [$layer getName] [expr {double($left) / $units}] [expr {double($low) / $units}] \
        [expr {double($right) / $units}] [expr {double($high) / $units}]
    }
    $feed setPlacementStatus FIRM
    set_pdnsim_net_voltage -net $name -voltage $volts
  }

  # IR DROP
  foreach {name volts} $::env(IR_NETS) {
    analyze_power_grid -net $name -voltage_file [file join $out_dir $name.voltage.csv] \
      -error_file [file join $out_dir $name.errors.txt] -enable_em -em_outfile [file join $out_dir $name.current.csv]
    note analysed $name
  }
  note elapsed [expr {[clock seconds] - $start}]
  note done
  close $summary

} message]} {
  puts "Error: $message"
  exit 1
}
