# ==============================================================================
# antenna_reroute.tcl : nets into macro pins routed again below met5
# ==============================================================================
# Sourced at the end of route_repair.tcl, on the repaired detailed routes.
#
# A macro input pin has a gate area of 0.06 um2 in the run-time LEF copy,
# so a single via4 on the pin's side of a net (0.64 um2) already gives a
# ratio of 10.67 against the limit of 6, and no rows beside the macro's
# outer edge leave room for a diode there. Timing repair after the tree can
# move such a pin's driver far across the macro, and its route then crosses
# the macro on met5 and drops onto the pin. repair_antennas reports such a
# net as one that leads into a block and leaves it (GRT-0243).
#
# Each net into a macro input pin that still breaks a rule here is routed
# again with met2 to met4 asked of set_net_routing, which the router keeps
# to as far as it can (on the derivative it laid the net on met1 to met3).
# Below met5 the route goes round the macro and meets the driver's output
# diffusion on every layer that reaches the pin, so no layer is formed on
# the pin's side alone. The check after it tells whether a rule still
# breaks. Where no net breaks a rule, nothing is routed again and the
# layout is unchanged.

set ::antenna_reroute_layers met2-met4
set block [ord::get_db_block]

set macro_nets {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend macro_nets [$net getName]
    }
  }
}
set macro_nets [lsort -unique $macro_nets]

proc antenna_nets {names} {
  set failing {}
  foreach name $names {
    if {[check_antennas -net $name] > 0} {
      lappend failing $name
    }
  }
  return $failing
}

set failing [antenna_nets $macro_nets]
utl::info FLW 60 "[llength $failing] of [llength $macro_nets] nets into macro input pins break an antenna rule after repair: $failing"

if {[llength $failing] > 0} {
  global_route -start_incremental
  foreach name $failing {
    set net [$block findNet $name]
    set_net_routing -layers $::antenna_reroute_layers $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[info exists ::all_args]} {
    detailed_route {*}$::all_args
  } else {
    detailed_route -droute_end_iter 64 -verbose 1
  }
  set left [antenna_nets $failing]
  if {[llength $left] > 0} {
    utl::warn FLW 61 "[llength $left] nets into macro input pins still break an antenna rule on $::antenna_reroute_layers: $left"
  } else {
    utl::info FLW 62 "[llength $failing] nets into macro input pins routed again with $::antenna_reroute_layers asked, with no antenna violation left."
  }
}
