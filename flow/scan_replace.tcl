set block [ord::get_db_block]
set db [ord::get_db]

# clock ports behind a clock net
# Clock buffers, the clock muxes and inverters pass every input, a clock gate
# only its clock, and a flop ends the search.
proc clock_ports { net } {
  global clock_port_memo
  set name [$net getName]
  if { [info exists clock_port_memo($name)] } {
    return $clock_port_memo($name)
  }
  set clock_port_memo($name) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match "ICG*" $master_name] } {
      set inputs [list [$inst findITerm CLK]]
    } elseif { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name] || [[$inst getMaster] isBlock] } {
      continue
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_port_memo($name) [lsort -unique $ports]
  return $clock_port_memo($name)
}

# Domain of a flop or gate: its functional clock, when the shift clock also
# reaches it. The OCCs' own flops see only their fast clock, and the
# clock-control chain only the shift clock, so neither has a domain.
proc scan_domain { clock_iterm } {
  if { [$clock_iterm getNet] == "NULL" } {
    return ""
  }
  set ports [clock_ports [$clock_iterm getNet]]
  if { [lsearch $ports $::env(SCAN_CLOCK)] < 0 } {
    return ""
  }
  set functional {}
  foreach port $ports {
    if { [lsearch $::env(SCAN_DOMAINS) $port] >= 0 } {
      lappend functional $port
    }
  }
  if { [llength $functional] != 1 } {
    return ""
  }
  return [lindex $functional 0]
}

set scan_enable [[$block findBTerm scan_en] getNet]

# swap flops for scan flops
# The scan flop has two more pins, so the instance is rebuilt under its own
# name rather than swapped in place.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} $master_name -> base suffix] } {
    if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
      lappend skipped [$inst getName]
    }
    continue
  }
  set domain [scan_domain [$inst findITerm CLK]]
  if { $domain == "" } {
    lappend skipped [$inst getName]
    continue
  }
  set scan_base [dict get $::env(SCAN_FLOP_MAP) $base]
  set scan_master [$db findMaster $scan_base$suffix]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  odb::dbStringProperty_create $inst scan_domain $domain
  incr swapped
}
puts "scan: $swapped flops replaced, [llength $skipped] left without scan"
foreach name $skipped {
  puts "scan: not scanned [[[$block findInst $name] getMaster] getName] $name"
}

# open the inserted clock gates in shift
# Gates that synthesis inserted have their test enable tied low. Those behind
# the OCCs take scan_en, so that every gated flop shifts.
set opened 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net == "NULL" || [scan_domain [$inst findITerm CLK]] == "" } {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "TIELO*" [[[$iterm getInst] getMaster] getName]] } {
      set tied 1
    }
  }
  if { $tied } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "scan: $opened clock gates opened by scan_en"
