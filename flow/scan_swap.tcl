set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
# The flow's own scan insertion crashes on this library, so the flops are swapped in
# the database: every DFFHQN becomes the SDFH of the same drive and threshold, with
# SE on scan_en and SI left for the stitching after the first placement. The reset
# synchronizers stay plain flops and never join a chain.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match *_reset_sync* $name]} {
    lappend plain $name
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} {
    utl::error FLW 921 "$name is a [$master getName], which has no scan twin"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 922 "scan swap: $swapped flops to SDFH, [llength $plain] left plain: [lsort $plain]"
if {[llength $plain] != 4} {
  utl::error FLW 923 "expected the four flops of the two reset synchronizers to stay plain"
}
