# ==============================================================================
# respin_c.tcl : dropped record kept on a lagging majority core
# ==============================================================================
# ECO_DB=IN.odb ECO_OUT=DIR, run by the router on a routed database
#
# In the synthesized patched RTL the change is one compare of the low two
# count bits of core b, the majority core after core a in rotation, with
# core a's, registered as b_count_differs for the undo and once more as one
# may_drop flag for each core's drop. Where they are set, core b's head and count
# decrement reads a drop of 0 and core b's port takes no undo.
# Each decrement of the base reads drop_last or its inverter at a few pins,
# and the undo reaches each port through one AND of undo_newest with the
# port's minority decode, so the edit moves those pins to gated copies.
#
#   Output              Spare  Function
#   drop_n[k]           NAND2  ~(drop_last & may_drop[k])
#   drop[k]             INV    ~drop_n[k]
#   may_drop[k]         flop   may_drop_next[k], on the clk tree
#   undo_b              MUX2   b_count_differs ? 0 : undo_newest
#   undo_far            BUF    undo_b, beside the port gates
#   undo[k]             MUX2   core k is b ? undo_far : undo_newest
#   equal[0]            MUX2   a_count[0] ? b_count[0] : b_count_n[0]
#   equal[1]            MUX2   a_count_n[1] ? b_count_n[1] : b_count[1]
#   b_count[i]          MUX2   core_a is 2 ? count[0][i] : b_pair[i]
#   b_pair[i]           MUX2   core_a is 1 ? count[2][i] : count[1][i]
#   b_count_n[i]        INV    ~b_count[i]
#   differs_now         NAND2  ~(equal[0] & equal[1])
#   b_count_differs     flop   differs_now, on the clk tree
#   may_drop_next[k]    NAND2  ~(core k is b & b_count_differs)
#
# 23 gates and 4 flops. Core b is core 0 for core_a 2, core 2 for core_a 1 and
# core 1 otherwise, as in the RTL, so each decode already stands in the base
# netlist. a_count and the core_a decodes have no register of their own and
# are named as the base database holds them, each checked against its
# driver. The compare and the ports take each decode from one of its large
# repair buffers, since the gates that first form the decodes cannot drive
# long added wires. The flops' scan pins are left tied here and joined to
# the chains by respin_scan.tcl.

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
# Spares kept for respin (a)
# ------------------------------------------------------------------------------
# Respin (a) comes after this change in the stepping and sits on the stall
# path, so the spares that it takes are kept free here, found as (a) finds
# them: for each core the NOR2 nearest its not_empty flag with the INV and
# MUX2 nearest that NOR2, and then the MUX2 nearest the gate that its pin
# copy's armed flag drives.
foreach k {0 1 2} {
  set guard [take_spare nor [list [format {u_stall_control.not_empty\[%d\]$_DFF_PP0_} $k]]]
  take_spare inv [list [$guard getName]]
  take_spare mux [list [$guard getName]]
}
foreach k {0 1 2} {
  set armed [pin_net [format {u_stall_control.pin_store_armed\[%d\]$_DFF_PP0_} $k] Q]
  foreach iterm [$armed getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      take_spare mux [list [[$iterm getInst] getName]]
    }
  }
}
set reserved_for_a $::eco_taken

# ------------------------------------------------------------------------------
# Joined nets of the base revision
# ------------------------------------------------------------------------------
proc count_flop {k i} {
  return [format {u_stall_control.count\[%d\]$_DFFE_PP0P_} [expr {$k * 9 + $i}]]
}

set drop_reg   {u_sequencer.drop_last$_DFFE_PP0P_}
set drop       [pin_net $drop_reg Q]
set drop_n     [driven_net _01246_ *__inv_*]
set drop_far   [driven_net net2819 *__inv_*]
set undo       [driven_net net6680 *__buf_*]
set a_count0   [driven_net _01251_ *__o21ai_*]
set a_count1_n [driven_net _01257_ *__a21oi_*]
set core_a_is1 [driven_net net5569 *__inv_16]
set core_a_is2 [driven_net net5557 *__buf_8]
set core_a_is0 [driven_net net3000 *__inv_12]

# The pins of each core's head and count decrement, on drop_last, on its
# inverter or on the far inverter that also feeds the CRC loads
set drop_pins {
  0 {_29392_ A2 _29393_ A2}
  1 {_29382_ B _29428_ A2 _29429_ A2}
  2 {_22051_ A}
}
set drop_n_pins {
  0 {_25135_ A _25136_ B _29360_ A}
  1 {_25342_ A _25343_ B _29419_ A1}
  2 {_25460_ A _25461_ B _19077_ A}
}
set undo_gates {0 _18877_ 1 _19376_ 2 _20659_}
set core_b_decode [list 0 $core_a_is2 1 $core_a_is0 2 $core_a_is1]

proc expect_net {inst pin net} {
  set found [pin_net $inst $pin]
  if {$found ne $net} {
    utl::error ECO 30 "$inst/$pin is on [$found getName], not [$net getName]."
  }
}

foreach {k pins} $drop_pins {
  foreach {inst pin} $pins {
    if {$k == 2} {
      expect_net $inst $pin $drop_far
    } else {
      expect_net $inst $pin $drop
    }
  }
}
foreach {k pins} $drop_n_pins {
  foreach {inst pin} $pins {
    expect_net $inst $pin $drop_n
  }
}
foreach {k gate} $undo_gates {
  expect_net $gate B $undo
}

# ------------------------------------------------------------------------------
# Drop of each core's newest record
# ------------------------------------------------------------------------------
# The drop gates are taken first, beside the decrements, because they sit on
# the decrements' paths and the spares there are few. Each core's may_drop
# flag is a flop beside its gate, so that the drop path starts at a
# register as it did in the base.
set may_drop {}
set drop_gates {}
foreach {k pins} $drop_pins {
  set anchors {}
  foreach {inst pin} [concat $pins [dict get $drop_n_pins $k]] {
    lappend anchors $inst
  }
  set flag [new_net eco_c_may_drop$k]
  lappend may_drop $flag
  set core_drop_n [spare_gate nand $anchors eco_c_drop_n$k [list A $drop B $flag] c]
  set core_drop [spare_gate inv [concat [list [spare_of $core_drop_n]] $anchors] eco_c_drop$k \
    [list A $core_drop_n] c]
  lappend drop_gates [spare_of $core_drop_n]
  foreach {inst pin} $pins {
    cut_pin $inst $pin $core_drop
  }
  foreach {inst pin} [dict get $drop_n_pins $k] {
    cut_pin $inst $pin $core_drop_n
  }
}

set differs_now [new_net eco_c_differs_now]
set next_flags {}
foreach k {0 1 2} {
  set next [new_net eco_c_may_drop_next$k]
  lappend next_flags $next
  spare_gate flop [list [lindex $drop_gates $k]] [[lindex $may_drop $k] getName] [list D $next] c clk
}

# ------------------------------------------------------------------------------
# Undo of R on each port
# ------------------------------------------------------------------------------
# The gated undo is formed beside the undo flag's register, next to the
# compare's register, and crosses to the port gates through one buffer,
# which fans out to the gate of each port there.
set undo_q [pin_net {u_sequencer.undo_newest$_DFF_PP0_} Q]
set differs [new_net u_sequencer.b_count_differs]
set undo_b [spare_gate mux [list [spare_of $undo_q]] eco_c_undo_b [list S $differs A0 $undo_q] c]
spare_gate flop [list [spare_of $undo_b]] [$differs getName] [list D $differs_now] c clk
set port_gates [dict values $undo_gates]
set undo_far [spare_gate buf [concat $port_gates [list [spare_of $undo_b]]] eco_c_undo_far \
  [list A $undo_b] c]

foreach {k gate} $undo_gates {
  set port_undo [spare_gate mux [list $gate] eco_c_undo$k \
    [list S [dict get $core_b_decode $k] A0 $undo A1 $undo_far] c]
  cut_pin $gate B $port_undo
}

# ------------------------------------------------------------------------------
# Count of core b against core a's
# ------------------------------------------------------------------------------
# Every gate of the compare is taken nearest the drivers of a_count, which
# lie among the count registers, so that the compare stays in one group
# and each input crosses to it once.
set centre [list [spare_of $a_count0] [spare_of $a_count1_n]]

set count_bits {}
set pair_bits {}
foreach i {0 1} {
  lappend count_bits [new_net eco_c_b_count$i]
  lappend pair_bits [new_net eco_c_b_pair$i]
}
set equal0 [spare_gate mux $centre eco_c_equal0 [list S $a_count0 A1 [lindex $count_bits 0]] c]
set equal1 [spare_gate mux $centre eco_c_equal1 [list S $a_count1_n A0 [lindex $count_bits 1]] c]

foreach i {0 1} {
  spare_gate mux $centre [[lindex $count_bits $i] getName] \
    [list S $core_a_is2 A0 [lindex $pair_bits $i] A1 [pin_net [count_flop 0 $i] Q]] c
}
foreach i {0 1} {
  spare_gate mux $centre [[lindex $pair_bits $i] getName] \
    [list S $core_a_is1 A0 [pin_net [count_flop 1 $i] Q] A1 [pin_net [count_flop 2 $i] Q]] c
}
foreach i {0 1} mux [list $equal0 $equal1] pin {A0 A1} {
  set bit_n [spare_gate inv [list [spare_of $mux]] eco_c_b_count_n$i [list A [lindex $count_bits $i]] c]
  move_pin [driver_of $mux] $pin $bit_n
}

spare_gate nand [list [spare_of $equal0] [spare_of $equal1]] [$differs_now getName] \
  [list A $equal0 B $equal1] c

# ------------------------------------------------------------------------------
# Next state of each may_drop flag
# ------------------------------------------------------------------------------
# Taken beside b_count_differs, so that each flag's register drives short
# wires only.
foreach k {0 1 2} {
  spare_gate nand [list [spare_of $differs]] [[lindex $next_flags $k] getName] \
    [list A [dict get $core_b_decode $k] B $differs] c
}

write_spare_table $out/spares_c.csv
utl::info ECO 31 "Spares kept for respin (a): [lsort $reserved_for_a]"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# Antennas are cured with metal bridges only, because the router's default
# cure may add diodes, which a metal-only change cannot take.
set cells [cell_places]
destroy_touched_wires
global_route -end_incremental
detailed_route -bridge_antennas -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $out/route_drc_c.rpt -verbose 1
check_antennas -report_file $out/antennas_c.rpt
if {[cell_places] ne $cells} {
  utl::error ECO 12 "Routing added, removed or moved cells."
}

write_db  $out/vru.odb
write_def $out/vru.def
