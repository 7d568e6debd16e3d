# ==============================================================================
# extract.tcl : netlist and corner parasitics of a revision
# ==============================================================================
# ECO_DB=IN.odb ECO_OUT=DIR, run by the router: writes DIR/vru.v,
# DIR/vru_ss.spef and DIR/vru_ff.spef

set out $::env(ECO_OUT)
read_db $::env(ECO_DB)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
# Taps, fill, decap and diodes carry no logic, as in the flow's netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/vru.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Maximum rules for the slow corner, minimum for the fast one, as in the flow
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.max.calibre
write_spef $out/vru_ss.spef
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.min.calibre
write_spef $out/vru_ff.spef
