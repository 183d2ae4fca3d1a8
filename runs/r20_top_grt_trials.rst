R20: the top's SRAM row cuts, and three ideas judged at global route
=====================================================================

R20 takes R19's top from its floorplan (R19's synthesis and partition views)
to global route, in folders of their own, to judge four changes aimed at
R19's failures: the two NW.b1 markers at the top SRAMs' corners, the setup
lost between the first repair on the global route and the second route, and
the detailed route's violations at the west-edge pin groups. Only the row
cut is kept.

Changes tried
-------------

- Row cut (``top_macros.tcl``): rows stop 3 um from the top SRAMs' north
  and south edges instead of 2 um, so the mirrored row 2.18 um above each
  SRAM, whose cells' NWell came within 1.79 um of the SRAM's NWell at its
  corners (NW.b1 asks 1.8 um), is cut over the SRAMs. On R20's placed
  database the row at y 986.58 um now ends at x 2,022.24 um west of the event
  SRAM and starts at 3,308.16 um east of the threshold SRAM, and no cell
  stands within 3 um above either SRAM; in R19 a buffer and a filler stood
  0.06 um past the threshold SRAM's corner in that row. Below the SRAMs
  nothing changes, since the row under each was already cut.
- Repair rounds on a fresh global route: after the stage's repair and its
  legalization, route again, repair on that route and legalize, before the
  stage's second route. A scratch run of two such rounds on R19's clock tree
  (4 threads) read: legalized after the first repair, -0.687 ns on placement
  parasitics; round 1 before repair -2.063 ns (TNS -26.2 ns), repaired
  -1.609 ns, legalized -1.307 ns; round 2 before repair -1.795 ns, repaired
  -1.547 ns, legalized -1.221 ns; after the second route and antenna repair -1.758 ns, TNS
  -21.5 ns, hold -0.106 ns at fast, 108 gcells over capacity (R19: -2.063
  ns, -26.3 ns, -0.009 ns, 78).
- West-edge pin pairs on every second Metal3 track (0.84 um) instead of every
  track, on the west edge and the notch's west-facing edge. R19's detailed
  route left 229 violations within 13 um of the upper west-edge group (101
  pins) and 120 beside the samples' group on the notch's west-facing edge.

Runs
----

All from R19's floorplan database with the changes in the working tree,
each stage as ``make`` runs it, global placement to global route:

======  ==============================  ===========  ========  ===========  ========
trial   changes                         setup (ns)   TNS (ns)  hold, fast   overflow
======  ==============================  ===========  ========  ===========  ========
R19     none (reference)                -2.063       -26.3     -0.009       78
R20h    row cut                         -1.632       -20.67    -0.158       14
R20n    row cut, two repair rounds      -2.639       -48.77    -0.354       57
R20     row cut, two rounds, pin pairs  stopped      -         -            1,024
======  ==============================  ===========  ========  ===========  ========

The figures are the stage's own report at the slow corner (setup) and the
fast corner (hold), on global-route parasitics with the specification's RC
scaling, after the second route and antenna repair.

- R20h (6 threads, 1,540 s for the stage): the first route read -11.93 ns;
  after the design repair the worst path was a sample path from the notch's
  south-facing edge to ``u_col1/smp_data[13]`` at -7.383 ns, which the
  timing repair brought to -5.333 ns, and the second route ended at
  -1.632 ns. Worst path at the end: ``u_tracker.count_q[8]`` to
  ``u_tracker.operand_interval[6]``, whose launch clock arrives 1.6 ns after
  the capture clock. Only 14 gcells are over capacity, against R19's 78.
- R20n (6 threads, 4,219 s): the same first route and repair as R20h, so
  round 1 began where R20h ended (-1.632 ns, TNS -20.68 ns); round 2 began at
  -2.964 ns (TNS -38.07 ns), and the stage ended at -2.639 ns. Each round's
  legalization and reroute undo more than its repair gains on this
  placement, so the rounds are not kept, though they helped on R19's tree.
- R20 (8 threads): the first repair started from -3.002 ns on 2,221
  endpoints (TNS -682.5 ns; R20h 547 endpoints, R19 661) and left -2.593 ns
  on 1,007; round 1 began at -3.721 ns (TNS -246.8 ns) and round 2 at
  -2.823 ns (TNS -42.67 ns). Its second route left 1,024 gcells over
  capacity, past the stage's limit of 200, and the stage stopped with no
  database and no report. With the pin pairs spread the placement moved,
  and the global route's timing and capacity got much worse, so the spread
  is not kept;
  whether it would clear the detailed route's violations at those groups
  was not measured, since that needs a detailed route.

The runs show that a small change in the top's floorplan moves its timing
on the global route by several nanoseconds: the first route's worst slack
was -3.05 ns in R20, -2.83 ns in R19 and -11.93 ns in R20h. Why the sample
path to u_col1 came out so slow in R20h was not traced. Single trials judged
at global route decide little here.

.. image:: img/r20_top_grt.png

R20h's top after global route, drawn by ``top_image.tcl``.

Kept, and not done
------------------

- The row cut is in the flow since ``4cf0cea``, from which R20h ran. R20h did not go on to
  detailed routing, since its global route is over capacity and setup misses
  by 1.6 ns, so the top's DRC, routing and sign-off figures remain R19's;
  a rebuild now gives R20h's placement, not R19's.
- Hold at fast, -0.158 ns on R20h's global route against R19's -0.009 ns,
  was not looked into.
- The repair rounds and the pin spread were taken out again.
