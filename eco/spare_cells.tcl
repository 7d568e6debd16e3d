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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error ECO 7 "Net [$net getName] has no driver."
}

# ------------------------------------------------------------------------------
# Registers and ports
# ------------------------------------------------------------------------------
# Flops are found by register name whatever cell suffix synthesis gave them,
# and every net taken from a register or a port must have that pin as its
# only driver, so that a script written on one base refuses another base
# whose structure differs.
proc register {name} {
  if {![info exists ::eco_registers]} {
    set ::eco_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(.*)\$_S?DFF[A-Z0-9_]*$} [$inst getName] -> register_name]} {
        dict lappend ::eco_registers $register_name $inst
      }
    }
  }
  if {![dict exists $::eco_registers $name]} {
    utl::error ECO 21 "No flop of register $name in the database."
  }
  set flops [dict get $::eco_registers $name]
  if {[llength $flops] != 1} {
    utl::error ECO 22 "Register $name has [llength $flops] flops, 1 expected."
  }
  return [lindex $flops 0]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc check_driver {net expected} {
  set found [drivers $net]
  if {$found ne [list $expected]} {
    utl::error ECO 23 "Net [$net getName] is driven by {[join $found {, }]}, not by $expected alone."
  }
}

# Output net of a register, checked against the flop's own pin
proc register_net {name {pin Q}} {
  set inst  [register $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
    utl::error ECO 24 "Flop [$inst getName] of register $name has no output $pin."
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    utl::error ECO 3 "[$inst getName]/$pin is not connected."
  }
  check_driver $net "[$inst getName]/$pin"
  return $net
}

# Net of an input port, checked against the port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq "" || [$bterm getIoType] ne "INPUT"} {
    utl::error ECO 25 "No input port $name in the database."
  }
  set net [$bterm getNet]
  check_driver $net $name
  return $net
}

# Input port behind a net, through the input buffers, the hold and repair
# buffers and pairs of repair inverters only; empty when logic or an odd
# number of inverters lies between
proc port_behind {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && !$inverted} {
        return [$bterm getName]
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|bufinv)_[0-9]+$} \
        [[$inst getMaster] getName] -> kind]} {
      return ""
    }
    if {$kind in {inv clkinv bufinv}} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
  }
  return ""
}

# Whether an output port matching a pattern lies in the combinational
# fan-out of an instance; flops, clock gates and macros end the search
proc reaches_port {inst pattern {levels 24}} {
  set front [list $inst]
  set seen  [dict create [$inst getName] 1]
  for {set level 0} {$level < $levels && [llength $front] > 0} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || $net eq ""} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[string match $pattern [$bterm getName]]} {
            return 1
          }
        }
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$other getName]]} {
            continue
          }
          dict set seen [$other getName] 1
          set clock [$other findITerm CLK]
          if {[[$other getMaster] isBlock] || ($clock ne "NULL" && $clock ne "")} {
            continue
          }
          lappend next $other
        }
      }
    }
    set front $next
  }
  return 0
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
