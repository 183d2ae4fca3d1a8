Mocoa-TAE integration notes
===========================

``mocoa_tae`` is delivered to the chip as one hard block in IHP SG13G2. It
holds the four ``tae_collector`` partitions, its own logic and two SRAMs, and
runs its core at 117.6 MHz (8.503 ns). The block is an L: the northeast
quarter of its bounding box belongs to the capture block, which sits in the
notch and drives the sample ports on the notch's two edges. The behaviour,
budgets and their derivations stand in the specification and the interface
description, which we cite by section.

Where a figure is given, it comes from the run named beside it, and the
rules below are those that the flow scripts apply.

Outline and notch
-----------------

The outline follows the specification (Floorplan, Top). The partitions form
a column on the west and one more copy on the south, and the width and height
are::

   W = 2 (p + west margin + w_e)
   H = 3 q + 2 x 30 + margin + top margin

The notch is the quarter with x >= W/2 and y >= H/2. The flow gives it no
rows, cells, wires or pins, obstructs it on Metal1 to TopMetal2, and removes
any fill within 1 um of it.

=============================  ==========================================  =====
item                           figure                                      run
=============================  ==========================================  =====
bounding box W x H             3730.56 x 1988.28 um                        R26
notch                          x >= 1865.28 um, y >= 994.14 um             R26
L area                         5,563,048 um2                               R26
partition p x q                1662.72 x 619.92 um                         R26
partitions (lower left)        u_col1 (25.2, 38.43) R0, u_col2             R26
                               (25.2, 688.17) MX, u_col3 (25.2,
                               1337.91) MX, u_col0 (1717.92, 0.21) R0
=============================  ==========================================  =====

The GDS carries the L as its boundary (prBoundary, 189/0). The only drawn
shapes past the L are 0.24 um of the row-end cells' NWell and pSD at the
notch's west edge (R19), which the chip must allow for or we must cut back.
The LEF from ``make handoff`` gives the bounding box as the block's size and
obstructs every layer that the block uses over the whole box, notch included,
so the chip's floorplan must take the notch from the outline and not from the
LEF.

Pins
----

Signal pins are grouped by interface in ``flow/scripts/top_ports.tcl`` and
placed by ``flow/scripts/top_pins.tcl``. Pins on an upright edge stand in
pairs, Metal3 and Metal5 on one 0.42 um track, each 1.0 x 0.2 um. Pins on a
level edge take every second Metal4 track (0.96 um), each 0.2 x 1.0 um.
Every pin reaches 1 um in from its edge. ``make pin-spans`` prints each
group's edge, layers and span from the routed top.

============  ==========================================  ================  ========================================  ==========================
group         ports                                       edge              place                                     span (R39)
============  ==========================================  ================  ========================================  ==========================
control       ``clk``, ``rst_n``, ``enc_*``               west              mouth of the channel between u_col1 and   y 668.54 to 677.56 um
                                                                            u_col2, centred with JTAG
JTAG          ``tck``, ``trst_n``, ``tms``, ``tdi``,      west              after control, same mouth                 y 677.36 to 678.40 um
              ``tdo``
APB           ``pclk``, ``presetn``, ``p*``               west              mouth of the channel between u_col2 and   y 1312.40 to 1329.82 um
                                                                            u_col3, centred with test
test          ``test_mode``, ``scan_en``, ``scan_in``,    west              after APB, same mouth                     y 1329.62 to 1333.60 um
              ``scan_out``
events        ``evt_*``                                   south             centred in the gap east of u_col0         x 3524.06 to 3586.66 um
collector 1   ``smp1_*``                                  notch, south      from 10 um east of the notch's corner     x 1875.74 to 1891.30 um
                                                          facing
collector 0   ``smp0_*``                                  notch, south      ending 10 um west of u_col0's east edge   x 3355.10 to 3370.66 um
                                                          facing
collector 2   ``smp2_*``                                  notch, west       from 10 um above the notch's corner       y 1004.12 to 1007.68 um
                                                          facing
collector 3   ``smp3_*``                                  notch, west       centred level with u_col3's pin group     y 1377.08 to 1380.64 um
                                                          facing
============  ==========================================  ================  ========================================  ==========================

The encoders and ``clk`` share the lower channel because they have the
tightest budgets, and the test pins sit in the upper one because the lower
channel's mouths overflowed with them (R11).

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V, and the SRAMs' array
supply is joined to ``VDD`` inside. The chip feeds it at five TopMetal2 taps
per rail, each a 20 um length of a 12 um strap. Three taps stand at the west
edge level with the centres of u_col1, u_col2 and u_col3, and two on each
net's lowest strap under the centres of u_col1 and u_col0, 42.63 um (VSS)
and 80.85 um (VDD) from the south edge. No tap lies within
200 um of the notch.

====  ==========================================================  =====
rail  tap centres (um)                                            run
====  ==========================================================  =====
VDD   (10.0, 386.61), (10.0, 998.13), (10.0, 1686.09),            R26
      (856.56, 80.85), (2549.28, 80.85)
VSS   (10.0, 348.39), (10.0, 1036.35), (10.0, 1647.87),           R26
      (856.56, 42.63), (2549.28, 42.63)
====  ==========================================================  =====

The grid layers are given in the specification (Power). In short, each
partition brings its grid up to TopMetal1 pins, and the top adds Metal1
rails and TopMetal1 straps (2.2 um at 75.6 um) in the strip and channels,
Metal5 over its SRAMs and horizontal TopMetal2 straps, 12 um wide, VDD and
VSS alternating every 38.22 um, over the whole L. Over the partitions the
straps run in corridors that the partitions' TopMetal2 fill leaves free. Signals use Metal1 to Metal5, so the chip may route
nothing over the block.

The drop limit is 2% of the supply at 1.25 times peak power for both levels
together. ``make check-ir`` adds each level's worst drop from its own
sign-off, with the taps as ideal sources. On R39 it gives 1.451% on VDD and
1.275% on VSS. These are estimates, because power is taken at the typical
corner from the SRAMs' views, and each partition counts at the top with the
28.4 mW of its own run. Any drop in the chip's grid before the taps comes on
top of them.

Keep-out at the capture block
-----------------------------

Neither the specification nor the flow defines a keep-out for the capture
block's analog ring. The block's cells, routes and sample pins reach the
notch's edges, and only its fill stays 1 um back. The sample pin groups of
all four collectors stand on those edges. A keep-out width must be agreed with the
capture block, and the floorplan must then move the notch's edge or the ring
must leave room for the sample pins. This is an open item.

Clocks
------

All three clocks enter on the west edge, each through a single pin: ``clk``
on Metal3 at y 668.64 um, ``tck`` on Metal5 at y 677.46 um and ``pclk`` on
Metal3 at y 1315.02 um (R39, ``make pin-spans``; the same in R37). The SDC assumes a ``sg13g2_buf_4`` driving
each clock. The block's trees are built inside, so the chip sees each clock
pin as a sink with the insertion delay below: the mean propagated arrival at
the clock pins of the clock's registers, read by ``make clock-insertion`` on
R39's routed top with sign-off's extraction of each corner in the func mode
and the SDC's 5% derates (late at slow and typical, early at fast), and on
R26p's routed partition with its own sign-off's extraction.

==========================  ======  =======  ======  ==================  ==========
clock pin                   slow    typical  fast    slow, min to max    run
==========================  ======  =======  ======  ==================  ==========
``clk`` (3,949 registers)   3.238   2.085    1.302   2.984 to 3.500      R39
``pclk`` (244)              1.774   1.130    0.692   1.652 to 1.790      R39
``tck`` (110, rising edge)  1.035   0.660    0.405   1.027 to 1.042      R39
partition ``clk`` pin       1.771   1.129    0.769   1.583 to 1.873      R26p
==========================  ======  =======  ======  ==================  ==========

Figures are in ns. The one register of ``tck`` on the falling edge is left
out, and so are the two SRAMs of ``clk``, whose clock pins the tree reaches
earlier: 2.016 ns (threshold SRAM) and 1.632 ns (event SRAM) at slow. The
top's tree reaches the first cell behind the four partitions' ``clk`` pins
at 2.254 (``u_col0``), 1.237 (``u_col1``), 1.246 (``u_col2``) and 1.490 ns
(``u_col3``) at slow, and their registers a partition's latency later; the
port budgets and the partitions' timing views carry that difference, and
sign-off's hold and port-skew checks pass on it. The top builds its tree
below taps over compact groups of registers, balanced by measured arrival
(specification, Clock trees). The top's timing views carry these latencies
in their arcs and are written without the clock ports' driving cell.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's port
registers (``at_mean_arrival`` in the SDC), and not from the clock pin. The
budgets of the samples, encoders, events and APB are in the specification
(Timing budgets). The others, and the drivers and loads that the sign-off
assumes, are set in ``flow/sdc/mocoa_tae.sdc``:

=========================================  =====  ==============  ======  =====
ports                                      clock  outside         driver  load
=========================================  =====  ==============  ======  =====
``tms``, ``tdi``                           tck    10.0 ns in      buf_2   -
``tdo`` (falling edge of ``tck``)          tck    10.0 ns out     -       20 fF
``test_mode``, ``scan_en``, ``scan_in``    clk    2.0 ns in       buf_2   -
``scan_out``                               clk    2.0 ns out      -       20 fF
``evt_data``, ``evt_valid``                clk    as specified    -       40 fF
``prdata``, ``pready``, ``pslverr``        pclk   as specified    -       20 fF
other data inputs                                 as specified    buf_2   -
``rst_n``, ``presetn``, ``trst_n``                8.0 ns at most  buf_2   -
resets in shift                            own    2.0 ns in       buf_2   -
=========================================  =====  ==============  ======  =====

The resets are asserted asynchronously, and their release is bounded by
``set_max_delay`` rather than timed to an edge. In shift mode the tester
drives ``clk``, ``pclk`` and ``tck`` together at 25 MHz, and the functional
ports keep their budgets. In shift the reset synchronizers are bypassed, so
each reset is timed as a test input of its own clock with 2.0 ns outside.

``tdo`` is 0 outside Shift-IR and Shift-DR and has no output enable, so the
inactive TDO state of IEEE 1149.1 must come from the chip.

``scan_en`` is held by case analysis in every sign-off mode, so
``make check-flat`` times its tree in shift with the case analysis lifted. On
R39's routed block it reaches 10,232 scan flops and clock-gate enables between
7.11 and 13.65 ns after the tester's clock edge at the slow corner, the 2.0 ns
budget and the clock's arrival at the port registers included, with 9.88 ns
of setup slack at 40 ns and 0.399 ns of hold slack at the fast corner. The
tester must keep ``scan_en`` stable for that long after it changes. The flow
drops the setup paths of ``scan_en``, so its tree is built for fanout, slew
and capacitance alone, and its latest arrival moves from run to run (12.02 ns
in R34, 14.35 ns in R37, whose latest path ran through 14 buffers, eight of
them ``sg13g2_buf_1``).

Reset and mode sequences
------------------------

The sequences are specified in the specification (Clocks and resets, Reset
of one domain alone, APB link flush, Modes, Scan, Memory BIST) and the
interface description (Where requests meet). For the chip's start-up:

- Hold ``rst_n``, ``presetn`` and ``trst_n`` low with the clocks running.
  Each reset is released through a two-flop synchronizer in its own domain.
- Release them in any order. The partitions leave reset at the second
  ``clk`` edge after ``rst_n`` rises, and the TAP leaves Test-Logic-Reset
  from the third ``tck`` edge after ``trst_n`` rises. The APB link flushes
  once ``rst_n`` and ``presetn`` are both high, and a transfer waits for it.
- ``CTRL.IDLE`` is set after reset. Software writes every ``ZONE`` word that
  its tracks use, since the threshold SRAM is not cleared, and then clears
  ``IDLE``.
- Memory BIST runs through the TAP and starts only while
  ``STATUS.IDLE_READY`` is high.
- For scan test, ``test_mode`` is held high for the whole test and
  ``scan_en`` toggles between shift and capture.

Density in the chip
-------------------

Over the L, the block's global densities pass (R19: Activ 35.6%, Metal1 to
Metal5 37.7% to 41.4%, TopMetal2 50.3%). The kit's 800 x 800 um windows that
cover the notch fail in the block's own DRC, because the deck divides each
window's shapes by the whole window, notch included (R19: AFil.g2 6, M1Fil.h
6, M2Fil.h 10, M3Fil.h 6, M4Fil.h 6, M5Fil.h 5; the same 39 in R35; in R37
and R39 40, with M5Fil.h also in the window from (1600, 800) to (2400, 1600)
um). In the window from
(2000, 800) to (2800, 1600) um, Metal1 covers 9.1% of the window and 37.6%
of its part in the L. These windows can be judged only in the chip's GDS,
with the capture block in the notch. Until then ``make
check-window-density`` judges the 14 windows that the notch cuts over their
part inside the L; in R39 the worst minimums are AFil.g2 32.37%, M1Fil.h
34.66%, M2Fil.h 30.40%, M3Fil.h 34.48%, M4Fil.h 35.57% and M5Fil.h 39.06%
against 25%, and the worst maximum M5Fil.k 56.45% against 75%. The 4
windows wholly in the notch hold none of the block's shapes. The partition's TopMetal2 density
(TM2.c) is met only in the top's GDS, where the top fills that layer over
the partitions.

Hand-off views
--------------

``make handoff`` gathers, for each level, the filled GDS (the top's with the
partitions merged), the LEF, Liberty at the slow, typical and fast corners,
the final netlist, SPEF for each corner and the SDC of each mode into
``build/handoff/``, with ``manifest.tsv`` (file, level, kind, corner, mode,
bytes, sha256). The manifest is written only when every view is there and
not empty, and every signal pin of each LEF has antenna figures. The SPEF
files are sign-off's extraction at each corner, taken only from a sign-off
run of the same GDS.

Note that the mode SDC files source their level's base SDC by its path in
the project, and the base SDC sources the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival``. The chip's timing must replace that reference with the
clock and reference pin that it gives.

Open items
----------

Every row of the sign-off's pending list, with what stands in for it today,
and the open items of integration itself. The partition has no open row. The
top's figures are from release 1.2 (R39). Its sign-off gives ``SIGNOFF
OPEN``: every check that misses does so under one of these rows.

=======================================  ===========================================  ================================
item                                     state                                        stand-in
=======================================  ===========================================  ================================
``mocoa_tae:drc:rule/*Fil.h``,           ``tool:`` rows, 40 markers in the windows    ``make check-window-density``
``mocoa_tae:drc:rule/AFil.g2``           over the notch
``top_layout``                           utilization 50.8% against 52%                none
``mocoa_tae:mutants:all``                23 of 30 caught against 26                   none
density windows wholly in the notch      4 windows, judged only in the chip           none
keep-out for the analog ring             not defined                                  none
=======================================  ===========================================  ================================

The strict reading of the antenna rule (``make check-antenna-strict``)
passes at both levels in R39, with no net over 200.

Setup, hold, slew and capacitance pass at the top in every mode and corner
in R34, R35, R37 and R39 (R30: setup -0.266 ns on 2 endpoints, 13 slew and 6 capacitance
pins over the limits on nets to the west-edge pins; R32: setup -0.170 ns).

The crossings check failed on R30a, where a scan chain ran from a
synchronizer's first stage into a lockup latch. The top's ECO stage now
moves such a stage on the routed database, and R30 to R39 pass it. The DRC reads each partition as a
black box, since the partition's own DRC and LVS pass on the same GDS.
