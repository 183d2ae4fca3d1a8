source flow/scripts/top_load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5

# TIE CELLS
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets its own buffer at the pin, which also splits the
# long channel wires from the logic in the strip.
buffer_ports -inputs -outputs

# PARTITION SCAN ENABLE
# The partitions' scan_en pins get a buffer of their own at the port. On the
# leaves of the tree that repair builds for the top's four thousand registers
# they came in 0.3 to 0.6 ns late.
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] scan_en_partition_buffer]
set scan_enable_net [odb::dbNet_create $block scan_en_partitions]
[$scan_enable_buffer findITerm A] connect [$scan_enable_port getNet]
[$scan_enable_buffer findITerm X] connect $scan_enable_net
set scan_enable_pin [[lindex [$scan_enable_port getBPins] 0] getBBox]
$scan_enable_buffer setLocation [$scan_enable_pin xMax] [$scan_enable_pin yMin]
$scan_enable_buffer setPlacementStatus PLACED
foreach name {u_col0 u_col1 u_col2 u_col3} {
    set iterm [[$block findInst $name] findITerm scan_en]
    $iterm disconnect
    $iterm connect $scan_enable_net
}

# ELECTRICAL
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)

# LEGALIZATION
# Repair buffers land on the straight line of their net, across the partitions
# and the notch too, hundreds of rows from the nearest free site. Legalizing
# before timing repair lets that repair see where they really stand.
detailed_placement -max_displacement {1000 1000}
estimate_parasitics -placement

# SETUP
# Clocks are still ideal here, so hold waits for the tree.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100

# REBUFFER CHAINS
# repair_timing can string dozens of single buffers on a side path and then
# fail on it (forty sg13g2_buf_1 on one tracker path here, 4 ns lost). Runs of
# three or more of the smallest buffer go. Wires that they left too long get
# repeaters again from repair_design, and a second pass repairs timing without
# buffering. Runs of larger buffers are repeaters on long wires and stay.
source flow/scripts/top_rebuffer.tcl
repair_without_chains

global_connect
write_db $::env(TOP_OUT)
