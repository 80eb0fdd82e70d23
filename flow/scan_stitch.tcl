# SCAN STITCH
# Chains are stitched by location after the first global placement. A
# partition cuts its flops into horizontal bands, one chain each, and every
# band is walked west to east in columns that turn at each end. At the top,
# chain c = 5p + j leaves u_pair<p> at scan_out[j] and ends in a tail of top
# flops from the band beside that partition.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# A chain may not end on the first stage of a synchronizer, whose output the
# capture of the next chain element would sample while it settles. The hook
# runs inside a procedure, so the list is global by name.
set ::scan_not_last {*meta*}

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

proc flop_center {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a band of flops west to east in columns about as wide as the band is
# high, going up one column and down the next.
proc walk_band {flops} {
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [flop_center $flop] 1]
  }
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set keyed {}
  foreach flop $flops {
    lassign [flop_center $flop] x y
    set column [expr {int($x / $height)}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut a list sorted by height into bands of equal count.
proc cut_bands {flops count} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [flop_center $flop] 1] $flop]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set total [llength $sorted]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lrange $sorted $first $last]
  }
  return $bands
}

# The clock root mux, or the port, that a clock net comes from through clock
# gates and buffers.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq {}} {
      return [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "nothing"}]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match {sg13g2_[bi][un][fv]_*} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "nothing"
}

proc output_net {flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
    $pin connect $net
  }
  return $net
}

# Give the scan output port a new driver, and remove the tie cell that held it
# low before stitching.
proc drive_port {port net} {
  set old [$port getNet]
  if {$old ne "NULL" && $old ne $net} {
    foreach pin [$old getITerms] {
      set cell [$pin getInst]
      if {[string match "sg13g2_tie*" [[$cell getMaster] getName]]} {
        odb::dbInst_destroy $cell
      }
    }
    $port disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

proc stitch {head flops port} {
  set last [lindex $flops end]
  foreach pattern $::scan_not_last {
    if {[string match $pattern [$last getName]] && [llength $flops] > 1} {
      set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }
  }
  set previous $head
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }
  drive_port $port $previous
}

set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
  }
}

set pair_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_pair"} {
    lappend pair_names [$inst getName]
  }
}
set pairs {}
foreach name [lsort -dictionary $pair_names] {
  lappend pairs [$block findInst $name]
}

set lengths {}
if {[llength $pairs] == 0} {
  # PARTITION
  set chain 0
  foreach band [cut_bands $flops $chains] {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    stitch $head [walk_band $band] [$block findBTerm "scan_out\[$chain\]"]
    lappend lengths [llength $band]
    incr chain
  }
} else {
  # TOP
  # A tail keeps to one clock domain, since the flow repairs no hold between
  # clk_reg and clk_sample flops, which shift together on group 0. The last
  # tail of each partition takes the register file's flops, the others the
  # sample flops.
  set register_flops {}
  set sample_flops {}
  foreach flop $flops {
    set source [clock_source [[$flop findITerm CLK] getNet]]
    if {[string match *u_reg_mux* $source]} {
      lappend register_flops $flop
    } elseif {[string match *g_group* $source]} {
      lappend sample_flops $flop
    } else {
      utl::error FLW 906 "[$flop getName] is clocked from $source, not from a clock root mux"
    }
  }
  if {[llength $register_flops] == 0 || [llength $sample_flops] == 0} {
    utl::error FLW 904 "[llength $register_flops] register and [llength $sample_flops] sample scan flops at the top"
  }
  utl::info FLW 905 "[llength $register_flops] register and [llength $sample_flops] sample scan flops at the top"

  set per_pair [expr {$chains / [llength $pairs]}]
  set register_groups [cut_bands $register_flops [llength $pairs]]
  set pair_index 0
  foreach group [cut_bands $sample_flops [llength $pairs]] {
    set pair [lindex $pairs $pair_index]
    set tail 0
    set bands [cut_bands $group [expr {$per_pair - 1}]]
    lappend bands [lindex $register_groups $pair_index]
    foreach band $bands {
      set chain [expr {$pair_index * $per_pair + $tail}]
      set exit [$pair findITerm "scan_out\[$tail\]"]
      set head [$exit getNet]
      if {$head eq "NULL"} {
        set head [odb::dbNet_create $block "[$pair getName]__scan_out_$tail"]
        $exit connect $head
      }
      set port [$block findBTerm "scan_out\[$chain\]"]
      if {[$port getNet] eq $head} {
        $port disconnect
      }
      stitch $head [walk_band $band] $port
      lappend lengths [llength $band]
      incr tail
    }
    incr pair_index
  }
}

utl::info FLW 903 "stitched [llength $lengths] chains of [join $lengths { }] flops"
