R07: trial clock tree of the partition
======================================

A clock tree built by hand on the placed partition of R05 (not part of the
flow yet): ``clock_tree_synthesis`` with ``sg13g2_buf_16`` at the root,
``sg13g2_buf_4`` to ``sg13g2_buf_16`` in the tree, sink clusters of 8 (the
kit's fanout limit) within 60 um and 100 um between buffers, then
``repair_clock_nets``, legalization, the SDC read again with
``clock_tree_built`` set, and placement parasitics. No repair followed.

What it showed
--------------

The tree builder put the SRAMs on a macro tree of its own (33 sinks: the four
SRAM clock pins and the capture-flop gates), and clocked the SRAMs late, not
early::

   0.82         network latency u_matched_filter.g_product[0].g_multiplier.high_product[22]$_DFF_PN0_/CLK
           2.14 network latency u_track_merge.g_sram[2].u_sram.u_macro/A_CLK
   0.82    2.14 latency
           1.32 skew

The SRAM read path has only 1.29 ns of the cycle for wire and for the SRAM
clock arriving after the capture flop's, so a late SRAM clock eats all of it.
The specification needs the opposite. Worst setup before repair was
-1.39 ns (``u_resampler.step_difference`` to ``scale_offset``), and
``scan_en`` to the clock gates' test pins failed by 1.35 ns once the gated
branches' clock arrival was counted.

Next
----

The partition's clock stage must take the SRAM clock pins off the macro tree
and hang them on the register tree early, as the closing notes of the
sign-off tool describe, then repair setup and hold on the propagated clocks.
``scan_en`` needs its own buffered tree to the clock gates' test pins.

Second trial: SRAM clocks on buffers of their own
-------------------------------------------------

The SRAMs' ``A_CLK`` and ``A_BIST_CLK`` pins were taken off the clock net
before the tree and joined afterwards to one ``sg13g2_buf_16`` each on the
root net, beside each SRAM's pin edge. The SRAM clock then arrives at
0.33 ns, and the read path into the word registers has slack again::

   0.33         network latency u_track_merge.g_sram[3].u_sram.u_macro/A_CLK
           2.28 network latency u_track_merge.g_sram[3].g_lane[3].word_lane[7]$_DFF_PN0_/CLK
   6.78    7.72 ^ u_track_merge.g_sram[0].u_sram.u_macro/A_DOUT[52]
           1.82   slack (MET)

But the word registers behind their lane clock gates now arrive 2.28 ns
late, so the skew is 1.95 ns, and the paths into the SRAMs' inputs lose what
the read path gained. Worst setup stays -1.39 ns and hold is -0.36 ns before
any repair. The gated branches must be balanced against the free ones before
the SRAM clock offset is chosen, which is the first task of the clock stage.
