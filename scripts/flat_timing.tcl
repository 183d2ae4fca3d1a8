set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side [dict get {slow max typ max fast min} $corner]
set check [dict get {max setup min hold} $side]
set started [clock seconds]
set failures {}

# MESSAGES
# Reading stops at the first timer warning or error. A cell without a view
# is linked as a black box and a constraint that names nothing is dropped, each
# with no more than a warning.
proc read_checked {what body} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $body} result options]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$code} {
        return -options $options "$what: $result"
    }
    if {[regexp -line {^(Warning|Error).*$} $messages message]} {
        error "$what: $message"
    }
}

proc ns {value} {
    return [format %.3f $value]
}

# LIBRARIES
foreach library $::env(FLAT_LIBS) {
    read_checked $library {read_liberty $library}
}

# NETLISTS
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
read_checked netlists {
    read_verilog $::env(FLAT_PARTITION_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design mocoa_tae
}
set partitions {}
foreach cell [get_cells -filter "ref_name == tae_collector" *] {
    lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
    error "expected four tae_collector instances, found [llength $partitions]: $partitions"
}

# PARASITICS
# The top's SPEF ends at the partition pins, and the partition's SPEF is read
# into each instance below them.
read_checked parasitics {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $partitions {
        read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival on the built tree, so the
# SDC is read after the parasitics.
set ::clock_tree_built 1
set sdc flow/sdc/mocoa_tae_$mode.sdc
read_checked $sdc {read_sdc $sdc}
if {[info exists ::env(FLAT_SDC_EXTRA)]} {
    read_checked $::env(FLAT_SDC_EXTRA) {read_sdc $::env(FLAT_SDC_EXTRA)}
}
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# With FLAT_ARRIVALS set, the propagated arrival of each clock's rising edge
# at the clock pins of the top's own registers, at its SRAMs' clock pins, and
# at the first cell inside each partition on its clk pin, is appended to that
# file for the integration notes. It judges nothing.
if {[info exists ::env(FLAT_ARRIVALS)]} {
    set out [open $::env(FLAT_ARRIVALS) a]
    foreach clock {clk pclk tck} {
        set values {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            if {[llength [split [get_full_name $pin] /]] != 2} continue
            set arrival [get_property $pin arrival_${side}_rise]
            if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                puts $out "$corner $clock SRAM [get_full_name $pin] [ns $arrival]"
                continue
            }
            lappend values $arrival
        }
        if {![llength $values]} {
            error "no register of $clock at the top"
        }
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out "$corner $clock registers [llength $values] mean [ns $mean] min [ns [lindex $values 0]] max [ns [lindex $values end]]"
    }
    foreach instance $partitions {
        set loads [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"]
        if {[llength $loads] != 1} {
            error "expected one cell on $instance/clk, found [llength $loads]"
        }
        puts $out "$corner clk pin $instance/clk [ns [get_property $loads arrival_${side}_rise]] at [get_full_name $loads]"
    }
    close $out
}

# SLACK
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
if {$worst < 0} {
    lappend failures "$check slack [ns $worst] ns"
}

# ANNOTATION
# A driver without loads (an unused input port or a dead buffer) has nothing
# to time and is only listed. Any other driver without parasitics fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unloaded {}
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {$section eq "partial"} {
        if {[regexp {^ (\S+)$} $line -> name]} {
            dict set partial $name {}
        } elseif {[regexp {^  (\S+)$} $line -> load]} {
            dict lappend partial $name $load
        }
        continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "report_parasitic_annotation names $name, which is not found"
    }
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    if {$loads} {
        lappend unannotated "$name (fanout $loads)"
    } else {
        lappend unloaded $name
    }
}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] unannotated drivers"
}
if {[dict size $partial]} {
    lappend failures "[dict size $partial] partially annotated drivers"
}

# REPORT
set report $::env(FLAT_REPORT)
set out [open $report w]
puts $out "mode $mode, corner $corner, $check"
puts $out "top $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"
puts $out "partition $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) at $partitions"
puts $out ""
puts $out "worst slack        [ns $worst] ns"
puts $out "total negative     [ns $total] ns"
puts $out "failing endpoints  $violations"
puts $out "unannotated        [llength $unannotated] with loads, [llength $unloaded] without"
puts $out "partial            [dict size $partial]"
foreach name [lrange $unannotated 0 9] {
    puts $out "unannotated $name"
}
foreach name [lrange [dict keys $partial] 0 9] {
    set loads [dict get $partial $name]
    puts $out "partial $name to [lindex $loads 0] ([llength $loads] unannotated loads)"
}
foreach name $unloaded {
    puts $out "no load $name"
}
puts $out ""
close $out
report_checks -path_delay $side -format end -group_path_count 3 -digits 3 >> $report
set worst_end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
if {$worst_end ne ""} {
    report_checks -path_delay $side -to [[$worst_end vertex] pin] -fields {slew cap} -digits 3 >> $report
}

# SCAN ENABLE
# Every sign-off mode holds scan_en by case analysis, so its tree to the scan
# flops and clock gates is timed here. In shift the case analysis on scan_en
# is lifted and its paths are timed against the tester's clock with the 2.0 ns
# budget of the SDC. No path from scan_en is a failure of the run.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -sort_by_slack -endpoint_path_count 1 \
        -group_path_count 100000]
    if {![llength $scan_paths]} {
        error "no timed path from scan_en"
    }
    set scan_worst [sta::time_sta_ui [[lindex $scan_paths 0] slack]]
    set scan_latest 0.0
    set scan_earliest 1e9
    foreach path $scan_paths {
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set scan_latest [expr {max($scan_latest, $arrival)}]
        set scan_earliest [expr {min($scan_earliest, $arrival)}]
    }
    if {$scan_worst < 0} {
        lappend failures "scan_en $check slack [ns $scan_worst] ns"
    }
    set out [open $report a]
    puts $out "\nscan_en: [llength $scan_paths] endpoints, worst $check slack [ns $scan_worst] ns,\
        arrival [ns $scan_earliest] to [ns $scan_latest] ns after the tester's edge, input delay included"
    close $out
    report_checks -from [get_ports scan_en] -path_delay $side -fields {slew cap fanout} -digits 3 >> $report
}

# PARTITION HOLD
# Paths inside each instance and across its inputs and outputs are set against
# the partition timed alone with its own SDC. The netlist is read again,
# because the reader drops its modules once the design is linked.
if {$side eq "min"} {
    proc worst_hold {args} {
        set worst ""
        foreach end [find_timing_paths -path_delay min -group_path_count 1 {*}$args] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            return -
        }
        return [ns $worst]
    }

    set rows {}
    foreach instance $partitions {
        set cells [get_cells $instance/*]
        set inputs [get_pins -filter "direction == input" $instance/*]
        set outputs [get_pins -filter "direction == output" $instance/*]
        lappend rows [list $instance [worst_hold -from $cells -to $cells] \
            [worst_hold -through $inputs -to $cells] [worst_hold -from $cells -through $outputs]]
    }

    read_checked "partition netlist" {
        read_verilog $::env(FLAT_PARTITION_NETLIST)
        link_design tae_collector
    }
    read_checked "partition parasitics" {read_spef $::env(FLAT_PARTITION_SPEF)}
    set partition_sdc flow/sdc/tae_collector_$mode.sdc
    read_checked $partition_sdc {read_sdc $partition_sdc}
    set_propagated_clock [all_clocks]
    set cells [get_cells *]
    lappend rows [list alone [worst_hold -from $cells -to $cells] \
        [worst_hold -from [all_inputs -no_clocks] -to $cells] [worst_hold -from $cells -to [all_outputs]]]

    set out [open $report a]
    puts $out "\nhold slack (ns) at each partition and of the partition alone"
    puts $out [format "%-10s %10s %10s %10s" instance internal inputs outputs]
    foreach row $rows {
        puts $out [format "%-10s %10s %10s %10s" {*}$row]
    }
    close $out
}

# VERDICT
set seconds [expr {[clock seconds] - $started}]
if {[llength $failures]} {
    set verdict "FAIL [join $failures {, }]"
} else {
    set verdict PASS
}
set line "flat $mode $corner $check: wns [ns $worst] ns, tns [ns $total] ns, $violations failing,\
    [llength $unannotated] unannotated, [dict size $partial] partial, $seconds s: $verdict"
set out [open $report a]
puts $out "\n$line"
close $out
set out [open $::env(FLAT_SUMMARY) a]
puts $out $line
close $out
puts $line
exit [expr {[llength $failures] ? 2 : 0}]
