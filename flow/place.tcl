set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(FLOW_BUILD)/place_summary.txt w]

# instances and utilization
# Cells are counted without taps, fill and decap, as the specification
# counts instances.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match "*_SL" [$master getName]] } {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
puts $summary [format "cells %d (SLVT %.1f%%), cell area %.1f um2, macro area %.1f um2" \
  $cells [expr { 100.0 * $slvt / $cells }] $cell_area $macro_area]
puts $summary [format "utilization %.1f%% (cells, taps and macros over a core of %.1f um2)" \
  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }] $core_area]

# setup slack by clock at the slow corner
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 0.0
  set total 0.0
  sta::redirect_string_begin
  report_checks -path_group $name -path_delay max -format end -group_path_count 100000 -scenes slow
  foreach line [split [sta::redirect_string_end] "\n"] {
    if { [regexp {\s(-[0-9.]+)\s*\(VIOLATED\)} $line -> slack] } {
      set worst [expr { min($worst, $slack) }]
      set total [expr { $total + $slack }]
    }
  }
  puts $summary [format "%-10s WNS %8.1f ps  TNS %10.1f ps" $name $worst $total]
}
close $summary
puts [exec cat $::env(FLOW_BUILD)/place_summary.txt]

# worst paths by clock
# Each path is summed from the full report: cell and wire delay, the number
# of cell stages and the largest fanout on the way.
proc path_summary { clock count } {
  sta::redirect_string_begin
  report_checks -path_group $clock -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -format full -fields {fanout input_pin} -digits 1 -scenes slow
  set text [sta::redirect_string_end]
  set rows {}
  foreach block [lrange [split [string map {"Startpoint:" "\x01Startpoint:"} $text] "\x01"] 1 end] {
    regexp {Startpoint: (\S+)} $block -> start
    regexp {Endpoint: (\S+)} $block -> end
    if { ![regexp {(-?[0-9.]+)\s+slack} $block -> slack] } {
      continue
    }
    set cell 0.0
    set wire 0.0
    set stages 0
    set fanout 0
    foreach line [split $block "\n"] {
      if { [string match "*data arrival time*" $line] } {
        break
      }
      if { [string match "*external delay*" $line] } {
        continue
      }
      if { [regexp {^\s+([0-9]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s} $line -> count delay] } {
        set cell [expr { $cell + $delay }]
        set fanout [expr { max($fanout, $count) }]
        incr stages
      } elseif { [regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s} $line -> delay] } {
        set wire [expr { $wire + $delay }]
      }
    }
    if { $wire > 0.35 * ($cell + $wire) } {
      set limit wire
    } elseif { $fanout > 24 } {
      set limit "fanout $fanout"
    } else {
      set limit "depth $stages"
    }
    lappend rows [format "%8.1f  %6.1f %6.1f  %3d %4d  %-9s %s -> %s" $slack $cell $wire $stages $fanout \
      [lindex $limit 0] $start $end]
  }
  return $rows
}

set paths [open $::env(FLOW_BUILD)/place_paths.txt w]
foreach clock {clk_core clk_pkt clk_ring clk_shift} {
  puts $paths "$clock"
  puts $paths "   slack    cell   wire  stg  fo   limit     start -> end"
  foreach row [path_summary $clock 20] {
    puts $paths $row
  }
  puts $paths ""
}
close $paths

# layout picture
# Placed cell area is drawn as a grey density in 2 um bins at 0.5 um a pixel,
# macros in green and the OCC cells in red. The viewer's own picture needs
# 0.2 um a pixel to show the cells at all, and then runs to megabytes.
set pixel [expr { $dbu / 2 }]
set bin 4
set die [$block getDieArea]
set width [expr { ([$die dx] + $pixel - 1) / $pixel }]
set height [expr { ([$die dy] + $pixel - 1) / $pixel }]
set bins_x [expr { ($width + $bin - 1) / $bin }]
set bins_y [expr { ($height + $bin - 1) / $bin }]
set density [lrepeat [expr { $bins_x * $bins_y }] 0.0]
set colour [lrepeat [expr { $width * $height }] 0]
set core [$block getCoreArea]
for { set y 0 } { $y < $height } { incr y } {
  for { set x 0 } { $x < $width } { incr x } {
    if { $x * $pixel < [$core xMin] || $x * $pixel >= [$core xMax]
        || $y * $pixel < [$core yMin] || $y * $pixel >= [$core yMax] } {
      lset colour [expr { ($height - 1 - $y) * $width + $x }] 3
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] || ([string match "u_occ_*" [$inst getName]] && [$inst getPlacementStatus] == "FIRM") } {
    set mark [expr { [$master isBlock] ? 1 : 2 }]
    for { set y [expr { [$box yMin] / $pixel }] } { $y <= ([$box yMax] - 1) / $pixel } { incr y } {
      for { set x [expr { [$box xMin] / $pixel }] } { $x <= ([$box xMax] - 1) / $pixel } { incr x } {
        lset colour [expr { ($height - 1 - $y) * $width + $x }] $mark
      }
    }
  } elseif { ![regexp {^(TAPCELL|FILLER)} [$master getName]] } {
    set index [expr { ([$box yMin] + [$box yMax]) / 2 / $pixel / $bin * $bins_x \
      + ([$box xMin] + [$box xMax]) / 2 / $pixel / $bin }]
    lset density $index [expr { [lindex $density $index] + double([$box getDX]) * [$box getDY] }]
  }
}

# palette: 0 to 63 grey by density, then green, red and the margin's blue
set palette ""
for { set level 0 } { $level < 64 } { incr level } {
  append palette [binary format ccc [expr { $level * 4 }] [expr { $level * 4 }] [expr { $level * 4 }]]
}
append palette [binary format ccccccccc 0x70 0xc0 0x60 0xe0 0x30 0x30 0x20 0x28 0x48]
set bin_area [expr { double($pixel * $bin) * $pixel * $bin }]
set raw ""
for { set y 0 } { $y < $height } { incr y } {
  append raw "\x00"
  set line {}
  set row [expr { ($height - 1 - $y) / $bin * $bins_x }]
  for { set x 0 } { $x < $width } { incr x } {
    set mark [lindex $colour [expr { $y * $width + $x }]]
    if { $mark } {
      lappend line [expr { 63 + $mark }]
    } else {
      lappend line [expr { min(63, int(63 * [lindex $density [expr { $row + $x / $bin }]] / $bin_area)) }]
    }
  }
  append raw [binary format c* $line]
}

proc png_chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set image [open $::env(FLOW_BUILD)/place.png wb]
puts -nonewline $image "\x89PNG\r\n\x1a\n"
puts -nonewline $image [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $image [png_chunk PLTE $palette]
puts -nonewline $image [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $image [png_chunk IEND ""]
close $image
