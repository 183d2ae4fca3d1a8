R13: both levels rebuilt, the top routed in detail
==================================================

Both levels were built again from the committed files by ``make``, the
partition at 8 threads and the top at 8. Two changes went in first:

- The JTAG and test ports moved off the lower channel of the west column.
  The test ports (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``) now
  share the upper channel with APB, and JTAG stays with the encoders, ``clk``
  and ``rst_n``, which keeps the upper channel at 97 nets against the 99 of
  its planned 70% track use. The outline is unchanged (W = 3748.80 um).
- The flow SDC no longer times setup from ``scan_en``, which toggles only
  under the tester's 40 ns clocks and which every sign-off mode holds by case
  analysis. Its hold paths stay timed.

The partition's ECO setup margin went from 0.25 to 0.35 ns, since R12 lost
0.30 ns between repair and sign-off.

Partition
---------

=========================  ===========  ===========
figure                     R12          R13
=========================  ===========  ===========
synthesized cells          12,656       12,656
ECO repair reached         +0.25 ns     +0.304 ns
flow timing, final         -            +0.055 ns
sign-off setup (slow)      -0.052 ns    -0.028 ns
endpoints missing          3            1
antenna nets               1            1
router violations          0            0
=========================  ===========  ===========

The one failing endpoint is again ``u_track_merge.g_sram[3].sram_data[10]``,
from ``u_matched_filter.filtered_index[0]``. Sign-off times it about 0.08 ns
worse than the flow's own extraction. The antenna net is ``net6413`` on
Metal3 at ``place6413/A`` (ratio 298.08 against 200). It was made by the
detailed route after the third round of diode repair. Sign-off passed 25
checks and left antenna, drc (global Metal2 and Metal3 density), slack and
record open.

Top
---

.. image:: img/r13_top_grt.png

The top was built on the R13 partition views at 8 threads (picture after
global routing). Its outline and
floorplan check are unchanged apart from the channels::

   ok   channel u_col1-u_col2 demand: 43 nets on 142 tracks, 99 allowed at 0.70
   ok   channel u_col2-u_col3 demand: 97 nets on 142 tracks, 99 allowed at 0.70
   ok   gap along the column demand: 133 nets on 746 tracks, 522 allowed at 0.70

With the test ports and JTAG in the upper channel it carried 101 nets, over
its 99, and the check failed, so JTAG went back to the lower channel.

=============================  ===========  ===========
figure                         R11          R13
=============================  ===========  ===========
tree stage, setup (slow)       -0.999 ns    -1.085 ns
tree stage, TNS                -4.77 ns     -2.94 ns
first global route overflow    118          58
global route after repair      -            101
global route, setup (slow)     -            -1.009 ns
global route, hold (fast)      -            -0.173 ns
=============================  ===========  ===========

The first global route took 15 minutes and the whole stage 55, with repair
and a second full route. Of the 101 gcells over capacity after repair, 53 lie
at the lower channel's west mouth (x < 100 um, y 600 to 720 um), where 76 hold
delay cells, 44 input buffers, 40 boundary diodes and 17 registers stand
beside the 48 port pins, and at the pin corner of ``u_col1`` (26 gcells).
Traced back, 75 of the hold cells are on ``enc_spin_count`` and one on
``enc_rad_count``. The encoder inputs have a minimum input delay of 0 ns at a
register clocked near the mean arrival, so every later-clocked register that
takes them needs delay, and hold repair put it beside the ports. The worst
setup path of the tree stage is an ``enc_rad_count`` input into
``u_tracker.travel_low``, through a string of 30 single buffers left by
repair.

Detailed routing ran with no iteration limit. Violations by iteration::

   0: 22143   3: 1168   10: 386   15: 124   20: 33   25: 16   30: 6   34: 4

The route was still in its later iterations, at 4 violations, when this
record was written, so the top's final stage, GDS, ECO and sign-off were not
run. The ECO stage repairs on extracted parasitics and routes the whole top
again, which the time of this first detailed route (over two and a half
hours) ruled out for this pass.

Gate-level runs
---------------

The top's synthesized-netlist runs (signoff's gatesim, ``--only``) reached
the register test for the first time once the partition's assertions waited
for the first reset, and read random COEF values after reset (0x000075ea at
0x120, every seed). A reset synchronizer that starts at 0 in a two-state run
gives its domain no falling edge, and the coefficient registers sit behind
clock gates that do not tick in reset. The bench now runs the clocks for four
``pclk`` cycles before it asserts the resets, and all 12 synthesized-netlist
runs pass. CI passed on that bench (commit ``6ddbcdc``).

Not run
-------

- The top's final stage, GDS, ECO and full ``signoff run``.
- Flat timing, the top's half of check-bist, check-scan and check-layout,
  which need the top's final netlist and database.
- The partition's ``signoff run`` predates the bench change, so its bench,
  gatesim, coverage and mutant figures are from the earlier bench. CI ran
  both levels' bench, coverage and mutants on the new one.
