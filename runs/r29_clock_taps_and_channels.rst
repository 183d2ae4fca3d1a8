R29 to R31: the top's clock taps, the upper channel and a partition rebuild
=============================================================================

These runs take the top from R27's placement (views of the signed-off
partition R26p) through its clock tree and global route in trial folders of
their own, at 4 threads to the global route and 8 for the detailed routes.
Beside them the partition was rebuilt from a clean checkout of ``f640c96``
at ``make``'s default of 4 threads and signed off.

The skew behind R28's misses
----------------------------

R28's worst setup path at global route (-1.257 ns, ``u_combiner.level[11]``
to ``u_combiner.bin_peak_col[1]``) carried five ``sg13g2_dlygate4sd3_1`` hold
cells, 3.7 ns of its 9.98 ns, and its worst hold path (-0.352 ns at fast,
``u_combiner.product_index[30]`` to ``u_combiner.g_fifo[2]...entry2[27]``)
had 0.70 ns of clock skew between two registers of one unit. The registers'
clock arrival on R28's global route, read at every register clock pin
(slow corner, latest edge, 3,741 registers of ``clk`` outside the TAP and the
bridge)::

   run   min     5th pct  95th pct  max     fast 5th to 95th
   R28   2.25    3.16     4.24      4.74    1.52 to 2.10 ns

Mapped over the die in 250 um squares, the mean arrival rose from 2.6 ns
beside the notch's south-west corner to 4.2 ns at the east end. The tree
builder reported a sink region of 197 x 102 wire units of 18.9 um, the whole
die: the spare registers at the west-edge pin groups stretched it to x = 0,
and its first branch points fell in the notch and over the partitions. Many
of its buffers stood at x = 1,853.28 um, the first legal site west of the
notch, and drove trees 1 mm away (``clkbuf_6_40_0_clk`` at (1,853, 1,387) um
to leaves at (2,830, 952) um through two repair buffers, 1.2 ns). The hold
repair then put delay cells on paths that were also setup-critical.

Change (R29): clock taps
------------------------

``flow/scripts/top_clock_taps.tcl``, called by ``top_cts.tcl``:

- The registers of ``clk`` and ``pclk`` are split by k-means on their
  locations into groups of about ``TOP_CLOCK_TAP_SINKS`` = 250, and any
  register farther than ``TOP_CLOCK_TAP_REACH`` = 400 um from its group's
  centre seeds a group of its own. Each group gets a ``sg13g2_buf_16`` tap at
  the register nearest its centre, and the tree builder builds one tree per
  tap (``-clk_nets``).
- The trunk from each clock pin to its taps gets repeaters at most
  ``TOP_CLOCK_TRUNK_WIRE`` = 500 um apart. A first trial with the repair's
  own limit (1,388 um) left the far taps 2.2 ns after the near ones.
- The taps are balanced by measurement: a buffer goes in front of each tap
  whose registers' mean arrival is more than ``TOP_CLOCK_TAP_TOLERANCE`` =
  40 ps before the latest tap's, round by round. The target is fixed at the
  latest tap before balancing; the first trial recomputed it every round, and
  taps padded past it pulled all others to 6 ns.

In R29 this made 20 taps of ``clk`` (two of 4 and 7 registers at the west
edge) and 3 of ``pclk``. The tree stage's log::

   clock tap clock_tap_clk_0_net: mean register arrival 1.841 ns before balancing
   clock tap clock_tap_clk_8_net: mean register arrival 3.111 ns before balancing
   clock tap clock_tap_clk_16_net: mean register arrival 0.715 ns before balancing
   clock taps: 168 pad buffers, tap arrivals 3.085 to 3.181 ns
   clock taps: 3 pad buffers, tap arrivals 2.169 to 2.189 ns

The same reading on R29's global route as on R28's::

   run   min     5th pct  95th pct  max     fast 5th to 95th
   R29   2.18    3.13     3.46      3.50    1.37 to 1.45 ns

The tree stage's hold repair put in 61 buffers against R27's 473.

The partitions' clock pins stay on the trunk with a buffer each. Their
arrival at the tree stage was 1.125 ns (``u_col1``, ``u_col2``), 1.789 ns
(``u_col3``) and 2.415 ns (``u_col0``); with the partition's own 1.7 to
1.9 ns inside, ``u_col0``'s registers are clocked about 1 ns after the top's.
They are not balanced against the taps.

Change (R30): the upper channel and spares along the channels
-------------------------------------------------------------

- ``top_global_place.tcl`` turned every keep-out above half the height back
  to hard after placement, so the upper channel and the west margin above it
  took no cell: the APB and test nets crossed the channel's 1.66 mm with
  their buffers at its west mouth, where R26's route left 264 of its 277
  violations. Only the notch, the rows above the SRAMs and the margin above
  the column stay hard now.
- Spares: ``spares.tcl`` places its groups while the channels are hard, and
  R29's repair buffers in the lower channel stood 844.8 um from a group
  (``wire3004`` at (850.8, 682.3) um). ``top_channel_spares.tcl`` puts a gate
  group (two ties and the five gates of a group, no flop) every 150 um along
  each soft keep-out: 41 groups. On R30's global route check-layout reads
  ``spare distance: 84.7 um from _41752_ at (3546.5, 814.6) to spare_84``.
  ``spares.tcl`` is an input of the signed-off partition's placement, so the
  tie wiring is repeated in the new script rather than moved to a shared
  procedure.

Global route
------------

The stage's report (flow SDC, global-route parasitics)::

   run   setup slow        TNS        hold fast   gcells over
   R28   -1.257            -102.27    -0.352      8
   R29   -0.205            -0.680     +0.042      16
   R30   -0.745 (-0.130)   -1.647     +0.084      5

R30's worst flow path is ``u_regs.snap_bins1[15]`` to ``scan_out[0]``, a scan
path that the flow SDC times at the core period; its worst functional path
is ``u_tracker.distance[7]`` to ``u_tracker.weight_low_product[23]``,
-0.130 ns (R29: -0.096 ns). R29's 16 gcells over lay at ``u_col1``'s pin
corner (x 1,692 to 1,735 um, y 605 to 626 um) and at the upper channel's
west mouth; R30 left 5 (congestion map ``img/r30_top_congestion.png`` and
layout ``img/r30_top_grt.png``, both from R30's global route).

R29's detailed route (no iteration limit) went 18,297, 7,567, 7,158, 464,
191, 140, 136, 111, 102 and 102 violations in its first ten iterations; it
was stopped there for R30.

Utilization (R31, not kept)
---------------------------

check-layout counts the cells over the core less the macros and the hard
keep-outs. With the upper channel and the west margin above it soft, R30's
free core grew from 1,170,460 to 1,234,258 um2 and its cells at global route
filled 49.7% (R29: 52.2%). R31 narrowed the outline to W = 3,686.40 um
(``TOP_DIE_AREA`` 7,329,700 um2), where the same cells would fill 52.5%: the
gap beside the notch shrank from 177.36 to 155.28 um, and the global route's
first pass took 25 min 54 s and left 147 gcells over capacity (R30: 5 in
3 min 58 s), 66 on Metal2 and 53 on Metal3, at the upper channel's east
mouth (x 1,519 to 1,685 um, y 1,267 to 1,390 um), at the notch's corner and
at the upper channel's west mouth. It was stopped, and the outline stays at
R30's.

Partition rebuild at 4 threads
------------------------------

``make collector-handoff THREADS=4`` from a clean checkout of ``f640c96``,
with an empty build folder, took 5,454 s, and ``signoff run
signoff/tae_collector.toml -j 4`` on it 2,231 s::

   SIGNOFF PASS tae_collector: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal R26p's, which was built at 10 threads (setup +0.030452 ns,
hold +0.085358 ns, 28.326 mW, 12,652 cells), and its timing views and LEF are
byte for byte R26p's.

CI
--

``.ci/run`` with an empty build folder and an empty ``HOME`` at ``90bd4c3``
(R30's commit) passed its five groups in 870 s::

   ci: 5 passed, 0 failed

R30a: the first route without an iteration limit, and its sign-off
------------------------------------------------------------------

R30's first detailed route (``5_2_drt``, 8 threads) ran to the router's own
end: 17,844, 7,108 and 316 violations in its first iterations, then 55, 2
and 0, and three rounds of diode repair (26, 1 and 0 antenna nets), in
4,433 s. R30a is that route finished without the ECO and the second route
(``TOP_FINAL_FROM=5_2_drt``), so that sign-off could start while R30's ECO
and second route ran. Its layout is ``img/r30a_top_route.png``.

Sign-off on R30a (``signoff run signoff/mocoa_tae.toml -D top=build/r30a
-j 4``, 3,261 s)::

   SIGNOFF FAIL mocoa_tae (not signed off): 22 passed; failed: crossings,
   routing, drc, lvs, clocks; open: mutants, slack, electrical, record

Routing, LVS and clocks failed only on their pending rows, under which
nothing failed any more; the rows are gone. The DRC read each partition as a
black box for the first time (``black boxes, not checked inside:
tae_collector (passed in .../signoff/tae_collector/report.json)``), and the
16,384 off-grid markers inside the partitions' SRAMs went with it.

========================  ===========================  ==============================
check                     R19                          R30a
========================  ===========================  ==============================
router violations         1,559 (cut at 10 a round)    0
LVS                       21 shorts                    clean
setup, func (slow)        -1.398 ns, 93 endpoints      -0.678 ns, 10 endpoints
hold                      met                          met, +0.083 ns
port skew, ``clk``        0.653 ns                     within 0.5 ns
slew, capacitance (slow)  10 and 14 pins               16 and 16 pins
DRC markers               16,484                       40, then 39
IR drop, VDD and VSS      1.08%, 0.97%                 1.04%, 0.93% (167.0 mW)
mutants                   23 of 30                     24 of 30
========================  ===========================  ==============================

The remaining failures:

- crossings: ``stage 1 of 2 (u_bridge.u_response_fifo.g_pointer_sync[0]
  .u_write_to_read.stage1) must feed one flip-flop of its own clock and
  nothing else, and feeds scan_lockup7_1``. Chain 7 ran from the first stage
  of ``g_pointer_sync[2]`` through that of ``g_pointer_sync[0]`` into the
  lockup latch ahead of the TAP's registers. The stitch keeps a first stage
  from ending a chain but not from ending a clock domain's run. The new
  stage ``5_5_scan_eco`` (``top_scan_eco.tcl``) moves such a stage ahead of
  the nearest earlier register of its clock that is not a first stage, by
  moving the scan inputs between the chain's nets, and routes the touched
  nets again. On R30a's route it reported ``g_pointer_sync[0]...stage1 now
  comes before u_bridge.u_request_fifo.write_binary[2], ahead of
  scan_lockup7_1, 1 register(s) between`` and left 0 router violations after
  10 minutes. The stitch itself is unchanged, since the stages after it
  would all run again.
- drc: one ``M5Fil.c`` marker at (0.5, 1312.2) um, a Metal5 fill shape
  0.40 um below an APB pin on the west edge, which ``density_fill`` does not
  see. The top's final stage (``top_final.tcl``) now removes the fill within
  1 um of each pin (52 shapes); a DRC run alone on R30a's new GDS left only
  the 39 density markers in the windows over the notch, every one in a
  window that the notch cuts or covers. Those are ``tool:`` rows now, and
  ``make check-window-density`` passes on the same GDS (worst AFil.g2
  32.27%, M2Fil.h 30.26% against 25%).
- slack: ``u_regs.read_address[5]`` to ``u_regs.response_rdata[14]``,
  -0.678 ns, 10 endpoints, all without the ECO's repair. R30's ECO read
  -0.68 ns on its extraction and +0.065 ns after repair (38 cells added,
  6 resized).
- electrical: 16 pins at slow, on nets between the west-edge pins and the
  logic (``u_regs.snap_bins1[15]/Q`` 1,174 fF, the last register of chain 0
  driving ``scan_out[0]``; ``wire3132/A`` slew 5.039 ns; ``input278/X``
  724.2 fF), also before the ECO's repair.
- mutants: 24 of 30, as before.

``check-layout`` on R30a: the spares pass (145 groups, 2.38%, farthest cell
85.7 um from a group), decap fills every stretch (38,746 cells), and
utilization reads 49.7%. ``check-scan`` passes every chain on R30a's
netlists. ``make check-ir`` with R30a's sign-off: 1.39% on VDD and 1.24% on
VSS for both levels at 1.25 times typical-corner power, against 2%.

The project's checks on R30a: ``check-flat`` with sign-off's extraction
fails func and bist setup at -0.678 ns on 10 endpoints, sign-off's own
figure, and passes shift setup (+7.189 ns) and hold in every mode
(+0.083 ns); ``check-bist`` and ``check-offgrid`` (13,440 off-grid shapes,
all inside the kit's SRAMs) pass.

R30: the full flow
------------------

R30 ran the rest of the flow on its first route: the ECO on extracted
parasitics (+0.065 ns setup after repair, 38 cells added and 6 resized), a
second detailed route with no iteration limit (8,498 s with three rounds of
diode repair, 0 violations, no antenna net), the scan ECO (1 first stage
moved, 0 violations, 414 s) and the final stage with the fill kept clear of
the pins (49 shapes). Its layout is ``img/r30_top_route.png``. Sign-off
(``-D top=build/r30 -j 8``, 2,643 s):

========================  ===========================  ==============================
check                     R30a                         R30
========================  ===========================  ==============================
crossings                 fail (scan chain)            pass
setup, func (slow)        -0.678 ns, 10 endpoints      -0.266 ns, 2 endpoints
hold                      +0.083 ns                    +0.081 ns
slew, capacitance (slow)  16 and 16 pins               13 and 6 pins
routing, LVS, clocks      pass                         pass
DRC markers               40, then 39                  39 (density over the notch)
IR drop, VDD and VSS      1.04%, 0.93%                 1.04%, 0.93%
========================  ===========================  ==============================

::

   SIGNOFF OPEN mocoa_tae (not signed off): 26 passed; open: mutants, drc,
   slack, electrical, record; not applicable: frozen, rebuilt, faults

Every check that still misses does so under its pending row. ``make
check-ir`` on R30's and R26p's sign-off runs: 1.39% on VDD and 1.24% on VSS
at 1.25 times typical-corner power, against 2%.

The worst path is the register block's read mux (``u_regs.read_address[5]``
to ``u_regs.response_rdata[14]``), where single-strength ``nand3`` and
``nand4`` gates drive routed nets for 1.1 to 1.5 ns each and the capture
clock is 0.35 ns ahead of the launch. The second route lost 0.33 ns of the
ECO's repair. The slew and capacitance pins are long nets between the
west-edge pins and the logic (``u_regs.snap_bins1[15]/Q`` 1,064 fF on
``scan_out[0]``, ``u_bridge.prdata[9]/Q`` 700.7 fF), which stayed over the limits after the ECO. On the first route's extraction
the ECO's ``repair_design`` found 17 slew and 31 capacitance violations and
put 35 buffers on 46 nets. The nets that it made are timed on placement
estimates until the second route, so a likely cause is that the routed wires
came out longer than those estimates; this was not checked net by net. A
further ECO on the routed database for both classes is the next work. The
flow's own ECO (``eco.tcl``) reroutes every net, because an earlier
incremental attempt left wires that the router could not read.

The project's checks on R30: ``check-flat`` gives sign-off's -0.266 ns in
func and bist and passes shift (+7.454 ns) and hold (+0.081 ns);
``check-scan`` passes every chain, chain 7 now with the moved first stage;
``check-bist``, ``check-offgrid`` and ``check-window-density`` pass;
``check-layout`` fails only on utilization (49.9%).

CI at ``f56438b``, from an empty build folder and an empty ``HOME``::

   ci: 5 passed, 0 failed

in 755 s.
