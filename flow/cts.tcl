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

# regional roots
# Both clock ports sit at mid-south, and the tree builder centres one tree
# on all of a net's sinks. On the placement of release 1.2 the bundle
# registers of the alignment crossings lie on the far side of the array from
# the rest of their domain: the packet domain's message registers east near
# its root, reached through the tree's centre in the west, and the core's
# receivers and channel state in the ingress band. Those sinks were the
# latest of both clocks, behind last tree nets of 60 to 75 um. Each root net
# is therefore split by location into a west and an east group, each driven
# by a buffer beside the root and given a tree of its own. The balance on
# global routes then delays the earlier group.
set region_nets {}
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
foreach {root_prefix split_um} $::env(CLOCK_REGION_SPLIT_UM) {
  set root_buffers {}
  foreach inst [$block getInsts] {
    if { [string match ${root_prefix}_clock_root_buffer* [$inst getName]] } {
      lappend root_buffers $inst
    }
  }
  if { [llength $root_buffers] != 1 } {
    error "cts: [llength $root_buffers] root buffers named ${root_prefix}_clock_root_buffer"
  }
  set root [[[lindex $root_buffers 0] findITerm Y] getNet]
  set root_name [$root getName]
  lassign [[[$root getFirstOutput] getInst] getLocation] root_x root_y
  set groups [dict create west {} east {}]
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [expr { $x < $split_um * $dbu ? "west" : "east" }] $iterm
  }
  foreach side {west east} offset {-3.0 3.0} {
    set loads [dict get $groups $side]
    if { [llength $loads] == 0 } {
      error "cts: no sinks of $root_name on the $side side of $split_um um"
    }
    set buffer [odb::dbInst_create $block $root_master ${root_name}_${side}_buffer]
    set net [odb::dbNet_create $block ${root_name}_${side}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr { $root_x + round($offset * $dbu) }] $root_y
    $buffer setPlacementStatus PLACED
    lappend region_nets [$net getName]
    puts "cts: $root_name $side of $split_um um, [llength $loads] sinks"
  }
}
global_connect

# nets to build
# The clock ports are left out, so each port reaches its OCC's gate and
# flops unbuffered. The split clock gates drive their flops directly, so
# their outputs are left out too.
set clock_nets $region_nets
foreach inst [$block getInsts] {
  if { [string match u_ring_clock_mux.* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]] } {
    lappend clock_nets [[[$inst findITerm Y] getNet] getName]
  }
}
lappend clock_nets clk_shift
puts "cts: [llength $clock_nets] clock nets to build"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
