# ==============================================================================
# spare_cells.tcl : spare cell queries and pin edits for the ECOs
# ==============================================================================

set ::eco_taken   {}
set ::eco_touched [dict create]
set ::eco_used    {}

set spare_outputs {nand Y nor Y inv Y mux X buf X flop Q}

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    utl::error ECO 1 "No instance $name in the database."
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    utl::error ECO 2 "No net $name in the database."
  }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    utl::error ECO 3 "$inst_name/$pin is not connected."
  }
  return $net
}

# A joined net must still have the driver that the patch was derived from
proc driven_net {name master_pattern} {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[string match $master_pattern [$master getName]]} {
        return $net
      }
      utl::error ECO 4 "Net $name is driven by [$master getName], not $master_pattern."
    }
  }
  utl::error ECO 5 "Net $name has no driver."
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error ECO 7 "Net [$net getName] has no driver."
}

# The same signal ahead of the buffers that repair put on it
proc unbuffered {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [driver_of $net]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error ECO 9 "No driver found ahead of the buffers on [$net getName]."
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port at the root of a clock pin, through the tree's buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {A CLK} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL" && $candidate ne ""} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Spare selection
# ------------------------------------------------------------------------------
# A spare is free while every input is still on its cluster's tie net.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Nearest free spare of a kind to the centre of the anchor instances,
# by Manhattan distance. A flop must hang on the given clock's tree.
proc take_spare {kind anchors {clock ""}} {
  set x 0
  set y 0
  foreach name $anchors {
    lassign [centre [find_inst $name]] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $anchors]}]
  set y [expr {$y / [llength $anchors]}]

  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_$kind\$" $name] || [lsearch -exact $::eco_taken $name] >= 0} {
      continue
    }
    if {![spare_is_free $inst]} {
      continue
    }
    if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 6 "No free $kind spare left."
  }
  lappend ::eco_taken [$best getName]
  return $best
}

# Name of the spare that drives a net, as the anchor of its neighbours
proc spare_of {net} {
  return [[driver_of $net] getName]
}

# ------------------------------------------------------------------------------
# Pin edits
# ------------------------------------------------------------------------------
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched [$net getName] $net
  }
}

# A cell kept by dont_touch refuses pin edits, so the flag is lifted for the
# edit and put back after it.
proc move_pin {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

# Takes the nearest free spare of a kind, drives a new net of the given name
# from it and moves the listed inputs off the tie net. Inputs left out stay
# tied low.
proc spare_gate {kind anchors output inputs {change ""} {clock ""}} {
  set inst  [take_spare $kind $anchors $clock]
  set block [ord::get_db_block]

  foreach {pin net} $inputs {
    move_pin $inst $pin $net
  }
  set net [$block findNet $output]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $output]
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm [dict get $::spare_outputs $kind]] connect $net
  $inst setDoNotTouch $kept
  touch $net

  lassign [centre $inst] x y
  set dbu [$block getDbUnitsPerMicron]
  lappend ::eco_used [list [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] $change $output]
  utl::info ECO 10 [format "%-18s %-26s (%8.2f, %8.2f) drives %s" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $output]
  return $net
}

# Moves a pin of an existing cell to a new net: the cut at a changed point
proc cut_pin {inst_name pin net} {
  move_pin [find_inst $inst_name] $pin $net
}

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------
proc write_spare_table {file} {
  set handle [open $file w]
  puts $handle "instance,master,x_um,y_um,change,drives"
  foreach row $::eco_used {
    puts $handle [join $row ,]
  }
  close $handle
}

proc destroy_touched_wires {} {
  set count 0
  dict for {name net} $::eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  utl::info ECO 11 "$count nets touched, their wires removed for rerouting."
  return [dict keys $::eco_touched]
}

# Every cell with its master and place, to hold the layout below met1
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $places]
}
