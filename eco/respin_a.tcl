# ==============================================================================
# respin_a.tcl : I/O store held until earlier records agree
# ==============================================================================
# ECO_DB=IN.odb ECO_OUT=DIR, run by the router on the base's final database
#
# Every net is taken from a register or port pin and checked against its
# driver, so that the script refuses a base whose stall control differs.
#
# In the synthesized patched RTL the cones of the stall outputs and of the
# accept copy differ from the base by one term for each core,
# retK_valid & retK_io & (not_empty[k] | pending). It has the shape of the
# stall gate's own store term retK_valid & retK_io & store_armed[k], and the
# stall is monotone in store_armed, so each copy of the stall gate reads
# store_armed[k] | not_empty[k] | pending in place of its armed flag. The
# retire inputs keep their paths, and only flop outputs gain gates. Each
# armed flag drives one gate of the stall cone besides the scan input of the
# next flop in its chain, which keeps the flag.
#
#   Output              Spare  Function
#   guard_n[k]          NOR2   ~(not_empty[k] | pending)
#   guard[k]            INV    ~guard_n[k]
#   accept_armed[k]     MUX2   store_armed[k] ? store_armed[k] : guard[k]
#   pin_armed[k]        MUX2   pin_store_armed[k] ? pin_store_armed[k] : guard[k]
#
# 12 gates for the three cores, no flop. A MUX2 whose select also drives its
# A1 input is an OR2.

source [file join [file dirname [info script]] spare_cells.tcl]

set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_DB)

# ------------------------------------------------------------------------------
# Routing settings of the flow
# ------------------------------------------------------------------------------
set_routing_layers -signal met1-met5 -clock met3-met5
foreach layer {met1 met2 met3 met4 met5} adjustment {0.30 0.25 0.10 0.10 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Flags of the stall gate
# ------------------------------------------------------------------------------
proc flag {name k} {
  return [format {u_stall_control.%s\[%d\]} $name $k]
}

# The one stall cone pin on an armed flag, apart from scan data. The same
# cell must take core k's retK_io on another input, because the guard only
# stands in for the armed flag where that flag is ANDed with the I/O input.
# Repair may put buffers or inverter pairs between the flop and that cell.
# The chain is kept to drive its long wire, so the pin returned is its first
# input, on the flag's own net, and each stage must drive the next alone.
# A pin counts as scan data where it is a scan input, or a buffer whose
# output reaches scan inputs alone, as hold repair on a shift path leaves.
proc scan_data {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_data $load]} {
      return 0
    }
  }
  return 1
}

proc cone_pin {register k} {
  set loads {}
  foreach iterm [[register_net $register] getITerms] {
    if {[$iterm isInputSignal] && ![scan_data $iterm]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    utl::error ECO 20 "$register drives [llength $loads] pins besides scan data, 1 expected."
  }
  set first [lindex $loads 0]
  set load  $first

  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set stage [$load getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$stage getMaster] getName] -> kind]} {
      break
    }
    if {$kind in {inv clkinv bufinv}} {
      set inverted [expr {!$inverted}]
    }
    set output [[$stage findITerm [expr {$kind in {inv clkinv bufinv} ? "Y" : "X"}]] getNet]
    set next {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1 || [llength [$output getBTerms]] > 0} {
      utl::error ECO 29 "[$stage getName] between $register and the stall cone drives\
        [expr {[llength $next] + [llength [$output getBTerms]]}] pins, 1 expected."
    }
    set load [lindex $next 0]
  }
  if {$inverted} {
    utl::error ECO 30 "$register reaches [[$load getInst] getName] through an odd number of inverters."
  }
  set cell [$load getInst]

  port_net ret${k}_io
  set partners {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$iterm ne $load && [$iterm isInputSignal] && $net ne "NULL" && $net ne ""} {
      if {[port_behind $net] eq "ret${k}_io"} {
        lappend partners [[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $partners] != 1} {
    utl::error ECO 26 "[$cell getName] takes $register on [[$load getMTerm] getName] and\
      ret${k}_io on [llength $partners] pins, 1 expected."
  }
  return $first
}

set pending [register_net u_voter.pending]

# ------------------------------------------------------------------------------
# Guard and accept copy
# ------------------------------------------------------------------------------
# Each guard and the accept copy's OR share the cluster nearest the flags,
# so that pending only reaches nearby pins.
set guards {}
foreach k {0 1 2} {
  set flop      [[register [flag not_empty $k]] getName]
  set not_empty [register_net [flag not_empty $k]]
  set guard_n [spare_gate nor [list $flop] eco_a_guard_n$k [list A $not_empty B $pending] a]
  set cluster [spare_of $guard_n]
  set guard [spare_gate inv [list $cluster] eco_a_guard$k [list A $guard_n] a]
  lappend guards $guard

  set register [flag store_armed $k]
  set armed    [register_net $register]
  set load     [cone_pin $register $k]
  if {[reaches_port [$load getInst] ret*_stall]} {
    utl::error ECO 27 "$register reaches a stall port, so it is not the accept copy's flag."
  }
  set term [spare_gate mux [list $cluster] eco_a_accept_armed$k \
    [list S $armed A0 $guard A1 $armed] a]
  cut_pin [[$load getInst] getName] [[$load getMTerm] getName] $term
}

# ------------------------------------------------------------------------------
# Pin copy
# ------------------------------------------------------------------------------
foreach k {0 1 2} {
  set register [flag pin_store_armed $k]
  set armed    [register_net $register]
  set load     [cone_pin $register $k]
  set gate     [[$load getInst] getName]
  foreach port {ret0_stall ret1_stall ret2_stall} {
    if {![reaches_port [$load getInst] $port]} {
      utl::error ECO 28 "$register does not reach $port through logic."
    }
  }
  set term [spare_gate mux [list $gate] eco_a_pin_armed$k \
    [list S $armed A0 [lindex $guards $k] A1 $armed] a]
  cut_pin $gate [[$load getMTerm] getName] $term
}

write_spare_table $out/spares_a.csv

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# Antennas are cured with metal bridges only, because the router's default
# cure may add diodes, which a metal-only change cannot take.
set cells [cell_places]
destroy_touched_wires
global_route -end_incremental
detailed_route -bridge_antennas -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $out/route_drc_a.rpt -verbose 1
check_antennas -report_file $out/antennas_a.rpt
if {[cell_places] ne $cells} {
  utl::error ECO 12 "Routing added, removed or moved cells."
}

write_db  $out/vru.odb
write_def $out/vru.def
