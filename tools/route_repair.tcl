# ==============================================================================
# route_repair.tcl : repair on extracted wires after detailed routing
# ==============================================================================

# The detailed routes load some nets more than their global routes promised,
# most of all in the crowded column along the middle macro row's west edge,
# and move the clock leaf arrivals a little. A few nets then end over their
# slew or capacitance limit and a few port paths short of hold. laypnr
# repairs them on extracted wires and routes and extracts again after each
# round: limits and setup on the slow rules, then hold on the fast ones.
#
# Every net is extracted exactly, because the selective extraction read a
# net of that column 12% low and left it over its capacitance limit.
# Sign-off's extraction reads the slew of a few long detoured nets up to a
# tenth above laypnr's, so the limits are repaired with that margin.
#
# The sequencer's gated control clock reaches its registers about 1.7 ns
# after the main tree's leaves, which leaves its paths into the shadow
# clock-gate enables short, so setup is repaired to 0.5 ns of slack.
#
# The functional constraints hold scan_en and scan_in at 0, and the timer
# then gives the scan-enable tree and the scan input nets no slew. Their
# case analysis is lifted for this pass, so that their routed slew is
# repaired to the same limit as every other net's.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_routed_timing -skip_hold -setup_margin 0.5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES_SLOW) -exact] \
  -design_args [list -slew_margin 10 -cap_margin 10]
set_case_analysis 0 [get_ports {scan_en scan_in[*]}]

repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES_FAST)]

source [file join [file dirname [info script]] antenna_reroute.tcl]

source [file join [file dirname [info script]] .. flow route.tcl]
