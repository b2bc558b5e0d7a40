set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# edges by interface
set_io_pin_constraint -region left:* -pin_names [port_names {ing_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {egr_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {ring_* clk_ring rst_ring_n}]
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {scan_* test_* clk_shift rst_core_n rst_pkt_n}]

# fast clocks at mid-south
# Both pins sit on M5 tracks, 2 um either side of the middle, just south of
# the OCCs.
set track_pitch 0.048
set track_offset 0.012
foreach {port offset} {clk_core -2.0 clk_pkt 2.0} {
  set x [expr { $die_width / 2 + $offset }]
  set x [expr { round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset }]
  place_pin -pin_name $port -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.24} -force_to_die_boundary
}
