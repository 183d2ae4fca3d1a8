source flow/scripts/drt.tcl
source flow/scripts/antennas.tcl
write_db $::env(FLOW_OUT)
