# ==============================================================================
# layout_image.tcl : small PNG of a placed or routed DEF
# ==============================================================================
# Run as: openroad -no_init -exit scripts/layout_image.tcl, with LAYOUT_DEF and
# LAYOUT_PNG set and QT_QPA_PLATFORM=offscreen where there is no display.

set platform $::env(FLOW_HOME)/platforms/sky130hd
set macros   [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/macros"}]

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $macros/sky130_sram_*.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and blockages; no wires, grid, tracks or taps
save_image -width 1000 \
  -display_option {Nets/* false} \
  -display_option {Tracks/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_PNG)
