# A few enables that synthesis turned into clock gates reduce to a constant one
# only after mapping, and OpenSTA passes no edge through a gate whose enable is
# held high, which leaves its flops unclocked in the flow's timing. Such a gate
# is always open, so its loads go straight onto its clock net.
set block [ord::get_db_block]
set bypassed 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set tied_high 0
  foreach driver [[[$inst findITerm ENA] getNet] getITerms] {
    if { [$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]] } {
      set tied_high 1
    }
  }
  if { !$tied_high } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$load getInst] != $inst } {
      $load disconnect
      $load connect $clock_net
    }
  }
  odb::dbInst_destroy $inst
  incr bypassed
}
puts "clock gates with a constant enable bypassed: $bypassed"
