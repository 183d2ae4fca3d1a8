source flow/scripts/load.tcl
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the supply pins of the partition.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) \
    -offset [expr {$::env(TM1_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(FLOW_SRAMS) -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) \
    -offset [expr {$::env(M5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# REPORT
set report [open $::env(FLOW_REPORT) w]
foreach net {VDD VSS} {
    set wires 0
    foreach swire [[$block findNet $net] getSWires] {
        incr wires [llength [$swire getWires]]
    }
    puts $report "$net special wires and vias $wires"
}
close $report
puts [exec cat $::env(FLOW_REPORT)]

write_db $::env(FLOW_OUT)
