# Moves ret1_stall from the west edge to the north edge in a placed DEF.
# scripts/check_floorplan.tcl must fail on the result.
/^    - ret1_stall + NET/,/FIXED/ s/FIXED ( [0-9]* [0-9]* ) N/FIXED ( 100000 2439690 ) S/
