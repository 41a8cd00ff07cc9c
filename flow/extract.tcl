# radar_detector parasitic extraction of a routed database, in a session of its own
#
# Reads EXTRACT_INPUT and writes EXTRACT_SPEF. The ECO reads the SPEF rather than extracting in
# its own session, because a detailed route after an in-session extraction found millions of
# markers on wires that had not changed, and the database is not written back here.

source flow/platform.tcl
read_db $::env(EXTRACT_INPUT)
set_parasitics
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
