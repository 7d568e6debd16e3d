# ==============================================================================
# floorplan.tcl : outline, log macro rows, keep-outs and pins
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------
# Flops are counted at the area of their scan twins, which replace them right
# after this step, so that the outline holds the scanned netlist.
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_w     [um [$site getWidth]]
set row_h      [um [$site getHeight]]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_w      [um [$tap_master getWidth]]

set cell_area  0.0
set scan_extra 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {__df} [$master getName] {__sdf} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set scan_extra [expr {$scan_extra + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
  }
}

# ------------------------------------------------------------------------------
# Log macros by lane
# ------------------------------------------------------------------------------
set lanes {{} {} {}}
foreach inst $macros {
  if {![regexp {(?:u_log|lane\\?\[)(\d)(?:\\?\])?[./].*u_macro$} [$inst getName] -> lane]} {
    utl::error FLW 1 "Macro [$inst getName] is not a log macro."
  }
  lset lanes $lane [lsort [concat [lindex $lanes $lane] [list [$inst getName]]]]
}
foreach lane {0 1 2} {
  if {[llength [lindex $lanes $lane]] != 3} {
    utl::error FLW 2 "Lane $lane has [llength [lindex $lanes $lane]] log macros, not 3."
  }
}

set macro_master [[lindex $macros 0] getMaster]
set macro_w      [um [$macro_master getWidth]]
set macro_h      [um [$macro_master getHeight]]
set macro_area   [expr {[llength $macros] * $macro_w * $macro_h}]

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core. Taps stand one in
# every two tap distances of each row that is not under a macro.
set target     [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect     $::env(CORE_ASPECT_RATIO)
set tap_share  [expr {$tap_w / 28.0}]
set std_area   [expr {$cell_area + $scan_extra}]
set core_area  [expr {($std_area + $macro_area * (1.0 - $tap_share)) / ($target - $tap_share)}]

set core_w [snap_down [expr {sqrt($core_area / $aspect)}] $site_w]
if {[info exists ::env(FLOORPLAN_CORE_WIDTH_UM)] && $::env(FLOORPLAN_CORE_WIDTH_UM) ne ""} {
  utl::info FLW 13 [format "Core width %.2f um from the area, %.2f um as frozen." $core_w $::env(FLOORPLAN_CORE_WIDTH_UM)]
  set core_w [snap_down $::env(FLOORPLAN_CORE_WIDTH_UM) $site_w]
}
set core_h [snap_down [expr {$core_w * $aspect}] $row_h]
set core_util [expr {($std_area + $macro_area * (1.0 - $tap_share)) / ($core_w * $core_h) + $tap_share}]
utl::info FLW 14 [format "Utilization %.1f%% of the core, target %.1f%%." [expr {100.0 * $core_util}] [expr {100.0 * $target}]]

# ------------------------------------------------------------------------------
# Macro arrangement
# ------------------------------------------------------------------------------
# Where a row of three macros and the narrowest strip fit the core width,
# each lane's three macros stand in one row, flush with the east core edge,
# and the lane's logic strip takes the rest of the width. Wider macros stand
# in two columns flush with the east edge, two rows to a lane: a row of two,
# and below it one macro in the east column beside a slot for the lane's log
# registers.
set strip_min $::env(FLOORPLAN_STRIP_MIN_UM)
set gap_max   $::env(FLOORPLAN_GAP_MAX_UM)
set gap_min   $::env(FLOORPLAN_GAP_MIN_UM)

if {3 * $macro_w + 2 * $gap_min + $strip_min <= $core_w} {
  set columns 3
} else {
  set columns 2
}

if {$columns == 3} {
  set gap [expr {min($gap_max, ($core_w - 3 * $macro_w - $strip_min) / 2.0)}]
  set gap [snap_down $gap $site_w]
  if {$gap < $gap_min} {
    utl::error FLW 3 [format "Macro row of %.2f um and %.0f um strip exceed the core width of %.2f um." \
      [expr {3 * $macro_w + 2 * $gap_min}] $strip_min $core_w]
  }
  set strip [expr {$core_w - 3 * $macro_w - 2 * $gap}]

  set channel_h [expr {($core_h - 3 * $macro_h) / 4.0}]
  if {$channel_h < 100.0} {
    utl::error FLW 4 [format "Channels of %.1f um between macro rows are too narrow." $channel_h]
  }
} else {
  # Every row has pins on both long edges, so six rows need seven channels.
  # The top and bottom ones take pins from one side only.
  set gap   [snap_down $gap_max $site_w]
  set strip [expr {$core_w - 2 * $macro_w - $gap}]
  if {$strip < $strip_min} {
    utl::error FLW 6 [format "Two macro columns of %.2f um leave a strip of %.2f um, under %.0f um." \
      [expr {2 * $macro_w + $gap}] $strip $strip_min]
  }
  set edge_channel $::env(FLOORPLAN_EDGE_CHANNEL_UM)
  set edge_min     $::env(FLOORPLAN_EDGE_CHANNEL_MIN_UM)
  set inner_min    $::env(FLOORPLAN_CHANNEL_MIN_UM)
  set channel_h    [expr {($core_h - 6 * $macro_h - 2 * $edge_channel) / 5.0}]
  if {$channel_h < $inner_min} {
    utl::error FLW 7 [format "Six macro rows leave inner channels of %.1f um, under %.1f um." \
      $channel_h $inner_min]
  }

  # Row positions
  # A macro's bottom edge stands on a placement row and its top edge 0.8 to
  # 1.5 um above a multiple of 6.9 um, so only a few positions in every
  # 60 um serve. The six rows take the positions that keep every channel
  # at or above its minimum and nearest its share; where none do, the core
  # grows by one placement row at a time, which raises the aspect a little.
  set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_h) * $row_h}]
  set grown    0
  while 1 {
    set top    [expr {$margin_y + $core_h}]
    set inner  [expr {($core_h - 6 * $macro_h - 2 * $edge_channel) / 5.0}]
    set states [dict create]
    for {set row 0} {$row < 6} {incr row} {
      set nominal [expr {$top - $edge_channel - ($row + 1) * $macro_h - $row * $inner}]
      set next    [dict create]
      for {set step -25} {$step <= 25} {incr step} {
        set y   [expr {$margin_y + (round(($nominal - $margin_y) / $row_h) + $step) * $row_h}]
        set rem [expr {($y + $macro_h) - 6.9 * floor(($y + $macro_h) / 6.9)}]
        if {$rem < 0.8 || $rem > 1.5} {
          continue
        }
        if {$row == 0} {
          set channel [expr {$top - $y - $macro_h}]
          if {$channel < $edge_min} {
            continue
          }
          dict set next $y [list [expr {pow($channel - $edge_channel, 2)}] [list $y]]
          continue
        }
        set best ""
        dict for {above state} $states {
          lassign $state cost path
          set channel [expr {$above - $y - $macro_h}]
          if {$channel < $inner_min} {
            continue
          }
          set total [expr {$cost + pow($channel - $inner, 2)}]
          if {$best eq "" || $total < [lindex $best 0]} {
            set best [list $total [concat $path [list $y]]]
          }
        }
        if {$best ne ""} {
          dict set next $y $best
        }
      }
      set states $next
    }
    set best ""
    dict for {y state} $states {
      lassign $state cost path
      set channel [expr {$y - $margin_y}]
      if {$channel < $edge_min} {
        continue
      }
      set total [expr {$cost + pow($channel - $edge_channel, 2)}]
      if {$best eq "" || $total < [lindex $best 0]} {
        set best [list $total $path]
      }
    }
    if {$best ne ""} {
      set row_positions [lindex $best 1]
      break
    }
    if {$grown >= $::env(FLOORPLAN_GROW_ROWS_MAX)} {
      utl::error FLW 9 [format "No macro row positions keep the channels at %.1f and %.1f um within %d extra rows." \
        $edge_min $inner_min $grown]
    }
    set core_h [expr {$core_h + $row_h}]
    incr grown
  }
  if {$grown > 0} {
    utl::info FLW 17 [format "Core grown by %d placement rows to %.2f um for the macro rows." $grown $core_h]
  }
}

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_w) * $site_w}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_h) * $row_h}]
set core_x0  $margin_x
set core_y0  $margin_y
set core_x1  [expr {$core_x0 + $core_w}]
set core_y1  [expr {$core_y0 + $core_h}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_y}]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $::env(PLACE_SITE)

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
if {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne ""} {
  source $::env(MAKE_TRACKS)
} else {
  source $::env(PLATFORM_DIR)/make_tracks.tcl
}

utl::info FLW 10 [format "Cells %.0f um2 (scan %+.0f), macros %.0f um2." $cell_area $scan_extra $macro_area]
utl::info FLW 11 [format "Core %.2f x %.2f um, die %.2f x %.2f um." $core_w $core_h $die_x1 $die_y1]
if {$columns == 3} {
  utl::info FLW 12 [format "West strip %.2f um, macro gaps %.2f um, channels %.1f um." $strip $gap $channel_h]
} else {
  set channels [list [expr {$core_y1 - [lindex $row_positions 0] - $macro_h}]]
  foreach upper [lrange $row_positions 0 4] lower [lrange $row_positions 1 5] {
    lappend channels [expr {$upper - $lower - $macro_h}]
  }
  lappend channels [expr {[lindex $row_positions 5] - $core_y0}]
  utl::info FLW 15 [format "West strip %.2f um, column gap %.2f um, channels north to south %s um." \
    $strip $gap [join [lmap channel $channels {format %.2f $channel}] " "]]
}

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------
# North to south: lane 0 channel, row 0, the channel between rows 0 and 1,
# row 1, lane 1 channel, row 2, lane 2 channel, with the orientations of
# FLOORPLAN_ROW_ORIENTS (MX MX R0). Write ports sit on the bottom edge in R0
# and on the top edge in MX. Row 0 writes into the lane 0 channel and reads
# into the channel below it, row 1 writes into that channel and reads into
# the lane 1 channel, and row 2 reads into the lane 1 channel and writes into
# the lane 2 channel.
#
# Each top edge sits 0.8 to 1.5 um above a multiple of 6.9 um, where the router
# finds the SRAM pins; the bottom edge stays on a row boundary.
proc macro_bottom {nominal core_y0 row_h macro_h} {
  set base [expr {round(($nominal - $core_y0) / $row_h)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set y   [expr {$core_y0 + ($base + $step) * $row_h}]
    set top [expr {$y + $macro_h}]
    set rem [expr {$top - 6.9 * floor($top / 6.9)}]
    if {$rem >= 0.8 && $rem <= 1.5} {
      return $y
    }
  }
  utl::error FLW 5 "No macro row position near $nominal um meets the 6.9 um rule."
}

if {$columns == 3} {
  set row_bottom [dict create]
  dict set row_bottom 2 [macro_bottom [expr {$core_y0 + $channel_h}] $core_y0 $row_h $macro_h]
  dict set row_bottom 1 [macro_bottom [expr {$core_y0 + 2 * $channel_h + $macro_h}] $core_y0 $row_h $macro_h]
  dict set row_bottom 0 [macro_bottom [expr {$core_y0 + 3 * $channel_h + 2 * $macro_h}] $core_y0 $row_h $macro_h]
  set row_orient [dict create]
  foreach lane {0 1 2} orient $::env(FLOORPLAN_ROW_ORIENTS) {
    dict set row_orient $lane $orient
  }

  foreach lane {0 1 2} {
    set y [dict get $row_bottom $lane]
    set x [expr {$core_x1 - 3 * $macro_w - 2 * $gap}]
    foreach name [lindex $lanes $lane] {
      place_macro -macro_name $name -location [list $x $y] \
        -orientation [dict get $row_orient $lane] -exact
      [$block findInst $name] setPlacementStatus LOCKED
      set x [expr {$x + $macro_w + $gap}]
    }
  }

  # Keep-outs
  # Soft blockages fill each gap between macros and reach into the channels
  # above and below, because routes fan out of a gap there and the placer would
  # otherwise crowd the gap's mouths.
  set mouth 20.0
  foreach lane {0 1 2} {
    set y0 [expr {[dict get $row_bottom $lane] - $mouth}]
    set y1 [expr {[dict get $row_bottom $lane] + $macro_h + $mouth}]
    foreach gap_index {1 2} {
      set gx0 [expr {$core_x1 - (3 - $gap_index) * ($macro_w + $gap)}]
      set gx1 [expr {$gx0 + $gap}]
      set blockage [odb::dbBlockage_create $block \
        [expr {round($gx0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($gx1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      $blockage setSoft
    }
  }

  # Band edges lie in the middle of the channels between the rows.
  set band_top [dict create \
    0 $core_y1 \
    1 [expr {([dict get $row_bottom 1] + $macro_h + [dict get $row_bottom 0]) / 2.0}] \
    2 [expr {([dict get $row_bottom 2] + $macro_h + [dict get $row_bottom 1]) / 2.0}]]
  set band_bottom [dict create \
    0 [dict get $band_top 1] \
    1 [dict get $band_top 2] \
    2 $core_y0]
} else {
  # North to south, each lane: row a (R0) with the west and east columns,
  # its write channel, row b (MX) with the east column and the slot. The
  # write pins of both rows face the channel between them, and the read pins
  # face the channels shared with the neighbouring lanes.
  set row_orients $::env(FLOORPLAN_ROW_ORIENTS)
  if {[llength $row_orients] != 6} {
    utl::error FLW 8 "FLOORPLAN_ROW_ORIENTS names [llength $row_orients] rows, not 6."
  }
  set west_x [expr {$core_x1 - 2 * $macro_w - $gap}]
  set east_x [expr {$core_x1 - $macro_w}]
  set row_bottom [dict create]
  foreach row {0 1 2 3 4 5} y $row_positions {
    dict set row_bottom $row $y
  }

  foreach lane {0 1 2} {
    lassign [lindex $lanes $lane] first second third
    set row_a [expr {2 * $lane}]
    set row_b [expr {2 * $lane + 1}]
    foreach name [list $first $second $third] \
            x    [list $west_x $east_x $east_x] \
            row  [list $row_a $row_a $row_b] {
      place_macro -macro_name $name -location [list $x [dict get $row_bottom $row]] \
        -orientation [lindex $row_orients $row] -exact
      [$block findInst $name] setPlacementStatus LOCKED
    }
  }

  # Keep-outs
  # Soft blockages fill the column gap beside each row of two and every
  # channel east of the strip, so that the placer leaves the macro pins'
  # routes room and keeps the logic in the strip and the slots.
  set mouth 20.0
  foreach lane {0 1 2} {
    set row [expr {2 * $lane}]
    set y0  [expr {[dict get $row_bottom $row] - $mouth}]
    set y1  [expr {[dict get $row_bottom $row] + $macro_h + $mouth}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round(($west_x + $macro_w) * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($east_x * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
  set edges [list $core_y1]
  foreach row {0 1 2 3 4 5} {
    lappend edges [expr {[dict get $row_bottom $row] + $macro_h}] [dict get $row_bottom $row]
  }
  lappend edges $core_y0
  set channel_mouth $::env(FLOORPLAN_CHANNEL_MOUTH_UM)
  foreach {upper lower} $edges {
    set blockage [odb::dbBlockage_create $block \
      [expr {round(($west_x - $channel_mouth) * $dbu)}] [expr {round($lower * $dbu)}] \
      [expr {round($core_x1 * $dbu)}] [expr {round($upper * $dbu)}]]
    $blockage setSoft
  }

  # Band edges lie in the middle of the channels between lanes.
  set band_top [dict create \
    0 $core_y1 \
    1 [expr {([dict get $row_bottom 1] + [dict get $row_bottom 2] + $macro_h) / 2.0}] \
    2 [expr {([dict get $row_bottom 3] + [dict get $row_bottom 4] + $macro_h) / 2.0}]]
  set band_bottom [dict create \
    0 [dict get $band_top 1] \
    1 [dict get $band_top 2] \
    2 $core_y0]
}
# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set west_layer  met3
set north_layer met2

# The valid, I/O and stall pins of all three cores stand together at the
# middle of the west edge, beside the stall control.
set track_y0  0.34
set track_y   0.68
set mid_y     [expr {($core_y0 + $core_y1) / 2.0}]
set stall_pins {}
foreach core {0 1 2} {
  lappend stall_pins ret${core}_valid ret${core}_io ret${core}_stall
}
set pin_pitch [expr {4 * $track_y}]
set first_y   [expr {$mid_y + ([llength $stall_pins] - 1) / 2.0 * $pin_pitch}]
set first_y   [expr {$track_y0 + round(($first_y - $track_y0) / $track_y) * $track_y}]
set index 0
foreach name $stall_pins {
  place_pin -pin_name $name -layer $west_layer \
    -location [list 0 [expr {$first_y - $index * $pin_pitch}]] -force_to_die_boundary
  incr index
}
set window_lo [expr {$first_y - ([llength $stall_pins] - 1) * $pin_pitch - 10.0}]
set window_hi [expr {$first_y + 10.0}]

# Retire and restore pins per core, each in its own band
foreach core {0 1 2} {
  set names {}
  foreach port [get_ports [list ret${core}_* restore${core}_*]] {
    set name [get_full_name $port]
    if {[lsearch -exact $stall_pins $name] < 0} {
      lappend names $name
    }
  }
  set_io_pin_constraint -pin_names $names \
    -region [format "left:%.2f-%.2f" [dict get $band_bottom $core] [dict get $band_top $core]]
}

# APB, clocks, resets, status and scan on the north edge above the west strip
set north {}
foreach port [get_ports {apb_* clk pclk rst_n presetn irq reset_req scan_* test_mode}] {
  lappend north [get_full_name $port]
}
set_io_pin_constraint -pin_names $north \
  -region [format "top:%.2f-%.2f" $core_x0 [expr {$core_x0 + $strip}]]

place_pins -hor_layers $west_layer -ver_layers $north_layer \
  -corner_avoidance 20 \
  -exclude [format "left:%.2f-%.2f" $window_lo $window_hi]
