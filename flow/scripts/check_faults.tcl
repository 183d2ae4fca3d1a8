read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# SRAM FAULT
# One SRAM moves one database unit off the grid and onto its neighbour.
if {$::env(FAULT) eq "macro"} {
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams $inst
        }
    }
    lassign [[lindex $srams 0] getOrigin] x y
    [lindex $srams 1] setPlacementStatus PLACED
    [lindex $srams 1] setOrigin [expr {$x + 1}] $y
}

# SUPPLY FAULT
# The VDD rule is dropped, as if cells had been added after the grid without
# it, and one cell loses its VDD pin.
if {$::env(FAULT) eq "supply"} {
    foreach rule [$block getGlobalConnects] {
        if {[[$rule getNet] getName] eq "VDD"} {
            odb::dbGlobalConnect_destroy $rule
        }
    }
    foreach inst [$block getInsts] {
        if {[set iterm [$inst findITerm VDD]] ne "NULL"} {
            $iterm disconnect
            break
        }
    }
}

write_db $::env(FLOW_OUT)
