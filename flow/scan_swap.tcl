# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt, a new instance under
# the old name. The kit has no scan flop with an asynchronous reset, and the
# divider, the phase register and the reset synchronizers in the clock and
# reset block stay as they are, out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "scan_en drives nothing"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_clock_reset[./]} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no scan twin of $master_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {$swapped == 0} {
  utl::error FLW 922 "no flop was swapped for a scan flop"
}
utl::info FLW 923 "scan swap: $swapped flops swapped, [llength $kept] kept: [lsort $kept]"
