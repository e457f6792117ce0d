# Scan enable reaches every flop straight from its input buffer. Left as one net, repair spends
# most of its time reducing that net's parasitics, so the loads are split by location first, one
# buffer for each 15 um square, and repair then sizes the tree.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
if { [llength $loads] == 1 } {
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if { [$iterm isOutputSignal] } {
      set enable [$iterm getNet]
    }
  }
}

set square [lsg_dbu 15.0]
array unset groups
foreach iterm [$enable getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    lappend groups([expr { $x / $square }],[expr { $y / $square }]) $iterm
  }
}
if { [array size groups] < 2 } {
  error "scan enable net [$enable getName] has too few loads to split"
}

set index 0
foreach key [lsort [array names groups]] {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $groups($key) {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $groups($key)]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$enable getName] -load_pins $pins \
    -buffer_name scan_enable_buffer_$index -net_name scan_enable_$index \
    -location [list [lsg_um [expr { $sum_x / $count }]] [lsg_um [expr { $sum_y / $count }]]]
  incr index
}
puts "lifou_sg scan enable split over $index buffers"

lsg_keep_flop_sizes
