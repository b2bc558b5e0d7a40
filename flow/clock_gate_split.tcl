# Synthesis gives each enable one clock gate, and a gate's flops can spread
# over 120 um. A tree behind such a gate adds two or three levels after the
# gate, and those flops were the latest sinks of both clocks. Each gate is
# therefore split by location into copies that share its clock, enable and
# test enable, each placed among at most CLOCK_GATE_SPLIT_SIZE flops and
# driving them without a tree, so that a gated flop sits one gate below the
# register tree's leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::split_size $::env(CLOCK_GATE_SPLIT_SIZE)
set ::split_span [expr { $::env(CLOCK_GATE_SPLIT_SPAN_UM) * $dbu }]

# location clusters
# Recursive halving on the longer side of the bounding box, until a group is
# small and close enough.
proc split_sinks { sinks } {
  global split_size split_span
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $split_size && $width + $height <= $split_span } {
    return [list $sinks]
  }
  if { [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]]] \
    [split_sinks [lrange $sorted $half end]]]
}

proc gate_master { fanout } {
  if { $fanout <= 6 } {
    return ICGx2_ASAP7_75t_SL
  } elseif { $fanout <= 12 } {
    return ICGx3_ASAP7_75t_SL
  }
  return ICGx4_ASAP7_75t_SL
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]] } {
    lappend gates $inst
  }
}

set split_count 0
foreach gate $gates {
  set gate_name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set input_nets {}
  foreach pin {CLK ENA SE} {
    lappend input_nets $pin [[$gate findITerm $pin] getNet]
  }

  set index 0
  foreach cluster [split_sinks $sinks] {
    set x_sum 0
    set y_sum 0
    foreach sink $cluster {
      lassign $sink iterm x y
      set x_sum [expr { $x_sum + $x }]
      set y_sum [expr { $y_sum + $y }]
    }
    set master [[ord::get_db] findMaster [gate_master [llength $cluster]]]
    set copy [odb::dbInst_create $block $master ${gate_name}_split_$index]
    foreach {pin net} $input_nets {
      if { $net != "NULL" } {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block ${gate_name}_gclk_$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr { $x_sum / [llength $cluster] }] [expr { $y_sum / [llength $cluster] }]
    $copy setPlacementStatus PLACED
    incr index
  }

  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
  puts "cts: clock gate $gate_name split into $index"
  incr split_count $index
}
puts "cts: [llength $gates] clock gates split into $split_count"

# The copies load each enable net more than once, so the nets are repaired
# before the tree, and the copies legalized among the flops they drive.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SPLIT_SLEW_MARGIN) -cap_margin $::env(SPLIT_CAP_MARGIN)
detailed_placement
global_connect
