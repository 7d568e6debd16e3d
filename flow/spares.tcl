# ==============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# Every input is tied low but the flop's scan enable, which joins scan_en,
# so that the stitch that follows puts the flop on a chain like any other.
# A change that uses the flop then needs no restitch. The logic cells are
# kept from repair by dont_touch; the flop is left free, because the tree
# builder refuses a dont_touch sink.
set cluster_cells {
  nand   sky130_fd_sc_hd__nand2_1
  nor    sky130_fd_sc_hd__nor2_1
  inv    sky130_fd_sc_hd__inv_1
  mux    sky130_fd_sc_hd__mux2_1
  buf    sky130_fd_sc_hd__buf_1
  flop   sky130_fd_sc_hd__sdfxtp_1
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set clock_nets [dict create \
  clk  [[$block findBTerm clk] getNet] \
  pclk [[$block findBTerm pclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Each cluster is centred on its point.
set cluster_width [$tie_master getWidth]
foreach {kind master_name} $cluster_cells {
  set cluster_width [expr {$cluster_width + [[$db findMaster $master_name] getWidth]}]
}

set count 0
proc add_cluster {x y clock} {
  upvar block block db db cluster_cells cluster_cells tie_master tie_master \
    clock_nets clock_nets count count spare_area spare_area cluster_width cluster_width \
    scan_enable scan_enable
  set name  "spare_$count"
  set x     [expr {$x - $cluster_width / 2}]
  set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
  set low   [odb::dbNet_create $block "${name}_low"]
  [$tie findITerm LO] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set cursor [expr {$x + [[$tie getMaster] getWidth]}]
  set spare_area [expr {$spare_area + [[$tie getMaster] getArea]}]

  foreach {kind master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst   [odb::dbInst_create $block $master "${name}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [dict get $clock_nets $clock]
      } elseif {$pin eq "SCE"} {
        $iterm connect $scan_enable
      } else {
        $iterm connect $low
      }
    }
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    set cursor [expr {$cursor + [$master getWidth]}]
    set spare_area [expr {$spare_area + [$master getArea]}]
  }
  incr count
}

# ------------------------------------------------------------------------------
# Logic cells
# ------------------------------------------------------------------------------
set cell_area 0
set logic     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getArea]}]
  lappend logic $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macros with their halos, in um
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list \
      [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
      [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
  }
}

proc on_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Lattice of clusters
# ------------------------------------------------------------------------------
# Clusters stand on a staggered lattice over all rows, since logic and its
# repair buffers reach every part of the core. A staggered lattice of pitch p
# leaves no point farther than p / sqrt(3) from a cluster. The pitch starts at
# the planned one and widens until the clusters take no more than their share
# of the cell area, but never beyond the reach that keeps every cell within
# 100 um of each spare type (less half a cluster and some legalization).
set cluster_area [$tie_master getArea]
foreach {kind master_name} $cluster_cells {
  set cluster_area [expr {$cluster_area + [[$db findMaster $master_name] getArea]}]
}
set cluster_area [expr {$cluster_area / double($dbu) / $dbu}]
set ::half_width [expr {$cluster_width / 2.0 / $dbu}]
set ::reach      [expr {100.0 - $::half_width - 2.0}]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set ::spare_core [list $core_x0 $core_y0 $core_x1 $core_y1]

proc lattice {pitch} {
  lassign $::spare_core x0 y0 x1 y1
  set boxes $::macro_boxes
  set half  $::half_width
  set row_step [expr {$pitch * sqrt(3.0) / 2.0}]
  set points   [dict create]
  set row      0
  for {set y [expr {$y0 + $row_step / 2.0}]} {$y < $y1 + $row_step / 2.0} {set y [expr {$y + $row_step}]} {
    set offset [expr {($row % 2) * $pitch / 2.0}]
    for {set x [expr {$x0 + $pitch / 4.0 + $offset}]} {$x < $x1 + $pitch / 2.0} {set x [expr {$x + $pitch}]} {
      set px [expr {min(max($x, $x0 + $half + 1.0), $x1 - $half - 1.0)}]
      set py [expr {min(max($y, $y0 + 2.0), $y1 - 4.0)}]
      if {![on_macro $px $py $boxes]} {
        dict set points [list [expr {round($px)}] [expr {round($py)}]] 1
      }
    }
    incr row
  }
  return [dict keys $points]
}

set ::bucket 100.0
proc nearest {x y} {
  upvar near near
  set bucket $::bucket
  set best   1e9
  set column [expr {int($x / $bucket)}]
  set row    [expr {int($y / $bucket)}]
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      if {[info exists near([expr {$column + $dx}],[expr {$row + $dy}])]} {
        foreach point $near([expr {$column + $dx}],[expr {$row + $dy}]) {
          lassign $point px py
          set best [expr {min($best, hypot($px - $x, $py - $y))}]
        }
      }
    }
  }
  return $best
}

# What the lattice misses, such as the gaps between macros, is covered from
# a 15 um grid of points, scanned upward row by row. A free point out of
# reach gets a cluster ahead of it, up and to the right where that is free,
# so that the new cluster's reach is not spent on covered ground.
proc covering {pitch} {
  lassign $::spare_core x0 y0 x1 y1
  set boxes  $::macro_boxes
  set half   $::half_width
  set reach  $::reach
  set bucket $::bucket
  set points [lattice $pitch]
  array set near {}
  foreach point $points {
    lassign $point x y
    lappend near([expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) $point
  }
  set filled 0
  for {set y [expr {$y0 + 2.0}]} {$y < $y1} {set y [expr {$y + 15.0}]} {
    for {set x [expr {$x0 + 2.0}]} {$x < $x1} {set x [expr {$x + 15.0}]} {
      if {[on_macro $x $y $boxes] || [nearest $x $y] <= $reach} {
        continue
      }
      set ahead [expr {0.6 * $reach}]
      foreach {dx dy} [list $ahead $ahead 0 $ahead $ahead 0 0 0] {
        set px [expr {round(min(max($x + $dx, $x0 + $half + 1.0), $x1 - $half - 1.0))}]
        set py [expr {round(min($y + $dy, $y1 - 4.0))}]
        if {![on_macro $px $py $boxes]} {
          break
        }
      }
      lappend points [list $px $py]
      lappend near([expr {int($px / $bucket)}],[expr {int($py / $bucket)}]) [list $px $py]
      incr filled
    }
  }
  return [list $points $filled]
}

# The share counts against all standard cells, the spares among them, as the
# specification defines it.
set budget  [expr {$::env(SPARE_AREA_PCT) / (100.0 - $::env(SPARE_AREA_PCT)) * $cell_area / double($dbu) / $dbu}]
set longest [expr {int(floor($::reach * sqrt(3.0)))}]
for {set pitch $::env(SPARE_PITCH_UM)} {$pitch <= $longest} {incr pitch 4} {
  lassign [covering $pitch] points filled
  if {([llength $points] + 4) * $cluster_area <= $budget} {
    break
  }
}
if {$pitch > $longest} {
  set pitch $longest
  lassign [covering $pitch] points filled
}
set lattice_count [expr {[llength $points] - $filled}]

set spare_area 0
foreach point $points {
  lassign $point x y
  add_cluster [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] clk
}
set grid_clusters $count

# ------------------------------------------------------------------------------
# Extra clusters
# ------------------------------------------------------------------------------
# The stall control and the APB registers are the likeliest places for a
# respin's gates, so each gets two more clusters beside its cells. The APB
# clusters hold their flop on pclk.
foreach {pattern clock} {*stall* clk *apb* pclk} {
  set sum_x 0
  set sum_y 0
  set members 0
  foreach inst $logic {
    if {[string match $pattern [$inst getName]]} {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr members
    }
  }
  if {$members == 0} {
    utl::warn FLW 50 "No cells match $pattern; no extra spares placed there."
    continue
  }
  set x [expr {$sum_x / $members}]
  set y [expr {$sum_y / $members}]
  add_cluster $x $y $clock
  add_cluster $x [expr {$y + 4 * $row_height}] $clock
}

set share [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
utl::info FLW 51 [format "%d spare clusters (%d on a %d um lattice, %d filling gaps), %.2f%% of cell area." \
  $count $lattice_count $pitch [expr {$grid_clusters - $lattice_count}] $share]

global_connect
write_def $::env(RESULTS_DIR)/3_3_place_spares.def
