R11: the top's global route after the channel fix
=================================================

Built on the partition views of R09 (fourth pass), 4 threads, through the
top's tree stage, then global routing. No run in this record reached detailed
routing, so the top still has no routed database or GDS.

Cause of the R10 overflow
-------------------------

The routing stages set ``set_macro_extension 2``, which grows every macro's
blockage by two gcells (7.2 um each) in the global router. That suits the
partition, whose SRAMs stand in open logic, but at the top it closed the
30 um channels between partitions completely. R10's nets over the column
were the router's way round channels of zero capacity. The same placement as
trial k2 of R10, routed again with no extension:

=====================  ===============  ===============
figure                 extension 2      extension 0
=====================  ===============  ===============
overflow (gcells)      20,520           1,434
on gcells of zero cap  18,939           1,029 of 1,106
Metal3 usage           50.6%            38.3%
=====================  ===============  ===============

The rest lay over the event-queue SRAM: the placer had filled the 9.7 um of
rows between the SRAMs' north edges and the notch, and those cells reached
the strip only across the SRAMs. ``GRT_MACRO_EXTENSION`` is now 2 for the
partition and 0 for the top, and a hard blockage closes the rows above the
SRAMs.

Floorplan trials
----------------

=====  ====================================  ===========  =========  ============
trial  keep-outs and placement               tree WNS     func TNS   first route
=====  ====================================  ===========  =========  ============
h      hard throughout, wire length only     -3.21 ns     -         not reached
s      soft channels, timing-driven, 0.85    -1.09 ns     -18.0 ns  not finished
p      hard for placement, then soft, 0.60   -1.00 ns     -78.0 ns  118 gcells
=====  ====================================  ===========  =========  ============

Tree WNS is the flow's own report. The func figures come from a separate
timing run in the func mode on the tree-stage database, with placement
parasitics.

- h: buffers from repair and the tree could not stand in the channels and
  were legalized up to 818 um away. One clock wire alone took 1.26 ns, and the
  boundary diodes of global routing could not be legalized (DPL-0036).
- s: the soft floorplan at W = 3549.12 um was still on its congestion
  iterations after 20 minutes and was stopped.
- p (``TOP_KEEPOUT=place``, now the default): keep-outs hold for global
  placement and then turn soft, so buffers can stand in the channels. The
  first global route overflowed by 118 gcells, at the lower channel's west
  mouth (control pin group) and at its east end, where the pin groups of
  ``u_col1`` and ``u_col2`` meet it. Repair at global route then failed to
  legalize 20 wire buffers within the default displacement (DPL-0036). The
  routing stages now take ``FLOW_MAX_DISPLACEMENT`` from the top's settings.

In every trial the worst flow-mode paths start at ``scan_en``. Every sign-off
mode holds ``scan_en`` constant, but the flow SDC leaves it free and times it
at the 8.503 ns period.

Not run
-------

The top's detailed routing, ECO, fill, GDS and sign-off. Trial p's overflow
lies at the lower channel, where the encoder, clock, JTAG and scan ports
enter right beside two partitions' pin groups. The next step is to move the
slow ports (JTAG, scan, test) out of that channel, then route in detail.
