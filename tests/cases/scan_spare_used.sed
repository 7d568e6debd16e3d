# ==============================================================================
# scan_spare_used.sed : spare flop put to use but left off the chains
# ==============================================================================
# The flop drives its cluster's inverter, while its scan pins stay tied.
/ spare_0_flop (/,/;/ s/\.SCE(spare_0_low)/.SCE(spare_0_low),\n    .Q(spare_0_used)/
/ spare_0_inv (/,/;/ s/\.A(spare_0_low)/.A(spare_0_used)/
