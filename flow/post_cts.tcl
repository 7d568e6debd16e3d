# ==============================================================================
# post_cts.tcl : macro clocks on the tree, constraints again, repair
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Register leaves
# ------------------------------------------------------------------------------
# A leaf is a net of the tree that clocks rising-edge registers and reaches
# the clock port through buffers and pairs of inverters alone. Leaves behind
# a clock gate are left out, because a macro hung there would stop with it.
proc buffered_from_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

proc register_leaves {clock_name} {
  set leaves [dict create]
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $leaves [$net getName]] || ![buffered_from_port $net]} {
      continue
    }
    dict set leaves [$net getName] [[[$net getFirstOutput] getInst] getLocation]
  }
  return $leaves
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each pin goes to the nearest leaf of the clock net that it was taken from,
# so that a macro sees the latency of the registers beside it. A write port
# was on the clock port's net and takes a free leaf of that clock, which is
# named after its port. A read port was on its own clock gate's output and
# takes a leaf below that gate, with the read data registers.
set leaves_of  [dict create]
set read_clock_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set root [$block findNet $root_name]

  # A read port goes back on its gate's output through a clock buffer of its
  # own beside the gate (below). The read data registers below the gate can
  # stand a millimetre from the macro, and that wire would slow their clock
  # edges on a shared leaf, and break the slew and load limits of the gate
  # on its own.
  if {[llength [$root getBTerms]] == 0} {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm connect $root
    set gate [[$root getFirstOutput] getInst]
    if {![string match *sdlclkp_4 [[$gate getMaster] getName]]} {
      $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    }
    lappend read_clock_pins $iterm
    continue
  }

  set clock_name [[lindex [$root getBTerms] 0] getName]
  if {![dict exists $leaves_of $clock_name]} {
    dict set leaves_of $clock_name [register_leaves $clock_name]
  }

  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {net_name location} [dict get $leaves_of $clock_name] {
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net_name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 41 "No register leaf of $clock_name for $inst_name/$pin_name."
  }
  $iterm connect [$block findNet $best]

  # A leaf that clocked a lone spare flop has a driver too weak for the
  # macro's pin and wire, so a leaf driver below the 8x clock buffer is
  # swapped up to it, or to the 8x clock inverter where the tree ends in an
  # inverter. Detailed placement below legalizes the larger cell.
  set leaf_driver [[[$block findNet $best] getFirstOutput] getInst]
  set leaf_master [[$leaf_driver getMaster] getName]
  if {[regexp {_(\d+)$} $leaf_master -> drive] && $drive < 8} {
    set stronger sky130_fd_sc_hd__clkbuf_8
    if {[get_property [lindex [get_lib_cells */$leaf_master] 0] is_inverter]} {
      set stronger sky130_fd_sc_hd__clkinv_8
    }
    $leaf_driver swapMaster [[ord::get_db] findMaster $stronger]
  }
  utl::info FLW 42 [format "%s/%s on %s, %.0f um away." $inst_name $pin_name $best \
    [expr {double($best_distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Macro input buffers
# ------------------------------------------------------------------------------
# The address and control buses of a lane reach all three of its macros, and
# their wires cross the macros on met5. A pin at a macro's east edge has no
# rows beside it for a diode, and the via down from met5 breaks the antenna
# rule at its small gate. Each macro pin on such a bus, or far from its
# driver, therefore gets its own buffer just outside the macro, so the wire
# into the pin stays short and low and the long wire ends on cell inputs that
# a diode can protect. The buffers are kept from repair, which would remove
# them again.
set halo [expr {round(10 * $dbu)}]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc in_free_core {x y core boxes} {
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}

set far_limit [expr {round($::env(MACRO_BUFFER_REACH_UM) * $dbu)}]
set bus_pins  {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || $net eq "NULL"} {
      continue
    }
    set macros_on_net {}
    foreach other [$net getITerms] {
      if {[[$other getInst] isBlock]} {
        lappend macros_on_net [[$other getInst] getName]
      }
    }
    set driver [$net getFirstOutput]
    set far 0
    if {$driver ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set far [expr {abs($driver_x - $x) + abs($driver_y - $y) > $far_limit}]
    }
    if {$far || [llength [lsort -unique $macros_on_net]] > 1} {
      lappend bus_pins $iterm
    }
  }
}

foreach iterm $bus_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y

  # Straight out of the macro edge that holds the pin, else into the channel
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]]]
  set place ""
  foreach {distance point} [lsort -stride 2 -integer -index 0 $edges] {
    if {[in_free_core {*}$point $core $macro_boxes]} {
      set place $point
      break
    }
  }
  if {$place eq ""} {
    set inside_x [expr {min(max($x, [$core xMin] + $halo), [$core xMax] - $halo)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set place [list $inside_x [expr {[$box yMin] - $halo}]]
    } else {
      set place [list $inside_x [expr {[$box yMax] + $halo}]]
    }
  }

  lassign $place buffer_x buffer_y
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
    -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name macro_input -net_name macro_input]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
utl::info FLW 45 "[llength $bus_pins] macro pins on buses or far from their drivers buffered."

# Read-port clock buffers beside their gates, kept from repair
foreach iterm $read_clock_pins {
  set gate [[[$iterm getNet] getFirstOutput] getInst]
  set box  [$gate getBBox]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name read_clock -net_name read_clock]
  set_dont_touch $buffer
}
utl::info FLW 48 "[llength $read_clock_pins] read-port clock pins on buffers of their own."

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------
# Every spare flop must hang on a leaf of its clock, so that a later change
# can use it without touching the tree.
set on_root 0
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  incr spare_count
  set net [[$inst findITerm CLK] getNet]
  if {[llength [$net getBTerms]] > 0} {
    incr on_root
    utl::warn FLW 43 "Spare flop [$inst getName] hangs on the clock port net [$net getName]."
  }
}
utl::info FLW 44 "$spare_count spare flops, $on_root of them off the tree."

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------
# The tree step moves a clock gate to its registers, up to 600 um from the
# scan_en leaf that placement gave it, whose wire then breaks the slew limit
# at the slow corner. Each gate's test enable moves to the nearest leaf of
# the same polarity.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend leaf_drivers $inst
  }
}
set moved 0
foreach gate [$block getInsts] {
  if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [$gate findITerm SCE]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match scan_en_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set x [[$gate getBBox] xCenter]
  set y [[$gate getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf $leaf_drivers {
    if {[$leaf getMaster] ne $master} {
      continue
    }
    set distance [expr {abs([[$leaf getBBox] xCenter] - $x) + abs([[$leaf getBBox] yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne "" && $best ne [$driver getInst]} {
    $enable disconnect
    $enable connect [[$best findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
    incr moved
  }
}
utl::info FLW 49 "$moved clock gate test enables moved to their nearest scan_en leaf."

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# SDC_FILE is unset in this stage, so the flow's constraints, with their
# stall margin, come from VRU_SDC. The port delays then follow the mean
# arrival of the built tree.
set ::clock_tree_built 1
source $::env(VRU_SDC)
estimate_parasitics -placement

report_stage 4_cts_before_repair

# ------------------------------------------------------------------------------
# Respin (a) gates
# ------------------------------------------------------------------------------
# The respin (a) script moves each armed flag of the stall gate off the cell
# that ANDs it with that core's I/O input. Repair may rebuild such a cell
# into other gates, so each one is kept from repair from here on.
proc input_port_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && $inversions % 2 == 0} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc io_and_gates {flop port} {
  set inst [[ord::get_db_block] findInst $flop]
  if {$inst eq "NULL"} {
    utl::error FLW 52 "No flop $flop."
  }
  set gates {}
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set net   [lindex $nets 0]
    set nets  [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} {
        continue
      }
      set inst [$load getInst]
      set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {$iterm ne $load && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [input_port_behind [$iterm getNet]] eq $port} {
          lappend gates $inst
        }
      }
    }
  }
  return $gates
}

foreach flag {store_armed pin_store_armed} {
  foreach k {0 1 2} {
    set flop  [format {u_stall_control.%s\[%d\]$_DFF_PP0_} $flag $k]
    set gates [io_and_gates $flop ret${k}_io]
    if {[llength $gates] == 0} {
      utl::error FLW 50 "No cell ANDs the output of $flop with ret${k}_io."
    }
    foreach inst $gates {
      set_dont_touch [sta::db_inst_to_sta $inst]
    }
  }
}
utl::info FLW 51 "Cells of the respin (a) flags kept from repair."

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every port that switches needs a buffer between it and any logic. Repair
# removes those of the scan inputs, which the functional constraints hold
# constant, and the scan outputs leave straight from their gates, so a port
# whose net meets anything but buffers gets one here, beside the pin and kept
# from later repair. Clock ports are left to the tree.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta [$iterm getInst]]]
    if {![get_property $cell is_buffer]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set pin_box  [$bterm getBBox]
  set buffer_x [expr {min(max([$pin_box xCenter], [$core xMin] + $halo), [$core xMax] - $halo)}]
  set buffer_y [expr {min(max([$pin_box yCenter], [$core yMin] + $halo), [$core yMax] - $halo)}]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [sta::db_net_to_sta $net] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  incr port_buffers
  utl::info FLW 46 "Port [$bterm getName] buffered."
}
utl::info FLW 47 "$port_buffers ports buffered."

# ------------------------------------------------------------------------------
# Shift mode hold
# ------------------------------------------------------------------------------
# The functional constraints hold the scan inputs and enable constant, so the
# paths from the scan inputs into the first flop of each chain are timed in
# shift mode alone. Hold is repaired once under the shift constraints, and
# the flow's constraints are then read again. This repair cannot see
# functional setup, so it aims at a small margin of its own and leaves alone
# the ends that the functional repair kept short of the full one.
unset_case_analysis [get_ports {scan_in[*] scan_en test_mode}]
source $::env(VRU_SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -match_cell_footprint
source $::env(VRU_SDC)
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
write_def $::env(RESULTS_DIR)/4_cts.def
