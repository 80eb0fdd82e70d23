# SUPPLY NETS
# The SRAMs' array supply joins VDD, and the partitions' own VDD and VSS pins
# match the first and the fourth pattern.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]

# STRAP PATTERN
# Every vertical strap of the die lies over a TopMetal1 supply pin of the
# partitions, so the pattern is read from the first partition's VDD pins, and
# each strap pair starts with VDD there.
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_pair"} {
    lappend pairs $inst
  }
}
set pins {}
foreach mpin [[[[lindex $pairs 0] getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] eq $topmetal1} {
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set pins [lsort -integer -unique $pins]
set strap_pitch [expr {double([lindex $pins 1] - [lindex $pins 0]) / $dbu}]
lassign [[lindex $pairs 0] getLocation] pair_x pair_y
set first_strap [expr {$pair_x + [lindex $pins 0]}]
set strap_offset [expr {fmod(double($first_strap - [$core xMin]) / $dbu, $strap_pitch)}]
utl::info FLW 910 "supply straps every $strap_pitch um from $strap_offset um"

set strap_width 8.0
set top_strap_width 16.0
set mesh_pitch 45.36
set mesh_width 2.4
set row_height 3.78

# CORE GRID
# Rails, Metal5 mesh and TopMetal1 straps of the top's own area, as in the
# partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {2.5 * $row_height}] -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER

# The strap pattern puts a VDD strap in the west strip and its VSS partner
# over the first partition, where the generator cannot reach. A VSS strap of
# the strip's own keeps its rows, which hold the sample port buffers and the
# partitions' clock trunks.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch \
  -offset [expr {$strap_offset + 12.0}] -number_of_straps 1 -nets VSS
# Narrower straps halfway between those, so that every SRAM's supply pins,
# which run east and west, are crossed by both nets.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch \
  -offset [expr {$strap_offset + $strap_pitch / 4 + 2.0}] -spacing [expr {$strap_pitch / 2 - 4.0}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMS
# The SRAMs stand upright, so their Metal4 supply pins run east and west and
# the core's TopMetal1 straps cross them. Each crossing gets a via stack.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# The generator would take the partitions' pins, which it cannot reach, for
# parts of the grid that are cut off and try to mend them. The partitions
# join the grid with the TopMetal2 straps, after the generator.
foreach pair $pairs {
  foreach pin [$pair getITerms] {
    if {[$pin isSpecial]} {
      $pin disconnect
    }
  }
}

# The grid generator runs after this file, and the straps, buses and taps are
# drawn after it by the flow's next hook, from these figures.
set ::strap_figures [dict create pitch $strap_pitch first $first_strap \
  strap_width $strap_width top_strap_width $top_strap_width]
