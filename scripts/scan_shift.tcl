foreach lib $::env(SCAN_LIBS) {
    read_liberty $lib
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
file mkdir $out

# NETLIST
# Liberty is read first so that bus pins of the macros and partitions are
# written as buses, to match the module ports of the partition netlist.
# Verilog takes instances, nets and ports from one name space, so an instance
# named like a net, or a net named like a port that it does not reach, would
# give a netlist that does not match the database. Either is a fault of the
# database and fails the check.
set clashes 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        puts "FAIL instance [$inst getName] is named like a net"
        incr clashes
    }
}
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        puts "FAIL net [$net getName] is named like a port that it does not reach"
        incr clashes
    }
}
if {$clashes > 0} {
    exit 1
}
write_verilog $out/[$block getName].v

# PARTITION CHAINS
# A partition chain takes the shift cycles and flops that its own run counted,
# from the chain file written for the partition.
set partition_cycles {}
if {[info exists ::env(SCAN_PARTITION)]} {
    set file [open $::env(SCAN_PARTITION)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "chain"} {
            dict set partition_cycles [lindex $line 1] [list [lindex $line 3] [lindex $line 5]]
        }
    }
    close $file
}

# CLOCK EDGES
# An element's clock is traced back through buffers, inverters and clock gates
# to a port, counting inversions.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc falling_edge {iterm} {
    set inverted 0
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "clock pin of [[$iterm getInst] getName] is open"
    }
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock of [[$iterm getInst] getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] comes from $master"
        }
    }
    return $inverted
}

# CHAIN TRACE
# Each chain is followed from its output port back to its input port. The
# elements are listed from scan_in to scan_out as {kind falling cycles flops}.
proc trace_chain {block chain} {
    global partition_cycles
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set elements {}
    set inverted 0
    while 1 {
        if {$net eq "NULL"} {
            error "chain $chain is open"
        }
        set ports [lsearch -all -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_in*]
        if {[llength $ports]} {
            if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_in\[$chain\]"} {
                error "chain $chain starts at [join $ports]"
            }
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "chain $chain has an undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            set elements [linsert $elements 0 [list flop [falling_edge [$inst findITerm CLK]] 1 1]]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_dllrq_* $master]} {
            set elements [linsert $elements 0 [list lockup 1 0 0]]
            set net [[$inst findITerm D] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> lane] && [dict exists $partition_cycles $lane]} {
            lassign [dict get $partition_cycles $lane] cycles count
            set elements [linsert $elements 0 [list partition [falling_edge [$inst findITerm clk]] $cycles $count]]
            set net [[$inst findITerm "scan_in\[$lane\]"] getNet]
        } else {
            error "chain $chain passes through [$inst getName] ($master)"
        }
    }
    return [list $elements $inverted]
}

# SHIFT CYCLES
# Rising edges fall on whole cycles and falling edges half a cycle later. Data
# enters while the clocks are low and leaves before a rising edge, so a lockup
# latch or a falling-edge flop that a rising one follows adds no cycle.
set file [open $out/chains.txt w]
set header [open $out/scan_chains.svh w]
puts $header "// Generated by scripts/scan_shift.tcl from [file tail $::env(SCAN_DB)]"
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
puts $header "localparam int CHAINS = $chains;"
puts $header "int length \[CHAINS\];"
puts $header "int flops \[CHAINS\];"
puts $header "int lockups \[CHAINS\];"
puts $header "bit inverted \[CHAINS\];"
puts $header "logic \[CHAINS-1:0\] scan_in;"
puts $header "wire \[CHAINS-1:0\] scan_out;"
puts $header "task chain_table;"
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[catch {trace_chain $block $chain} result]} {
        puts "FAIL chain $chain: $result"
        set failed 1
        continue
    }
    lassign $result elements inverted
    set time -0.5
    set flops 0
    set lockups 0
    set falling 0
    foreach element $elements {
        lassign $element kind edge cycles count
        set half [expr {$time - floor($time) == 0.5}]
        if {$kind eq "lockup"} {
            incr lockups
            set time [expr {$half ? $time : $time + 0.5}]
            continue
        }
        incr flops $count
        incr falling [expr {$edge && $kind eq "flop"}]
        set time [expr {$edge ? floor($time) + 0.5 + $half : floor($time) + 1}]
        set time [expr {$time + $cycles - 1}]
    }
    set cycles [expr {int(floor($time)) + 1}]
    puts $file "chain $chain length $cycles flops $flops lockups $lockups falling $falling inverted $inverted"
    puts $header "    length\[$chain\] = $cycles;"
    puts $header "    flops\[$chain\] = $flops;"
    puts $header "    lockups\[$chain\] = $lockups;"
    puts $header "    inverted\[$chain\] = $inverted;"
}
puts $header "endtask"

# DEVICE UNDER TEST
# Every clock runs from the bench clock, resets are released after the first
# cycles and the other inputs are held low.
set clocks {clk pclk tck}
set resets {rst_n presetn trst_n}
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)} $name -> base
    dict lappend buses $base [list $name [$bterm getIoType]]
}
set connections {}
foreach base [lsort [dict keys $buses]] {
    set io [lindex [dict get $buses $base] 0 1]
    if {$base eq "scan_in" || $base eq "scan_out"} {
        set value $base
    } elseif {$io ne "INPUT"} {
        continue
    } elseif {$base in $clocks} {
        set value clock
    } elseif {$base in $resets} {
        set value reset_n
    } elseif {$base in {test_mode scan_en}} {
        set value 1'b1
    } else {
        set value '0
    }
    lappend connections "    .$base\($value\)"
}
puts $header "[$block getName] dut ("
puts $header [join $connections ",\n"]
puts $header ");"
close $header
close $file

if {$failed} {
    exit 1
}
