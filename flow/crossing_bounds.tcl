source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

# parasitics
set spef [file rootname $::env(CHECK_DB)].spef
if { [file exists $spef] } {
  read_spef $spef
  puts "INFO  parasitics from $spef"
} elseif { [grt::have_routes] } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  puts "INFO  parasitics estimated from global routing"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "INFO  parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

proc flop { pattern } {
  set cells [get_cells -quiet $pattern]
  if { [llength $cells] != 1 } {
    error "$pattern matches [llength $cells] cells, not one"
  }
  return $cells
}

proc port { name } {
  set ports [get_ports -quiet $name]
  if { [llength $ports] != 1 } {
    error "no port $name"
  }
  return $ports
}

# paths that the alignment budget takes at a fixed wire delay
set paths {}
for { set bit 0 } { $bit < 39 } { incr bit } {
  lappend paths "gray\[$bit\]" 300.00 0 \
    [flop "u_align_read.position_gray\[$bit\]\$*"] [flop "u_ingress.u_gray_sync.stage\[0\]\[$bit\]\$*"]
}
lappend paths "gray\[39\]" 300.00 0 \
  [flop "u_align_read.position\[39\]\$*"] [flop "u_ingress.u_gray_sync.stage\[0\]\[39\]\$*"]
lappend paths "start" 300.00 0 \
  [flop "u_ingress.start_request\$*"] [flop "u_align_read.u_start_sync.stage\[0\]*\$*"]

# test inputs at the OCC mode synchronizers and scan_en at the fast domains' scan enables, timed only by the
# flow's constraints, with 4 ns of input delay
if { [info exists ::env(CROSSING_OCC)] && $::env(CROSSING_OCC) } {
  foreach occ {u_occ_core u_occ_packet} {
    lappend paths "$occ test_mode" 5000.00 4000 [port test_mode] [flop "$occ.mode_sync.stage\[0\]\[1\]\$*"]
    lappend paths "$occ scan_en" 5000.00 4000 [port scan_en] [flop "$occ.mode_sync.stage\[0\]\[0\]\$*"]
  }
  foreach {clock bound} {clk_core 6400.00 clk_pkt 7500.00} {
    set enable_pins [scan_enable_pins $clock]
    if { [llength $enable_pins] == 0 } {
      error "no scan enable pins on $clock"
    }
    lappend paths "scan_en at $clock scan enables" $bound 4000 [port scan_en] $enable_pins
  }
}

# Each path is read from the timing report, whose max_delay line gives the bound in force. The delay is counted from
# the launching clock pin or the port, without the input delay.
set failures 0
set table [open $::env(CROSSING_BOUNDS_CSV) w]
puts $table "path,corner,bound_ps,delay_ps,slack_ps"
foreach corner_name [sta::scenes] {
  set worst_delay 0
  foreach { name bound input_delay from to } $paths {
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay max -scenes $corner_name -digits 2
    set text [sta::redirect_string_end]

    set bounds [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay\s*$} $text]
    if { ![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time\s*$} $text -> delay]
         || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $text -> slack]
         || [llength $bounds] != 2 } {
      error "$name at $corner_name: no bounded path in the report\n$text"
    }
    set path_bound [lindex $bounds 1]
    set delay [format %.2f [expr { $delay - $input_delay }]]
    puts $table "$name,$corner_name,$path_bound,$delay,$slack"
    if { $path_bound != $bound } {
      puts "FAIL  $name at $corner_name bounded at $path_bound ps, not $bound"
      incr failures
    } elseif { $slack < 0 } {
      puts "FAIL  $name at $corner_name takes $delay ps, slack $slack ps"
      incr failures
    }
    set worst_delay [expr { max($worst_delay, $delay) }]
  }
  puts "INFO  $corner_name: worst delay [format %.2f $worst_delay] ps over [expr { [llength $paths] / 5 }] paths"
}
close $table

if { $failures > 0 } {
  error "$failures bounded crossing paths fail"
}
puts "PASS  [expr { [llength $paths] / 5 }] bounded crossing paths hold their bounds at every corner"
