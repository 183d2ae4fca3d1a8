R14: the top's first finished route, and trials at the tree stage
===================================================================

R14 reuses the R13 databases of both levels: the partition as built at
``480eddd`` and the top through global routing as built at ``036cd7b``.
Nothing before the top's detailed route was built again.

Partition sign-off on the new bench
-----------------------------------

``signoff run signoff/tae_collector.toml -j 6`` ran again on the R13
partition. This time it used the bench that runs the clocks before reset. The
result matches R13: 25 checks passed, and antenna, drc, slack and record
stayed open. The figures are unchanged: setup -0.028 ns on one endpoint,
net6413 at ratio 298.08, global Metal2 and Metal3 density, and hold
+0.100 ns. gatesim passed 24 of 24 runs, and mutants passed. The excerpt::

   OPEN  antenna      0 of 1 items passed, 220 s
   PASS  lvs          10 of 10 items passed, 350 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  gatesim      24 of 24 items passed, 1036 s
   OPEN  drc          3 of 5 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1168 s
   OPEN  record       15 of 16 items passed, 0 s
   SIGNOFF OPEN tae_collector (not signed off): 25 passed; open: antenna, drc, slack, record

The whole run took 21 minutes.

Detailed route
--------------

Two detailed routes ran from R13's global route, each at 8 threads with
``make top-gds TOP_FINAL_FROM=5_2_drt``.

The first one (``TOP_DRT_END_ITER=34``, the then current ``top_drt.tcl``)
repeated R13's violation counts exactly, down to 4 after iteration 32. It
was lost after 2 h 40 min. Decap fills every gap of four sites before the
route, so diode repair found no free site within 240 um for 2 of its 38
diodes. Detailed placement stopped the stage (DPL-0036) before anything was
written. ``top_drt.tcl`` now wraps the partition's ``drt.tcl``. It writes
the first route to ``5_2_drt.routed.odb`` before diode repair, and before
each repair it takes out the decap within 20 um of every gate on a net over
the ratio.

The second one stopped after 10 iterations (``TOP_DRT_END_ITER=9``) and
made R14's final database and GDS. Violations by iteration, then after each
round of diode repair (1,903 decap cells out beside 60 gates in the first
round, 4 beside 2 in the second)::

   route:          22143 9359 7863 1168 745 657 556 544 530 513
   diode round 1:   2572 1249 1169 1078 1038 1037 1011 986 967 958
   diode round 2:   1695 1466 1455 1427 1419 1362 1362 1362 1362 1362

The stage took 6,900 s: 25 antenna nets before repair, 1 after the first
round, none after the second. The rounds of diode repair doubled the router
violations. Of the 1,362 left (975 shorts, 381 spacing, 6 cut shorts), 1,067
lie at the lower channel's east mouth (x 1,600 to 1,800 um, y 600 to
800 um), where u_col1's pins meet the channel, and 174 at the upper channel's
west mouth. The final stage took 41 s. Its flow timing at nominal RC: setup
-1.082 ns (TNS -16.49 ns), hold -0.198 ns at fast.

.. image:: img/r14_top_route.png

Sign-off of the routed top
--------------------------

``signoff run signoff/mocoa_tae.toml -j 8`` ran on the final database and
GDS. It was stopped after its slack check, when a second run started into
the same folder, so the checks after slack in its order did not run on R14:
gatesim, rtl, mutants, drc, lvs, ir, power, clocks, sdc, constrained,
exceptions, routing, macros, levels and record. What it reported::

   PASS  size, placement, antenna, bench (17 of 17), coverage (10 of 10),
         parasitics, corners (15 of 15)
   OPEN  structure    paddr[0], paddr[1] unread
   FAIL  equiv        6 of 7 items: the seventh is its pending row, under which nothing fails
   OPEN  crossings    373 crossings with no entry, in func and in bist
   FAIL  grid         connected/VDD: 608 pins and shapes are cut off
   FAIL  electrical   4 of 28 items passed
   FAIL  slack        48 of 60 items passed

- The crossings and the unread byte-offset inputs are now listed in
  ``signoff/mocoa_tae.toml``. ``signoff run --only crossings,structure``
  then passed both, apart from their old pending rows, which are removed
  along with equiv's.
- grid: the cut-off pins and shapes lie in the row just below the notch,
  east of the top's SRAMs (x 3,305 to 3,340 um, y 994 um). They include
  spare groups 67, 71, 85, 94 and 103.
- slack: setup -1.939 ns at slow in func and bist, from
  ``u_regs.zone_request`` to the threshold SRAM's A_WEN (318 of 8,807
  endpoints), recovery -0.103 ns, hold -0.147 ns at fast (45 endpoints).
  In shift, hold misses by 1.358 ns from ``u_tap.bist_start`` into
  ``u_bist_gate.u_start_sync.stage1``.
- electrical: boundary diodes at slews up to 3.044 ns (limit 2.507), an
  input buffer driving 681.1 fF (limit 600), and ``clkbuf_0_tck`` with a
  fanout of 16 (limit 8).

A second ``signoff run signoff/mocoa_tae.toml -j 12`` started on the same
database, with the crossings listed. Its results by the time of this record::

   PASS  structure, equiv, crossings (13 of 13), rtl, gatesim (24 of 24 runs),
         exceptions, constrained, sdc, macros, antenna, bench, coverage
   FAIL  clocks       port skew 0.746 ns at slow against 0.5
                      (u_combiner.event_data[3]), clock-pin slew 399.5 ps at
                      typical against 150
   FAIL  routing      173 shorts, and rule markers on Metal2 to Metal5 and
                      Via4, most at the lower channel's east mouth
   FAIL  grid, electrical, slack as above

The rtl and gatesim:final rows are removed, since both pass on the routed
top.

Own checks on the routed top
----------------------------

- ``make check-scan``: the 2 partition chains (729 and 728 flops) and the
  8 top chains (1,251 or 1,252 flops, 2 lockup latches on chain 6) shift
  through both routed levels. It passes.
- ``make check-bist``: memory BIST through the TAP passes on the final
  netlists of both levels, all 18 SRAMs.
- ``make check-flat``: it fails all six mode and corner runs with sign-off's
  extraction (``FLAT_PARASITICS=signoff``). Func and bist give setup
  -1.939 ns and hold -0.147 ns. Shift gives setup -0.126 ns and hold
  -0.734 ns. These match sign-off's slack, which times the partitions by
  their views. With the flow's nominal SPEF it failed five of six runs
  (setup -1.082 ns). Sign-off writes that same nominal extraction for each
  corner, with the capacitance unit scaled (1.12 pF at slow, 0.88 at fast).
- ``make check-layout``: the top's half failed at first on the 61 um gap
  target. It held the strips that keep cells out of the upper channel and
  the margins to that target, which belongs to the notch. Those strips are
  now reported only. The notch measures 179.34 um, and
  ``make check-layout-fault`` still fails on every planted fault. Two misses
  stand:

  - Decap and fill in the margin rows under the column stand up to
    1,057.5 um from a spare group.
  - There are 743 stretches of 1.92 um or more without decap, where diode
    repair took decap out.

  Utilization is 52.2% of the free core (target 52%), and the spares are
  104 groups, 1.75%.

Trials at the tree stage and at global route
--------------------------------------------

These trials ran from the R13 top databases, in a scratch copy of the tree
with their own build folders, at 2 to 4 threads. They were not adopted, and
the committed flow does not contain them.

Clock arrivals. At the R13 tree stage, the top's ``clk`` registers are
clocked from 2.92 to 4.51 ns at the slow corner. The mean is 3.38 ns, and 508
of the 3,849 registers lie more than 0.5 ns from it. The sink region runs
3.58 x 1.83 mm. It reaches the spare flops in the west margin (x = 2.9 um)
and the top's registers in the gap beside the column, up to y = 1,950 um.
The 608 registers in the north-east of the strip (x > 3,250 um,
y > 750 um) come last, at 4.13 to 4.51 ns: their branch climbs the column's
east side to y = 1,855 um and comes back down. The 16 ``count_q`` registers
of the spindle encoder input were placed at the west edge, beside their
ports, and are clocked at 3.88 ns, 0.50 ns after the mean. That is why hold
repair put 75 delay cells on ``enc_spin_count`` in the lower channel's mouth.

==========  ==========================================  ======================  =========================
trial       change                                      tree stage (slow, ns)   global route
==========  ==========================================  ======================  =========================
R13         none                                        -1.085, TNS -2.94,      -1.009, TNS -126.6,
                                                        hold +0.100             hold -0.173, 101 gcells
B1          ``-balance_levels`` on the tree builder      same as R13             not run
B2          ``-obstruction_aware``                       same as R13             not run
B3          none, rerun at 2 threads                    same as R13             not run
A1          port registers moved to their loads         -0.635, TNS -3.56,      -2.654, TNS -981.9,
                                                        hold -0.003             hold -0.388, 68 gcells
A2          A1, and rebuffer chains of 4 or more        -0.429, TNS -4.72,      -2.598, TNS -568.6,
            removed after setup repair                  hold +0.101             hold -0.663, 64 gcells
A3          A1, and only chains within 50 um removed    -0.432, TNS -4.73,      -3.892, TNS -166.7,
                                                        hold +0.101             hold -1.444, 111 gcells
==========  ==========================================  ======================  =========================

- B1 and B2: this OpenROAD reports ``-balance_levels`` as obsolete
  (CTS-0132), and it already works around obstructions by default. Both
  trees came out the same as R13's. B3 gave R13's figures again at a
  different thread count.
- A1: after global placement, a register whose D pin an input port drives
  directly, and which stands west of the column's east edge, moves to the
  mean position of its loads (16 registers). The lower channel's west mouth
  then had no overflow at the first global route, against 51 gcells in R13,
  and the encoder's hold cells there were gone. The worst tree-stage path is
  still ``enc_rad_count[1]`` into ``u_tracker.travel_low``, through 28
  ``rebuffer`` cells within 30 um of each other (2.9 ns).
- A2: removing every chain of four or more ``rebuffer`` cells, then repairing
  by sizing only (``-skip_buffering``) and repairing hold, gained 0.2 ns at
  the tree stage. At global route it lost the repeaters of long nets:
  ``u_regs.cfg_wdata[9]`` into ``u_col1`` came out at -2.6 ns.
- A3: keeping the chains spread over more than 50 um (20 cells) changed the
  tree stage little. At global route the worst paths were ``rst_n`` and
  ``scan_en`` into ``spare_3_flop``, a spare in the west margin clocked at
  4.3 ns. Of the 111 gcells over capacity, 102 lie at the lower channel's
  east mouth (x 1,600 to 1,800 um, y 500 to 700 um), at ``u_col1``'s pin
  corner.

Between trials that differ by 16 registers or by a set of buffers, the flow's
timing after repair at global route moved by up to 2.9 ns of WNS and 850 ns
of TNS. That stage's repair does not converge on this top. The causes that
these trials point to are the tree's spread, which follows from the sink
region, and the pin corner of ``u_col1``. Moving the port registers clears
the west mouth, and is the first change to make when the tree is reworked.
