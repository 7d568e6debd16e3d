# ==============================================================================
# scan_spare_used.sed : spare flop put to use and taken off its chain
# ==============================================================================
# The flop drives its cluster's inverter, and its scan pins are tied low.
/ spare_0_flop (/,/;/ s/\.Q([^)]*)/.Q(spare_0_used)/
/ spare_0_flop (/,/;/ s/\.SCD([^)]*)/.SCD(spare_0_low)/
/ spare_0_flop (/,/;/ s/\.SCE([^)]*)/.SCE(spare_0_low)/
/ spare_0_inv (/,/;/ s/\.A(spare_0_low)/.A(spare_0_used)/
