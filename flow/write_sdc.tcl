source flow/common.tcl

# The project's constraints take the port delays against reference pins that they pick from the built
# tree, with procedures that a receiving timing tool does not have, so each mode is written out as plain
# SDC from the final database in a session of its own.
set ::clock_tree_built 1
read_db $::env(ODB_IN)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
