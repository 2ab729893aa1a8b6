# =============================================================================
# scan_swap.tcl  Replace plain flops by scan flops
# =============================================================================
# The kit's SDFH flops have QN only, like the DFFHQN flops that synthesis
# maps to, so data polarity stays and only the chains invert.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "scan_en net not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

set remaining [llength [lsearch -all -regexp \
  [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(H|L)Q}]]
utl::info FLW 902 "Scan swap: $swapped flops replaced, $remaining plain flops left"
