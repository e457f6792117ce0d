set block [ord::get_db_block]

# first register behind a pin, through buffers and logic, nearest level first
proc lsg_driving_register { iterm } {
  set frontier [list [$iterm getNet]]
  set seen {}
  for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach net $frontier {
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach pin [$net getITerms] {
        if { ![$pin isOutputSignal] } {
          continue
        }
        set inst [$pin getInst]
        if { [string match SDFH* [[$inst getMaster] getName]] } {
          return $inst
        }
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Each macro's clock pin is taken from the input of the clock buffer that drives the register
# behind its address pins, one level above that register, so the macro is clocked early by one
# buffer. The early clock gives the macro inputs their hold margin without delay cells.
set joined 0
foreach entry $::lsg_macro_clocks {
  lassign $entry name root
  set macro [$block findInst $name]
  set register [lsg_driving_register [$macro findITerm {addr_in[0]}]]
  if { $register eq "" } {
    error "no register found behind the address of $name"
  }
  set leaf [[$register findITerm CLK] getNet]
  set upper $leaf
  foreach pin [$leaf getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
      if { [regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]] } {
        set upper [[$driver findITerm A] getNet]
      }
    }
  }
  [$macro findITerm clk] connect $upper
  puts "lifou_sg $name clocked from [$upper getName] (register [$register getName])"
  incr joined
}
if { $joined != [llength $::lsg_macro_clocks] } {
  error "only $joined of [llength $::lsg_macro_clocks] macro clock pins joined the tree"
}

# port budgets follow the built tree, then timing repair at both corners
set ::clock_tree_built 1
read_sdc $::env(LSG_SDC_FLOW)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
