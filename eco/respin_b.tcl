# ==============================================================================
# respin_b.tcl : escalated-rollback flag from spare cells
# ==============================================================================
# ECO_DB=IN.odb ECO_OUT=DIR, run by the router on a routed database
#
# The gates come from the fan-in cones of the new and changed registers in
# the synthesized patched RTL, mapped onto spare types. FLAG is
# u_apb_regs.rollback_flag and REPORTED is u_apb_regs.flag_reported, each a
# spare scan flop on the clk tree with its scan pins left tied. rst_n is the
# core reset after its synchronizer and test bypass, taken ahead of the
# buffer tree that carries it to the reset pins, whose leaves come too late
# for a data input.
#
#   Output              Spare  Function
#   reported_next       NOR2   ~(event_far | report_live_n)
#   flag_next           MUX2   event_far ? rst_n : flag_kept
#   event_far           BUF    ev_rollback_start
#   report_live_n       NAND2  ~(rst_n & report_next)
#   report_next         MUX2   access ? report : REPORTED
#   report              INV    ~report_n
#   report_n            NAND2  ~(status_read & FLAG)
#   clear_n             NAND2  ~(REPORTED & read_complete)
#   flag_kept_n         NAND2  ~(FLAG & clear_n)
#   flag_kept           MUX2   flag_kept_n ? 0 : rst_n
#   status_far_n        INV    ~(address is STATUS)
#   status_write        NOR2   ~(held_write | status_far_n)
#   status_read         MUX2   access ? status_write : 0
#   read_data_next      MUX2   status_read ? FLAG : old held_rdata[8] D
#   done_next           MUX2   bridge_state[1] ? done_release : done
#   done_idle           NOR2   ~(done | apb_pready)
#   done_release        NOR2   ~(acknowledge_low | done_idle)
#
# 17 gates and 2 flops. The event flop and the address decode lie far from
# the APB registers, so each crosses through a BUF or INV half way. The old
# D logic of held_rdata[8] and done is left without a load.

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
# Joined nets of the base revision
# ------------------------------------------------------------------------------
# Flags are found by their registers. The access strobe and the STATUS
# address decode have no register of their own, so they are named as the
# base database holds them. Repair can move a function to another net, so
# each name is checked against its driver here, and the change as a whole
# is proved against the RTL.
set status_reg   {u_apb_regs.held_rdata\[8\]$_DFFE_PP_}
set done_reg     {u_apb_regs.done$_DFFE_PP0P_}
set event_reg    {u_voter.event_rollback_start$_DFF_PP0_}
set write_reg    {u_apb_regs.held_write$_DFFE_PP_}

set rst_n        [unbuffered [pin_net {u_apb_regs.acknowledge$_DFF_PP0_} RESET_B]]
set read_done    [find_net read_complete]
set event        [pin_net $event_reg Q]
set held_write   [pin_net $write_reg Q]
set access       [driven_net _10810_ *__inv_*]
set status_addr  [driven_net _10797_ *__inv_*]
set read_data    [pin_net $status_reg D]
set done         [pin_net $done_reg Q]
set pready       [pin_net {u_apb_regs.apb_pready$_DFF_PP0_} Q]
set ack_low      [pin_net {u_apb_regs.u_acknowledge_sync.q$_DFF_PP0_} Q]
set release      [pin_net {u_apb_regs.bridge_state\[1\]$_DFFE_PP1P_} Q]

set read_done_gate [[driver_of $read_done] getName]
set decode_gate    [[driver_of $status_addr] getName]

# ------------------------------------------------------------------------------
# Flops and new nets
# ------------------------------------------------------------------------------
# The nets are made first, so that each gate can be taken nearest the cell
# it feeds. The two flops' D inputs come first, with the event's two pins
# in one cluster. The completion pulse's driver is weak, so its NAND comes
# before the other gates that read the flag.
set flag     [spare_gate flop [list $read_done_gate] u_apb_regs.rollback_flag {} b clk]
set reported [spare_gate flop [list $write_reg] u_apb_regs.flag_reported {} b clk]
set flag_reg     [spare_of $flag]
set reported_reg [spare_of $reported]

foreach name {event_far report_n report report_next report_live_n clear_n flag_kept_n flag_kept
              status_far_n status_write status_read done_idle done_release} {
  set $name [new_net eco_b_$name]
}

# ------------------------------------------------------------------------------
# Report flop and flag
# ------------------------------------------------------------------------------
set reported_next [spare_gate nor [list $reported_reg] eco_b_reported_next \
  [list A $event_far B $report_live_n] b]
move_pin [driver_of $reported] D $reported_next
set flag_next [spare_gate mux [list $reported_reg $flag_reg] eco_b_flag_next \
  [list S $event_far A0 $flag_kept A1 $rst_n] b]
move_pin [driver_of $flag] D $flag_next
spare_gate buf [list $event_reg [spare_of $flag_next]] eco_b_event_far [list A $event] b

spare_gate nand [list $read_done_gate] eco_b_clear_n [list A $reported B $read_done] b
spare_gate nand [list $reported_reg] eco_b_report_live_n [list A $rst_n B $report_next] b
spare_gate mux  [list $reported_reg] eco_b_report_next [list S $access A0 $reported A1 $report] b
spare_gate inv  [list [spare_of $report_next]] eco_b_report [list A $report_n] b
spare_gate nand [list [spare_of $report_next]] eco_b_report_n [list A $status_read B $flag] b

spare_gate mux  [list $flag_reg] eco_b_flag_kept [list S $flag_kept_n A0 $rst_n] b
spare_gate nand [list $flag_reg] eco_b_flag_kept_n [list A $flag B $clear_n] b

# ------------------------------------------------------------------------------
# STATUS read
# ------------------------------------------------------------------------------
# The address decode may lie far from the APB registers, so an inverter half
# way carries it across.
spare_gate inv [list $decode_gate $write_reg] eco_b_status_far_n [list A $status_addr] b
spare_gate nor [list $write_reg] eco_b_status_write [list A $held_write B $status_far_n] b
spare_gate mux [list $status_reg $reported_reg] eco_b_status_read [list S $access A1 $status_write] b

set read_data_next [spare_gate mux [list $status_reg] eco_b_read_data_next \
  [list S $status_read A0 $read_data A1 $flag] b]
cut_pin $status_reg D $read_data_next

# ------------------------------------------------------------------------------
# Completion set at the APB acceptance
# ------------------------------------------------------------------------------
set done_next [spare_gate mux [list $done_reg] eco_b_done_next \
  [list S $release A0 $done A1 $done_release] b]
cut_pin $done_reg D $done_next
spare_gate nor [list $done_reg] eco_b_done_idle [list A $done B $pready] b
spare_gate nor [list [spare_of $done_idle] [spare_of $done_next]] eco_b_done_release \
  [list A $ack_low B $done_idle] b

write_spare_table $out/spares_b.csv

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# Antennas are cured with metal bridges only, because the router's default
# cure may add diodes, which a metal-only change cannot take.
set cells [cell_places]
destroy_touched_wires
global_route -end_incremental
detailed_route -bridge_antennas -bottom_routing_layer met1 -top_routing_layer met5 \
  -output_drc $out/route_drc_b.rpt -verbose 1
check_antennas -report_file $out/antennas_b.rpt
if {[cell_places] ne $cells} {
  utl::error ECO 12 "Routing added, removed or moved cells."
}

write_db  $out/vru.odb
write_def $out/vru.def
