# A start cell never moves. It keeps a larger size only where the larger outline, at the same
# location and orientation, lies inside its row and clear of every other start cell. Fill is removed
# by then, and new cells do not count, because legalization places them afterwards.

# row segments by their lower edge
proc lsg_row_spans { } {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# start cells by the rows that they cover
proc lsg_start_rows { start_masters } {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $start_masters [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend rows $y $inst
    }
  }
  return $rows
}

# The database keeps a cell's origin when its master changes, and a mirrored cell (MY, R180) has
# its origin on the right edge, so its location would move by the change in width. It is put back.
proc lsg_resize_in_place { inst master } {
  set location [$inst getLocation]
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
  if { [$inst getLocation] ne $location } {
    $inst setLocation {*}$location
  }
}

proc lsg_fits_in_place { inst master spans rows } {
  if { [$master getHeight] != [[$inst getMaster] getHeight] } {
    return 0
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [expr { $left + [$master getWidth] }]
  set top [$box yMax]

  set inside 0
  if { [dict exists $spans $bottom] } {
    foreach span [dict get $spans $bottom] {
      if { [lindex $span 0] <= $left && [lindex $span 1] >= $right } {
        set inside 1
        break
      }
    }
  }
  if { !$inside } {
    return 0
  }

  foreach blockage [[ord::get_db_block] getBlockages] {
    set other [$blockage getBBox]
    if { ![$blockage isSoft] && [$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom } {
      return 0
    }
  }

  if { [dict exists $rows $bottom] } {
    foreach cell [dict get $rows $bottom] {
      set other [$cell getBBox]
      if { $cell ne $inst && [$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom } {
        return 0
      }
    }
  }
  return 1
}

proc lsg_dont_use { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Sizes of one function at one threshold voltage, widest first. The library's names give both
# (NAND2x1p5_ASAP7_75t_SL is NAND2 at SL), and a size must also have the same pins.
proc lsg_sizes_of { master } {
  global lsg_sizes
  set pattern {^(.+?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$}
  if { ![regexp $pattern [$master getName] -> function - - vt] } {
    return [list $master]
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  if { [info exists lsg_sizes] && [dict exists $lsg_sizes $function $vt $pins] } {
    return [dict get $lsg_sizes $function $vt $pins]
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if { ![regexp $pattern $name -> other_function - - other_vt] || $other_function ne $function
           || $other_vt ne $vt || [lsg_dont_use $name] || [get_lib_cells -quiet */$name] eq "" } {
        continue
      }
      if { [lsort [lmap mterm [$other getMTerms] { $mterm getName }]] eq $pins } {
        lappend sizes [list [$other getWidth] $name $other]
      }
    }
  }
  set sizes [lmap size [lsort -integer -decreasing -index 0 [lsort -index 1 $sizes]] { lindex $size 2 }]
  dict set lsg_sizes $function $vt $pins $sizes
  return $sizes
}

# Every start cell goes back to its start location, which a repair's resize of a mirrored cell
# moves. A cell wider than at the start then goes back to its start size and takes the widest size
# of the repair's function and threshold voltage that fits there, up to the size that the repair
# chose, or else stays at its start size. Kept cells (the clock tree during the repairs) cannot be
# resized, so they stay as they are and count as obstacles.
proc lsg_fit_in_place { step start_masters start_places } {
  set db [ord::get_db]
  set placed_back 0
  set grown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_masters $name] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$inst getLocation] ne [dict get $start_places $name] } {
      $inst setLocation {*}[dict get $start_places $name]
      incr placed_back
    }
    set start [$db findMaster [dict get $start_masters $name]]
    set chosen [$inst getMaster]
    if { [$chosen getWidth] > [$start getWidth] } {
      lappend grown [list $name $inst $start $chosen]
      lsg_resize_in_place $inst $start
    }
  }

  set spans [lsg_row_spans]
  set rows [lsg_start_rows $start_masters]
  set kept 0
  set smaller 0
  set back 0
  foreach entry [lsort -index 0 $grown] {
    lassign $entry name inst start chosen
    set size $start
    foreach candidate [concat [list $chosen] [lsg_sizes_of $chosen]] {
      if { ($candidate eq $chosen || [$candidate getWidth] < [$chosen getWidth]) && [$candidate getWidth] > [$start getWidth]
           && [lsg_fits_in_place $inst $candidate $spans $rows] } {
        set size $candidate
        break
      }
    }
    if { $size eq $start } {
      incr back
      puts "fit in place $step: $name back to [$start getName], [$chosen getName] does not fit"
      continue
    }
    lsg_resize_in_place $inst $size
    if { $size eq $chosen } {
      incr kept
    } else {
      incr smaller
      puts "fit in place $step: $name takes [$size getName], [$chosen getName] does not fit"
    }
  }
  puts "fit in place $step: $placed_back start cells put back where they were, [llength $grown] grown,\
    $kept keep their size, $smaller take a smaller one, $back go back to their start size"
}
