R04: placed timing at the top
=============================

``make top-place``, 4 threads, on the partition views of R02, after R03 left
the top at -9.69 ns.

Cause
-----

Two things spread the top's logic over the L. Cells were placed with one site
of padding on each side, and with it the top's cells needed 75 to 77% of all
free area, so the placer filled the margins along the column and every unit
was smeared over them. And the combiner scaled its bins after alignment, so
each lane's multiplier hung between its own partition and the common FIFO
logic, and single-cycle paths crossed up to 1.5 mm (lane 3's 8x8 multiplier
sat half in the column gap at y = 1,240 to 1,500 um and half in the strip).
The tracker's decision was also formed from the raw ``enc_rad_count`` port,
1.7 mm from the west edge.

Fix
---

* The combiner scales each bin in three registered stages (input register,
  four 8x8 products, sum and saturate) before its lane's FIFO. The distance
  from each partition is then covered by registers. Only the threshold
  compare stays after alignment.
* The bin FIFO shifts, with its head always in entry 0, which takes the read
  pointer's mux out of the pop loop.
* The tracker forms both high halves of the radial travel at the port, one for
  each borrow of the low half, and keeps a local copy of ``PITCH``.
* Placement without padding, at a target density of 0.85.
* ``scan_en`` gets its own ``sg13g2_buf_16`` into each partition; before, the
  partitions' pins sat on leaves of a 4,000-flop tree.

Results
-------

=====================================  =========  =========  ===============  ========
run                                    WNS slow   TNS slow   cells (buf)      area um2
=====================================  =========  =========  ===============  ========
R03b baseline                          -9.694     -117.2     34,684 (9,369)   523,844
multiply split, local PITCH, padding   -3.835     -43.58     35,104 (9,453)   541,780
all the fixes above                    +0.063     0.000      32,380 (7,347)   512,142
=====================================  =========  =========  ===============  ========

Worst paths after the fix (slow corner)::

   enc_rad_count[1] -> u_tracker.travel_low[11]      +0.063 ns
   enc_rad_count -> u_tracker.travel_borrow          +0.090 ns
   rst_n -> u_bridge.request_wdata (8 ns bound)      +0.103 ns
   scan_en -> SCE pins                               +0.12 ns
   u_combiner high_cross -> scaled_value             +0.194 ns

Hold, -0.25 ns at slow and -0.13 ns at fast, is repaired after the clock tree
and was not judged. The ten bench runs pass on the changed RTL.

Not checked
-----------

A trial global route with the closing notes' layer adjustments still
overflows (28,208, down from 73,297), with Metal3 at 81% over and between the
partitions. Routing is the next work.
