R08: scan shift through every chain
===================================

``make check-scan`` on the placed databases of both levels (R05 flow, with
the stitching fix below), Icarus with the kit's cell models (0.1 ns on every
flop and latch output in a scratch copy), shift mode at 25 MHz with ``clk``,
``pclk`` and ``tck`` together. The top's netlist is simulated with each
partition replaced by the partition's own placed netlist, so every top chain
runs through a real partition chain.

===============  =====  ======  =====  ========  ======
level            chain  length  flops  lockups   result
===============  =====  ======  =====  ========  ======
tae_collector    0      695     695    0         pass
tae_collector    1      694     694    0         pass
mocoa_tae        0      1205    1205   0         pass
mocoa_tae        1      1204    1204   0         pass
mocoa_tae        2      1205    1205   0         pass
mocoa_tae        3      1204    1204   0         pass
mocoa_tae        4      1205    1205   0         pass
mocoa_tae        5      1204    1204   0         pass
mocoa_tae        6      1204    1205   2         pass
mocoa_tae        7      1205    1205   0         pass
===============  =====  ======  =====  ========  ======

Chain 6 shifts in one cycle less than its flop count, because it ends on the
TAP's ``tdo`` flop, which is clocked on the falling edge of ``tck``. Patterns
for that chain use 1,204. ``make check-scan-fault`` swaps the first scan
inputs of chains 0 and 1 in a copy of the top netlist, and the check fails on
both.

What it found
-------------

The first run showed two faults in the placed top. Each ``scan_out[k]`` port
had moved to its chain's last register, but the net the RTL had given it kept
a string of placement buffers fed by the partition pin's old net, now
undriven. That left eight floating buffer inputs, and a written netlist in
which those buffers drove the ports too. And the buffer added for the
partitions' ``scan_en`` had the same name as its net. The stitching stage now
removes such dead buffer strings back to the first cell that still drives
something else, the buffer has its own name, and the check fails on either
fault instead of working around it. Placed timing is unchanged (WNS
-0.185 ns, 32,276 cells).
