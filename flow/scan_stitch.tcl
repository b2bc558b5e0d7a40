set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if { $property != "NULL" } {
    dict lappend domains [$property getValue] $inst
  }
}

# Domain of the flop or port that drives a net through buffers and inverters
# alone: a flop's own domain, "other" for a flop outside the chains or a port,
# and "logic" for anything else.
proc driver_domain { net depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return other
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set property [odb::dbStringProperty_find $inst scan_domain]
    set master_name [[$inst getMaster] getName]
    if { $property != "NULL" } {
      return [$property getValue]
    } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
      return other
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] && $depth < 4 } {
      set input [$inst findITerm A]
      if { [$input getNet] != "NULL" } {
        return [driver_domain [$input getNet] [expr { $depth + 1 }]]
      }
    }
  }
  return logic
}

# A flop whose data comes straight from another domain is the first stage of
# a synchronizer or a bundled crossing, and no chain may end on it.
proc is_crossing { inst domain } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set source [driver_domain $net 0]
  expr { $source != "logic" && $source != $domain }
}

# chains per domain
# Each domain gets chains of at most the maximum length. When the scan ports
# run short, the ports are divided by flop count instead, the chains grow
# past the maximum, and the flow's floorplan check reports it.
set needed {}
set total_flops 0
foreach domain $::env(SCAN_DOMAINS) {
  if { [dict exists $domains $domain] } {
    set count [llength [dict get $domains $domain]]
    dict set needed $domain [expr { ($count + $::env(SCAN_MAX_LENGTH) - 1) / $::env(SCAN_MAX_LENGTH) }]
    incr total_flops $count
  }
}
set chain_total [tcl::mathop::+ {*}[dict values $needed]]
if { $chain_total > $::env(SCAN_CHAINS) } {
  puts "scan: $total_flops flops need $chain_total chains, only $::env(SCAN_CHAINS) scan ports"
  set spare [expr { $::env(SCAN_CHAINS) - [dict size $needed] }]
  set left $spare
  set remainders {}
  dict for {domain count} $needed {
    set share [expr { double([llength [dict get $domains $domain]]) / $total_flops * $spare }]
    dict set needed $domain [expr { 1 + int($share) }]
    incr left -[expr { int($share) }]
    lappend remainders [list $domain [expr { $share - int($share) }]]
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr { $left - 1 }]] {
    dict incr needed [lindex $item 0]
  }
}

# order by clock group and location
# Flops that share a clock net (the tree behind an OCC mux, or one functional
# clock gate) are kept together, because a shift path from one group into
# another meets the gate's subtree delay as skew and needs hold buffers.
# Groups follow each other by their centroids, and within a group flops are
# taken in rows 10 um tall, west to east and east to west in turn. Each
# domain is then cut into chains of equal length.
set band [expr { 10.0 * $dbu }]
proc path_key { x y band } {
  set row [expr { int($y / $band) }]
  if { $row % 2 } {
    set x [expr { -$x }]
  }
  return [list $row $x]
}
proc compare_keys { a b } {
  foreach p [lrange $a 0 end-1] q [lrange $b 0 end-1] {
    if { $p != $q } {
      return [expr { $p < $q ? -1 : 1 }]
    }
  }
  return 0
}
set chains {}
foreach domain $::env(SCAN_DOMAINS) {
  if { ![dict exists $domains $domain] } {
    continue
  }
  set groups {}
  foreach inst [dict get $domains $domain] {
    set clock_net [[$inst findITerm CLK] getNet]
    set group [expr { $clock_net == "NULL" ? "" : [$clock_net getName] }]
    dict lappend groups $group $inst
  }
  set group_keys {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $members]
    lappend group_keys [concat [path_key [expr { $sum_x / $count }] [expr { $sum_y / $count }] $band] [list $group]]
  }
  set rank 0
  set keyed {}
  foreach item [lsort -command compare_keys $group_keys] {
    foreach inst [dict get $groups [lindex $item end]] {
      lassign [$inst getLocation] x y
      lappend keyed [concat [list $rank] [path_key $x $y $band] [list $inst]]
    }
    incr rank
  }
  set ordered {}
  foreach item [lsort -command compare_keys $keyed] {
    lappend ordered [lindex $item end]
  }
  puts "scan: $domain in [dict size $groups] clock groups"

  # A chain whose flops are all first stages of crossings, as a clock group
  # of bundled message registers can fill, trades its last flop for the next
  # flop to come that is not one, so that no chain ends on a crossing and
  # none grows past its length.
  set count [llength $ordered]
  set chain_count [dict get $needed $domain]
  set remaining $ordered
  for { set n 0 } { $n < $chain_count } { incr n } {
    set size [expr { ($n + 1) * $count / $chain_count - $n * $count / $chain_count }]
    set chain [lrange $remaining 0 [expr { $size - 1 }]]
    set remaining [lrange $remaining $size end]

    if { [is_crossing [lindex $chain end] $domain] } {
      set moved 0
      for { set k [expr { [llength $chain] - 2 }] } { $k >= 0 } { incr k -1 } {
        if { ![is_crossing [lindex $chain $k] $domain] } {
          set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
          set moved 1
          break
        }
      }
      for { set k 0 } { !$moved && $k < [llength $remaining] } { incr k } {
        if { ![is_crossing [lindex $remaining $k] $domain] } {
          set taken [lindex $remaining $k]
          set remaining [concat [list [lindex $chain end]] [lreplace $remaining $k $k]]
          set chain [lreplace $chain end end $taken]
          set moved 1
        }
      }
    }
    lappend chains [list $domain $chain]
  }
}

# stitch
# Each flop's QN feeds the next flop's SI, so the chain inverts at every
# stage. The scan-out port moves from its tie-off to the last flop's output.
set map [open $::env(SCAN_MAP) w]
puts $map "chain,order,flop,domain,inversion"
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set order 0
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    puts $map "$index,$order,[string map {\\ {}} [$inst getName]],$domain,[expr { $order % 2 }]"
    incr order
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $index on $domain, [llength $chain] flops"
  incr index
}
close $map
