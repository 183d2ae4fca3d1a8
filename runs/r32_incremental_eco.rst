R32: the top's ECO routes again only what it touched
======================================================

R30's ECO took every signal wire out of the routed top and routed it a
second time (``eco.tcl``, then a second ``5_4_drt``): 8,498 s, and the
second route lost 0.33 ns of the 0.37 ns that repair had gained on the first
route's extraction, and left 13 slew and 6 capacitance pins over the limits
on long nets between the west-edge pins and the logic. R32 replaces that ECO
at the top with one that keeps every wire that repair leaves alone. It runs
on R30's first detailed route (``5_2_drt``, unchanged), at 8 threads, in a
trial folder of its own.

Change
------

``flow/scripts/top_eco.tcl`` is the top's stage ``5_3_eco``; the stages
``5_4_drt`` and ``5_5_scan_eco`` are gone, and ``6_final`` reads
``5_3_eco``. The partition's flow is unchanged. The stage:

- makes the scan ECO's moves (``top_scan_eco.tcl``, now a procedure) with
  the global router in its incremental mode, and routes their nets globally;
- extracts the first route in a session of its own (``top_extract.tcl``),
  scaled as sign-off scales each corner, and reads it over placement
  estimates;
- in up to ``ECO_ROUNDS`` = 2 rounds: repairs slew and capacitance with the
  estimates' wire resistance and capacitance per um scaled by
  ``ECO_WIRE_SCALE`` = 2.5, then setup and hold on the nominal figures, with
  registers, latches and clock gates kept at their size; takes out the decap
  beside each new or resized cell; legalizes only those cells; puts decap
  back into the gaps; destroys the wires of every net whose pins changed or
  whose cells were added, resized or moved; ends the incremental global
  route; runs the detailed router and up to three passes of diode repair;
  and extracts the result in a session of its own. A second round runs only
  where the first left a miss.

The order and the session boundaries each come from a trial that failed
(all on R30's ``5_2_drt``):

==========  ===================================================================
trial       what happened
==========  ===================================================================
1           the script did not set ``::clock_tree_built``, so the SDC's port
            budgets were the pre-tree ones (-2.11 ns at once); stopped
2           the detailed router stopped with DRT-1010 (a non-orthogonal wire)
            on 8 untouched nets at ports, SRAM pins and the partitions' pins.
            Their wires end in a point with its own extension, which the router
            writes at off-grid pins and misreads in a fresh session. 1,149 of
            the top's nets have such an end; they now lose their wires once
            the extraction has read them, and are routed again in their guides
3, 5, 7    the incremental global route ran on in maze routing (stopped after
            10 to 20 minutes). The extractor had run while the router was in
            its incremental mode; with the extraction before that mode, it
            took 0 to 1 s
4           repair stopped with EST-0104 (inconsistent parasitics), the scan
            moves having changed nets after the extraction was read
6           ``set_dont_touch`` on the registers stopped repair_design, which
            may not buffer at a dont_touch pin (RSZ-3006); their masters are
            set dont_use instead
8           extraction in the ECO's own session: the detailed router then
            found 461,885 violations in its first pass, the extractor having
            rewritten the wires' records; stopped. Extraction runs in a
            session of its own since
9           round 1: +0.065 ns after repair, -0.293 ns once routed; 7 slew and
            2 capacitance pins were left even after repair, among them
            ``u_regs.snap_bins1[15]`` (1.14 pF extracted against about
            0.29 pF estimated over its 1,350 um). Round 2 repaired to +0.056 ns
            and stopped in legalization (DPL-0036) on a repeater placed over a
            partition, with no decap within reach to make room
10          the scaled wires for setup repair too: repair re-estimated each net
            that it touched and took the worst path from -0.12 to -4.45 ns
            (-2.90 ns at its end); stopped
11 (R32)    as described above
==========  ===================================================================

R32
---

R32 ran the stage through ``make`` (8 threads, 4,921 s against 9,118 s for
R30's ECO, second route and scan ECO; peak memory 5.6 GB). Its report
(``reports/5_3_eco.rpt``)::

   first stages moved off a lockup latch: 1
   first route:  slow setup -0.678 ns (tns -2.661), hold 0.281 ns; fast setup 2.716 ns (tns 0.000), hold 0.081 ns; pins over slew 16, over capacitance 16
   round 1, after repair: slow setup 0.073 ns (tns 0.000), hold 0.281 ns; fast ... hold 0.081 ns; pins over slew 0, over capacitance 0
   round 1, routed: slow setup -0.163 ns (tns -0.163), hold 0.291 ns; fast ... hold 0.083 ns; pins over slew 0, over capacitance 0
   round 2, after repair: slow setup 0.063 ns (tns 0.000), hold 0.291 ns; fast ... hold 0.083 ns; pins over slew 0, over capacitance 0
   round 2, routed: slow setup -0.170 ns (tns -0.170), hold 0.291 ns; fast ... hold 0.083 ns; pins over slew 0, over capacitance 0
   round 1: cells added 233, resized 7, removed 0; decap taken out 1579, put back 1161; nets routed again 99 (with 4 scan nets and 1149 extended-end wires); antenna nets over the ratio 0; router violations 0
   round 2: cells added 32, resized 3, removed 0; decap taken out 247, put back 190; nets routed again 29 ; antenna nets over the ratio 0; router violations 0

Round 1's repair_design put 231 buffers on 99 nets on the scaled
estimates (67 on 93 nets with nominal ones, trial 9), and no slew or
capacitance pin is over its limit after either route. Each round's route
took back about 0.23 ns of what setup repair gained on estimates. Round 1's
first detailed route converged to 0 violations in about 20 minutes, and
each pass of diode repair took 5 to 15 minutes more (9, then 1 antenna net;
the one net of round 2 needed two passes). The stage's inputs now also
name ``top_extract.tcl``, whose content R32 ran; the stage's hash was taken
again after that, without running it again.

Its layout is ``img/r32_top_route.png``.

Sign-off of R32 (``-j 8``, 3,635 s beside other runs, peak 18.1 GB)::

   SIGNOFF FAIL mocoa_tae (not signed off): 26 passed; failed: electrical;
   open: mutants, drc, slack, record; not applicable: frozen, rebuilt, faults

``electrical`` failed only because its pending row still stood while
nothing failed under it ("nothing fails under the pending row
mocoa_tae:electrical:*: remove the row"): no pin is over its slew,
capacitance or fanout limit in any corner (worst slew at slow
``u_combiner.u_threshold_sram.u_macro/A_DIN[10]``, 0.458 ns against the
SRAM's 0.595 ns; worst capacitance ``u_event_queue.u_event_sram.u_macro/A_DOUT[26]``,
49.9 fF against 64 fF). The row is removed, and ``signoff run --only electrical`` on R32 then
passes (28 of 28 items, 108 s).

========================  ===============================  ==============================
check                     R30                              R32
========================  ===============================  ==============================
setup, func (slow)        -0.266 ns, 2 endpoints           -0.170 ns, 1 endpoint
hold                      +0.081 ns                        +0.084 ns
slew, capacitance (slow)  13 and 6 pins                    none
routing, LVS, clocks      pass                             pass
crossings                 pass                             pass
DRC markers               39 (density over the notch)      39 (density over the notch)
IR drop, VDD and VSS      1.04%, 0.93%                     1.04%, 0.93%
cell area                 0.615 mm2                        0.620 mm2
========================  ===============================  ==============================

The worst path, ``u_combiner.high_cross[33]`` to
``u_combiner.scaled_value[41]``, ends in a single-strength ``nand3`` that
drives a 138 fF routed net to its register (1.51 ns, slew 1.87 ns). Its
sign-off slack equals the stage's own figure on its extraction
(-0.16979 against -0.170 ns).

The project's checks on R32: ``check-scan`` (every chain), ``check-bist``,
``check-offgrid`` and ``check-window-density`` pass; ``check-layout`` fails
only on utilization (50.2%); ``check-flat`` with sign-off's extraction
gives sign-off's -0.170 ns in func and bist and passes shift (+7.270 ns)
and hold (+0.084 ns); ``check-ir`` on R32's and R26p's sign-off runs gives
1.39% on VDD and 1.24% on VSS at 1.25 times typical-corner power, against
2%.

The clock insertion delays in the integration notes (Clocks) were read on
R32's routed top with sign-off's extraction of each corner: ``clk`` reaches
its 3,949 registers at 3.039 ns on average at slow (2.818 to 3.246 ns),
``pclk`` its 244 at 1.876 ns and ``tck`` its 92 rising-edge registers at
1.071 ns.

R33 and R34: a last round
-------------------------

R32's second round repaired setup to +0.063 ns and its route read
-0.170 ns. A last round of the same ECO was added as stage ``5_4_eco``
(``ECO_ROUNDS=1``, ``SETUP_MARGIN=0.2``), which ``6_final`` reads, each
trial in a folder of its own on R32's ``5_3_eco``:

R33 (1,847 s)::

   first route: slow setup -0.170 ns (tns -0.170), hold 0.291 ns; ... pins over slew 0, over capacitance 0
   round 1, after repair: slow setup 0.151 ns (tns 0.000), hold 0.291 ns; ...
   round 1, routed: slow setup -0.082 ns (tns -0.082), hold 0.289 ns; ... pins over slew 0, over capacitance 0
   round 1: cells added 2, resized 6, removed 0; ... nets routed again 29 (with 0 scan nets and 1149 extended-end wires); antenna nets over the ratio 0; router violations 0

Its "put back" count of decap (1,063) is wrong: the stage names its decap
with the prefix of round 1, which R32's first round had used, so the count
takes in R32's. The database itself holds 38,269 decap cells against
R32's 38,271. Sign-off of R33 gave setup -0.0815 ns on the same endpoint:
the single-strength ``nand3`` still drove the 138 fF net to
``u_combiner.scaled_value[41]`` (1.52 ns, and 0.70 ns of setup time at its
1.88 ns slew), while repair had bought its gain upstream on estimated nets
and lost most of it to the route. Its sign-off (3,566 s) otherwise matched
R32's: 39 density markers over the notch, hold +0.083 ns, no slew or
capacitance miss (``electrical`` failed only on the pending row, which was
still in place when it started).

R34 adds one step ahead of the round's repair (``top_eco_last.tcl``, which
wraps repair_design and then runs ``top_eco.tcl``): on every path within
``SETUP_MARGIN`` of failing, a logic gate whose output slew is over
``ECO_PATH_SLEW`` = 1.0 ns gets a ``sg13g2_buf_4`` next to it, which then
drives all of its loads. On R32's ``5_3_eco`` it buffered four
single-strength ``nand3`` gates (``_37296_``, ``_37290_``, ``_46718_``,
``_39027_``, slews 1.70 to 1.90 ns)::

   first route: slow setup -0.170 ns (tns -0.170), hold 0.291 ns; ... pins over slew 0, over capacitance 0
   round 1, after repair: slow setup 0.210 ns (tns 0.000), hold 0.291 ns; ...
   round 1, routed: slow setup 0.221 ns (tns 0.000), hold 0.292 ns; fast setup 2.713 ns (tns 0.000), hold 0.083 ns; pins over slew 0, over capacitance 0
   round 1: cells added 4, resized 3, removed 0; ... nets routed again 10 (with 0 scan nets and 1149 extended-end wires); antenna nets over the ratio 0; router violations 0

in 1,549 s (the decap count "put back" is wrong again, as in R33). Its
layout is ``img/r34_top_route.png``.

Sign-off of R34 (``-j 10 --record``, 2,821 s, peak 18.4 GB)::

   SIGNOFF FAIL mocoa_tae (not signed off): 28 passed; failed: record;
   open: mutants, drc; not applicable: frozen, rebuilt, faults

Setup +0.221 ns and hold +0.083 ns in every mode and corner (40,193 timed
endpoints), no slew, capacitance or fanout miss, 0 router violations, LVS,
antenna, crossings, clocks, IR (1.04% and 0.93%) and gate-level simulation
pass; DRC has only the 39 density markers over the notch; mutants 24 of 30.
The slack row was taken out before this run, after an earlier sign-off of
R34 (stopped once its slack and electrical checks had passed) reported that
nothing failed under it. The record check failed only because its row
still stood while this run, made with ``--record``, wrote R34's 14 figures
to ``runs/signoff.csv``. That row is removed; a run of ``--only record``
gives no figure to compare, so the record check is first judged by the
next full run.

The project's checks on R34: ``check-scan``, ``check-bist``,
``check-offgrid``, ``check-window-density`` and ``check-ir`` (1.39% on VDD
and 1.24% on VSS, with R26p's run) pass; ``check-flat`` passes every mode
and corner (setup +0.031 ns in func and bist across the hierarchy against
sign-off's +0.221 ns on the partition's views, shift +7.270 ns, hold
+0.083 ns); ``check-layout`` fails only on utilization (50.2%).

CI
--

``.ci/run`` from an empty build folder and an empty ``HOME``: 5 passed, 0
failed at ``d9d3a90`` (968 s) and at ``423f230`` (739 s).
