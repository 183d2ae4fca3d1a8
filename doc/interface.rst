Mocoa-TAE interface
===================

This is what is seen at the ports and registers of ``mocoa_tae`` and of its
partition ``tae_collector``. Every port name starts with its interface prefix.
All buses are little-endian (bit 0 is the least significant). Cycles are
``clk`` cycles unless a clock is named.

Top-level ports
---------------

==========================  ===  =====  =======  ============================
port                        dir  width  clock    meaning
==========================  ===  =====  =======  ============================
``clk``                     in   1      -        core clock, 117.6 MHz
``rst_n``                   in   1      -        core reset, active low
``smp0_data`` ..            in   16     clk      collector sample, unsigned
``smp3_data``
``smp0_valid`` ..           in   1      clk      sample present this cycle
``smp3_valid``
``enc_spin_count``          in   16     clk      spindle encoder count
``enc_spin_index``          in   1      clk      spindle index, one cycle
``enc_rad_count``           in   24     clk      radial stage count
``evt_data``                out  64     clk      defect event
``evt_valid``               out  1      clk      event offered
``evt_ready``               in   1      clk      event taken when both high
``pclk``                    in   1      -        APB clock, 50 MHz
``presetn``                 in   1      -        APB reset, active low
``paddr``                   in   12     pclk     byte address
``psel``, ``penable``,      in   1      pclk     APB3 controls
``pwrite``
``pwdata``                  in   32     pclk     write data
``prdata``                  out  32     pclk     read data
``pready``                  out  1      pclk     transfer ends
``pslverr``                 out  1      pclk     transfer failed
``tck``                     in   1      -        TAP clock, 10 MHz
``trst_n``                  in   1      -        TAP reset, active low
``tms``, ``tdi``            in   1      tck      TAP inputs
``tdo``                     out  1      tck      TAP output, falling edge
``test_mode``               in   1      -        static in test
``scan_en``                 in   1      clk      shift enable
``scan_in``                 in   8      clk      chain inputs
``scan_out``                out  8      clk      chain outputs
==========================  ===  =====  =======  ============================

Samples and encoders
~~~~~~~~~~~~~~~~~~~~

A sample is taken in every cycle in which ``smpN_valid`` is high. A collector
may present a sample in any cycle. When its ``smpN_valid`` is low in a cycle
whose stamp crosses a bin, the bin is emitted on time with the last valid
sample, and ``STATUS.SMP_MISS[N]`` is set.

``enc_spin_count`` may change in any cycle and holds between changes. The
tracker is designed for changes at least 64 cycles apart. ``enc_spin_index``
is high for one cycle at the index mark. ``enc_rad_count`` is read at each
crossing into bin 0.

The encoder inputs are registered beside their pins and again in the
tracker. A sample is therefore stamped from the encoder values presented one
cycle before it, and the stamp reaches the partitions four cycles after those
encoder values.

Events
~~~~~~

``evt_data`` and ``evt_valid`` leave flops. An event is transferred in a cycle
in which ``evt_valid`` and ``evt_ready`` are both high. Once ``evt_valid`` is
high it stays high, with ``evt_data`` unchanged, until the transfer. The event
format is in the specification.

APB
~~~

APB3 with wait states. Every transfer has at least one wait state, because it
crosses to ``clk`` and back. ``paddr[1:0]`` is ignored and byte strobes are
not supported. A transfer to an address that no register decodes ends with
``pslverr`` = 1, ``prdata`` = 0 and no effect. ``prdata`` is 0 outside a read's
last cycle.

With ``clk`` at 117.6 MHz and ``pclk`` at 50 MHz, and the link flushed, a
transfer has the wait states below. The count depends on the phase of the two
clocks only where a range is given. A ``ZONE`` access that meets the
combiner's zone read waits a cycle more in the core. One that meets a BIST
run waits in its first cycle and, when SRAM 16 or 17 is selected, until the
top controller's march has finished. The core cycles behind these counts are
in the specification (Register access).

===========================================  ===========
transfer                                     wait states
===========================================  ===========
read or write of ``ID`` .. ``STEP``          7
write to ``COEF`` or ``ZONE``                7
read of ``COEF``                             8
read of ``ZONE``                             8 or 9
address not decoded                          7
===========================================  ===========

Partition ports
---------------

Every input is captured by a flop and every output leaves a flop.

==========================  ===  =====  ====================================
port                        dir  width  meaning
==========================  ===  =====  ====================================
``clk``, ``rst_n``          in   1      core clock, raw core reset
``test_mode``, ``scan_en``  in   1      test controls
``scan_in``, ``scan_out``   in,  2      chain ends
                            out
``smp_data``                in   16     sample from the top-level port
``smp_valid``               in   1      sample present this cycle
``ang_cross``               in   1      a bin is crossed this cycle
``ang_skip``                in   1      crossings were suppressed before
                                        this one
``ang_bin``                 in   12     bin index of the crossing
``ang_weight``              in   12     interpolation weight, Q0.12
``trk_op``                  in   2      row operation, read at bin 0:
                                        0 ADVANCE, 1 HOLD, 2 FLUSH1,
                                        3 FLUSH2
``cfg_sel``                 in   1      configuration access this cycle
``cfg_write``               in   1      1 write, 0 read
``cfg_addr``                in   3      coefficient index
``cfg_wdata``               in   16     write data
``cfg_rdata``               out  16     read data, two cycles after
                                        ``cfg_sel``
``bin_valid``               out  1      finished bin
``bin_index``               out  12     its bin index
``bin_value``               out  16     its value
``smp_missed``              out  1      a crossing found no valid sample
``mbist_start``             in   1      BIST start level
``mbist_select``            in   4      SRAMs to test, bit = 2*row + bank
``mbist_done``              out  1      run finished
``mbist_fail``              out  4      miscompare seen, per SRAM
==========================  ===  =====  ====================================

The stamp ports come straight from the stamp register of
``tae_pitch_tracker``. A configuration read returns the coefficient on
``cfg_rdata`` two cycles after ``cfg_sel``, and ``cfg_rdata`` holds it until
the next read's data appear.
Coefficient indices at or above ``ceil(TAPS/2)`` read as 0 and ignore writes.

Registers
---------

All registers are 32 bits wide at word addresses. Bits not listed read as 0
and ignore writes. RW registers read back what was written.

=========  ===============  ====  ==========  ================================
address    name             type  reset       fields
=========  ===============  ====  ==========  ================================
0x000      ``ID``           RO    0x4D544145  design identifier
0x004      ``CTRL``         RW    0x00000001  [0] ``IDLE``
0x008      ``STATUS``       mix   0           see below
0x00C      ``SPIN_SCALE``   RW    0x00000100  [23:0] angle per encoder
                                              count, 2^-24 rev
0x010      ``PITCH``        RW    0x00001000  [23:0] radial counts per
                                              track pitch
0x014      ``ZONE_SHIFT``   RW    0           [3:0] zone = track >> this
0x018      ``TRACK``        RO    0           [15:0] next track to finish
0x01C      ``EVT_DROPS``    RC    0           [31:0] dropped events,
                                              saturating
0x020      ``GAIN0``        RW    0x00000100  [15:0] gain, Q8.8
0x024      ``GAIN1``        RW    0x00000100  as ``GAIN0``
0x028      ``GAIN2``        RW    0x00000100  as ``GAIN0``
0x02C      ``GAIN3``        RW    0x00000100  as ``GAIN0``
0x030      ``SNAPSHOT``     WO    -           any write captures counters
0x034      ``SNAP_CYCLES``  RO    0           cycle counter at snapshot
0x038      ``SNAP_BINS0``   RO    0           bins of collector 0
0x03C      ``SNAP_BINS1``   RO    0           bins of collector 1
0x040      ``SNAP_BINS2``   RO    0           bins of collector 2
0x044      ``SNAP_BINS3``   RO    0           bins of collector 3
0x048      ``STEP``         RO    0           [19:0] current step ``s``
0x100 +    ``COEF``         RW    0           [15:0] coefficient ``k`` of
32c + 4k                                      collector ``c``, signed,
                                              ``k`` < ``ceil(TAPS/2)``
0x800 +    ``ZONE``         RW    unknown     zone word ``z``, z = 0..255
4z                                            (threshold SRAM)
=========  ===============  ====  ==========  ================================

``RC``: a read returns the count, and a write of any value clears it.
``SNAPSHOT`` reads as 0. A ``COEF`` address with ``k`` at or above
``ceil(TAPS/2)`` is not decoded.

STATUS
~~~~~~

====  ==================  ====  ==============================================
bit   name                type  meaning
====  ==================  ====  ==============================================
0     ``OVERSPEED``       RO    spindle above one bin per cycle
1     ``LOST_TRACK``      W1C   overspeed was seen
5:2   ``SMP_MISS``        W1C   a crossing found no valid sample, per
                                collector
6     ``ALIGN_ERR``       W1C   the combiner's four heads disagreed
7     ``IDLE_READY``      RO    idle and drained, a BIST run may start
8     ``BIST_ACTIVE``     RO    a BIST start was accepted and is held
9     ``BIST_REFUSED``    W1C   a BIST start came while not idle-ready
====  ==================  ====  ==============================================

A W1C bit is cleared by writing 1 to it. If it is set again in the same cycle
as the clearing write, it stays set.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tdo`` changes
on the falling edge of ``tck``.

=============  =====  ======  ===============================================
instruction    code   length  data register
=============  =====  ======  ===============================================
``IDCODE``     0x1    32      0x10001A2B, selected after reset
``MBIST``      0x8    37      BIST control and result
``BYPASS``     0xF    1       also for every other code
=============  =====  ======  ===============================================

The ``MBIST`` register:

=======  ===========================  ========================================
bits     Update-DR loads              Capture-DR gives
=======  ===========================  ========================================
0        ``start``                    ``start`` as held
18:1     ``select``, one bit a SRAM,  ``done``, one bit a SRAM
         only when ``start`` rises
36:19    ignored                      ``fail``, one bit a SRAM, where
                                      ``done`` is 1, else 0
=======  ===========================  ========================================

SRAM index ``i`` is ``4c + 2*row + bank`` for collector ``c``'s track-row
SRAMs (0 to 15), 16 for the threshold SRAM and 17 for the event-queue SRAM.
``select`` is loaded only by an Update-DR that raises ``start`` from 0 to 1.
It is kept while ``start`` stays 1 and after ``start`` is cleared, so an
Update-DR that leaves ``start`` at 1 changes neither the run nor the ``done``
bits. Test-Logic-Reset, however it is entered, clears ``start`` and
``select``. A SRAM's ``done`` bit is 1 once its controller has finished a run
whose selection includes it, and stays 1 until ``start`` is cleared.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - APB write to ``COEF`` while the filter runs
     - Bins that enter the matched filter more than 8 cycles after the
       write's execution use the new value, and bins that left it before the
       execution the old one. At the partition's configuration bus the
       execution is the ``cfg_sel`` cycle. Set ``IDLE`` first for a clean
       change.
   * - APB write to ``GAIN`` while bins flow
     - Bins that reach the gain stage from the second cycle after the
       write's execution use the new value. Earlier bins, including those
       already in a FIFO, use the old one.
   * - ``SNAPSHOT`` while counters count
     - All five counters are captured at the same edge. A bin counted at
       that edge is not in the snapshot. A bin counter counts a bin at the
       second edge after the cycle in which its collector delivers it, so
       bins delivered in the two cycles before the snapshot edge are not in
       the snapshot.
   * - APB access to ``ZONE`` against the combiner's zone read
     - The combiner's read has priority and the APB access waits one cycle.
       A write to the zone of a running track takes effect at the next
       track, since the word is held for the track.
   * - Write to ``EVT_DROPS`` in a cycle with a drop
     - The counter becomes 1.
   * - W1C write in a cycle that sets the bit
     - The bit stays set.
   * - BIST start while the function runs
     - Refused, ``BIST_REFUSED`` set, no SRAM touched.
   * - Test-Logic-Reset (``trst_n``, or ``tms`` high for five ``tck``
       edges) during a BIST run
     - The run is aborted, rows marked empty, event queue emptied.
   * - ``rst_n`` and ``presetn`` together, in any order or overlap
     - Each side resets. The link flush runs after both are released, and
       the first transfer after it completes normally.
   * - APB transfer in the first ``pclk`` cycle after ``presetn`` ends
     - Waits with ``pready`` low until the flush ends, then completes
       normally.
   * - APB transfer in the first ``pclk`` cycles after ``rst_n`` ends
     - The ``pclk`` side sees the core in reset through its synchronizer
       for up to three ``pclk`` cycles after ``rst_n`` rises, and a
       transfer that starts then ends with ``pslverr`` = 1. A later one
       waits for the flush and completes normally.
   * - Event transfer in the first cycle after ``rst_n`` ends
     - ``evt_valid`` is low for at least the pipeline latency, so no
       transfer.
