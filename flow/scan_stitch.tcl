# ==============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ==============================================================================

# Spare clusters come first, so that their flops join the chains
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set port_buffer   [$db findMaster sky130_fd_sc_hd__buf_2]
set out_gate      [$db findMaster sky130_fd_sc_hd__and2_2]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root of a flop: through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------
set domains [dict create clk {} pclk {}]
set flops   {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[string match "*dlclkp*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 40 "Scan flop [$inst getName] is clocked from '$root', not clk or pclk."
  }
  dict lappend domains $root $inst
  lappend flops $inst
}

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------
# A flop whose D comes straight from a tie cell, an input port or a flop of
# the other clock is the first stage of a synchronizer. No chain may end on
# one, since the scan-out path would then start a crossing.
proc flop_domain {inst} {
  return [clock_root [$inst findITerm CLK]]
}

set first_stage [dict create]
foreach inst $flops {
  if {[string match "*first_stage*" [$inst getName]]} {
    dict set first_stage [$inst getName] 1
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    dict set first_stage [$inst getName] 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match "*conb*" [[$driver getMaster] getName]]} {
      dict set first_stage [$inst getName] 1
    } elseif {[$driver findITerm CLK] ne "NULL" &&
              [flop_domain $driver] ne [flop_domain $inst]} {
      dict set first_stage [$inst getName] 1
    }
  }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Flops are visited in a serpentine over horizontal stripes, and each chain
# takes one run of that order, so that its links stay short.
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {$y / $stripe}]
    set key  [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc split_even {items count} {
  set total  [llength $items]
  set chains {}
  set start  0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($total * ($i + 1)) / $count}]
    lappend chains [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set stripe [expr {round(40.0 * $dbu)}]
set chains [split_even [serpentine [dict get $domains clk] $stripe] $::env(SCAN_CHAINS_CLK)]
foreach chain [split_even [serpentine [dict get $domains pclk] $stripe] $::env(SCAN_CHAINS_PCLK)] {
  lappend chains $chain
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc output_net {inst} {
  set q   [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

# A chain that would end on a first stage ends one flop earlier, and that
# flop moves to the front of the chain instead.
proc safe_end {chain first_stage} {
  for {set tries 0} {$tries < [llength $chain]} {incr tries} {
    if {![dict exists $first_stage [[lindex $chain end] getName]]} {
      return $chain
    }
    set chain [concat [list [lindex $chain end]] [lrange $chain 0 end-1]]
  }
  utl::error FLW 41 "Every flop of a chain is a synchronizer's first stage."
}

proc port_buffer {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set index 0
foreach chain $chains {
  set chain [safe_end $chain $first_stage]

  # scan_in through an input buffer beside the first flop, and a repeater
  # halfway from the pin, because a chain can start 2 mm from its pin and a
  # single wire that long came out over the slew limit at sign-off
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set in_net   [$in_bterm getNet]
  set in_box   [lindex [[lindex [$in_bterm getBPins] 0] getBoxes] 0]
  lassign [location [lindex $chain 0]] head_x head_y
  set half_x   [expr {([$in_box xMin] + $head_x) / 2}]
  set half_y   [expr {([$in_box yMin] + $head_y) / 2}]
  set repeater [port_buffer $block $buffer_master "scan_in_repeater_$index" [list $half_x $half_y]]
  [$repeater findITerm A] connect $in_net
  set half [odb::dbNet_create $block "scan_in_half_$index"]
  [$repeater findITerm X] connect $half
  set buffer   [port_buffer $block $port_buffer "scan_in_buffer_$index" [list $head_x $head_y]]
  [$buffer findITerm A] connect $half
  set link [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm X] connect $link

  foreach inst $chain {
    [$inst findITerm SCD] connect $link
    set link [output_net $inst]
  }

  # scan_out through an AND gate with scan_en, in place of the tie cell, so
  # that the port stays low outside shift
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net   [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match "*conb*" [[$driver getMaster] getName]]} {
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [port_buffer $block $out_gate "scan_out_gate_$index" [location [lindex $chain end]]]
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm X] connect $out_net

  utl::info FLW 42 [format "Chain %d: %d flops on %s." $index [llength $chain] \
    [flop_domain [lindex $chain 0]]]
  incr index
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# Loads are grouped into tiles; each tile gets a leaf buffer at the centre of
# its loads, and leaves are grouped the same way under a second level. A
# crowded tile is cut into runs of at most 32 loads along x.
proc cluster {iterms tile} {
  set groups [dict create]
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" [list $x $iterm]
  }
  set result {}
  foreach group [dict values $groups] {
    set sorted {}
    foreach item [lsort -integer -index 0 $group] {
      lappend sorted [lindex $item 1]
    }
    for {set start 0} {$start < [llength $sorted]} {incr start 32} {
      lappend result [lrange $sorted $start [expr {$start + 31}]]
    }
  }
  return $result
}

proc drive_group {block master name iterms {output X}} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set inst  [port_buffer $block $master $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  set net   [odb::dbNet_create $block "${name}_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm $output] connect $net
  return [$inst findITerm A]
}

# Loads are gathered through the buffers and inverters that placement has
# already put on the net, and those cells are removed. Loads that were
# reached through an odd number of inverters get inverting leaves.
proc gather_loads {net parity} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master -> kind] && ![$inst isDoNotTouch]} {
      set inverting [string match "*inv" $kind]
      set inner     [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
      set loads     [concat $loads [gather_loads $inner [expr {$parity ^ $inverting}]]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inner
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

set scan_en_bterm [$block findBTerm scan_en]
set root_net      [$scan_en_bterm getNet]
set sinks         {0 {} 1 {}}
foreach load [gather_loads $root_net 0] {
  lassign $load iterm parity
  dict lappend sinks $parity $iterm
}

set leaves {}
set count  0
foreach {parity master output} [list 0 $buffer_master X 1 [$db findMaster sky130_fd_sc_hd__inv_4] Y] {
  foreach group [cluster [dict get $sinks $parity] [expr {round(90.0 * $dbu)}]] {
    lappend leaves [drive_group $block $master "scan_en_leaf_$count" $group $output]
    incr count
  }
}
set branches {}
set count    0
foreach group [cluster $leaves [expr {round(600.0 * $dbu)}]] {
  lappend branches [drive_group $block $buffer_master "scan_en_branch_$count" $group]
  incr count
}

# Band buffers
# One trunk from the north edge to every branch spans the whole height, and
# left 2.7 ns of slew at the slow corner. Each lane band's branches therefore
# hang on a buffer of their own, and the trunk only reaches the three.
set core_box [$block getCoreArea]
set band_h   [expr {[$core_box dy] / 3}]
set banded   {0 {} 1 {} 2 {}}
foreach iterm $branches {
  lassign [location [$iterm getInst]] x y
  set band [expr {min(2, max(0, ($y - [$core_box yMin]) / $band_h))}]
  dict lappend banded $band $iterm
}
set bands {}
foreach band {0 1 2} {
  if {[llength [dict get $banded $band]] > 0} {
    lappend bands [drive_group $block [$db findMaster sky130_fd_sc_hd__buf_8] "scan_en_band_$band" \
      [dict get $banded $band]]
  }
}

# One port buffer beside the pin drives the bands.
set pin_box [lindex [[lindex [$scan_en_bterm getBPins] 0] getBoxes] 0]
set root    [port_buffer $block [$db findMaster sky130_fd_sc_hd__buf_8] scan_en_root \
  [list [$pin_box xMin] [expr {[$pin_box yMin] - round(10.0 * $dbu)}]]]
[$root findITerm A] connect $root_net
set trunk [odb::dbNet_create $block scan_en_trunk]
[$root findITerm X] connect $trunk
foreach iterm $bands {
  $iterm connect $trunk
}
utl::info FLW 43 [format "scan_en tree: %d bands, %d branches, %d leaves, %d loads (%d inverted)." \
  [llength $bands] [llength $branches] [llength $leaves] \
  [expr {[llength [dict get $sinks 0]] + [llength [dict get $sinks 1]]}] [llength [dict get $sinks 1]]]

# Repeaters on the scan_en tree
# The functional constraints hold scan_en at 0, and the timer then gives its
# nets no slew, so no later repair would see them. They are repaired here
# with the case analysis lifted, and with a margin for the routes to come.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports scan_en]

global_connect
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
