R03: first placements of the top level
======================================

``make top-place`` with the flow as committed in ``6db9635``, on the RTL of
``cbbb9f5`` (first row below) and ``86fc356`` (second row), 4 threads, with
the partition's views from R02.

.. image:: img/r03_top_place.png

Outline
-------

The partition came out at 1632.96 x 597.24 um, flatter than the planned
1,700 x 900. The column is raised 32.34 um so that 44 of ``u_col1``'s 130
pins face the strip (the channel to ``u_col0`` takes 86 nets at 70% of its
124 tracks). The gap along the column is 79.20 um for 230 nets, and the
outline is 3489.60 x 1920.24 um.

Results
-------

From ``build/mocoa_tae/reports/place_timing.rpt``:

=============================  =========  =========  ============  =======
run                            WNS slow   TNS slow   cells         area
=============================  =========  =========  ============  =======
gain read from the registers   -2.843 ns  -38.6 ns   34,207        0.517
gain copied beside multiplier  -9.694 ns  -117.2 ns  34,684        0.524
=============================  =========  =========  ============  =======

Both runs fail on paths inside the combiner::

   Startpoint: u_combiner.gain_local[62]$_DFF_PN0_
   Endpoint: u_combiner.scaled_high[94]$_DFFE_PN0P_
   1    0.296    3.780    2.698    6.173 ^ _62827_/Y (sg13g2_xnor2_1)
   1    0.264    3.383    2.475   11.766 ^ _62832_/Y (sg13g2_xnor2_1)
                                   -9.694   slack (VIOLATED)

Diagnosis
---------

The top's own logic is 28,299 logic cells, about twice the plan, and takes
0.52 mm2 after repair against about 0.48 mm2 of free area in the strip. It
spills into the margins and gaps along the L. Each lane of the combiner is
then pulled toward its own partition, and the registers of one lane spread
from y = 132 to 1,833 um, so single-cycle paths (the gain multiply, the FIFO
pop loop) span up to 1.5 mm. Copying the gains into the combiner took the
wire out of one path but let the lanes spread further.

An OpenROAD region over the strip for the combiner, the event queue and the
top BIST controller (hierarchical synthesis, 15,024 cells) made global
placement collapse the group to one point and scatter the rest of the logic
over the die (GPL-0302, target density adjusted to -0.27), so regions are not
used.
