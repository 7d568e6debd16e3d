# ==============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed DEF
# ==============================================================================
# openroad -no_init -exit scripts/check_placed.tcl, with CHECK_DEF set to a DEF,
# CHECK_SDC to the constraints and MACRO_VIEWS to the run-time macro views.
# Exits 1 on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin, and when any of them cannot be
# judged.

set failures 0

proc fail {item message} {
  global failures
  incr failures
  puts [format "FAIL  %-14s %s" $item $message]
}

proc pass {item message} {
  puts [format "pass  %-14s %s" $item $message]
}

foreach name {CHECK_DEF CHECK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL  input          $name names no readable file"
    exit 1
  }
}
set views [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/macros"}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob -nocomplain $views/*.lef] {
  read_lef $lef
}
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob -nocomplain $views/*.lib] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Every warning that the timer gives while it reads the file counts: an
# unmatched name is only a warning there.
set log_file [file join [file dirname $::env(CHECK_DEF)] check_placed_sdc.log]
sta::redirect_file_begin $log_file
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
sta::redirect_file_end
set log [open $log_file]
set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} [read $log]]
close $log
if {$read_error} {
  fail sdc_read "the constraints do not read: $message"
} elseif {[llength $warnings] > 0} {
  foreach line [lrange $warnings 0 9] {
    fail sdc_match $line
  }
} else {
  pass sdc_match "every constraint matches a design object"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
set report [file join [file dirname $::env(CHECK_DEF)] check_placed_setup.log]
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $report]
set text [read $handle]
close $handle
set lines [regexp -all -inline -line {^\s*\S.*$} $text]
set endpoints [llength [all_registers -edge_triggered -data_pins]]

# An endpoint that only a set_max_delay reaches (a reset port in shift mode)
# is listed by check_setup, but it is bounded: it counts when a path to it
# has a required time.
set findings {}
foreach line $lines {
  set word [string trim $line]
  if {[regexp {unconstrained endpoint} $word]} {
    continue
  }
  set pin [get_pins -quiet $word]
  if {$pin ne ""} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"} {
      puts [format "note  %-14s %s is bounded by a maximum delay" bounded $word]
      continue
    }
  }
  lappend findings $word
}
if {$endpoints == 0} {
  fail endpoints "no timing endpoint was found"
} elseif {[llength $findings] > 0} {
  foreach line [lrange $findings 0 9] {
    fail check_setup $line
  }
} else {
  pass endpoints "$endpoints register data pins, none unconstrained"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail macro "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macro "[$inst getName] lies outside the die"
  } elseif {[$inst getOrient] ni {R0 MX MY R180}} {
    fail macro "[$inst getName] is turned to [$inst getOrient]"
  }
}
if {$macros != 9} {
  fail macro "$macros macros, 9 expected"
}
set overlaps [catch {check_placement -verbose} message]
if {$overlaps} {
  fail placement "check_placement: $message"
} else {
  pass placement "$macros macros inside the die and unrotated, placement legal"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies == 0} {
  pass supply "every supply pin is on a supply net of its kind"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if {$failures > 0} {
  puts "CHECK PLACED FAIL: $failures items"
  exit 1
}
puts "CHECK PLACED PASS"
exit 0
