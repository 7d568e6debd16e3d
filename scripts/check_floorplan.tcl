# ==============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ==============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DEF set to a
# DEF from the floorplan or a later stage. CHECK_CONFIG (default
# flow/config.mk) gives the flow's settings; MACRO_VIEWS the macro LEF folder.
# Exits 1 when any item fails or cannot be judged.

# A spare flop is a scan cell once a change uses it, that is once its output
# drives a load; only an unused one may stay off the chains and the tree.
proc spare_unused {inst} {
  if {![string match "spare_*" [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set failures 0

proc fail {item message} {
  global failures
  incr failures
  puts [format "FAIL  %-12s %s" $item $message]
}

proc pass {item message} {
  puts [format "pass  %-12s %s" $item $message]
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail settings "$name is not set in $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $settings $name]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "FAIL  input        no readable DEF in CHECK_DEF"
  exit 1
}
if {![info exists ::env(CHECK_CONFIG)]} {
  set ::env(CHECK_CONFIG) flow/config.mk
}
if {![info exists ::env(MACRO_VIEWS)]} {
  set ::env(MACRO_VIEWS) build/macros
}

# A level's settings file may include the base's, whose values it overrides.
proc read_settings {path} {
  global settings
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*include\s+.*?([A-Za-z0-9_]+\.mk)\s*$} $line -> included]} {
      read_settings [file join [file dirname $path] $included]
    } elseif {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

set settings [dict create]
read_settings $::env(CHECK_CONFIG)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram     [setting SRAM_NAME]
if {[catch {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(MACRO_VIEWS)/$sram.lef
  read_def $::env(CHECK_DEF)
} message]} {
  puts "FAIL  input        $message"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

# ------------------------------------------------------------------------------
# Utilization and aspect
# ------------------------------------------------------------------------------
set used   0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "*decap*" [$master getName]]} {
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_w * $core_h)}]
set target      [setting CORE_UTILIZATION]
if {$target ne ""} {
  if {$utilization >= $target - 1.5 && $utilization <= $target + 6.0} {
    pass utilization [format "%.1f%% (target %s%%)" $utilization $target]
  } else {
    fail utilization [format "%.1f%% against a target of %s%%" $utilization $target]
  }
}

set aspect [expr {$core_h / $core_w}]
set wanted [setting CORE_ASPECT_RATIO]
if {$wanted ne ""} {
  if {abs($aspect - $wanted) <= 0.02} {
    pass aspect [format "%.3f (core %.1f x %.1f um)" $aspect $core_w $core_h]
  } else {
    fail aspect [format "%.3f against %s (core %.1f x %.1f um)" $aspect $wanted $core_w $core_h]
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Two columns, two rows to a lane: each lane's row a holds a west and an
# east macro with the write ports at the bottom, its row b one east macro
# flipped, with the write ports on top. Rows run 0a, 0b, 1a, 1b, 2a, 2b from
# north to south, and the channels between them are at least as wide as the
# settings ask.
proc two_columns {} {
  global macros core_x0 core_y0 core_x1 core_y1 rows row_y
  set lanes [dict create 0 {} 1 {} 2 {}]
  foreach inst $macros {
    if {![regexp {(?:u_log|lane\\?\[)(\d)(?:\\?\])?[./].*u_macro$} [$inst getName] -> lane]} {
      fail macros "[$inst getName] is not a log macro"
      continue
    }
    dict lappend lanes $lane $inst
  }
  set edges {}
  foreach lane {0 1 2} {
    set insts [dict get $lanes $lane]
    if {[llength $insts] != 3} {
      fail macros "lane $lane has [llength $insts] macros"
      return
    }
    set boxes {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
    set boxes [lsort -real -decreasing -index 1 $boxes]
    set upper [lsort -real -index 0 [lrange $boxes 0 1]]
    set lower [lindex $boxes 2]
    if {abs([lindex $upper 0 1] - [lindex $upper 1 1]) > 1e-6 || [lindex $lower 1] >= [lindex $upper 0 1]} {
      fail macros "lane $lane has no row of two above a single macro"
      continue
    }
    foreach box [concat $upper [list $lower]] allowed [list {R0 MY} {R0 MY} {MX R180}] {
      lassign $box x0 y0 x1 y1 name orient status
      if {[lsearch -exact $allowed $orient] < 0} {
        fail macros "$name is $orient, its row takes $allowed"
      }
      if {$status ni {FIRM LOCKED COVER}} {
        fail macros "$name is $status, not fixed"
      }
      set rem [expr {$y1 - 6.9 * floor($y1 / 6.9)}]
      if {$rem < 0.8 - 1e-6 || $rem > 1.5 + 1e-6} {
        fail macros [format "%s top edge %.3f um is %.3f um above the 6.9 um grid" $name $y1 $rem]
      }
    }
    if {abs([lindex $upper 1 2] - $core_x1) > 0.01 || abs([lindex $lower 2] - $core_x1) > 0.01} {
      fail macros "lane $lane east column is not flush with the core edge"
    }
    if {abs([lindex $upper 1 0] - [lindex $lower 0]) > 1e-6} {
      fail macros "lane $lane single macro is not in the east column"
    }
    set gap [expr {[lindex $upper 1 0] - [lindex $upper 0 2]}]
    if {$gap < 40.0 - 1e-6 || $gap > 60.0 + 1e-6} {
      fail macros [format "lane %d column gap is %.2f um" $lane $gap]
    }
    dict set rows $lane [list $upper $lower]
    lappend edges [lindex $upper 0 3] [lindex $upper 0 1] [lindex $lower 3] [lindex $lower 1]
  }
  if {[llength $edges] != 12} {
    return
  }
  set edge_min  [setting FLOORPLAN_EDGE_CHANNEL_MIN_UM]
  set inner_min [setting FLOORPLAN_CHANNEL_MIN_UM]
  set channels [list [expr {$core_y1 - [lindex $edges 0]}]]
  for {set i 1} {$i < 11} {incr i 2} {
    lappend channels [expr {[lindex $edges $i] - [lindex $edges [expr {$i + 1}]]}]
  }
  lappend channels [expr {[lindex $edges 11] - $core_y0}]
  foreach channel $channels index {0 1 2 3 4 5 6} {
    set least [expr {$index == 0 || $index == 6 ? $edge_min : $inner_min}]
    if {$channel < $least - 1e-6} {
      fail macros [format "channel %d is %.1f um, under %.1f um" $index $channel $least]
    }
  }
  return $channels
}

set columns [expr {[llength [setting FLOORPLAN_ROW_ORIENTS]] == 6 ? 2 : 3}]
set rows    [dict create 0 {} 1 {} 2 {}]
set row_y   [dict create]
if {$columns == 2} {
  set channels [two_columns]
  if {$failures == 0} {
    pass macros [format "9 macros in two columns, unrotated, flush east, 6.9 um rule, channels %s um" \
      [join [lmap channel $channels {format %.1f $channel}] " "]]
  }
} else {
  # Rows 0 and 1 are flipped, with their write ports on top; row 2 keeps its
  # write ports at the bottom.
  foreach inst $macros {
    if {![regexp {(?:u_log|lane\\?\[)(\d)(?:\\?\])?[./].*u_macro$} [$inst getName] -> lane]} {
      fail macros "[$inst getName] is not a log macro"
      continue
    }
    dict lappend rows $lane $inst
  }

  set allowed [dict create 0 {MX R180} 1 {MX R180} 2 {R0 MY}]
  foreach lane {0 1 2} {
    set row [dict get $rows $lane]
    if {[llength $row] != 3} {
      fail macros "lane $lane has [llength $row] macros"
      continue
    }
    set boxes {}
    foreach inst $row {
      set box    [$inst getBBox]
      set orient [$inst getOrient]
      set name   [$inst getName]
      if {[lsearch -exact [dict get $allowed $lane] $orient] < 0} {
        fail macros "$name is $orient, lane $lane takes [dict get $allowed $lane]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
      }
      set top [um [$box yMax]]
      set rem [expr {$top - 6.9 * floor($top / 6.9)}]
      if {$rem < 0.8 - 1e-6 || $rem > 1.5 + 1e-6} {
        fail macros [format "%s top edge %.3f um is %.3f um above the 6.9 um grid" $name $top $rem]
      }
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $name]
    }
    set boxes [lsort -real -index 0 $boxes]
    dict set row_y $lane [list [lindex $boxes 0 1] [lindex $boxes 0 3]]
    if {abs([lindex $boxes end 2] - $core_x1) > 0.01} {
      fail macros [format "lane %d row ends at %.2f um, core edge at %.2f um" $lane [lindex $boxes end 2] $core_x1]
    }
    for {set i 1} {$i < 3} {incr i} {
      set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 2]}]
      if {$gap < 40.0 - 1e-6 || $gap > 60.0 + 1e-6} {
        fail macros [format "lane %d gap %d is %.2f um" $lane $i $gap]
      }
      if {abs([lindex $boxes $i 1] - [lindex $boxes 0 1]) > 1e-6} {
        fail macros "lane $lane macros are not in one row"
      }
    }
    dict set rows $lane $boxes
  }
  if {[dict size $row_y] == 3} {
    if {[lindex [dict get $row_y 0] 0] <= [lindex [dict get $row_y 1] 1] ||
        [lindex [dict get $row_y 1] 0] <= [lindex [dict get $row_y 2] 1]} {
      fail macros "lane rows are not in order 0, 1, 2 from north to south"
    }
  }
  if {$failures == 0} {
    pass macros "9 macros, unrotated, flush east, gaps 40 to 60 um, 6.9 um rule"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set before $failures
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[dict size $row_y] == 3} {
  foreach lane {0 1 2} {
    set boxes [dict get $rows $lane]
    for {set i 1} {$i < 3} {incr i} {
      set gx0 [lindex $boxes [expr {$i - 1}] 2]
      set gx1 [lindex $boxes $i 0]
      set gy0 [lindex $boxes 0 1]
      set gy1 [lindex $boxes 0 3]
      set covered 0
      foreach box $soft {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $gx0 + 1e-3 && $bx1 >= $gx1 - 1e-3 && $by0 < $gy0 && $by1 > $gy1} {
          set covered 1
        }
      }
      if {!$covered} {
        fail keep-outs "no soft blockage covers lane $lane gap $i and its mouths"
      }
    }
  }
}

proc soft_covers {soft x0 y0 x1 y1} {
  foreach box $soft {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 1e-3 && $bx1 >= $x1 - 1e-3 && $by0 <= $y0 + 1e-3 && $by1 >= $y1 - 1e-3} {
      return 1
    }
  }
  return 0
}

if {$columns == 2 && [llength [dict get $rows 2]] == 2} {
  set column_x0 [lindex [dict get $rows 0] 0 0 0]
  set tops {}
  foreach lane {0 1 2} {
    lassign [dict get $rows $lane] upper lower
    set gx0 [lindex $upper 0 2]
    set gx1 [lindex $upper 1 0]
    if {![soft_covers $soft $gx0 [expr {[lindex $upper 0 1] - 10.0}] $gx1 [expr {[lindex $upper 0 3] + 10.0}]]} {
      fail keep-outs "no soft blockage covers lane $lane column gap and its mouths"
    }
    lappend tops [lindex $upper 0 3] [lindex $upper 0 1] [lindex $lower 3] [lindex $lower 1]
  }
  set bounds [concat [list $core_y1] $tops [list $core_y0]]
  foreach {upper lower} $bounds {
    if {![soft_covers $soft $column_x0 $lower $core_x1 $upper]} {
      fail keep-outs [format "no soft blockage covers the channel from %.1f to %.1f um east of the strip" $lower $upper]
    }
  }
}

# Halo: no row, so no cell, within the halo of a macro
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo_x * $dbu - 1 && [$rbox xMax] > [$box xMin] - $halo_x * $dbu + 1 &&
        [$rbox yMin] < [$box yMax] + $halo_y * $dbu - 1 && [$rbox yMax] > [$box yMin] - $halo_y * $dbu + 1} {
      fail keep-outs "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
if {$failures == $before} {
  if {$columns == 2} {
    pass keep-outs "soft blockages over the column gaps and the seven channels, halos of $halo_x x $halo_y um free of rows"
  } else {
    pass keep-outs "soft blockages over all six gaps, halos of $halo_x x $halo_y um free of rows"
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return ""
}

proc edge_of {box} {
  global die dbu
  lassign $box x0 y0 x1 y1
  if {$x0 <= [um [$die xMin]] + 0.01} { return west }
  if {$x1 >= [um [$die xMax]] - 0.01} { return east }
  if {$y1 >= [um [$die yMax]] - 0.01} { return north }
  if {$y0 <= [um [$die yMin]] + 0.01} { return south }
  return inside
}

set before $failures
set stall_names {}
foreach core {0 1 2} {
  lappend stall_names ret${core}_valid ret${core}_io ret${core}_stall
}
set mid_y   [expr {($core_y0 + $core_y1) / 2.0}]
set lowest  1e9
set highest -1e9
foreach name $stall_names {
  set box [pin_box $name]
  if {$box eq "" || [edge_of $box] ne "west"} {
    fail pins "$name is not on the west edge"
    continue
  }
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set lowest  [expr {min($lowest, $y)}]
  set highest [expr {max($highest, $y)}]
}
if {$highest - $lowest > 80.0 || $lowest > $mid_y + 40.0 || $highest < $mid_y - 40.0} {
  fail pins [format "stall path pins span %.1f to %.1f um, core middle %.1f um" $lowest $highest $mid_y]
}

# Bands end in the middle of the channels between macro rows.
if {[dict size $row_y] == 3} {
  set band_top [dict create 0 $core_y1 \
    1 [expr {([lindex [dict get $row_y 1] 1] + [lindex [dict get $row_y 0] 0]) / 2.0}] \
    2 [expr {([lindex [dict get $row_y 2] 1] + [lindex [dict get $row_y 1] 0]) / 2.0}]]
  set band_bottom [dict create 0 [dict get $band_top 1] 1 [dict get $band_top 2] 2 $core_y0]
  set strip_x1 [lindex [dict get $rows 0] 0 0]
} elseif {$columns == 2 && [llength [dict get $rows 2]] == 2} {
  set band_top [dict create 0 $core_y1 \
    1 [expr {([lindex [dict get $rows 0] 1 1] + [lindex [dict get $rows 1] 0 0 3]) / 2.0}] \
    2 [expr {([lindex [dict get $rows 1] 1 1] + [lindex [dict get $rows 2] 0 0 3]) / 2.0}]]
  set band_bottom [dict create 0 [dict get $band_top 1] 1 [dict get $band_top 2] 2 $core_y0]
  set strip_x1 [lindex [dict get $rows 0] 0 0 0]
} else {
  set band_top    [dict create 0 1e9 1 1e9 2 1e9]
  set band_bottom [dict create 0 -1e9 1 -1e9 2 -1e9]
  set strip_x1    1e9
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    fail pins "$name is not placed"
    continue
  }
  set edge [edge_of $box]
  set x    [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set y    [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  if {[regexp {^(?:ret|restore)(\d)_} $name -> core]} {
    if {$edge ne "west"} {
      fail pins "$name is on the $edge edge, not west"
    } elseif {[lsearch -exact $stall_names $name] < 0 &&
              ($y < [dict get $band_bottom $core] || $y > [dict get $band_top $core])} {
      fail pins [format "%s at y %.1f um is outside band %d" $name $y $core]
    }
  } elseif {[regexp {^(apb_|clk$|pclk$|rst_n$|presetn$|irq$|reset_req$|scan_|test_mode$)} $name]} {
    if {$edge ne "north" || $x > $strip_x1} {
      fail pins [format "%s is on the %s edge at x %.1f um, not north above the strip" $name $edge $x]
    }
  } else {
    fail pins "$name has no side in the plan"
  }
}
if {$failures == $before} {
  pass pins [format "stall path pins within %.1f um of the west edge middle, bands and north side as planned" [expr {max($highest - $mid_y, $mid_y - $lowest)}]]
}

# ------------------------------------------------------------------------------
# Routing layers and grid
# ------------------------------------------------------------------------------
set before $failures
if {[setting MIN_ROUTING_LAYER] ne "met1" || [setting MAX_ROUTING_LAYER] ne "met5"} {
  fail layers "routing layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not met1 to met5"
}
set grid_layers [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail layers "no $net_name grid"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < 10 * $dbu} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
      dict set grid_layers "$layer $shape" 1
    }
  }
}
set straps [lsort [dict keys $grid_layers]]
if {$straps ne [list {met1 horizontal} {met4 vertical} {met5 horizontal}]} {
  fail layers "grid shapes are {$straps}, not met1 rails, met4 vertical and met5 horizontal straps"
}
if {$failures == $before} {
  pass layers "signals met1 to met5; grid of met1 rails, met4 and met5 straps"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set iterm $input
  }
  return ""
}

proc is_first_stage {inst} {
  if {[string match "*first_stage*" [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    if {[string match "*conb*" [[$driver getMaster] getName]]} { return 1 }
    if {[$driver findITerm CLK] ne "NULL" &&
        [clock_root [$driver findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
      return 1
    }
  }
  return 0
}

# Follows a net through buffers to its scan loads and output ports.
proc scan_loads {net} {
  set loads {}
  set ports {}
  # an unloaded output, such as a spare cell's, ends the walk
  if {$net eq "NULL"} {
    return [list $loads $ports]
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend ports [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads $inst
    } elseif {[regexp {__(buf_\d+|clkbuf_\d+|bufbuf_\d+|clkdlybuf\w+|dlygate\w+|dlymetal\w+|and2_\d+)$} [[$inst getMaster] getName]] && $pin eq "A"} {
      lassign [scan_loads [[$inst findITerm X] getNet]] more_loads more_ports
      set loads [concat $loads $more_loads]
      set ports [concat $ports $more_ports]
    } elseif {[regexp {__(inv_\d+|clkinv_\d+|clkinvlp_\d+|bufinv_\d+)$} [[$inst getMaster] getName]] && $pin eq "A"} {
      lassign [scan_loads [[$inst findITerm Y] getNet]] more_loads more_ports
      set loads [concat $loads $more_loads]
      set ports [concat $ports $more_ports]
    }
  }
  return [list $loads $ports]
}

set before   $failures
set scanned  [dict create]
set lengths  {}
set stitched 0
set clk_chains [setting SCAN_CHAINS_CLK]
set all_chains [expr {$clk_chains + [setting SCAN_CHAINS_PCLK]}]
for {set index 0} {$index < $all_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    fail chains "no port scan_in\[$index\]"
    continue
  }
  set net    [$bterm getNet]
  set length 0
  set domain ""
  set last   ""
  while {1} {
    lassign [scan_loads $net] loads ports
    if {[llength $ports] > 0} {
      if {$ports ne [list "scan_out\[$index\]"]} {
        fail chains "chain $index ends on $ports"
      }
      break
    }
    if {[llength $loads] != 1} {
      if {$length > 0 || [llength $loads] > 1} {
        fail chains "chain $index has [llength $loads] next flops after $length"
      }
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $scanned [$inst getName]]} {
      fail chains "chain $index loops at [$inst getName]"
      break
    }
    dict set scanned [$inst getName] $index
    set root [clock_root [$inst findITerm CLK]]
    if {$domain eq ""} {
      set domain $root
    } elseif {$root ne $domain} {
      fail chains "chain $index crosses from $domain to $root at [$inst getName]"
      break
    }
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail chains "chain $index stops at [$inst getName]"
      break
    }
  }
  if {$length == 0} {
    continue
  }
  incr stitched
  set wanted [expr {$index < $clk_chains ? "clk" : "pclk"}]
  if {$domain ne $wanted} {
    fail chains "chain $index is on $domain, planned on $wanted"
  }
  if {$last ne "" && [is_first_stage $last]} {
    fail chains "chain $index ends on the synchronizer stage [$last getName]"
  }
  if {$index < $clk_chains} {
    lappend lengths $length
  }
}

if {$stitched == 0} {
  fail chains "no chain is stitched"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > max(2, 0.02 * $longest)} {
    fail chains "clk chains range from $shortest to $longest flops"
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(df|edf)} $master]} {
      fail chains "[$inst getName] ($master) is not a scan flop"
    } elseif {[$inst findITerm SCD] ne "NULL" && ![string match "*dlclkp*" $master] &&
              ![dict exists $scanned [$inst getName]] && ![spare_unused $inst]} {
      fail chains "[$inst getName] is on no chain"
    }
  }
  if {$failures == $before} {
    pass chains "$stitched chains, clk chains of $shortest to $longest flops, [dict size $scanned] flops"
  }
}

# scan_en reaches its loads through a tree
set before $failures
set widest  0
set enables 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set fanout  0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    incr fanout
    if {[[$iterm getMTerm] getName] eq "SCE"} { incr enables }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$fanout > $widest} {
    set widest     $fanout
    set widest_net [$net getName]
  }
}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && ![spare_unused $inst]} {
    incr scan_cells
  }
}
if {$widest > 64} {
  fail scan_en "a net of the scan_en tree drives $widest loads ($widest_net)"
} elseif {$enables != $scan_cells} {
  fail scan_en "the tree reaches $enables of $scan_cells scan enables"
} else {
  pass scan_en "$enables scan enables, largest fanout in the tree $widest"
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# Every logic cell lies within 100 um of a spare of each type, centre to
# centre, and the spares take about 3% of the cell area.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set bucket     50.0
set spare_area 0.0
set logic_area 0.0
set spares     [dict create]
set logic      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} {
    if {$kind ne "tie"} {
      lassign [centre $inst] x y
      dict set spares $kind 1
      lappend spare_index($kind,[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) [list $x $y]
    }
    set spare_area [expr {$spare_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
    lappend logic $inst
  }
}

if {[dict size $spares] == 0} {
  puts "note  spares       none yet"
} elseif {[lsort [dict keys $spares]] ne {buf flop inv mux nand nor}} {
  fail spares "spare types are [lsort [dict keys $spares]]"
} else {
  set worst 0.0
  set worst_cell ""
  foreach inst $logic {
    lassign [centre $inst] x y
    set column [expr {int($x / $bucket)}]
    set row    [expr {int($y / $bucket)}]
    foreach kind [dict keys $spares] {
      set nearest 1e9
      for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
          set key "$kind,[expr {$column + $dx}],[expr {$row + $dy}]"
          if {![info exists spare_index($key)]} {
            continue
          }
          foreach point $spare_index($key) {
            lassign $point sx sy
            set nearest [expr {min($nearest, hypot($sx - $x, $sy - $y))}]
          }
        }
      }
      if {$nearest > $worst} {
        set worst      $nearest
        set worst_cell "[$inst getName] to a $kind"
      }
    }
  }
  set share     [expr {100.0 * $spare_area / ($logic_area + $spare_area)}]
  set share_max 4.0
  if {[dict exists $settings SPARE_AREA_MAX_PCT]} {
    set share_max [dict get $settings SPARE_AREA_MAX_PCT]
  }
  if {$worst > 100.0} {
    fail spares [format "%s is %s um away" $worst_cell [expr {$worst > 1e8 ? "over 100" : [format %.1f $worst]}]]
  } elseif {$share < 2.5 || $share > $share_max} {
    fail spares [format "spares take %.2f%% of the cell area, outside 2.5 to %s%%" $share $share_max]
  } else {
    pass spares [format "farthest spare %.1f um (%s), %.2f%% of cell area" $worst $worst_cell $share]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
