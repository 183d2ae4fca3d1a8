R39: both levels with the SRAM input diodes (release 1.2)
==========================================================

R39 builds the design with R38's diodes beside the SRAM inputs at both
levels and signs it off. The machine's build folder held R38's partition,
so every partition stage was current; its views had changed, so the top
ran again from synthesis. The top's detailed route and ECO stages now run
at 11 threads (``TOP_ROUTE_THREADS``), beside the partition's sign-off at
``-j 4``.

The run
-------

``make signoff`` at ``ae4dc65`` built the partition's handoff, ran the
partition's sign-off and ran the top's flow to ``5_3_eco``. That stage
stopped in its second round: the first round's route needed two antenna
repair passes (10 nets, then 2, then 0), and the second round's
``repair_timing`` then failed on its first move with

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

After ``repair_antennas`` the global router keeps its own routes of the
nets that took diodes, while a fresh process reads them from the
database's guides, as the first round of each stage does. Two commits had
landed while the run went on: ``9c53a78`` changed only how ``top_eco.tcl``
counts decap, before ``5_3_eco`` began, and ``a012549`` the bench.
``d136389`` ends a stage after any round that repaired antennas, so the
next stage repairs on from a fresh process. ``make top-gds`` at
``d136389`` then ran the top from ``5_3_eco`` (every stage before it was
current), and the top's sign-off (with ``--record``) and the project's
checks followed in ``make signoff``'s order, by a script, with
``check-antenna-strict`` beside the sign-off. The sign-off ran with
``--record``, which renews ``runs/signoff.csv`` for the rebuilt layout, so
that the record needed no second run. The partition was signed off again
at ``d136389`` with ``--release``, because its bench changed after ``make
signoff``'s partition run began.

================  ==========  =================================================
stage             wall time   result
================  ==========  =================================================
synthesis         46 s        the partition's new views
``3_3_repair``    210 s
``4_1_cts``       332 s       setup +0.068 ns, hold +0.098 ns at fast
``5_1_grt``       601 s       194 SRAM input diodes, 886 boundary diodes;
                              setup -2.099 ns at ``scan_out[1]``, overflow 51
                              (R36: -1.626 ns, 25)
``5_2_drt``       3,687 s     0 violations (R36: 7,134 s at 8 threads)
``5_3_eco``       2,078 s     first route -1.468 ns; one round, routed to
                              -0.593 ns, two antenna passes (10, 2, 0 nets)
``5_4_eco``       1,268 s     5 path buffers; routed to +0.155 ns, hold
                              +0.071 ns at fast; one antenna pass
``6_final``       154 s       fill and the flow's extraction
GDS               68 s
================  ==========  =================================================

Times are those of the stages' own logs; the first ``5_3_eco``, stopped
in its second round, took about 26 minutes more. Slack is the flow's own
extraction.

Partition
---------

``make signoff``'s run at ``ae4dc65`` and the ``--release`` run at
``d136389`` both give ``SIGNOFF PASS tae_collector: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with the lock compared and
the record check passing (16 of 16, against R37's figures). The
``--release`` run reports release true. The figures equal R38's scratch
run: setup +0.025 ns, hold +0.086 ns, 28.4 mW, IR drop 0.075%, cell area
243,594 um2, wire length 1.020 m, 0 router violations, 0 DRC markers,
coverage 100% of lines and branches, mutants 27 of 30 and 18 of 20 in
control. ``make check-antenna-strict`` finds no net over 200 and no other
marker.

Top
---

The top's sign-off with ``--record`` (6,638 s, ``-j 4``, beside
``check-antenna-strict``) gives ``SIGNOFF OPEN mocoa_tae (not signed off):
28 passed; open: mutants, drc; not applicable: frozen, rebuilt, faults,
record``. ``runs/signoff.csv`` now holds its figures; the partition's rows
stay R37's, which R39's partition meets within 2%.

================================  ==================  ==================
figure                            R37 (release 1.1)   R39
================================  ==================  ==================
setup slack, slow                 +0.211 ns           +0.155 ns
hold slack, fast                  +0.078 ns           +0.073 ns
power                             168.9 mW            167.6 mW
IR drop (VDD, VSS)                1.12%, 0.93%        1.09%, 0.95%
synthesized cells                 35,374              35,374
timed endpoints                   39,443              39,461
endpoints under exceptions        739                 775
wire length                       2.821 m             2.836 m
cell area                         0.629 mm2           0.627 mm2
router violations                 0                   0
DRC markers                       40                  40
mutants caught                    23 of 30, 20 of 20  23 of 30, 20 of 20
================================  ==================  ==================

The worst setup path is inside the pitch tracker's divider
(``u_tracker.count_q[6]`` to ``u_tracker.operand_interval[10]``), and the
worst hold is at the fast corner. Port skew is 0.249 ns on ``clk`` against
0.5 ns, and every other check passes as in R37: LVS, antenna, grid,
equivalence, crossings (13 items), slew and capacitance, bench (17 items),
coverage (100% of lines, 99.8% of branches) and gate-level simulation (24
items).

Open, under the pending rows:

- mutants: 23 of 30 (76.7% against 85%), 20 of 20 in control, with one
  proved equivalent; the same survivors as R37, and the new bench checks
  catch none of them.
- drc: the same 40 density markers as R37 (AFil.g2 6, M1Fil.h 6, M2Fil.h
  10, M3Fil.h 6, M4Fil.h 6, M5Fil.h 6), every one in a window that the
  notch cuts. Sign-off 1.6d still divides each window by its whole area.

``make check-antenna-strict``: no net over 200 and no other antenna marker
at either level, where R37 had 239.9 at the top's threshold SRAM and 232.9
and 200.4 in the partition.

Project checks
--------------

==========================  ======  ============================================
check                       result  figures
==========================  ======  ============================================
``check-antenna-strict``    pass    no net over 200 at either level
``check-scan``              pass    8 top chains, 2 partition chains
``check-xreset``            pass
``check-bist``              pass    both routed levels
``check-flat``              pass    setup +0.025 ns, hold +0.073 ns in every
                                    mode; ``scan_en`` to 10,232 endpoints,
                                    7.11 to 13.65 ns at slow, setup slack
                                    9.88 ns, hold slack 0.399 ns at fast
``check-layout``            fail    top utilization 50.8% of 1,234,258 um2
                                    against 52%; partition 63.5%; spares 145
                                    groups, 85.7 um; decap in every stretch
``check-offgrid``           pass
``check-ir``                pass    VDD 1.45%, VSS 1.28% at 1.25 times power
                                    (both levels added), against 2%
``check-window-density``    pass    14 windows that the notch cut; worst
                                    M2Fil.h 30.40% against 25%, M5Fil.k
                                    56.45% against 75%
==========================  ======  ============================================

The flat timing's setup margin across the hierarchy, +0.025 ns, is the
partition's own worst path; R37's was +0.031 ns.

Integration figures
-------------------

On the release build, ``make pin-spans`` gives the same pin spans as R37,
``make clock-insertion`` the clock arrivals that the integration notes now
list (``clk`` at its 3,949 registers 3.238 ns mean at slow, 2.984 to
3.500 ns), and ``make handoff`` gathers all 26 views with their manifest.

Picture
-------

``img/r39_top_gds.png`` (``make top-overview``): the merged top's filled
GDS, Metal2 to TopMetal1, fill hidden.

Not done
--------

- The top's mutants and utilization stay open, and the density windows
  over the notch stay ``tool:`` rows, as in R37.
- Only two ECO rounds ran on the top (one in each ECO stage), where R36
  ran three; the last one left +0.155 ns.
- ``runs/signoff.csv`` keeps R37's partition figures, since the partition
  was not run with ``--record``.
- The first ``5_3_eco`` shows that ``repair_timing`` can stop on the
  global router's stale routes after ``repair_antennas`` in one process.
  The script now avoids that case; what in the router leaves those routes
  stale was not looked into.

Machine use
-----------

The top's route and ECO stages ran at 11 threads, the partition's
sign-off runs at ``-j 4`` beside them. The top's sign-off took 1 h 51 min
at ``-j 4`` (largest process 17.7 GB); the machine's sampled peak in use
was 25.5 GB, during that sign-off. The project's checks after it took
12 minutes.
