R37: the mended top's GDS and sign-off (release 1.1)
====================================================

R37 finishes R36. It is ``make signoff`` at commit ``e7cd8f6`` on R36's
build folder, under ``/usr/bin/time -v`` with a memory sampler. ``e7cd8f6``
differs from R36's ``772cdef`` only in the README and the run records, so
every stage of both levels found its inputs unchanged: the partition's
views (``PASS collector-handoff``) and the top's ``6_final`` database of R36
were taken as they stood, and the run started with the top's GDS stream.
It then ran both levels' sign-off again and every project check. Wall time
2 h 40 min; the largest process took 17.6 GB and the machine's sampled peak
in use was 30.4 GB.

Together, R36 and R37 build the design from committed files in an empty
``build/``: R36 up to the top's ``6_final`` (stopped there), R37 from the
top's GDS on.

Partition
---------

``SIGNOFF PASS tae_collector: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the lock compared and the record check passing (16
of 16). Its figures equal R35's and R36's: setup +0.030 ns, hold +0.085 ns,
28.3 mW, IR drop 0.074%, 0 router violations, 0 DRC markers, mutants 27 of
30 and 18 of 20 in control.

Top
---

``make signoff`` gave ``SIGNOFF FAIL mocoa_tae (not signed off): 28 passed;
failed: record; open: mutants, drc``. The record check failed on one
figure, ``excepted_endpoints``: 739 against R35's 757 (2.4% against 2%).
Every other figure lies within 2% of R35's. The figures were then recorded
by a second run of the same GDS with ``--record`` in a folder of its own
(``build/signoff/mocoa_tae_record``, 1 h 13 min), which gave ``SIGNOFF
OPEN mocoa_tae (not signed off): 28 passed; open: mutants, drc; not
applicable: frozen, rebuilt, faults, record``, with the same mutants and
DRC markers. ``runs/signoff.csv`` holds its figures.

================================  ==================  ==================
figure                            R35 (release 1.0)   R37
================================  ==================  ==================
setup slack, slow                 +0.221 ns           +0.211 ns
hold slack, fast                  +0.083 ns           +0.078 ns
power                             167.0 mW            168.9 mW
IR drop (VDD)                     1.04%               1.12%
synthesized cells                 35,353              35,374
timed endpoints                   40,193              39,443
endpoints under exceptions        757                 739
wire length                       2.796 m             2.821 m
cell area                         0.620 mm2           0.629 mm2
router violations                 0                   0
DRC markers                       39                  40
mutants caught                    24 of 30, 19 of 20  23 of 30, 20 of 20
================================  ==================  ==================

Passed: lock, design, size, structure, antenna, grid, LVS, equivalence,
crossings (13 items, with the mended crossing entries), placement,
parasitics, electrical, corners, slack (63 items), routing, coverage (100%
of lines, 99.8% of branches), power, bench (17 items), clocks, constrained,
exceptions, sdc, IR, macros, RTL, gate-level simulation (24 items), levels
and goals.

Open, under the pending rows:

- mutants: 23 of 30 (76.7% against 85%), 20 of 20 in control. The same
  draw as R36's, on the same RTL.
- drc: 40 density markers, AFil.g2 6, M1Fil.h 6, M2Fil.h 10, M3Fil.h 6,
  M4Fil.h 6 and M5Fil.h 6. R35 had 39; M5Fil.h now also marks the window
  (1600, 800) to (2400, 1600) um. Every marker's window is cut by the
  notch, and sign-off 1.6d still divides each by the whole window (the
  ``tool:`` rows, tried again here). ``make check-window-density`` passes on
  the 14 windows that the notch cuts: worst AFil.g2 32.35%, M1Fil.h 34.66%,
  M2Fil.h 30.38%, M3Fil.h 34.87%, M4Fil.h 35.99%, M5Fil.h 38.09% against
  25%, and M5Fil.k 56.69% against 75%.

Project checks
--------------

==========================  ======  ============================================
check                       result  figures
==========================  ======  ============================================
``check-scan``              pass    8 top chains of 1,265 to 1,267 flops, 2
                                    partition chains
``check-xreset``            pass    func 16,000 cycles, test mode 400
``check-bist``              pass    both routed levels
``check-flat``              pass    setup +0.031 ns, hold +0.078 ns in every
                                    mode; ``scan_en`` to 10,232 endpoints,
                                    7.26 to 14.35 ns at slow, setup slack
                                    9.83 ns, hold slack 0.447 ns at fast
``check-layout``            fail    top utilization 51.0% of 1,234,258 um2
                                    against 52%; partition 62.4%; spares 145
                                    groups, 85.7 um; decap in every stretch
``check-offgrid``           pass
``check-ir``                pass    VDD 1.50%, VSS 1.24% at 1.25 times power
                                    (both levels added), against 2%
``check-window-density``    pass    see above
==========================  ======  ============================================

The strict antenna check
------------------------

Sign-off's closing notes (ihp-sg13g2) warn that the kit's antenna deck
credits a driver's diffusion to a gate also where only a higher metal joins
them, and give a stricter copy of the deck. That copy, run by hand on R37's
GDS of both levels and then as ``make check-antenna-strict`` (added after
this run, with ``check-antenna-strict-fault``), finds three nets over the
rule's 200, all on SRAM inputs:

=================  ====================================  =========  ==========
level              gate                                  ratio      first over
=================  ====================================  =========  ==========
``tae_collector``  ``u_track_merge.g_sram[0]``,          232.9      Metal4
                   ``A_BIST_ADDR[4]`` (net6019: 171 um
                   of Metal4 from the pin before a
                   Metal5 jog, no diode)
``mocoa_tae``      ``u_combiner.u_threshold_sram``, an   239.9      Metal3
                   address input beside ``A_ADDR[6]``
``tae_collector``  ``_20526_`` (``sg13g2_a22oi_1``)      200.4      Metal4
=================  ====================================  =========  ==========

The notes allow up to 220 to stand, so the check fails on the first two.
Sign-off's own antenna check passes at both levels, and the flow's router
check reports no net over its ratio. The partition's net is in each of the
four copies. A diode beside the SRAM inputs with a distant driver is the
mend; it changes the partition's layout and the top's, so it is not in
release 1.1.

Picture
-------

``img/r37_top_gds.png`` (``make top-overview``): the merged top's filled
GDS, Metal2 to TopMetal1, fill hidden.

Machine use
-----------

The partition's sign-off ran beside the GDS stream, then the top's sign-off
at ``-j 4`` (4,906 s to the mutants, DRC last), then the checks. Peak
memory in use, sampled every 30 s: 30.4 GB.
