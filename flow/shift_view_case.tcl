# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
# scan_en held at its port every flop behind a functional clock gate has no
# clock in shift, and the timing view loses the scan ports of the chains that
# start or end on such a flop. In the sessions that write or compare a shift
# view, scan_en is therefore held at each of its other loads and left free at
# the gates' SE pins, where the gates pass clk_shift as they do in silicon.
if { $::env(VIEWS_MODE) eq "shift" } {
  set scan_enable [get_ports scan_en]
  if { [get_property $scan_enable direction] ne "input" } {
    error "scan_en is not an input port"
  }
  unset_case_analysis $scan_enable

  set frontier [get_nets scan_en]
  set held {}
  set gate_pins {}
  while { [llength $frontier] } {
    set next {}
    foreach net $frontier {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if { [string match "BUF*" $master] || [string match "HB*" $master] } {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        } elseif { [string match "ICG*" $master] && [get_property $load lib_pin_name] eq "SE" } {
          lappend gate_pins $load
        } else {
          lappend held $load
        }
      }
    }
    set frontier $next
  }
  if { [llength $held] == 0 || [llength $gate_pins] == 0 } {
    error "scan_en reaches [llength $held] held pins and [llength $gate_pins] clock gate SE pins"
  }
  set_case_analysis 1 $held

  # With a timed path from scan_en into the gates, whose clocks are the
  # references of its own port delay, report_checks never ended.
  set_disable_timing $gate_pins
  puts "shift view: scan_en held at [llength $held] pins and free at [llength $gate_pins] clock gate SE pins"
}
