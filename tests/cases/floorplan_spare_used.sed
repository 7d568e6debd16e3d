# ==============================================================================
# floorplan_spare_used.sed : spare flop on a chain but off the scan_en tree
# ==============================================================================
# The flop's scan enable moves from its scan_en leaf to its cluster's tie.
s/ ( spare_0_flop SCE )//
s/( spare_0_flop D ) + USE SIGNAL ;/( spare_0_flop D ) ( spare_0_flop SCE ) + USE SIGNAL ;/
