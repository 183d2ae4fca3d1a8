R36: five RTL mends of the top, and a rebuild stopped in the top's ECO
======================================================================

Five faults of the top's own logic were found at the top-level ports. The
partition is not affected. Each mend has a check in the testbench that
fails on the RTL before it and passes after it.

=================================  ===========================================
fault                              mend
=================================  ===========================================
A read cut by ``rst_n`` alone in   ``tae_async_fifo``: the storage words have
its last two ``pclk`` cycles       no reset. The core's reset cleared the
ended with ``pslverr`` 0 and       response FIFO's words while the ``pclk``
``prdata`` 0                       side still held the old write pointer.
                                   The request FIFO had the mirror case under
                                   ``presetn`` alone.
IDLE in mid run, then a BIST run:  ``tae_combiner``: a BIST run no longer
the open run's event was lost,     clears ``run_active`` and ``last_valid``,
uncounted                          so the run closes with ``cut`` at the first
                                   bin after the gap.
Done bits followed the select of   ``tae_jtag_tap``: ``select`` is loaded only
the last Update-DR                 by an Update-DR that raises start.
The capture right after start is   ``tae_jtag_tap``: ``fail_held`` takes each
cleared read done without fail     fail bit when the synchronized done rises
                                   and holds it while that done is high.
Test-Logic-Reset entered by TMS    ``tae_jtag_tap``: Test-Logic-Reset clears
kept start                         start and select.
=================================  ===========================================

The crossing entries of the FIFO words, the fail flags (now into
``u_tap.fail_held``) and the select give the mended RTL's reasons.

Bench
-----

The checks sit inside the existing ``resets`` and ``bist`` runs, because
sign-off allows at most 12 bench runs and the bench has 12.

==========================  =====================================  ==============
check                       on the RTL before the mends            mended RTL
==========================  =====================================  ==============
``cut_read_check``          19 of 61 fall times wrong for each of   pass (21 of 61
                            ``ID``, ``GAIN1`` and ``PITCH``         end with
                                                                    ``pslverr``)
``open_run_check``          no event of the cut track               pass (track 1,
                                                                    start 0,
                                                                    length 799,
                                                                    cut 1)
``bist_results_check``      done 0x3F00F with fail 0x1F00F after    pass (done
                            select 0x3F00F is loaded; done          0x1F0FF with
                            0x3FFFF with fail 0 right after start   its fail bits)
                            is cleared and after ``rst_n``
``tms_reset_check``         start still 1, BIST_ACTIVE stays        pass
                            high, no events
==========================  =====================================  ==============

Not checked: the request FIFO's mirror case (a simulation with no delays
clears every bit at once) and the open run across an aborted or
partitions-only BIST run.

The run
-------

R36 is ``make signoff`` at commit ``772cdef`` in the project's checkout,
with ``build/`` an empty folder at the defaults (``THREADS`` = 4,
``TOP_ROUTE_THREADS`` = 8, sign-off at ``-j 4``), under ``/usr/bin/time
-v``. The partition's views were built first, by ``make collector-handoff``
from ``f2586f9``, whose partition inputs are the same, so ``make signoff``
found them current (``PASS collector-handoff``).

Partition
~~~~~~~~~

``SIGNOFF PASS tae_collector: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the lock compared this time. ``--release`` in a
folder of its own also passes (``report.json``: release true). Its figures
equal R35's: setup +0.030 ns, hold +0.085 ns, 28.3 mW, IR drop 0.074%,
15,724 timed endpoints, 12,652 synthesized cells, 0 router violations and
0 DRC markers. The partition is tested through the top's bench, so its
bench, coverage (100% of lines and branches), gate-level and mutant runs
(27 of 30, 18 of 20 in control) ran the new checks too.

Top
~~~

================  ==========  ==========================================
stage             wall time   result
================  ==========  ==========================================
synthesis to      18 min      CTS: setup +0.062 ns, hold +0.096 ns (fast)
clock tree
``5_1_grt``       446 s       setup -1.626 ns (TNS -7.033 ns), hold
                              +0.064 ns, 25 gcells over capacity
``5_2_drt``       7,134 s     0 router violations, no antenna net over
                              the ratio
``5_3_eco``       4,951 s     first route: setup -0.720 ns (TNS -2.591
                              ns), hold +0.079 ns, 18 pins over slew and
                              18 over capacitance. Round 1 repairs to
                              +0.109 ns on its estimates and routes to
                              -0.310 ns on one endpoint. Round 2 repairs
                              to +0.110 ns and routes to -0.119 ns on one
                              endpoint, hold +0.068 ns, no pin over slew
                              or capacitance, 0 router violations, no
                              antenna net over the ratio
``5_4_eco``       1,329 s     the last round buffers two ``nand3_1``
                              gates and repairs to +0.212 ns, then routes
                              to +0.211 ns, hold +0.069 ns, 0 router
                              violations (the flow's extraction)
``6_final``       152 s       finished; the GDS stream was stopped
================  ==========  ==========================================

The worst paths of the global route are in func from the last register of
a scan chain to its ``scan_out`` port on the west edge. The stitch now ends
chain 1 at ``u_tracker.delta_phi[11]``, about 2.1 mm from the pin, whose
wire buffer drives 1.1 mm in one stage (4.1 ns). The ECO's first round
buffers these nets, as it did R30's nets to the west-edge pins.

The detailed route took twice R35's time. It held 2 violations from about
the 20th iteration to the 48th, then ended at 0. The ECO's first
incremental route held 2 violations from its early iterations to past the
57th, and also ended at 0. Round 1 added 305 cells, resized 19 and routed
129 nets again, with the 1,145 extended-end wires; round 2 added 66 and
routed 34 again. The stage ends nearer closure than R32's (-0.170 ns after
its second route), which the last round of ``5_4_eco`` then closed to
+0.221 ns in R34.

The routed top before the ECO (``5_2_drt``), drawn by ``top_image.tcl``, is
``img/r36_top_route.png``.

What is not done
----------------

The run was stopped while it wrote the top's GDS, since the GDS and the
top's sign-off (about 1 h more at R35's pace) did not fit the time
available, and the part-written GDS was deleted. So the top's GDS, its
sign-off
and the project's checks on the mended top were not run, and ``make
signoff`` gave no verdict for the top. The top's bench, coverage and mutants
on the mended RTL were run (17 of 17, 10 of 10, 23 of 30 with 20 of 20 in
control), as was ``check-xreset`` (pass), but not its gate-level
simulation, crossings, equivalence or timing. Release 1.0 (``db6e220``,
R35) predates the mends and stays the last release.

Machine use: the largest sampled memory in use was 8.4 GB, during the
partition's sign-off beside the top's flow. CI passed 5 of 5 at
``57bd6bb``, which has the same RTL and bench as ``772cdef``, from a clean
clone with an empty ``HOME`` (``CI_JOBS`` = 3, beside the partition's
route, 33.5 min).
