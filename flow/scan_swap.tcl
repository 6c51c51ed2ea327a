# Scan flops: each DFFHQNx* becomes its SDFHx* twin with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twins have one more pin each, so the cell is built anew under its own
# name with the same connections rather than by a master swap
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    lappend plain $inst [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    utl::error FLW 940 "[$inst getName] is a $master_name, which has no scan twin"
  }
}
foreach {inst twin} $plain {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
utl::info FLW 941 "scan: $swapped flip-flops swapped to scan flip-flops"
