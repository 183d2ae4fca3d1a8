R02: first placement of the partition
=====================================

``make collector-place`` at commit ``71a9298`` (``TAPS`` = 8), 4 threads. The
floorplan was sized from the synthesized cell area at 53% utilization.

.. image:: img/r02_collector_place.png

Floorplan
---------

* Core width: two SRAMs (784.48 um each), a 6 um gap between them and a
  50 um east channel for the pin nets, 1625.28 um on the site grid.
* Core height: 187,970 um2 of cells at 53% is 354,660 um2 of free area. With
  600,410 um2 of SRAM this gives 587.6 um, or 156 rows (589.68 um).
* Logic band 207.0 um between the SRAM rows. Die 1632.96 x 597.24 um.

Results
-------

From ``build/tae_collector/reports/place.rpt``::

   wns slow     0.203 ns
   tns slow     0.000 ns
   hold slow   -0.636 ns
   hold fast   -0.260 ns
   cells 15675, of them 3055 buffers and inverters, cell area 221542 um2
   utilization 61.9% of the core less the SRAMs

The worst path runs from a coefficient register through the first filter
product (33 cells). Hold is repaired after the clock tree, so the ideal-clock
figures above are not judged. All 256 SRAM read capture flops stand at their
pins, and the two chains hold 695 and 694 flops.

What failed
-----------

Cell area grew 17.9% from synthesis to repaired placement, so utilization
ended at 61.9% against 53%. The floorplan check fails on it. The next
floorplan sizes the core from the placed area instead.
