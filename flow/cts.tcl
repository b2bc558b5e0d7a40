# clock wires
# The platform estimates clock nets at 51 ohm/um. The tree is sized with
# M5's own resistance instead, the lowest layer that its trunk will take.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that launch their data. Their clock pins come off
# the net here and hang on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] != "NULL" } {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off their nets"

# OCC cells
# The RTL instantiates each OCC's gate and mux in LVT, and the plan allows
# LVT or SLVT there. In SLVT they took 9.3 ps off the latest sink of both
# clocks at the tree stage (trial r21e: 357.0 to 347.7 ps on clk_core, 330.7
# to 321.3 ps on clk_pkt).
foreach name {u_occ_core.output_mux.mux u_occ_packet.output_mux.mux u_occ_core.pulse_gate.gate u_occ_packet.pulse_gate.gate} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "cts: no OCC cell $name"
  }
  set master [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  $inst swapMaster $master
  puts "cts: $name now [$master getName]"
}

# root buffers
# Each OCC mux drives one buffer in the row above it, fixed there, so that
# the weak AO22 sees no trunk wire. The buffer is not in the tree's buffer
# list, so the tree builder keeps it as the root instead of replacing it.
foreach {mux_name root_name} {u_occ_core.output_mux.mux core_clock_root u_occ_packet.output_mux.mux packet_clock_root} {
  set mux [$block findInst $mux_name]
  set net [[$mux findITerm Y] getNet]
  lassign [$mux getLocation] x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 0.27 }]]
  insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) -location $location \
    -buffer_name ${root_name}_buffer -net_name $root_name
}
# insert_buffer leaves the buffer in R0, which on a flipped row puts its VDD
# pin on the VSS rail, so it takes the orientation of the row it sits on.
set root_nets {}
foreach inst [$block getInsts] {
  if { [string match *_clock_root_buffer* [$inst getName]] } {
    lassign [$inst getLocation] x y
    set row_orient ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
        set row_orient [$row getOrient]
      }
    }
    if { $row_orient eq "" } {
      error "cts: [$inst getName] sits on no row"
    }
    $inst setOrient $row_orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend root_nets [[[$inst findITerm Y] getNet] getName]
  }
}
if { [llength $root_nets] != 2 } {
  error "cts: expected two root buffers, found [llength $root_nets]"
}
set ::clock_root_nets $root_nets

source $::env(FLOW_SCRIPTS)/clock_gate_split.tcl

# nets to build
# The clock ports are left out, so each port reaches its OCC's gate and
# flops unbuffered. The split clock gates drive their flops directly, so
# their outputs are left out too.
set clock_nets $root_nets
foreach inst [$block getInsts] {
  if { [string match u_ring_clock_mux.* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]] } {
    lappend clock_nets [[[$inst findITerm Y] getNet] getName]
  }
}
lappend clock_nets clk_shift
puts "cts: [llength $clock_nets] clock nets to build"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
