R35: release 1.0, one make signoff from a clean checkout
=========================================================

R35 is the release run: ``make signoff`` once, from a fresh clone of commit
``db6e220`` with ``build/`` an empty folder, at the defaults (``THREADS`` =
4, ``TOP_ROUTE_THREADS`` = 8, sign-off at ``-j 4`` at both levels), under
``/usr/bin/time -v``. No stage was run by hand and nothing was copied in.
The clone has no lock of the specification beside it, so sign-off's
``lock`` check had nothing to compare there (N/A at both levels); in the
project's own checkout ``signoff lock`` gives ``LOCK PASS`` on the same
commit.

Verdicts
--------

``make signoff`` printed::

   PASS collector-handoff
   PASS top-gds
   SIGNOFF PASS tae_collector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN mocoa_tae (not signed off): 28 passed; open: mutants, drc; not applicable: lock, frozen, rebuilt, faults
   PASS check-scan
   PASS check-xreset
   PASS check-bist
   PASS check-flat
   FAIL check-layout
   PASS check-offgrid
   PASS check-ir
   PASS check-window-density

and ended with exit status 2 (``make``'s error, from ``check-layout``).

- ``tae_collector``: ``SIGNOFF PASS``. Setup +0.030 ns, hold +0.085 ns,
  DRC, LVS, antenna, IR drop 0.074% at 28.3 mW, gate-level simulation,
  coverage 100% of lines and branches, mutants 90% (27 of 30) and 90% in
  control, the record check 16 of 16.
- ``mocoa_tae``: ``SIGNOFF OPEN``. Every check that misses does so under a
  row of ``signoff/pending``. Setup +0.221 ns and hold +0.083 ns in every
  mode and corner (40,193 timed endpoints), electrical, routing (0 router
  violations), LVS, antenna, crossings, equivalence, grid, IR drop 1.04%
  at 167.0 mW, clocks (port skew 0.208 ns), gate-level simulation, bench,
  coverage (100% of lines, 99.8% of branches), goals and the record check
  (16 of 16, against the figures that R34's run wrote to
  ``runs/signoff.csv``; the first run to judge it) pass. Open: mutants 80%
  (24 of 30; 95% in control) and DRC, whose only markers are the 39 density
  windows over the notch (``tool:`` rows).
- The project's checks: ``check-scan`` (8 top chains and both partition
  chains), ``check-xreset``, ``check-bist`` (all 18 SRAMs through the TAP on
  the routed netlists), ``check-flat`` (setup +0.031 ns in func and bist,
  +7.270 ns in shift, hold +0.083 ns), ``check-offgrid``, ``check-ir``
  (1.392% on VDD and 1.236% on VSS, both levels added at 1.25 times;
  estimates, typical-corner power) and ``check-window-density`` pass.
  ``check-layout`` fails on the top's utilization only: 50.2% of
  1,234,258 um2 of free core against 52% (the partition 62.4% against 53%;
  channels, spares 2.36% with the farthest cell 85.7 um from a group, and
  decap pass).

Because the top is open and a check fails, ``--release`` was not run at the
top. It was run at the partition, in a folder of its own beside the top's
flow: ``SIGNOFF PASS tae_collector: 29 passed`` with the release bars
(``report.json``: release true).

The same layout as R34
----------------------

Every stage's input hash (``*.sum``) equals that of the builds that R26p
and R34 were recorded from, except the top's ``synth.sum``, which hashes
the path of the partition's views (``build/tae_collector/abstract`` here,
a copy in another folder there). The partition's timing views, LEF and
netlist are byte-identical to R26p's, and the top's ``5_2_drt``,
``5_3_eco``, ``5_4_eco`` and ``6_final`` databases, netlist and DEF are
byte-identical to R34's. The GDS and SPEF files differ only in their
date stamps. Every figure of sign-off and of the project's checks equals
R34's and R26p's.

Run times and memory
--------------------

=========================================  ===========  =====================================
step                                       wall time    notes
=========================================  ===========  =====================================
partition flow and views                   1 h 16 min   4 threads (detailed routes 2,048 and
(``collector-handoff``)                                 2,108 s)
partition sign-off                         1,787 s      beside the top's flow
partition ``--release``                    about 26 min beside the top's flow, run by hand
top synthesis to global route              18 min
top ``5_2_drt``                            3,354 s      8 threads
top ``5_3_eco``                            3,728 s      8 threads
top ``5_4_eco``                            1,070 s      8 threads
top ``6_final`` and GDS                    2 min
top sign-off                               3,041 s      ``-j 4``
project's checks                           9.5 min
whole ``make signoff``                     4 h 52 min
=========================================  ===========  =====================================

The largest single process held 17.5 GB (``/usr/bin/time``'s maximum
resident set). The machine's used memory, sampled every 30 s from the
start of the top's sign-off, peaked at 28.6 GB; it was not sampled during
the flows. The top's route stages ran faster than in R30, R32 and R34
(4,433, 4,921 and 1,549 s) on the same inputs; those runs shared the
machine with other runs.

Hand-off views
--------------

``make handoff`` on the release build (42 s) gathered all 26 views of both
levels and wrote the manifest: ``handoff: PASS, 26 views``. The top's
Liberty for each corner was written in a session of its own, without the
clock ports' driving cell; the SPEF files are sign-off's extraction, from
the runs that judged the same GDS files.

The README's figures
--------------------

Every figure in the README's table of targets and status was set against
this run: the top's setup, hold, IR drop, power, outline, utilization,
spares, mutants, coverage, DRC markers, chain and BIST results, and the
partition's setup, hold, IR drop, mutants and outline are as the README gave
them from R34 and R26p. The partition's utilization in that table is R09d's
61.4%; the release's ``check-layout`` gives 62.4%. The README's earlier
estimate of six hours for the whole build was long by about an hour.

The merged top's GDS is drawn in ``img/r35_top_gds.png`` (``make
top-overview``: Metal2 to Metal5 and TopMetal1, fill hidden).

What the release is
-------------------

Release 1.0 is commit ``db6e220`` as built by R35. The partition is signed
off. The top is not: its mutant score (24 of 30 against 26), its
utilization (50.2% against 52%) and the density windows over the notch
(``tool:`` rows, with ``make check-window-density`` standing in) stay open,
each after the attempts listed in ``signoff/pending``.

CI
--

``.ci/run`` from a clean clone with an empty build folder and an empty
``HOME``: 5 passed, 0 failed at ``a99d008``, the commit that recorded this
run (736 s).
