source flow/common.tcl
read_db $::env(ODB_IN)
write_def $results/cts.def
write_db $::env(ODB_OUT)
