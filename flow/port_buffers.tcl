# Port buffers go to their pins before repair. Global placement pulls them towards their logic
# and leaves the wire to the port unbuffered, where repair_design sees no slew limit (r9's
# scan_out[15] at 238.8 ps in sign-off).
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set far 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  if { ![regexp {^BUF} [$master getName]] || ![regexp {^(input|output)[0-9]+$} [$buffer getName]] } {
    continue
  }

  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  lassign [$buffer getLocation] old_x old_y
  set distance [expr { abs($old_x - $x) + abs($old_y - $y) }]
  if { $distance > [lsg_dbu 40.0] } {
    incr far
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
if { $moved == 0 } {
  error "no port buffers found"
}
puts "lifou_sg port buffers placed at their pins: $moved, of which $far were over 40 um away"
