Mocoa-TAE specification
=======================

Mocoa-TAE assembles spiral-scan tracks for a wafer surface inspector. Four
photomultiplier collectors at different scatter angles are digitized by the
capture block beside us, and each collector's 16-bit samples enter one
``tae_collector`` partition. The partition resamples them onto a polar grid of
4,096 angular bins per revolution, filters them along the spot profile and
merges them by maximum into two track rows held in SRAM. Finished bins go to
the top level, ``mocoa_tae``, which aligns the four streams, applies a gain per
collector, thresholds them against a table of radial zones and queues 64-bit
defect events for a valid/ready output.

The process is IHP SG13G2. The core clock is 117.6 MHz (8.503 ns). We harden
``tae_collector`` once and place it four times (``u_col0`` to ``u_col3``).
Port and register details are in the interface description. This document
gives the behaviour, the clocking, the floorplan and the budgets behind them.

Levels
------

=================  ==================  ======================================
level              instances           SRAMs
=================  ==================  ======================================
``tae_collector``  ``u_col0``..``3``   4 x RM_IHPSG13_1P_512x64_c2_bm_bist
``mocoa_tae``      1                   RM_IHPSG13_1P_256x32_c2_bm_bist,
                                       RM_IHPSG13_1P_256x64_c2_bm_bist
=================  ==================  ======================================

The matched filter's tap count ``TAPS`` is a parameter of ``tae_collector``
with a default value. It is chosen from 6 to 12 by the cell count of the
whole design, and never overridden at instantiation.

The plan estimated about 17,500 cells for each partition and 15,000 for the
top's own logic. As built with ``TAPS`` = 8 (synthesis of run R26), a
partition has 12,656 cells, 728 of them buffers, and the top's own logic
35,353, 7,339 of them buffers, so the design has about 86,000 cells, near the
85,000 of the requirements. The partition is smaller than planned since its
multipliers became Booth-encoded (run R13).

Clocks and resets
-----------------

=========  =======  =========  ====================  =========================
clock      port     period     uncertainty (setup)   domain
=========  =======  =========  ====================  =========================
``clk``    clk      8.503 ns   250 ps                datapath, partitions,
                                                     SRAMs, BIST
``pclk``   pclk     20 ns      600 ps                APB slave side
``tck``    tck      100 ns     600 ps                IEEE 1149.1 TAP
=========  =======  =========  ====================  =========================

Hold uncertainty is 50 ps on every clock. The three clocks are asynchronous to
each other. There are no divided or generated clocks.

Resets are ``rst_n`` (core), ``presetn`` (APB) and ``trst_n`` (TAP), all active
low. Each is asserted asynchronously and released through ``tae_reset_sync``
in its own domain (two flops). A partition takes the raw ``rst_n`` and
synchronizes it locally. In ``test_mode`` every reset synchronizer is
bypassed and the raw port drives the domain reset directly.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone
   Every core register, the four partitions and both BIST controllers of the
   core return to their reset state. A partition leaves reset at the second
   rising edge of ``clk`` after ``rst_n`` rises, and a sample presented before
   that edge is not taken. Both track rows are marked empty and the
   merge waits for the next bin 0 (see Resynchronization). The event queue is
   emptied and ``evt_valid`` is low. The APB slave sees the core in reset
   through a synchronizer on ``pclk``. From then on it ends every transfer
   after at most one wait state with ``pslverr`` = 1 and pushes nothing,
   including a transfer that was already waiting for its response. After release the link is flushed as
   described below before a transfer is carried to the core.

``presetn`` alone
   The APB slave and the ``pclk`` halves of both FIFOs are reset. The core
   keeps all of its registers and the function runs on. The core halves are
   flushed synchronously by the link flush, and the response of an access in
   progress is discarded. A write that the core had already carried out stays
   done.

``trst_n`` alone
   The TAP goes to Test-Logic-Reset, the instruction becomes IDCODE and the
   BIST data register is cleared. Because ``trst_n`` is released through the
   TAP's reset synchronizer, the TAP leaves Test-Logic-Reset only from the
   third rising edge of ``tck`` after ``trst_n`` rises. Test-Logic-Reset,
   whether entered by ``trst_n`` or by ``tms`` held high for five rising edges
   of ``tck``, clears start and select and so aborts a BIST run in progress
   (see Memory BIST). The function is otherwise not affected.

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset the samples and encoder inputs are ignored, ``evt_valid`` is
low and APB transfers end with an error. While ``presetn`` is low ``pready``
and ``pslverr`` are low.

APB link flush
~~~~~~~~~~~~~~

The APB bridge carries each transfer through a request FIFO from ``pclk`` to
``clk`` and a response FIFO back (``tae_async_fifo``, Gray pointers, four
entries). Each half of each FIFO is reset only by the reset of its own clock.
A reset of the other domain reaches it as a synchronous flush through a
handshake, so no reset of one domain asserts asynchronously inside the other.

#. The ``pclk`` side raises ``flush_req`` when ``presetn`` is released, and
   whenever it sees the core side's ``core_down`` level through its
   synchronizer. ``core_down`` is set by the core reset and cleared by the
   flush.
#. The core side, on seeing ``flush_req`` through its synchronizer, stops
   popping requests, drops any response not yet pushed, clears its FIFO halves
   and raises ``flush_ack``. It also clears ``core_down``.
#. The ``pclk`` side, on seeing ``flush_ack`` with ``core_down`` low, clears its
   own halves and drops ``flush_req``. The core side then drops ``flush_ack``.
#. The ``pclk`` side carries transfers again once it sees ``flush_ack`` low.

While the flush runs a transfer waits with ``pready`` low. While the core is in
reset, as seen through the synchronizer on ``pclk``, a transfer ends after at
most one wait state with ``pslverr`` = 1. A ``presetn`` pulse of any length, down to one ``pclk``
cycle, runs the whole flush, because ``flush_req`` is held until it is
acknowledged.

Data path
---------

The four partitions get the same angle stamp in the same cycle, so their bin
streams are aligned by construction. One bin per collector per cycle is the
sustained throughput.

Angle stamp
~~~~~~~~~~~

``tae_pitch_tracker`` keeps a 24-bit angle ``phi`` in units of 2^-24
revolution. Its upper 12 bits are the bin index. Each cycle ``phi`` advances
by the step ``s``::

   phi(t+1) = (phi(t) + s) mod 2^24

A bin is crossed in cycle ``t`` when ``phi(t)[23:12]`` differs from
``phi(t-1)[23:12]``. Because ``s`` is at most 4,096 while the tracker emits
bins, at most one bin is crossed per cycle.

The encoder gives the angle ``phi_enc``. The spindle count at the last index
is held as ``base``, and::

   phi_enc = ((enc_spin_count - base) mod 2^16) * SPIN_SCALE mod 2^24

An update is a cycle in which the registered ``enc_spin_count`` changes or
``enc_spin_index`` is high. At an index, ``base`` takes the count of that cycle,
so ``phi_enc`` is 0. At each update the tracker records the count since the
index, ``phi`` and the cycle count. It forms ``phi_enc`` when a division that
uses the update starts. The step is recomputed from the latest update against
the update used by the previous computation (the reference)::

   d_phi = (phi_enc_latest - phi_enc_ref) mod 2^24
   err   = (phi_enc_latest - phi_at_latest), as a signed 24-bit difference
   d_t   = cycles between the two updates, held at 65,535 when they are
           further apart
   fast  = d_phi > 4096 * d_t
   s_new = floor((d_phi + err) / d_t), limited to 0 .. 4096,
           or to 0 .. 2^20 - 1 when fast
   r_new = floor(2^24 / s_new), or 2^24 - 1 when s_new is 0

The spindle speed alone decides overspeed (``fast``). The err term only
steers the step within the limit, so a phase lag at exactly one bin per cycle
is never mistaken for overspeed.

The division is sequential. It starts in a cycle in which the divider is free
and an update has occurred since the last start, and ``s``, ``r`` and the
overspeed flag take the new values together exactly 56 cycles after the
start. Updates that arrive
while it runs are merged, because only the latest one is used at the next
start. The err term pulls ``phi`` onto the encoder without a phase jump.
Before the first two updates after reset, ``s`` is 0.

At a crossing, the interpolation weight is the fraction of the way from the
previous sample to the current one at which the bin's boundary lies::

   w = min(4095, ((s - phi(t)[11:0]) * r) >> 12)        (Q0.12)

The stamp for cycle ``t`` holds ``ang_bin`` = ``phi(t)[23:12]``, ``ang_cross``,
``ang_weight`` = ``w``, ``ang_skip`` and, at a crossing into bin 0,
``trk_op``. It reaches the partitions four cycles after the encoder ports
(pin register, input register, stamp register, partition input register).

Tracker timing
~~~~~~~~~~~~~~

Cycle ``n`` is the interval after rising edge ``n``. The encoder ports
presented in cycle ``n-2`` are registered beside their pins at edge ``n-1``
and again in the tracker at edge ``n``, and everything below uses the values
of cycle ``n``.

* ``phi(n) = phi(n-1) + s(n-1)``, where ``s(n-1)`` is the step held in cycle
  ``n-1``. After reset ``phi``, ``s``, ``base`` and the reference are 0, and
  ``r`` is 2^24 - 1. The first update becomes the reference. It also counts as
  a start for the divider, but leaves ``s`` and ``r`` unchanged.
* An update in cycle ``m`` records ``(count - base) mod 2^16`` of cycle ``m``
  (0 at an index), ``phi(m)`` and ``m``. A division that starts in cycle ``n``
  forms that update's ``phi_enc`` with the ``SPIN_SCALE`` of cycle ``n+1``, and
  the reference keeps it.
* A division starts in cycle ``n`` when no division started in cycles
  ``n-55`` to ``n-1`` and an update has occurred since the last start (in cycle
  ``n`` or before). It uses the latest recorded update, which then becomes the
  reference. ``s`` and ``r`` hold the new values from cycle ``n+56`` on.
* A crossing in cycle ``n`` uses ``phi(n)``, ``phi(n-1)``, ``s(n-1)`` and
  ``r(n-1)``, and is suppressed by the overspeed flag of cycle ``n-1``, which
  came with the step that moved ``phi``. Its stamp is registered at edge ``n+1`` and reaches the
  partitions' input registers at edge ``n+2``.
* A sample presented at its port in cycle ``n-1`` is registered by its
  partition at edge ``n`` and delayed to meet the stamp of cycle ``n`` at edge
  ``n+2``. That stamp comes from the encoder ports of cycle ``n-2``, so each
  sample is stamped from the encoder counts presented one cycle before it.

Overspeed and idle
~~~~~~~~~~~~~~~~~~

The tracker emits no crossing while the step in use came from a division
with ``fast`` set (overspeed), while ``CTRL.IDLE`` is set, or while a BIST run
is active (see Memory BIST). ``phi`` keeps moving in all three cases.
``STATUS.OVERSPEED`` shows the overspeed condition live, and
``STATUS.LOST_TRACK`` is set and held by it. The first crossing emitted after
any cycle with overspeed, idle or an active BIST run carries ``ang_skip`` = 1,
and so does the first one after reset.

Revolution decisions
~~~~~~~~~~~~~~~~~~~~

At every crossing into bin 0 that the tracker emits, it decides the row
operation for the revolution that this bin starts. The radial travel is the
signed 24-bit difference ``d`` between the registered ``enc_rad_count`` and
the reference ``rad_ref``. ``PITCH`` is the programmed pitch in radial counts
and must be at least 2.

========================================  ==========  =======================
condition                                 operation   then
========================================  ==========  =======================
second revolution of a flush              FLUSH2      ``rad_ref`` = count
abs(d) < PITCH / 2                        HOLD        nothing
PITCH / 2 <= abs(d) < 3 PITCH / 2         ADVANCE     ``rad_ref`` += PITCH
                                                      toward the count
abs(d) >= 3 PITCH / 2                     FLUSH1      next bin 0 is FLUSH2
========================================  ==========  =======================

``PITCH / 2`` and ``3 PITCH / 2`` are rounded down. For ``d`` = -2^23,
``abs(d)`` is 2^23. The tracker also keeps the
number ``N`` of the next track to finish (0 after reset). ADVANCE and FLUSH2
finish track ``N`` and add one. FLUSH1 finishes track ``N`` and adds one.
HOLD finishes nothing. The combiner labels the finished bins of a
revolution with the ``N`` that was current at its bin 0.

Resampler
~~~~~~~~~

``tae_resampler`` keeps the last valid sample ``x_prev``. In a crossing cycle
with ``smp_valid`` high and sample ``x``, the bin value is::

   v = x_prev + (((x - x_prev) * ang_weight) >>> 12)

with a 17-bit signed difference and an arithmetic shift, so ``v`` lies between
the two samples. In a crossing cycle with ``smp_valid`` low, the bin is emitted
on time with ``v = x_prev``, and ``smp_missed`` pulses, which sets
``STATUS.SMP_MISS`` for that collector. Samples are unsigned. A sample in a
cycle without a crossing only updates ``x_prev``. After reset ``x_prev`` is 0.

Matched filter
~~~~~~~~~~~~~~

``tae_matched_filter`` is a symmetric FIR of ``TAPS`` taps. The delay line
``x[0]`` (newest) to ``x[TAPS-1]`` shifts only on a valid bin. The arithmetic
runs every cycle with a valid bit, so its latency is fixed in cycles. With
coefficients ``c[k]`` (16-bit signed, Q1.15), ``k`` from 0 to
``ceil(TAPS/2) - 1``::

   acc = sum over k < TAPS/2 of c[k] * (x[k] + x[TAPS-1-k])
         + c[(TAPS-1)/2] * x[(TAPS-1)/2]          (odd TAPS only)
   y   = clamp((acc + 2^14) >>> 15, 0, 65535)

The output carries the bin index ``(newest index - floor(TAPS/2)) mod 4096``,
so defect coordinates do not depend on the bin rate. For odd ``TAPS`` this is
the centre bin. For even ``TAPS`` this index lies half a bin before the
centre. The filter counts the bins since the last ``ang_skip``, reset or BIST
run, the bin that carries ``ang_skip`` included, and marks an output
``fresh`` when all ``TAPS`` taps come from those bins.

Track merge
~~~~~~~~~~~

The spot spans three track pitches, so each bin belongs to three tracks. Two
track rows of 4,096 x 16 bits hold partial maxima. One row is the finishing
row and the other the middle row. A 64-bit word holds four bins, and a row is
split over two SRAMs by word parity. SRAM ``2*row + bank`` holds row ``row``
and bank ``bin[2]``, at address ``bin[11:3]`` and lane ``bin[1:0]``.

Every filtered bin updates both rows:

=========  ==================================  ===============================
operation  finishing row                       middle row
=========  ==================================  ===============================
ADVANCE    emits max(stored, new), stores new  stores max(stored, new)
HOLD       stores max(stored, new)             stores max(stored, new)
FLUSH1     emits stored, stores new            held, not written
FLUSH2     emits stored, stores new            stores max(stored, new)
=========  ==================================  ===============================

ADVANCE, FLUSH1 and FLUSH2 swap the row roles at the bin 0 that starts their
revolution. HOLD keeps them. With the swap at both revolutions of a flush the
older track streams first. For example, after an ADVANCE revolution in which
row A finished track 8 and took the first look of track 10, row B holds track
9. A flush then streams B (track 9) in its first revolution and A (track 10)
in its second.

A word is read once into a word register at the SRAM's pins. Each bin's
result is written at once with ``A_BM`` selecting its 16-bit lane, and the
word register takes the same lane, so it always equals the stored word. The
read of word ``w+2`` is issued from the merge stage's own bin index in the
first cycle after the last write of word ``w``. At full rate this leaves two
spare cycles before lane 0 of ``w+2`` needs the data, and more at lower rates,
so a read and a write never meet on the single port.

Row empty flags
~~~~~~~~~~~~~~~

Each row has an empty flag. A row marked empty reads as zero. Both rows are
marked empty after reset, after a BIST run or abort, and at the end of every
resynchronization. A flag is cleared at a bin 0 only if its row was written at
all 4,096 bins of the revolution that this bin 0 ends. A held row keeps its
flag. After a flush that starts from empty rows, both revolutions therefore
stream zeros, never SRAM contents from before.

Resynchronization
~~~~~~~~~~~~~~~~~

The merge is in resync after reset, after a BIST run or abort, and whenever a
bin arrives with ``ang_skip`` = 1 (after overspeed or idle). In resync it
writes and emits nothing. It leaves resync at the first fresh filtered bin with
index 0. At that bin both rows are marked empty, and the operation of that
revolution applies. Overspeed that ends within a revolution, or an idle period
within a revolution, therefore never merges new bins with stale words.

Latency
~~~~~~~

The latency is counted from the cycle in which a sample is presented at its
top-level port (``smpN_data``, ``smpN_valid``) to the rising edge that writes
into both track rows the filtered bin whose newest tap that sample completes.

============================  ======  =====================================
stage                         edges   edge numbers (port cycle is cycle 0)
============================  ======  =====================================
partition input register      1       1
wait for the angle stamp      2       2, 3
interpolation                 3       4 to 6
matched filter                5 or 6  7 to 11 (``TAPS`` <= 8), 7 to 12
max-combine, row write        2       12, 13 (or 13, 14)
============================  ======  =====================================

The latency is 13 cycles for ``TAPS`` up to 8 and 14 cycles for ``TAPS`` from 9
to 12, against the cap of 18, at every bin rate. The finished bin leaves the
partition at the edge before the row write. The encoder pin register does
not change this latency. It only changes which encoder values stamp a
sample: those presented one cycle before it (see Tracker timing). ``tae_track_merge`` holds an
assertion that ties each row write to its sample at this latency, and another
that flags a read and a write on one SRAM port in one cycle.

Combiner
~~~~~~~~

``tae_combiner`` scales each finished bin by its collector's 16-bit gain
(Q8.8) and saturates it as the bin enters that collector's FIFO::

   g[c] = min(65535, (value[c] * GAIN[c]) >> 8)

The FIFOs hold four entries each, and one bin is popped from each when all
four have one. The four heads must carry the same bin index; otherwise
``STATUS.ALIGN_ERR`` is set and the oldest heads are popped.

The zone index is ``min(255, track >> ZONE_SHIFT)``. The 32-bit zone word is
read from the threshold SRAM once per track into a register. The read is
started by the stamp of the bin 0 crossing that begins the track (any
operation but HOLD). For a crossing in cycle ``n`` the combiner issues the
read at edge ``n+2``, the SRAM's input registers take it at edge ``n+3``, the
SRAM reads at edge ``n+4``, and the word is held for the track from edge
``n+6``. The track's first bin reaches the combiner more than ten cycles
after that, so events do not depend on this timing. Bits 15:0 are the
threshold of collectors 0 and 1, and bits 31:16 that of collectors 2 and 3.
Collector ``c`` is above threshold when ``g[c]`` is greater than its threshold.
A bin is above threshold when any collector is.

Events
~~~~~~

An event is one run of consecutive above-threshold bins of one track. It is
sent at the first bin after the run that is below threshold, at the track's
last bin (4,095), or at the first bin after a gap in the bin stream. Its 64
bits are:

=======  ================  ==================================================
bits     field             meaning
=======  ================  ==================================================
63:48    ``track``         track number
47:36    ``start``         first bin of the run
35:23    ``length``        bins in the run, 1 to 4,096
22:7     ``peak``          largest scaled value above threshold in the run
6:3      ``mask``          collectors above threshold anywhere in the run,
                           bit 3 + c for collector c
2:1      ``peak_col``      collector of the first occurrence of ``peak``
                           (lowest index within a bin)
0        ``cut``           the run ended at bin 4,095 or at a gap
=======  ================  ==================================================

A run and the bin that ends it take at least two bins, so events arrive at
most once every second cycle. The one exception is a gap, where the event of
the cut run and one of a single-bin run can come in consecutive cycles.

Event queue
~~~~~~~~~~~

``tae_event_queue`` is a FIFO of 256 words in a 256x64 SRAM, with a
two-entry output register and a one-entry write buffer. While the output keeps
up, events bypass the SRAM. When it backs up, the single port alternates
between writes and reads, which matches the bound of one event in two cycles.
The write buffer takes an event that lands in a read slot. An event is dropped
only when the SRAM and the write buffer are full and both output entries are
held or already claimed by a read issued in that cycle. During a stall the
first drop therefore comes at the 260th event waiting. Every dropped event
increments ``EVT_DROPS``. ``evt_data`` is stable
while ``evt_valid`` is high and ``evt_ready`` is low.

Idle, snapshot and registers
----------------------------

``CTRL.IDLE`` (set after reset) stops the tracker's crossings. The threshold
SRAM is not cleared at reset, so software writes every ``ZONE`` word that its
tracks use before it clears ``IDLE``. Events already
queued are still offered. ``STATUS.IDLE_READY`` is high when ``IDLE`` is set,
no crossing has been emitted for 32 cycles, the combiner is empty and the
event queue is empty with ``evt_valid`` low. A run of above-threshold bins
held open by an interrupted track does not count, and its event is sent at
the first bin after the gap, across a BIST run too. Clearing ``IDLE`` makes
the next crossing carry ``ang_skip``.

A write to ``SNAPSHOT`` captures the free-running cycle counter and the four
per-collector bin counters at the same edge. The cycle counter is 0 in the
first cycle after the core leaves reset and counts every cycle. A bin counter
counts the finished bins that its collector delivers to the combiner. It
counts a bin at the second edge after the cycle in which the bin is
delivered, because the valid flag is registered beside the counter first: it
comes from a partition up to 1.3 mm away, and with the 32-bit increment in
the same cycle that path missed setup by 0.74 ns after the clock tree (run
R24).

Partition registers (the filter coefficients) sit behind a 16-bit
configuration bus from the core register block.

Register access
~~~~~~~~~~~~~~~

The APB bridge pops one request at a time from its FIFO and presents it to
the register block, which answers with one response. With the request
presented in ``clk`` cycle ``k``, the response is presented back to the bridge
in the cycle below and pushed into the response FIFO at the next edge.

==================================  ========================================
access                              response in cycle
==================================  ========================================
write to ``ID`` .. ``STEP``         ``k+1``
read of ``ID`` .. ``STEP``          ``k+2``, with the value of cycle ``k+1``
write to ``COEF``                   ``k+1``
read of ``COEF``                    ``k+4``
write to ``ZONE``                   ``g+1``
read of ``ZONE``                    ``g+4``
address not decoded                 ``k+1``, with an error
==================================  ========================================

A write to ``ID`` .. ``STEP`` takes effect at edge ``k+1``. ``g`` is the
cycle in which the combiner grants a ``ZONE`` access to the SRAM, ``k+1`` at
the earliest. The grant waits a cycle for the combiner's own zone read. It
also waits in the first cycle of a BIST run and, when SRAM 16 or 17 is
selected, until the top controller's march has finished. A ``ZONE`` write
reaches the SRAM at edge ``g+2``, and a read takes the word that the SRAM
reads at that edge.

Test
----

Modes
~~~~~

=========  ==================================================================
mode       settings
=========  ==================================================================
``func``   ``test_mode`` = 0, ``scan_en`` = 0, clocks as above
``shift``  ``test_mode`` = 1, ``scan_en`` = 1, ``clk``, ``pclk`` and ``tck``
           driven together by the tester at 25 MHz (40 ns)
``bist``   clocks as in ``func``, BIST controllers driving the SRAMs'
           ``A_BIST_*`` ports at core speed
=========  ==================================================================

Scan
~~~~

Scan is full. Each partition has 2 chains. Each of the 8 top-level chains runs
through one partition chain and a segment of top flops. The chains are
inserted after synthesis and stitched by placement. Following "Round 13 —
Combined answers" (A8), a lockup latch (``sg13g2_dllrq_1``, reset tied off)
sits wherever a chain changes clock domain. No chain ends on the first stage
of a synchronizer. The scan ports stand in the RTL, with outputs tied low
until insertion.

Test controls follow "Round 13 — Combined answers":

* ``test_mode`` is static for the whole test and ``scan_en`` toggles between
  shift and capture (A2).
* Clock gates are ``sg13g2_slgcp_1`` behind ``tae_clock_gate``, with the test
  enable driven by ``scan_en`` (A4).
* In ``test_mode`` each reset synchronizer is bypassed by the raw reset port
  (A3).
* In ``test_mode`` every bit of an SRAM's read data is replaced by the value
  of one scan flop in the SRAM wrapper, so no unknown from the macro enters
  the chains (A11). Outside shift that flop takes the SRAM's ``A_MEN`` at
  every edge, so a read in capture returns all ones. ``test_mode`` may also
  be raised and lowered while the clocks run with ``scan_en`` low, and the
  read data follow it from the next read.

Memory BIST
~~~~~~~~~~~

The TAP holds IDCODE, BYPASS and a BIST data register (start and select in,
done and fail per SRAM out, 18 of each). One RTL march controller,
``tae_mbist``, sits in each partition for its four SRAMs and one in the top
for its two. They drive the ``A_BIST_*`` ports at core speed and test the
selected SRAMs in parallel with March C- on solid backgrounds::

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

with data 0 for all zeros and all ones for 1, and every bit mask set.

* A run starts when the synchronized start rises while ``STATUS.IDLE_READY``
  is high. A start that rises while it is low is refused, sets
  ``STATUS.BIST_REFUSED``, and needs start to be cleared and set again.
  ``IDLE_READY`` is low for the first 32 cycles after reset, so a start held
  through ``rst_n`` alone is refused and sets ``BIST_REFUSED``.
* A BIST run is active from its accepted start until start is cleared, as
  ``STATUS.BIST_ACTIVE`` shows. While it is active the tracker emits no
  crossing.
* A run, or one aborted by clearing start or by Test-Logic-Reset however it
  is entered (see Reset of one domain alone), marks the rows empty, puts the
  merges in resync and empties the event queue.
* A complete run leaves every selected SRAM holding zeros, so ``ZONE`` words
  read 0 after a run until they are written.
* A controller sets a SRAM's fail bit at the first miscompare and holds it. It
  raises done at least one cycle after its last compare. Start and done cross
  between ``tck`` and ``clk`` through synchronizers. The TAP takes each SRAM's
  fail bit into a ``tck`` register at the edge at which its controller's
  synchronized done rises, and holds it while that done stays high. A capture
  therefore reads each SRAM's done together with its fail, also in the two
  ``tck`` edges after start is cleared or after ``rst_n`` alone, in which the
  synchronized done lags the cleared one. Clearing start, or ``rst_n``, clears
  done and fail.

Floorplan
---------

Partition
~~~~~~~~~

A partition is ``p`` x ``q``. Its four SRAMs (784.48 x 191.34 um each) stand in
two rows of two. The north row is R0 with its pins facing down, the south row
MX with its pins facing up, so both pin edges face a logic band across the
middle. The read-data capture flops sit in a row along each SRAM's pin edge.
Signal pins are grouped at the northeast corner of the east edge, beside the
north SRAM row, on Metal3 and Metal5. Neighbouring pins on a layer stand two
tracks (0.84 um) apart, so the 130 pins take about 67 um of the edge. Up to
run R20 they stood on every track, 130 pins in 39 um, and the top's detailed
route left 914 of its 1,559 violations where that group met the lower
channel's east mouth. Signals route on Metal1 to Metal5, and the supply grid
uses Metal5 and TopMetal1.

``q`` is set by two SRAM heights, the logic band and the margins, and ``p`` by
two SRAM widths, the gap between them, an 80 um east channel for the pin nets
and the margins. The channel beside both SRAM rows is kept free of cells, so it
is no free area. The 130 pin nets turn down it from the northeast corner to
the logic band. A 50 um channel with cells at half density overflowed in
global routing by about 4,800 gcell tracks, and the cleared 80 um channel
gives them some 220 vertical tracks. Cell area grows about 18% from synthesis
to repaired placement, so the logic band is sized for 45% of the synthesized
cell area, which ends near the 53% target once placed. The figures of each
floorplan are in the run records.

Top
~~~

The outline is an L. The capture block takes the northeast quarter of the
bounding box (x >= W/2, y >= H/2), which is kept free of cells, routing and
pins. The partitions form a column on the west and one more on the south.
``u_col1`` is at the southwest corner, ``u_col2`` and ``u_col3`` above it, and
``u_col0`` east of ``u_col1``. ``u_col0`` and ``u_col1`` are placed R0, and
``u_col2`` and ``u_col3`` MX. Channels between partitions are 30 um.

The top's own logic and its two SRAMs fill the strip above ``u_col0`` and east
of ``u_col2``, under the notch's south-facing edge. Collectors 0 and 1 enter
on the notch's south-facing edge and collectors 2 and 3 on its west-facing
edge. Events leave on the south edge, down the gap east of ``u_col0``, so that
no channel carries two partitions' interfaces. Encoders, APB, JTAG, test
pins, ``clk`` and ``rst_n`` sit on the west edge. The lower channel of the
column opens into the strip and takes the encoders, ``clk`` and ``rst_n``,
which have the tight budgets, and JTAG. The upper channel joins the gap along
the column and takes APB and the test pins. With the test pins in the lower
channel, global routing overflowed at its mouths, where the pin groups of
``u_col1`` and ``u_col2`` also meet it (run R11).

A channel of 30 um gives 124 vertical tracks, 86 of them at the planned 70%
use. ``u_col1``'s pin group faces the channel to ``u_col0``, so the west column
is raised until the pins beyond those 86 face the strip directly. With the
pins two tracks apart that takes 34.02 um. The rise is then rounded up to one
TopMetal2 strap spacing, 38.22 um (see Power), so that the straps cross
``u_col0`` at the same partition heights as the column's copies. The rise
sets the margin under the column. West of and above the column the margin is
25.2 um, and the rows in the margin under the column are removed, since it
takes no cells and would otherwise need a supply strap of its own. The gap along the column (``w_e``) is sized for the nets
that run in it (``u_col3``'s interface, APB and test, and collector 2's samples)
at 70% track use. The outline is solved at RTL freeze from the synthesized areas of
both levels, the partition's 53% and gaps at their routing minimum::

   W = 2 (p + west margin + w_e)
   H = 3 q + 2 x 30 + margin + top margin

The bounding box W H may not exceed 7,430,000 um2, which is 52% utilization
with the top's cell area after routing in run R19 (604,594 um2). Where the gap
that the placeable area asks for would pass that, w_e is the widest within
it.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The partition as routed is 1662.72 x 619.92 um (run R09). Its cells after
routing (232,993 um2) take 60.7% of its free core, above the 53% target, so
``q`` is not raised to bring it down to 53%. At the top, 44 of the partition's
130 pins sit above the 86 that a channel carries, so the column rise and the
margin are 32.34 um. The gap along the column needs 79.20 um for its 230 nets
at 70% track use, while the top's synthesized cells (473,936 um2 with scan)
would fill 52% of the free area with a gap of only 40.81 um. The routing
minimum binds::

   W = 2 (1662.72 + 32.34 + 79.20) = 3549.12 um   (site grid)
   H = 3 x 619.92 + 60 + 64.68     = 1988.28 um   (row grid)

The free area, three quarters of W H less the macros, is 1,026,801 um2, and
the synthesized cells fill 46.2% of it (49.5% once placed, run R05). This
outline does not route. The top's cells spread into the margins and channels
round the column, and global routing overflowed by 71,739 (run R10). Kept
out of those, the cells must fit the strip and the gaps at 60% after the
growth of 1.3 seen on the partition, which needs a gap of 179.04 um
(W = 3748.80 um) and leaves 35.8% of the whole free area used. Neither
outline reaches 52% and routes, so the top's utilization stays open. Since
the test pins moved to the upper channel, the gap carries 248 nets and its
routing minimum is 85.44 um (run R13), so the placeable gap of 179.04 um
still binds.

Outline with spread partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the partition's pins two tracks apart the rise is 38.22 um (34.02 um for
the pins, rounded up to the strap spacing). The margin under the column is
the rise, and west of and above the column it is 25.2 um, which the row grid
and the channels' snaps make 30.45 um above. With the top's cells after
routing in run R19 (604,594 um2), 52% of the free core is reached at
W = 3730.56 um, so the bounding box is held to 7,417,500 um2, below the
limit of 7,430,000 um2. The floorplan of run R23 gives::

   H = 3 x 619.92 + 60 + 38.22 + 25.20 = 1983.18, 1988.28 um on the row grid
   W = 2 (1662.72 + 25.20 + 177.36)   = 3730.56 um (site grid)
   W H = 7,417,398 um2

The placeable gap would be 185.31 um with the synthesized cells of the
registered long wires (479,395 um2). Within the outline it is 177.36 um, so
the top's cells fill the placeable regions to 61.4% in place of 60%.

Global placement keeps the top's cells out of the channels and margins. Once
it is done, the channels and the west and south margins open to buffers, the
clock tree and spares, while the notch, the rows above the two SRAMs and the
margin above the column stay closed. Until run R29 the upper channel stayed
closed as well, so the APB and test nets crossed its 1.66 mm with every
buffer at the west mouth, where most of the top's routing violations were.
Spares elsewhere stand in groups of a scan flop and five gates, on a grid of
about 120 um. Along the channels and margins a group holds the five gates
and their two tie cells, every 150 um, so that no clock, reset or scan chain
runs along a channel, and every cell stays within 100 um of a group (85.7 um
in run R30a).

With the upper channel open, it and the margin above it count as free core,
and the cells of run R30a fill 49.7% of 1,234,258 um2. Narrowing the outline
to reach 52% (run R31, W = 3,686.40 um) took the gap beside the notch from
177.36 to 155.28 um, and global routing then overflowed 147 gcells at the
upper channel's east mouth and the notch's corner. The outline therefore
stays at W = 3730.56 um, and the top's utilization stays open.

Power
-----

A partition carries Metal1 followpins and vertical TopMetal1 straps, with its
supply pins on TopMetal1. Horizontal Metal5 straps run over the SRAMs, where
they cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
and join the TopMetal1 straps. Metal5 straps across the logic band took the
room of the rails' via stacks and left rails unconnected, so the band is fed
from TopMetal1 down to Metal1. The top adds its own Metal1 and TopMetal1 grid
in the strip and the channels, Metal5 straps over its two SRAMs, and
horizontal TopMetal2 over the whole L, joined to the partitions' TopMetal1
pins. Supply enters at five TopMetal2 taps per rail on the west and south
edges, none within 200 um of the notch.

The top's TopMetal2 straps are 12 um wide and alternate between VDD and VSS
every 38.22 um, so each net has a strap every 76.44 um, close to the 75.6 um
of the TopMetal1 straps. The spacing is set by the partition. A partition
judged alone must meet the kit's global TopMetal2 density of 25% (rule TM2.c),
so it carries its own TopMetal2 fill, and leaves corridors free where the
top's straps will cross it. The corridors lie at partition heights
q/2 + j x 38.22 um, a set that is symmetric about q/2 and therefore the same
in R0 and MX copies. Seventeen spacings make one partition and one snapped
channel (619.92 + 29.82 = 649.74 um), so a strap grid that meets ``u_col1``'s
corridors meets those of ``u_col2`` and ``u_col3`` too, and the column's rise of
one spacing gives ``u_col0`` the same phase. The top's PDN stage checks that
every strap over a partition lies on a corridor. With that phase each channel
of the column lies midway between a VDD and a VSS strap. A strap along a
channel's middle left the other net's TopMetal1 there with nothing to join,
and pdngen stopped (PDN-0179).

Other metal fill follows the same ownership. A partition fills Metal1 to
TopMetal1, and TopMetal2 outside its corridors. The top fills its own area,
and no layer over the partitions.

Both levels fill Metal2 and Metal3 with smaller shapes than the kit's fill
settings give (5 x 2 um at 1.2 um spacing): down to the 1 um minimum filler
width, at the 0.42 um filler spacing of the kit's rules M2Fil.b and M3Fil.b.
The partition's SRAMs take 58% of its area, and in its logic band the gaps
between routes are too narrow for the kit's shapes, which left Metal2 at
28.6% and Metal3 at 33.9% against the global minimum of 35% (rules M2.j and
M3.j). With the smaller shapes the routed partition reaches 35.5% and 38.9%
(run R19, partition sign-off: M2.j and M3.j pass). Fill is floating
metal, and the flow's extraction of the routed partition is the same with
either fill.

The drop limit is 2% at 1.25 times peak power, so the limit at peak power is
2 / 1.25 = 1.6%. Drops add through the levels, so 0.4% goes to the
partition, fed at its pins, and 1.2% to the top, fed at the taps with the
partitions' current included. Peak power is the power of the sustained
workload run: full-rate scanning of a dense-defect wafer with all collectors
active and the event queue writing.

Clock trees
-----------

Clock tree leaves take at most 8 sinks, the kit's fanout limit. At both levels
the SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are taken off the clock net
while the tree is built and then get a root buffer each beside the SRAM. The
tree builder would otherwise balance them as sinks and clock them more than a
nanosecond after their capture flops, and the read path leaves only 1.29 ns
(see below). The partition's registers are clocked about 1.7 to 2.0 ns after
its ``clk`` pin at the slow corner, and its timing views carry that latency in
their arcs, which the tree builder does not read. At the top each partition's
``clk`` pin therefore also gets a root buffer of its own, so that the
partitions' registers and the top's registers are clocked at similar times.

The top's clock enters on the west edge and its registers fill an L around
the notch's south-west corner, 1.7 to 3.7 mm from the pin. One tree over the
whole L puts its branch points in the notch and over the partitions, and
legalization moved those buffers up to 1 mm: in R28 the registers of ``clk``
were clocked between 3.16 and 4.24 ns (5th to 95th percentile, slow corner)
and the hold buffers that this skew called for lay on the worst setup paths.
The top therefore builds its trees in two levels. The registers of ``clk``
and ``pclk`` are split into compact groups of about 250 by k-means on their
locations, and any register more than 400 um from its group's centre (the
spare registers at the west-edge pin groups) seeds a group of its own. Each
group gets a tap buffer at the register nearest its centre and its own tree
below it, with leaves of at most 8 sinks and the kit's largest buffer at the
root. The trunk from each clock pin to the taps gets repeaters at most
500 um apart; at the repair's own limit of 1,388 um the far taps lagged the
near ones by 2.2 ns. The taps are then balanced by measurement: buffers go in
front of each early tap until every group's mean arrival is within 40 ps of
the latest group's. In R29 this gave 20 taps of ``clk`` from 1.84 to 3.11 ns
before balancing and 3.09 to 3.18 ns after it, with 168 pad buffers, and the
registers' clock within 3.13 to 3.46 ns (5th to 95th percentile) on the
global route.

The SDC is read again once the tree is built, so the port budgets count from
the registers' mean clock arrival.

Timing budgets
--------------

Setup is checked at slow 1.08 V 125 C and hold at fast 1.32 V -40 C, with 5%
OCV derates and the uncertainties above.

====================================  ====================  ===================
interface                             budget outside        clock
====================================  ====================  ===================
samples ``smp*``                      3.0 ns in             ``clk``
encoders ``enc_*``                    3.8 ns in             ``clk``
events ``evt_data``, ``evt_valid``    4.25 ns out           ``clk``
``evt_ready``                         4.25 ns in            ``clk``
APB                                   8 ns each way         ``pclk``
====================================  ====================  ===================

Every partition input is captured by a flop and every output leaves a flop,
so the top's wires get most of the period. The partition's port budgets are
set from the top's floorplan. The longest top wire is ``u_col3``'s
interface, about 480 um down the gap plus the strip. At roughly 0.5 ns per mm
with repeaters this takes well under 1 ns, so each partition input may take
3.0 ns of the period outside and each output 3.0 ns, which leaves the
partition's own input and output paths 5.25 ns after the 250 ps uncertainty.
The sample inputs cross the top straight from the ports, so they get the
port's 3.0 ns plus 1.0 ns of top wire, 4.0 ns in all.

The tightest single path is the SRAM read. The slow corner gives 6.42 ns from
clock to ``A_DOUT`` at a sharp clock, and 6.81 ns with 0.19 ns of clock slew
and the 5% derate. So::

   8.503 - 0.25 - 6.81 - 0.15 (setup) = 1.29 ns

remains for wire and for the SRAM clock arriving later than the capture
flop's. The SRAM clock pins are built early relative to their capture flops,
and the capture flops stand at the SRAM's pins.

Cross-domain paths are bounded with ``set_max_delay -ignore_clock_latency``
of at most 8 ns and have no hold check.

Long wires at the top
~~~~~~~~~~~~~~~~~~~~~

The routed top of run R19 missed setup on three wires between blocks that
are placed far apart. Each wire shared its cycle with a port's input budget
or with the logic at its ends, so we added a register at one end of each, at
the cost of a cycle:

* The encoder pins are on the west edge, about 2.2 mm from the tracker, and
  the tracker subtracted the radial travel straight from ``enc_rad_count``
  (-1.101 ns to ``travel_borrow``). All encoder ports (both counts and the
  index) are now registered first in the ``encoder_pin_*`` registers, and
  the tracker reads only registered values, so the wire from the pins and
  the subtraction each have a cycle. This costs
  one cycle from the encoders to the stamp (see Tracker timing).
* The register block decoded a request and formed its read multiplexer in the
  cycle in which the request left the APB bridge's FIFO, and the two blocks
  are far apart (-1.398 ns from ``request_address`` to ``response_rdata``).
  The read address is now registered in the register block and the
  multiplexer is read a cycle later, which adds a cycle to a read of ``ID`` to
  ``STEP`` (see Register access).
* The threshold SRAM took its enable, write enable, address and data from the
  register block through the combiner's arbitration (-1.300 ns from
  ``zone_request`` to ``A_WEN``). These inputs are now registered beside the
  SRAM, for the combiner's own zone read too, so every access reaches the SRAM
  a cycle after its grant. A ``ZONE`` read and the zone prefetch each take one
  more cycle (see Combiner). The mask input is constant and has no register.
