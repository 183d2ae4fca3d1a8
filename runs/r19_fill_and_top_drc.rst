R19: both levels rebuilt, own fill settings, no fill in the notch, and the top's sign-off with its DRC
======================================================================================================

R19 rebuilds both levels from an empty build folder, from the files as
committed at ``8a68de8``, in the same steps and thread counts as R18: the
partition with ``make collector-handoff THREADS=8``, the top through global
routing at 6 threads, and its detailed route and GDS at 10 threads with
``TOP_FINAL_FROM=5_2_drt TOP_DRT_END_ITER=9``. Only the final stages and the
GDS of both levels changed after that, at ``7fc28f5`` (partition) and
``4527327`` (top); the routed databases, the views and the extraction are
R18's.

Rebuild
-------

The partition repeats R18: detailed routes 1,218 s and 1,241 s, ECO 66 s,
final 13 s; the flow's final timing at nominal RC is +0.055 ns setup and
+0.350 ns hold at slow, and sign-off gives setup -0.027795 ns on the same
endpoint. The top repeats R18 too: repair 183 s, tree 232 s, global route
1,920 s with setup -2.063 ns and 78 gcells over capacity, detailed route
7,399 s ending on 1,559 violations, and the same final timing (setup
-0.827 ns, TNS -5.235 ns at slow, hold +0.048 ns at fast). The routed
picture is R18's (``img/r18_top_route.png``), unchanged to the byte.

Partition fill
--------------

R18's partition missed the global Metal2 and Metal3 density (M2.j, M3.j,
at least 35%). Streamed with the kit's fill settings, the partition holds
Metal2 28.6% and Metal3 33.8%: 38% and 41% inside the SRAMs, which cover
58% of its area, but only about 25 to 28% in the logic band, where the gaps
between routes are too narrow for the kit's 5 x 2 um shapes at 1.2 um
spacing. Trials on the routed partition, streamed and measured with
KLayout:

=========================================================  ========  ========
fill settings for Metal2 and Metal3                        Metal2    Metal3
=========================================================  ========  ========
the kit's (5 x 2 um, 1.2 um to fill, 1.0 um to other)      28.6%     33.8%
sizes down to 1 um, 0.6 um to fill                         31.0%     35.8%
sizes down to 1 um, 0.5 um to fill and other               34.5%     37.6%
both orientations, 0.45 um                                 35.1%     38.6%
both orientations, 0.42 um (the kit's M2Fil.b, M3Fil.b)    35.5%     38.9%
=========================================================  ========  ========

The last is ``flow/fill_rules.json``. The third trial filled Metal4 and
Metal5 the same way, which took Metal5 to 56.6%, near the 60% maximum
(M5.k), so the partition keeps the kit's settings on those layers. The SPEF written after the new
fill differs from R18's only in its date, and the partition's LEF, Liberty
views and netlist are the same byte for byte.

``signoff run signoff/tae_collector.toml -j 4`` on the rebuilt partition, 34
minutes beside the top's sign-off (the last of three runs)::

   OPEN  antenna      0 of 1 items passed      net6413 on Metal3, ratio 298.08, as R13
   OPEN  drc          3 of 4 items passed      TM2.c only; M2.j and M3.j pass
   OPEN  slack        61 of 63 items passed    setup -0.027795 ns in func and bist
   OPEN  record       15 of 16 items passed
   PASS  the other 25 checks
   SIGNOFF OPEN tae_collector (not signed off): 25 passed; open: antenna, drc, slack, record

The first run, before the M*.j pending row was taken out, failed drc on
that row alone ("nothing fails under the pending row"). The run was
repeated after the partition's final stage ran again at ``4527327``, with
the same result.

Partition trial: a larger ECO setup margin
------------------------------------------

In a folder of its own, the partition's ECO ran again from R19's first
detailed route with a setup margin of 0.45 ns in place of 0.35 ns, and its
second detailed route with up to six rounds of diode repair. The diode
repair needed two rounds (38 nets, then 3, then none), and the route ended
with no violation and no antenna net over the ratio. But the flow read
setup -0.079 ns at nominal RC, and sign-off (``--only slack,antenna``)
setup -0.245 ns on 23 endpoints, again into u_track_merge.g_sram[3]
.sram_data[10]. The change is not kept. That antenna net is the route's,
not the margin's: each route leaves or clears one by chance.

Fill in the notch
-----------------

The top's GDS held metal fill over the notch on every metal layer: 703,202
shapes, which covered 50% of the notch on Metal1 and up to 76% on Metal2
and Metal3. The notch belongs to the capture block; the top's floorplan
obstructs it on every metal layer, but ``density_fill`` does not read
obstructions. R14 and R18 had the same fill. The top's final stage now
removes the fill in and within 1 um of any area that block-level
obstructions cover on every metal layer, and writes the outline without it
(``6_final.outline``), which ``flow/scripts/boundary.py`` draws as the
GDS's boundary (prBoundary, 189/0), so the kit's density rules count over
the L outline rather than over its bounding box. Over the L, the kit's
settings would leave Metal4 at about 34.5% and Metal5 at 35.8%, so the top
fills Metal2 to Metal5 with the smaller shapes (``flow/fill_rules_top.json``).
Measured on R19's top GDS with KLayout, as shares of the L (5,590,248 um2):
Activ 35.6%, GatPoly 20.6%, Metal1 37.7%, Metal2 36.6%, Metal3 39.4%,
Metal4 40.9%, Metal5 41.4%, TopMetal1 36.3%, TopMetal2 50.3%. The only
drawn shapes past the L's edge are 0.24 um of the row-end cells' NWell and
pSD at the notch's west edge.

.. image:: img/r19_top_fill.png

Metal2 fill (blue) and the boundary (red) of R19's top GDS, drawn by
``scripts/gds_picture.py``; the partitions show their own fill inside their
outlines.

Own checks on the routed levels
-------------------------------

Run beside the sign-off runs, on R19's databases and GDS:

- ``make check-offgrid``: passes.
- ``make check-layout``: fails as in R18, utilization 51.1% against 52% and
  spare distance 1,057.5 um from DECAP_0_1785 at (858.5, 1.9) to spare_5;
  the rest passes (spares 1.79%, decap 40,754 cells, the notch gap
  179.34 um).
- ``make check-scan``, ``make check-bist``, ``make check-xreset``: pass.
- ``make check-flat FLAT_PARASITICS=signoff``: fails the three setup runs as
  in R18, func and bist -1.398 ns (106 endpoints, TNS -33.654 ns), shift
  -0.278 ns (95 endpoints); hold passes in every mode at +0.055 ns.

Sign-off of the routed top
--------------------------

``signoff run signoff/mocoa_tae.toml -j 4`` on R19's final database and GDS,
every check in one run, 45 minutes beside the partition's third sign-off::

   PASS  lock, design, size, structure, placement, crossings, antenna, grid,
         bench, equiv, macros, coverage, rtl, power, parasitics, corners, ir,
         gatesim, constrained, exceptions, sdc, goals (22 checks)
   OPEN  lvs          11 of 13 items passed    21 shorts; inside/tae_collector
   OPEN  routing      4 of 14 items passed     212 shorts and R18's rule markers
   OPEN  drc          2 of 3 items passed      klayout exited with -9 (see below)
   OPEN  electrical   19 of 28 items passed    slew 2.774 ns, capacitance 752.8 fF
   OPEN  slack        57 of 60 items passed    setup -1.3983 ns (93 endpoints), shift recovery -0.254 ns
   OPEN  clocks       26 of 33 items passed    port skew 0.653 ns, clock slew 386 ps
   OPEN  mutants      1 of 2 items passed      23 of 30 caught
   OPEN  levels       0 of 1 items passed      the partition's report says OPEN
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN mocoa_tae (not signed off): 22 passed; open: mutants, routing, drc, lvs, slack, clocks, electrical, levels, record

Every figure equals R18's (hold +0.054833 ns, power 163.48 mW, IR drop and
the rest). The partition's report now reads OPEN, so levels is open where
R18's failed. The drc line is not a result: at ``-j 4`` sign-off runs the
kit's extra rules in six parts, four at a time, and beside the other checks
the kernel stopped the largest part at 20.5 GB (the machine has 47 GB and had
no swap). The verdict reads OPEN only because the pending list holds a row for
all of the top's DRC. The run's remaining DRC processes were stopped, 40 GB
of swap was added to the machine, and the DRC ran again alone:
``signoff run signoff/mocoa_tae.toml --only drc -j 4 --out
build/signoff/mocoa_tae_drc`` (now ``make signoff-top-drc``).

Top DRC
-------

The density deck took the new boundary ("Using prBoundary (189/0) for chip
area: 5590248 um^2"), and the global rules now pass: Activ (AFil.g), which
R18 missed, and every metal layer's minimum and maximum. The local rules,
at least 25% in each 800 x 800 um window, now fail on every window that
covers the notch: AFil.g2 6, M1Fil.h 6, M2Fil.h 10, M3Fil.h 6, M4Fil.h 6,
M5Fil.h 5. The deck divides each window's shapes by the whole window, the
notch included: in the window from (2000, 800) to (2800, 1600) um, 24% of
which lies in the L, Metal1 covers 9.1% of the window and 37.6% of its part
in the L, and Activ 8.9% and 36.6%. R18 passed the metal windows only
because its fill covered the notch. These windows can be judged only in the
chip, with the capture block in its quarter.

The first DRC run alone, from 06:39, was stopped unfinished. It ran again from an empty folder (``make signoff-top-drc``) and
finished in 15,029 s (4 h 10 min), with up to 16 GB of swap in use beside
up to 47 GB of memory::

   OPEN  drc          3 of 16 items passed, 15029 s
   drc_violations 16,484

=====================  =======  ===============================================
rule                   markers  where
=====================  =======  ===============================================
metal1_pin_Offgrid     16,384   inside the kit's SRAMs in the four partitions
                                (the ``tool:`` row; the same count as R14)
AFil.g2, M1Fil.h to    39       the 800 x 800 um windows that cover the notch
M5Fil.h                         (6, 6, 10, 6, 6, 5; see above)
M2.b                   25       the upper channel's west mouth (x 0.9 to 6.2,
                                y 1,306 to 1,329 um), the lower channel's east
                                mouth (x 1,695 to 1,705, y 617 to 728 um) and
                                the upper channel's east mouth (y 1,360 to
                                1,369 um)
M4.b                   19       the same three mouths
M3.b                   9        the upper channel's west mouth, one at its east
                                mouth
M5.b                   5        the lower channel's east mouth, one at the
                                upper channel's east mouth
M2Fil.c                1        Metal2 fill 0.32 um from a Metal2 shape at
                                (1,728.7, 616) um, beside u_col0's west edge
NW.b1                  2        the top corners of the two top-level SRAMs
                                (event SRAM at x 2,024.6, threshold SRAM at
                                x 3,305.7, y 984.4 um)
=====================  =======  ===============================================

Every part of the kit's extra rules (LU.a, LU.c, LU.c1, LU.d, LU.d1, the
metal and via part and the rest) and the front-end deck gave no marker.

The metal spacing markers lie where the detailed route, stopped after 10
iterations a round, left its shorts and spacing violations (see
``top_route`` in the pending list): the route's shorts are one shape to
DRC, so only the notches and gaps between the touching wires are marked.

The two NW.b1 markers sit at the SRAMs' top corners. Rows are cut round the
top's SRAMs with a 2 um halo (``top_macros.tcl``), so the first row above
each SRAM starts at y 986.58 um, 2.18 um above its edge; that row is
mirrored, and its cells' NWell reaches down to 986.19 um, 1.79 um from the
SRAM's NWell, which reaches the SRAM's top edge at its corners. The rule asks
1.8 um between NWells of different nets. The deck also drew two 1.66 um wide
strips inside the SRAMs (x 2,025.36 to 2,027.02 and 3,303.26 to 3,304.92 um,
y 911 to 984 um), which sign-off did not count, since it does not check
inside the kit's SRAMs at the top. The partitions' SRAMs have a 4 um halo at
their sides and 2 um along their pin edge, and their DRC has no NW.b1
marker. A larger halo above and below the top's SRAMs would remove the
markers; it was not tried in R19.

The retry of the pending ``tool:`` row ``mocoa_tae:drc:rule/metal1_pin_Offgrid``
gave the same 16,384 markers, every one inside the outline of one of the 16
partition SRAMs (their corners compared with the SRAMs' placements in the
partition and the partitions' in the top), so the row stays;
``check-offgrid`` still stands in for it.
