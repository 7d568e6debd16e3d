# ==============================================================================
# def_to_verilog.tcl : netlist of a placed or routed DEF
# ==============================================================================
# NETLIST_DEF=IN.def NETLIST_OUT=OUT.v openroad -no_init -exit scripts/def_to_verilog.tcl

set platform $::env(FLOW_HOME)/platforms/sky130hd
set macros   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $macros/sky130_sram_*_1rw1r_32x*_8.lef] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

write_verilog $::env(NETLIST_OUT)
