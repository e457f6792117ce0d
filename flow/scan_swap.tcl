# Every flop becomes its scan twin. SDFH keeps D, CLK and QN of the DFFHQN that synthesis
# chose; SE joins scan_en now and SI is left for the chains, which are stitched by location
# once the flops are placed. scan_replace crashes on this platform, so the swap is done here.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The crossing exceptions name flops that are about to be replaced. They are taken off first and
# read again afterwards, because an exception whose flops are deleted under it is written out as
# a blanket exception on the whole clock.
foreach clock {core_clk ring_clk} {
  unset_path_exceptions -setup -from [get_clocks $clock]
  unset_path_exceptions -hold -from [get_clocks $clock]
}

set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "lifou_sg scan flops: $swapped"
read_sdc $::env(LSG_SDC_FLOW)

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    lappend plain "[$inst getName] ($master)"
  }
}
if { [llength $plain] } {
  error "registers without a scan twin: [lrange $plain 0 9]"
}
