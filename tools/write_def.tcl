# ==============================================================================
# write_def.tcl : laypnr database to DEF for signoff and OpenROAD
# ==============================================================================
# ODB_FILE=IN.odb DEF_FILE=OUT.def laypnr -exit -no_init tools/write_def.tcl

read_db   $::env(ODB_FILE)
write_def $::env(DEF_FILE)
