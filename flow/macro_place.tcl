set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc width_of { inst } {
  expr { double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

proc height_of { inst } {
  expr { double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

# alignment array
# Channel and bank come from the instance name (bank0_ch3, channel[3].bank[0]
# and the like). Channel c takes pair column c mod 4 in row c / 4. Bank 0 is
# mirrored so that its pins face east into the pair's channel, bank 1 keeps
# its pins west. The upper row is also flipped north-south, so that the clock
# pins of both rows meet at the array's middle line.
set align_macros [macros_of fakeregfile_128x64]
if { [llength $align_macros] != 16 } {
  error "macro placement: [llength $align_macros] alignment macros, 16 expected"
}
set slots {}
foreach inst $align_macros {
  set name [$inst getName]
  if { ![regexp -nocase {bank[_\\\[]*([0-9]+)} $name -> bank]
    || ![regexp -nocase {(?:ch|channel)[_\\\[]*([0-9]+)} $name -> channel] } {
    error "macro placement: no channel and bank in $name"
  }
  if { $channel > 7 || $bank > 1 || [dict exists $slots "$channel $bank"] } {
    error "macro placement: channel $channel bank $bank of $name is out of range or taken"
  }
  dict set slots "$channel $bank" $inst
}

# ingress band
# The band west of the array holds the ingress logic. Its width takes the
# ingress share of the flops, applied to the cell area, spread at the
# design's own cell density over the core height.
set flops 0
set ingress_flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^(DFF|SDF)} [$master getName]] } {
    incr flops
    if { [string match $::env(INGRESS_INSTANCE) [$inst getName]] } {
      incr ingress_flops
    }
  }
}
set core_height [expr { $core_uy - $core_ly }]
set density [expr { $cell_area / (($core_ux - $core_lx) * $core_height - $macro_area) }]
set band [expr { double($ingress_flops) / max($flops, 1) * $cell_area / $density / $core_height }]
set band [expr { max($band, $::env(ALIGN_WEST_MIN_UM)) }]
puts [format "macro placement: ingress band %.1f um for %d of %d flops" $band $ingress_flops $flops]

set macro_width [width_of [lindex $align_macros 0]]
set macro_height [height_of [lindex $align_macros 0]]
set pair_width [expr { 2 * $macro_width + $::env(ALIGN_CHANNEL_UM) }]
set array_lx [expr { $core_lx + $band }]
set array_ly [expr { $core_ly + $::env(ALIGN_SOUTH_UM) }]
set array_ux [expr { $array_lx + 4 * $pair_width }]
set array_uy [expr { $array_ly + 2 * $macro_height }]

dict for {slot inst} $slots {
  lassign $slot channel bank
  set column [expr { $channel % 4 }]
  set row [expr { $channel / 4 }]
  set x [expr { $array_lx + $column * $pair_width + $bank * ($macro_width + $::env(ALIGN_CHANNEL_UM)) }]
  set y [expr { $array_ly + $row * $macro_height }]
  set orientation [lindex {{MY R0} {R180 MX}} $row $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# sine and cosine table
# East of the array, top-aligned with it, pins west towards the read mux and
# Farrow.
foreach inst [macros_of fakeram7_256x32] {
  set x [expr { $array_ux + $::env(TABLE_EAST_UM) }]
  set y [expr { $array_uy - [height_of $inst] }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# polyphase state
# A stacked pair in the east half-way up, pins west towards the IFFT and the
# filter, leaving the strip to the east edge for egress.
set state_macros [macros_of fakeregfile_64x64]
set state_height 0.0
foreach inst $state_macros {
  set state_height [expr { $state_height + [height_of $inst] }]
}
set y [expr { ($core_ly + $core_uy - $state_height) / 2 }]
foreach inst $state_macros {
  set x [expr { $core_ux - $::env(STATE_WEST_UM) - [width_of $inst] }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [expr { double([[$inst getBBox] yMax]) / $dbu + 0.048 }]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
