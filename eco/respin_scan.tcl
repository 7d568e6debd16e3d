# ==============================================================================
# respin_scan.tcl : used spare flops stitched into the scan chains
# ==============================================================================
# ECO_DB=IN.odb ECO_OUT=DIR, run by the router on a revision's routed database
#
# A spare flop taken by a change keeps its scan pins on the tie net, so the
# revision would not be full scan until the flop is stitched here. Links
# into scan_out are never taken, so every chain keeps its last flop.

source [file join [file dirname [info script]] spare_cells.tcl]

set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routing settings of the flow
# ------------------------------------------------------------------------------
set_routing_layers -signal met1-met5 -clock met3-met5
foreach layer {met1 met2 met3 met4 met5} adjustment {0.30 0.25 0.10 0.10 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Used spare flops with tied scan pins
# ------------------------------------------------------------------------------
proc tied {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [string match spare_*_low [$net getName]]}]
}

proc has_loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set used_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_flop$} [$inst getName]]} {
    continue
  }
  if {![has_loads [[$inst findITerm Q] getNet]]} {
    continue
  }
  if {[tied [$inst findITerm SCD]] || [tied [$inst findITerm SCE]]} {
    lappend used_flops $inst
  }
}
utl::info ECO 40 "[llength $used_flops] used spare flops off the scan chains."

# ------------------------------------------------------------------------------
# Chains as they stand
# ------------------------------------------------------------------------------
# A link runs from the net that the previous flop drives to the pin where
# the next flop's own scan path begins: the SCD pin itself, or the input of
# the buffers and inverters that feed only that pin. Those cells move with
# the link, so repair's hold buffers stay in front of the flop they served.
proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  foreach pin {X Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan pins reached from a net through repeaters, with the first pin on the
# net that leads to each
proc scan_loads {net} {
  set found {}
  foreach head [loads_of $net] {
    set frontier [list $head]
    while {[llength $frontier] > 0} {
      set iterm    [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set inst     [$iterm getInst]
      set pin      [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list $inst $head]
      } elseif {$pin eq "A" && [is_repeater $inst]} {
        set output [repeater_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          set frontier [concat $frontier [loads_of [$output getNet]]]
        }
      }
    }
  }
  return $found
}

# The pin where the next flop's own path begins, walking back from its SCD
# while each net has that one load
proc link_head {next} {
  set head [$next findITerm SCD]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$head getNet]
    if {[llength [loads_of $net]] != 1 || [llength [$net getBTerms]] > 0} {
      return $head
    }
    set driver [driver_of $net]
    if {![is_repeater $driver]} {
      return $head
    }
    set head [$driver findITerm A]
  }
  return $head
}

set chains [dict create]
set links  {}
for {set index 0} {$index < 9} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    utl::error ECO 41 "No port scan_in\[$index\]."
  }
  set net      [$bterm getNet]
  set previous ""
  set members  {}
  while {1} {
    set found [scan_loads $net]
    if {[llength $found] == 0} {
      break
    }
    if {[llength $found] > 1} {
      utl::error ECO 42 "Chain $index forks after [$net getName]."
    }
    set next [lindex $found 0 0]
    if {$previous ne ""} {
      lappend links [list $index $previous $next]
    }
    lappend members $next
    set previous $next
    set net [[$next findITerm Q] getNet]
    if {[llength $members] > 8192} {
      utl::error ECO 43 "Chain $index does not end."
    }
  }
  set domain [clock_root [[lindex $members 0] findITerm CLK]]
  dict set chains $index [list $domain [llength $members]]
  utl::info ECO 44 [format "Chain %d on %s: %d flops before the change." $index $domain [llength $members]]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest chained flop whose scan enable is driven by a buffer or inverter
# of the tree
proc enable_leaf {flop chained} {
  set best ""
  set best_distance 0
  foreach other $chained {
    set net [[$other findITerm SCE] getNet]
    if {$net eq "NULL" || [tied [$other findITerm SCE]]} {
      continue
    }
    set here [distance $flop $other]
    if {$best eq "" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  return $best
}

set chained {}
foreach link $links {
  lappend chained [lindex $link 2]
}

# Synchronizer first stages, found as the stitch step finds them: by name,
# or by a D input from a port, a tie cell or a flop of the other clock. A
# link out of one is never taken, so that no new load hangs on a first
# stage's output.
proc first_stage {inst} {
  if {[string match "*first_stage*" [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [driver_of $net]
  if {[string match "*conb*" [[$driver getMaster] getName]]} {
    return 1
  }
  set clock [$driver findITerm CLK]
  return [expr {$clock ne "NULL" && $clock ne "" &&
                [clock_root $clock] ne [clock_root [$inst findITerm CLK]]}]
}

foreach flop $used_flops {
  set domain [clock_root [$flop findITerm CLK]]

  # Link lengthened least
  set best ""
  set best_cost 0
  foreach link $links {
    lassign $link index previous next
    if {[lindex [dict get $chains $index] 0] ne $domain || [first_stage $previous]} {
      continue
    }
    set cost [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error ECO 45 "No chain on $domain for [$flop getName]."
  }
  lassign $best index previous next

  # Scan path of the next flop moves behind the new one
  set head [link_head $next]
  set feed [$head getNet]
  set q    [[$flop findITerm Q] getNet]
  move_pin [$head getInst] [[$head getMTerm] getName] $q
  move_pin $flop SCD $feed

  set leaf [enable_leaf $flop $chained]
  if {$leaf eq ""} {
    utl::error ECO 46 "No scan enable leaf for [$flop getName]."
  }
  move_pin $flop SCE $leaf

  # The chain from here on holds the new link
  set position [lsearch -exact $links $best]
  set links [lreplace $links $position $position \
    [list $index $previous $flop] [list $index $flop $next]]
  dict set chains $index [list $domain [expr {[lindex [dict get $chains $index] 1] + 1}]]
  lappend chained $flop

  lassign [centre $flop] x y
  lappend ::eco_used [list [$flop getName] [[$flop getMaster] getName] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] scan [$q getName]]
  utl::info ECO 47 [format "%s on chain %d between %s and %s, %.1f um added, scan enable from %s." \
    [$flop getName] $index [$previous getName] [$next getName] [expr {$best_cost / double($dbu)}] \
    [$leaf getName]]
}

dict for {index entry} $chains {
  utl::info ECO 48 [format "Chain %d on %s: %d flops after the change." $index {*}$entry]
}

write_spare_table $out/spares_scan.csv

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
set cells [cell_places]
destroy_touched_wires
global_route -end_incremental
detailed_route -bridge_antennas -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $out/route_drc_scan.rpt -verbose 1
check_antennas -report_file $out/antennas_scan.rpt
if {[cell_places] ne $cells} {
  utl::error ECO 12 "Routing added, removed or moved cells."
}

write_db  $out/vru.odb
write_def $out/vru.def
