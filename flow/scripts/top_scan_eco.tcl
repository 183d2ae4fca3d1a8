# SCAN ECO ON THE ROUTED TOP
# A synchronizer's first stage may feed only its second stage. The stitch
# keeps one from ending a chain, but where a chain changes clock domain right
# after one, its Q also feeds the lockup latch (R30: sign-off's crossings
# check failed on u_bridge.u_response_fifo.g_pointer_sync[0]
# .u_write_to_read.stage1 before scan_lockup7_1, with the first stage of
# g_pointer_sync[2] before it in the chain). Such a first stage S trades
# places with the nearest register P before it in the chain that shares its
# clock and is not a first stage, over the registers M between them:
#   X -> P -> M... -> S -> latch   becomes   X -> S -> M... -> P -> latch
# by moving four scan inputs between the chain's nets (three where P is
# next to S). top_eco.tcl sources this file and calls scan_eco_moves before
# its repair, so that the nets whose pins change are routed again with the
# ECO's own.

proc first_stage {inst} {
    return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

# The register whose Q reaches a net, through any buffers on the way.
proc source_register {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "Q" && [$inst findITerm SCD] ne "NULL"} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# The clock port that a register's clock pin comes from, through the tree.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
            }
        }
        if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
            error "scan eco: the clock of [$inst getName] comes from no port"
        }
        set net [$input getNet]
    }
}

# Returns the number of first stages moved.
proc scan_eco_moves {} {
    set block [ord::get_db_block]
    set moves {}
    foreach latch [$block getInsts] {
        if {![string match scan_lockup*_* [$latch getName]] || [$latch findITerm GATE_N] eq "NULL"} continue
        set stage [source_register [[$latch findITerm D] getNet]]
        if {$stage eq "" || ![first_stage $stage]} continue
        set clock [clock_root $stage]
        set middle {}
        set previous [source_register [[$stage findITerm SCD] getNet]]
        while {$previous ne "" && [first_stage $previous] && [clock_root $previous] eq $clock} {
            set middle [linsert $middle 0 $previous]
            set previous [source_register [[$previous findITerm SCD] getNet]]
        }
        if {$previous eq "" || [first_stage $previous] || [clock_root $previous] ne $clock} {
            error "scan eco: no register of $clock to trade places with [$stage getName] before [$latch getName]"
        }
        lappend moves [list $latch $stage $previous $middle]
    }

    foreach move $moves {
        lassign $move latch stage previous middle
        set in_previous [[$previous findITerm SCD] getNet]
        set in_stage [[$stage findITerm SCD] getNet]
        set in_latch [[$latch findITerm D] getNet]
        set moved [list [$stage findITerm SCD] $in_previous [$latch findITerm D] \
            [[[lindex [concat $middle [list $stage]] 0] findITerm SCD] getNet]]
        if {[llength $middle]} {
            # S -> first M takes S's output, last M -> P takes the last M's.
            lappend moved [[lindex $middle 0] findITerm SCD] $in_latch [$previous findITerm SCD] $in_stage
        } else {
            lappend moved [$previous findITerm SCD] $in_latch
        }
        foreach {iterm net} $moved {
            $iterm disconnect
            $iterm connect $net
        }
        puts "scan eco: [$stage getName] now comes before [$previous getName], ahead of [$latch getName], [llength $middle] register(s) between"
    }
    puts "scan eco: [llength $moves] first stages moved off a lockup latch"
    return [llength $moves]
}
