Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below was shown with a failing case. The fix is now part of
the specification, and the last column names the test or run that covers it.
Bench runs are named by their plusarg (``test=flush``). The two assertions
named are in ``tae_track_merge``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Bins 8 to 11 written only after bin 11 merged, so the four bins saw 17
       to 14 cycles, and bin 8 took 20 cycles at half rate.
     - serious
     - Every bin is written as it merges, with ``A_BM`` masking the other
       lanes. The word register only forwards within the word.
     - latency assertion in ``test=workload``, ``rate2``, ``rate3``, ``rate4``
   * - DR-2
     - A filter stepping on valid bins delays its output by bins, so a bin
       reached its row write at cycle 20 at half rate.
     - serious
     - Only the tap delay line steps on a valid bin. The arithmetic runs every
       cycle with a valid bit.
     - latency assertion in ``rate2``, ``rate3``, ``rate4``
   * - DR-3
     - The latency table left out the 3-cycle stamp path and the filter's
       look-ahead, and labelling outputs with the newest bin moved defects
       by 3.5 to 5.5 bins.
     - serious
     - The sample waits 2 cycles for its stamp. Outputs carry their centre
       bin. Latency is 13 cycles (14 above 8 taps), counted from the sample
       that completes the newest tap.
     - latency assertion at the chosen ``TAPS``; event positions checked
       against the model in every run
   * - DR-4
     - With the read of word j+2 issued from the resampler's index, read and
       write met on the bank-0 SRAMs in cycle 16 at half rate.
     - serious
     - The read of word w+2 is issued from the merge stage's own index in the
       cycle after the last write of word w.
     - port-conflict assertion in ``rate2``, ``rate3``, ``rate4``
   * - DR-5
     - Streaming both rows in one revolution needs 8,192 bin slots in 4,096
       cycles.
     - serious
     - A flush takes two revolutions, FLUSH1 and FLUSH2, each streaming one
       row while it takes the new look.
     - ``test=flush``
   * - DR-6
     - With one event per bin, a 3-cycle stall pushed every later event
       through the single port at half rate, and half of a dense burst was
       dropped uncounted.
     - serious
     - An event is a run, so events come at most every second cycle. A
       one-entry write buffer takes an event that lands in a read slot. Only
       a full queue drops, and every drop is counted.
     - ``test=stalls``, ``test=workload``
   * - DR-7
     - ``rst_n`` alone left the ``pclk`` side's write pointer at 4, so the core
       ran transfers 1 to 3 again. ``presetn`` alone made the core run stale
       slots.
     - serious
     - Each FIFO half is reset only by its own domain. The other domain's
       reset arrives as a synchronous flush with a handshake. While the core
       is in reset, transfers end at once with ``pslverr``.
     - ``test=resets``
   * - DR-8
     - Bins skipped in overspeed kept track T's maxima, which were reported on
       track T+2. Power-up SRAM contents did the same after reset.
     - serious
     - Rows carry empty flags. After overspeed, idle, BIST or reset the merge
       resynchronizes at the next bin 0 and marks both rows empty.
     - ``test=overspeed``, first revolution in every run
   * - DR-9
     - A BIST start with 40 events queued turned them into zero events, march
       data became partial maxima, and done could be read with fail 0 after a
       failure on the last read.
     - serious
     - A run starts only when the function is idle and drained. A run or an
       abort empties the queue and resynchronizes the merges. Fail is set
       before done and captured only where the synchronized done is high.
     - ``test=bist``, with complete, partitions-only and aborted runs (by
       start and by TMS) across an open run
   * - DR-10
     - With pins mid-edge, ``u_col1``'s interface needed 112 nets in a 30 um
       channel that gives 86 tracks at 70%.
     - serious
     - Pins are grouped at the partition's northeast corner, ``u_col2`` and
       ``u_col3`` are placed MX, and no channel carries two interfaces.
     - channel track demand in the floorplan check
   * - DR-11
     - With a 3,560 x 2,800 um outline the top's own cells fill about 44% of
       its free area, against 52%.
     - moderate
     - The outline is solved at RTL freeze from both levels' areas with gaps
       at their routing minimum. A remaining shortfall is listed with its
       geometric cause, and no logic is added.
     - top utilization in the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Overspeed marks both rows empty, and the next decision is a flush. The
       held middle row loses its mark after one revolution and streams its
       old maxima in the second flush revolution.
     - serious
     - An empty flag clears only after a revolution in which its row was
       written at all 4,096 bins. A held row keeps it.
     - ``test=flush`` (flush as the first decision after start)
   * - R2-2
     - A sample missing at a bin crossing either breaks the fixed latency or
       drops the bin, which leaves a stale maximum, skips a word read and
       misaligns the combiner.
     - serious
     - The bin is emitted on time from the last valid sample and
       ``STATUS.SMP_MISS`` is set for that collector.
     - ``test=overspeed`` (collector with missing samples)
   * - R2-3
     - A one-cycle ``presetn`` pulse clears the ``pclk`` halves while the core
       pushes the response of an access in progress, so every later read is
       one response behind.
     - serious
     - The link flush drops any response not yet pushed and holds
       ``flush_req`` until it is acknowledged. No reset asserts
       asynchronously across domains.
     - ``test=resets`` (one-cycle ``presetn`` pulse mid-transfer)
   * - R2-4
     - Idle set at bin 1000 and cleared at bin 3000 leaves old maxima in bins
       1000 to 2999 and merges bins 3000 to 3007 with stale words.
     - serious
     - The first crossing after idle or overspeed carries ``ang_skip``. The
       merge then writes and emits nothing until the next bin 0, where both
       rows are marked empty.
     - ``test=overspeed`` (idle window inside a revolution)
   * - R2-5
     - The channel between ``u_col1`` and ``u_col0`` would carry the partition
       interface and the event bus, 181 nets on 124 tracks.
     - serious
     - The event bus runs down the gap east of ``u_col0``. The west column
       is raised 32.34 um, not the 15 um suggested, so that 44 of
       ``u_col1``'s 130 pins face the strip directly and the channel carries
       the other 84 against 86 allowed.
     - channel track demand in the floorplan check
   * - R2-6
     - With no swap at a flush, the newest track streams before the older one
       and each is reported at the other's radius.
     - serious
     - FLUSH1 and FLUSH2 each swap the row roles at their bin 0, so the older
       track streams first. The combiner takes track numbers from the
       tracker's decisions.
     - ``test=flush``

Floorplan and pin review
------------------------

The partition's pins were spread to two tracks apart, the column's rise was
rounded to the TopMetal2 strap spacing, the straps were phased onto corridors
in the partitions' TopMetal2 fill, and the outline was held within its area
limit. A review that had no part in this change worked the cases below on the
floorplan of run R21.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The sign-off's supply sources still named R19's tap points. None of
       the ten lay on its own net's TopMetal2 in R21's grid, and six lay on
       the other net's strap.
     - serious
     - The sources name R21's tap centres. The south taps now stand on the
       lowest strap of each net, at 42.63 um (VSS) and 80.85 um (VDD).
     - top sign-off, ``ir``
   * - R3-2
     - Held only to the locked 7,430,000 um2, the outline left 1,170,781 um2
       of free core, where R19's routed cells fill 51.6%, below 52%.
     - serious
     - The box is held to 7,417,500 um2 (W = 3730.56 um), at which those
       cells fill 52.0%.
     - ``check-layout`` on the routed top
   * - R3-3
     - The specification gave the partition TopMetal2 fill with corridors,
       but the partition's flow still left TopMetal2 out and the top still
       filled it over the partitions, so the corridor check guarded nothing.
     - moderate
     - Open until the partition's fill draws the corridors and the top's
       fill leaves TopMetal2 over the partitions alone (pending
       ``tae_collector:drc:rule/TM2.c``).
     - partition DRC, top DRC
   * - R3-4
     - The top was placed against a LEF of the partition after its clock
       tree, while the partition's folder held stages of the earlier pins.
     - moderate
     - The partition is routed from the spread pins and the top is rebuilt
       from those views.
     - the next full build
   * - R3-5
     - The rise also set the margin west of the column, so rounding it added
       11.76 um to W and narrowed w_e to 167.22 um.
     - minor
     - The margin west of the column stays 25.2 um; only the margin under it
       takes the rise. w_e is then 177.36 um.
     - floorplan report
   * - R3-6
     - Rows left in the channels and the margins above and beside the column
       take decap and repair buffers 597 to 940 um from a spare group.
     - minor
     - None in this change. The spare distance stays open (pending
       ``top_layout``), since spares in the channel overflowed the global
       route in R16.
     - ``check-layout``
   * - R3-7
     - The corridor check had never been seen to fail.
     - minor
     - ``check-corridor-fault`` runs the grid stage at a strap spacing of
       38.0 um and expects it to stop on a strap off a corridor.
     - ``make check-corridor-fault``

The cases that held: 76 of ``u_col1``'s pins below ``u_col0``'s top against 86
allowed in the 30 um channel, 54 facing the strip, 47 nets in the lower
channel and 96 in the upper against 99 each, 307 nets on 654 tracks at the
lower channel's east mouth, every strap of all four copies on a corridor, five
taps a rail at least 900 um from the notch, channels of 29.82, 29.82 and
30.00 um, and a move of each partition pin of at most 26 um of wire.
