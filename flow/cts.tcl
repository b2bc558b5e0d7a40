# clock wires
# The platform estimates clock nets at 51 ohm/um. The tree is sized with
# M5's own resistance instead, the lowest layer that its trunk will take.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that launch their data. Their clock pins come off
# the net here and hang on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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

