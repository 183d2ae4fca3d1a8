# PORT GROUPS
# Edge and name patterns of each interface.
set port_groups {
    control   {west        {clk rst_n enc_*}}
    jtag      {west        {tck trst_n tms tdi tdo}}
    apb       {west        {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}}
    test      {west        {test_mode scan_en scan_in* scan_out*}}
    samples01 {notch_south {smp0_* smp1_*}}
    samples23 {notch_west  {smp2_* smp3_*}}
    events    {south       {evt_*}}
}

# The lower channel of the west column opens straight into the strip and takes
# the encoders' 3.8 ns budget and the clock. The upper one joins the gap along
# the column, which suits APB's 8 ns of a 20 ns period and the static test
# ports. With the test ports in the lower channel, its mouths overflowed where
# u_col1's and u_col2's pin groups meet it, and JTAG stays there to keep the
# upper channel within its planned track use.
set lower_channel {control jtag}
set upper_channel {apb test}

proc channel_patterns {port_groups groups} {
    set patterns {}
    foreach group $groups {
        lappend patterns {*}[lindex [dict get $port_groups $group] 1]
    }
    return $patterns
}

proc group_ports {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
