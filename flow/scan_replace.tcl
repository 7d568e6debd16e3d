# ==============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ==============================================================================

# A scan twin has two more pins (SCD, SCE), so swapMaster refuses it: each
# flop is rebuilt under its own name with its connections copied. SCE joins
# scan_en here; SCD stays open until the chains are stitched by location.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# The completion pulse's cells were held only through dead-logic removal;
# they are swapped and stitched like every other cell.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^sky130_fd_sc_hd__df} [$master getName] {sky130_fd_sc_hd__sdf} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend missing [$master getName]
    continue
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

if {[llength $missing] > 0} {
  utl::error FLW 20 "No scan twin for [lsort -unique $missing]."
}
utl::info FLW 21 "Swapped $swapped flops for scan flops."
