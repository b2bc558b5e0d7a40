source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures {}

# constraints
# The original SDC is read again with its messages captured, because the
# written copy has already dropped whatever matched nothing.
sta::redirect_string_begin
source $::env(FLOW_SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if { [string match "*not found*" $line] } {
    lappend failures "constraint matches nothing: $line"
  }
}

set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report [open $setup_report]
foreach line [split [read $report] "\n"] {
  if { [regexp {There (are|is) ([0-9]+) (unconstrained endpoints?|unclocked registers?)} $line -> _ count] } {
    lappend failures "$line (see $setup_report)"
  }
}
close $report

# scan enables
# The flow's constraints drop hold from clk_shift on the functional inputs of
# the fast-domain flops, because scan_en selects their scan inputs whenever
# clk_shift reaches them. Every scan enable must therefore come from scan_en
# through buffers alone.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set stray 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  while { $net != "NULL" && $net != $scan_enable_net } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net == "NULL" } {
    incr stray
    if { $stray <= 5 } {
      puts "check: scan enable of [$inst getName] is not driven from scan_en"
    }
  }
}
if { $stray } {
  lappend failures "$stray scan enables not driven from scan_en through buffers"
}

# supplies
# Buffers added by placement join the supply nets here, as they will in the
# later stages.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
    }
  }
}
if { $floating } {
  lappend failures "$floating supply pins on no net"
}

# legal macros and grid
# Cells are legalized in this session only, so that check_placement judges
# the macros, taps and rows as the detailed placer will see them, and the
# grid check sees every cell on its rail.
detailed_placement
if { [catch { check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_check_placement.rpt } message] } {
  lappend failures "placement: $message"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_check_grid_$net.rpt } message] } {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "check: $failure"
}
if { [llength $failures] } {
  error "placement checks: [llength $failures] failed"
}
puts "placement checks: all passed"
