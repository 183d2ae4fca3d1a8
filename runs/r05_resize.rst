R05: partition sized for placed utilization, and the top on its new views
=========================================================================

R02 ended at 61.9% utilization against the partition's 53%, because cell
area grows about 18% from synthesis to repaired placement. The floorplan now
sizes the core at 45% of the synthesized area. ``make collector-place
collector-abstract top-place``, 4 threads.

.. image:: img/r05_collector_place.png

.. image:: img/r05_top_place.png

Partition
---------

The logic band grows from 207.0 to 244.8 um, and the die to 1632.96 x 635.04
um. From ``build/tae_collector/reports/place.rpt``::

   wns slow     0.008 ns
   tns slow     0.000 ns
   hold slow   -0.581 ns
   cells 15707, of them 3087 buffers and inverters, cell area 222242 um2
   utilization 53.0% of the core less the SRAMs

The worst path is now in the resampler (``step_difference`` to
``scale_offset``, 29 cells, +0.192 ns unrepaired).

Top
---

The outline follows the taller partition: 3489.60 x 2033.64 um, notch at
x >= 1744.80 and y >= 1016.82 um. The strip gains 19 um of height. Planned
utilization of the top's own cells is 45.9% of 1,031,794 um2 (target 52%).
From ``build/mocoa_tae/reports/place_timing.rpt``::

   wns slow    -0.185 ns
   tns slow    -0.478 ns
   hold slow   -0.335 ns
   cells 32296, of them 7263 buffers and inverters, 510861 um2

The worst paths run from ``enc_rad_count`` on the west edge into the tracker's
port-side subtraction, which the taller outline made 57 um longer. That is
within 5% of the period (at least -0.43 ns), the limit for placement, and
the next fix is to take the subtraction off the port path.

The floorplan check passes at both levels (``make check-floorplan``).

=================  ========  ========  =========  ===========
level              WNS slow  TNS slow  util.      outline (um)
=================  ========  ========  =========  ===========
tae_collector R02  +0.203    0.000     61.9%      1632.96 x 597.24
tae_collector R05  +0.008    0.000     53.0%      1632.96 x 635.04
mocoa_tae R04      +0.063    0.000     -          3489.60 x 1920.24
mocoa_tae R05      -0.185    -0.478    -          3489.60 x 2033.64
=================  ========  ========  =========  ===========

Trial global route of the partition
-----------------------------------

A global route of the placed partition (Metal1 to Metal5, adjustments 0.65 on
Metal1 and Metal2, 0.5 on Metal3, 0.15 above), run by hand and not part of the
flow yet, overflows::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1            9651          2485           25.75%             2 /  0 / 405
   Metal2           36117         17746           49.13%             0 /  2 / 495
   Metal3           66016         39887           60.42%             2 /  0 / 133
   Metal4           88928         16756           18.84%             0 /  3 / 170
   Metal5          109107         45785           41.96%             5 /  0 / 37
   Total           309819        122659           39.59%             9 /  5 / 1240

Nearly all of it lies within x = 1,200 to 1,600 um and y = 400 to 600 um,
where the 130 pin nets leave the northeast corner and turn into the logic
band beside the north SRAM row. Routing is the next work.
