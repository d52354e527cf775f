proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge inverted drive suffix]} {
      continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_$suffix] ${name}_scan]
    foreach pin {CLK D} {
      [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $enable

    # the scan flops have only QN, so a Q flop gets an inverter behind it
    if {$inverted eq "N"} {
      [$scan_flop findITerm QN] connect [[$inst findITerm QN] getNet]
    } else {
      set output [[$inst findITerm Q] getNet]
      set inverter_net [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $inverter_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_$suffix] ${name}_q]
      [$inverter findITerm A] connect $inverter_net
      [$inverter findITerm Y] connect $output
    }

    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  return $swapped
}
