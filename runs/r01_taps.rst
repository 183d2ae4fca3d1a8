R01: matched filter size against the cell budget
================================================

The plan sizes the design by the matched filter's tap count. We synthesized
``tae_collector`` with the flow's synthesis (ORFS, ``ABC_AREA`` = 1, flat) at
every legal ``TAPS`` and counted logic cells, that is all standard cells less
buffers and tie cells, because ABC's buffers are rebuilt by repair anyway. The
top's own logic (``mocoa_tae`` with the partitions as black boxes) is 27,717
logic cells (34,873 with 7,156 buffers and ties). Every run is at commit
``cbbb9f5`` with only the ``TAPS`` default changed.

=====  ==============  ===============  =========================
TAPS   partition       partition logic  whole design, logic cells
       cells (all)     cells            (4 partitions + top)
=====  ==============  ===============  =========================
6      12,156          11,544           73,893
7      14,271          13,588           82,069
8      14,421          13,729           82,633
9      17,000          16,210           92,557
10     16,987          16,161           92,361
11     19,247          18,362           101,165
12     19,543          18,644           102,293
=====  ==============  ===============  =========================

``TAPS`` = 8 brings the whole design nearest 85,000 cells (82,633, 2.8% under),
so the planned value stands. Its latency is 13 cycles against the cap of 18.
Odd tap counts cost almost as much as the next even one, because the centre
tap needs its own multiplier.

Counted with all cells, buffers included, ``TAPS`` = 6 would come nearest
(83,497), but that count is dominated by ABC's 7,156 buffers at the top, which
``REMOVE_ABC_BUFFERS`` or repair replace, so we do not use it.
