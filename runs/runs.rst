Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner, hold at the slow corner before the tree and at the fast one
after it, all with 5% OCV derates and the specification's uncertainty. Placed
rows have ideal clocks, the tree stage propagated clocks on placement
parasitics, and routed rows are sign-off's own extraction at maximum RC
(the nominal extraction with capacitance times 1.12).
Overflow is in gcells after the last global route, and DRC counts sign-off's
markers. Area is standard-cell area in mm2.

=====  ========  ===============  ============  =========  =========  =========  ========  ===  ======
run    commit    level            stage         WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC  area
=====  ========  ===============  ============  =========  =========  =========  ========  ===  ======
R01    cbbb9f5   both             synthesis     -          -          -          -         -    -
R02    71a9298   tae_collector    placed        +0.203     0.000      -0.636     -         -    0.222
R03a   cbbb9f5   mocoa_tae        placed        -2.843     -38.6      -0.514     -         -    0.517
R03b   86fc356   mocoa_tae        placed        -9.694     -117.2     -0.468     -         -    0.524
R04    49c54e3   mocoa_tae        placed        +0.063     0.000      -0.251     -         -    0.512
R05    5b3d4ef   tae_collector    placed        +0.008     0.000      -0.581     -         -    0.222
R05    5b3d4ef   mocoa_tae        placed        -0.185     -0.478     -0.335     -         -    0.511
R09a   41ab1a3   tae_collector    routed        -0.962     -52.8      +0.088     1         2    0.233
R09b   1d64047   tae_collector    routed        -0.783     -29.9      +0.093     3         2    0.235
R09c   d7733a2   tae_collector    ECO           -0.185     -0.66      +0.083     2         2    0.235
R09d   59980fe   tae_collector    ECO           +0.093     0.000      +0.099     4         2    0.236
R10    41ab1a3   mocoa_tae        tree          -0.681     -3.01      +0.099     71,739    -    -
R11    e3b80c5   mocoa_tae        tree          -0.999     -4.77      +0.101     118       -    -
R12    e3b80c5   tae_collector    ECO           -0.052     -0.105     +0.102     1         2    0.236
R13    480eddd   tae_collector    ECO           -0.028     -0.028     +0.100     1         2    0.236
R13    036cd7b   mocoa_tae        global route  -1.009     -126.6     -0.173     101       -    -
R14    e4a07b9   mocoa_tae        routed        -1.939     -84.58     -0.147     101       -    -
R16    3b60016   mocoa_tae        global route  -          -          -          1,512     -    -
R17    3b60016   mocoa_tae        global route  -2.063     -26.3      -0.009     78        -    -
R18    b529cf8   tae_collector    routed        -0.028     -0.028     +0.100     -         3    0.236
R18    b529cf8   mocoa_tae        routed        -1.398     -31.07     +0.055     78        -    0.604
R19    4527327   tae_collector    routed        -0.028     -0.028     +0.100     -         1    0.236
R19    4527327   mocoa_tae        routed        -1.398     -31.07     +0.055     78        (a)  0.604
R20h   4cf0cea   mocoa_tae        global route  -1.632     -20.67     -0.158     14        -    -
R21    57665c1   mocoa_tae        tree          -1.030     -9.574     -0.153     -         -    -
R23    5c6bc4c   mocoa_tae        tree          -2.941     -8.874     +0.099     -         -    -
R24    92eca6e   mocoa_tae        tree          -0.740     -3.018     +0.100     -         -    -
R26    d13839d   mocoa_tae        global route  -5.835     -9.231     -0.063     48        -    -
R26    d13839d   mocoa_tae        routed (b)    -          -          -          48        -    -
R26p   f4984c5   tae_collector    routed        +0.030     0.000      +0.085     -         0    0.239
R27    f4984c5   mocoa_tae        global route  -3.988     -66.63     -0.531     16        -    -
R28    3def4a0   mocoa_tae        global route  -1.257     -102.3     -0.352     8         -    -
R29    12b0cc7   mocoa_tae        global route  -0.205     -0.680     +0.042     16        -    -
R30    90bd4c3   mocoa_tae        global route  -0.745     -1.647     +0.084     5         -    -
R31    (c)       mocoa_tae        global route  -          -          -          147       -    -
R26r   f640c96   tae_collector    routed        +0.030     0.000      +0.085     -         0    0.239
R30a   90bd4c3   mocoa_tae        routed (d)    -0.678     -2.661     +0.083     5         40   0.614
R30    fc1fb2c   mocoa_tae        routed (d)    -0.266     -0.410     +0.081     5         39   0.615
R32    75b8ebd   mocoa_tae        routed (e)    -0.170     -0.170     +0.084     5         39   0.620
R33    (f)       mocoa_tae        routed (f)    -0.082     -0.082     +0.083     5         39   0.620
R34    423f230   mocoa_tae        routed (f)    +0.221     0.000      +0.083     5         39   0.620
R35    db6e220   tae_collector    release (g)   +0.030     0.000      +0.085     -         0    0.239
R35    db6e220   mocoa_tae        release (g)   +0.221     0.000      +0.083     5         39   0.620
R36    772cdef   tae_collector    routed (h)    +0.030     0.000      +0.085     -         0    0.239
R36    772cdef   mocoa_tae        global route  -1.626     -7.033     +0.064     25        -    -
R37    e7cd8f6   tae_collector    release (i)   +0.030     0.000      +0.085     -         0    0.239
R37    e7cd8f6   mocoa_tae        release (i)   +0.211     0.000      +0.078     25        40   0.629
R38    (j)       tae_collector    routed (j)    +0.025     0.000      +0.086     -         0    0.244
R39    d136389   tae_collector    release (k)   +0.025     0.000      +0.086     -         0    0.244
R39    ae4dc65   mocoa_tae        global route  -2.099     -5.397     +0.053     51        -    -
R39    d136389   mocoa_tae        release (k)   +0.155     0.000      +0.073     51        40   0.627
=====  ========  ===============  ============  =========  =========  =========  ========  ===  ======

Records: ``r01_taps.rst`` (filter size against the cell budget),
``r02_collector_place.rst``, ``r03_top_place.rst``, ``r04_top_timing.rst``,
``r05_resize.rst``, ``r06_function.rst``, ``r07_collector_cts_trial.rst``,
``r08_scan.rst``, ``r09_collector_route.rst``, ``r10_top_route_trials.rst``,
``r11_top_global_route.rst``, ``r13_rebuild_top_route.rst``,
``r14_top_first_route.rst``, ``r15_top_signoff_and_trials.rst``,
``r18_rebuild_and_top_signoff.rst``, ``r19_fill_and_top_drc.rst``,
``r20_top_grt_trials.rst``, ``r21_pins_outline_and_long_wires.rst``,
``r29_clock_taps_and_channels.rst``, ``r32_incremental_eco.rst``,
``r35_release.rst``, ``r36_top_mends.rst``, ``r37_top_signoff.rst``,
``r38_sram_input_diodes.rst``, ``r39_release_1_2.rst``.

RTL freeze is declared on the RTL of commit ``49c54e3``, which R09 and R10
were built from. A later RTL change needs a reason from a report, a review or
a failing test. Since then the latency assertions of ``tae_track_merge`` wait
for the first reset, because the top's gate-level runs start with random
register contents and stopped on them at 3 ns. The change is inside
``ifndef SYNTHESIS``, but the shifted source lines changed synthesis
(12,656 cells against 12,592), so the partition was rebuilt in full (R12,
8 threads, with the boundary diodes and a 20% capacitance margin in the ECO).
Its ``signoff run`` passed 24 checks. It failed setup by 0.052 ns on three
endpoints, one antenna net (``ang_weight[1]``, ratio 224.50) and global
Metal2 and Metal3 density. The 308 fF load and R09's antenna net are gone.
R12 is not recorded in ``signoff.csv``, which keeps R09d. R13 rebuilt both
levels from the committed files, with the partition ECO's setup margin at
0.35 ns and the top's test ports in the upper channel. Its top row is flow
timing at global route, since the top has no sign-off yet.

R14 finished the top from R13's global route with a detailed route of 10
iterations, 1,362 router violations and no ECO. Its row is sign-off's slack
(TNS as sign-off sums it over the failing endpoints), and DRC was not run,
since the sign-off run stopped after slack.

R16 and R17 are flow timing at global route, both at 4 threads. R16 placed
the spares after the keep-outs turn soft, which put 13 groups in the lower
channel, and its global route stopped on 1,512 gcells of overflow. R17 is
the same without that change, and is what the flow at ``3b60016`` builds.
R15, a full detailed route of R14's global route, stayed at 4 violations from
iteration 32 and was stopped in its 49th iteration after 4 h 23 min. R14's sign-off has now run in every check, in several
``--only`` runs after the kernel stopped the first, and the maximal DRC deck
was stopped at 31 GB, so DRC has no count here.

R18 rebuilt both levels from an empty build folder at ``b529cf8``, with the
partition's TopMetal2 left to the top's fill, and routed the top as R14 did
(10 iterations a round, two rounds of diode repair, no ECO). Its rows are
sign-off's slack; the partition's DRC column counts its three density rules
(M2.j, M3.j, TM2.c), and the top's overflow is that of its global route. The
top's grid is one net and its drop is 1.08%, and hold passes at every corner.
Its DRC ran in a run of its own, whose figures so far are in the record.

R19 rebuilt both levels again from an empty build folder and gave R18's
routes; only the fill and the top's GDS changed (``7fc28f5`` to
``4527327``): own fill settings on Metal2 and Metal3 (Metal2 to Metal5 at
the top), no fill in the notch, and the L outline as the top's boundary.
Its rows are sign-off's slack from full runs at each level. The partition's
DRC column counts its one density rule (TM2.c). (a) The top's DRC, run
alone, gave 16,484 markers: 16,384 off-grid Metal1 pin shapes inside the
kit's SRAMs in the partitions (a ``tool:`` row), 39 density windows over the
notch, 59 metal spacing markers at the route's shorts and 2 NWell spacing
markers at the corners of the top's SRAMs.

R20h took R19's top from its floorplan to global route with rows cut 3 um
from the top SRAMs' north and south edges, for R19's two NW.b1 markers. Its
row is the flow's own timing on the global route, as R17's. Two other ideas
tried beside it, more repair rounds on a fresh global route and the
west-edge pin pairs on every second track, made that timing worse and were
not kept (record).

R21 to R26 (record ``r21_pins_outline_and_long_wires.rst``) took the top to
global route on the new outline (3730.56 x 1988.28 um), with the partition's
pins two tracks apart, TopMetal2 straps on the partitions' corridors and four
long wires registered in the RTL, on views of the partition after its clock
tree. R23's and R24's rows show the chains of single rebuffers and the
repeaters along the channels that the next runs removed. R26's setup at
global route is the flow's SDC, whose worst path is a scan segment timed at
the core period; its worst functional path reads -0.429 ns.

(b) R26's detailed route, cut at 10 iterations a round, left 277 router
violations, 264 of them at the upper channel's west mouth and none at the
lower channel's east mouth (R19: 1,559, 914 there). R26p is the partition
with the spread pins, the TopMetal2 corridors and the new ECO; its row is
sign-off's, and every check of its sign-off passed. R27 is the top on
R26p's views; its global route reads -3.988 ns in the flow's SDC on the
configuration bus's broadcast net and a new chain of single rebuffers. R28
reran R27's global-route stage with those chains removed.

(c) R29 to R31 (record ``r29_clock_taps_and_channels.rst``) build the top's
clock tree as taps over compact groups of registers, balanced by measured
arrival, and open the upper channel to buffers and spares. R30's worst flow
path is a scan path timed at the core period; its worst functional path
reads -0.130 ns. R31 is R30's commit with the outline narrowed to
W = 3,686.40 um, stopped after the global route's first pass. R26r is the
partition rebuilt from a clean checkout at 4 threads; its row is sign-off's,
equal to R26p's.

(d) R30a is R30's first detailed route, run to the router's own end with no
iteration limit (0 violations) and finished without the flow's ECO and
second route, so that sign-off could start early. Its row is sign-off's. Of
its 40 DRC markers, one was a fill shape beside a pin, which the top's
final stage now removes; the other 39 are density windows over the notch.
R30 is the full flow on the same route, with the ECO, the second route and
the scan ECO; its final stage is that of ``fc7e008``. Its 39 DRC markers are
the density windows over the notch.

(e) R32 (record ``r32_incremental_eco.rst``) is R30's first route with the
top's new ECO stage, which repairs in two rounds on extracted parasitics and
routes again only the nets that it touched: no slew or capacitance pin over
its limit (R30: 13 and 6). Its row is sign-off's; its 39 DRC markers are
the density windows over the notch. Overflow is the first route's.

(f) R33 and R34 add a last round of the same ECO as stage ``5_4_eco`` on
R32's ``5_3_eco``, repairing setup to a margin of 0.2 ns. R33 ran it from
an uncommitted ``flow/top.mk`` and lost most of the round's gain to the
route on the same endpoint. R34 first buffers every logic gate whose output
slew is over 1.0 ns on a path within the margin (four single-strength
``nand3`` gates). Both rows are sign-off's.

(g) R35 (record ``r35_release.rst``) is release 1.0: one ``make signoff``
from a clean checkout of ``db6e220``, 4 h 52 min. The partition gives
``SIGNOFF PASS`` (and passes ``--release``), the top ``SIGNOFF OPEN`` on
mutants and the density windows over the notch, and every project check
passes but ``check-layout`` (the top's utilization, 50.2%). Its databases
are byte-identical to R26p's and R34's, so its rows repeat theirs
(overflow from those runs' global routes).

(h) R36 (record ``r36_top_mends.rst``) is ``make signoff`` at ``772cdef``,
the top's RTL with five mends, in the project's checkout with an empty
``build/``. The partition's row is sign-off's (``SIGNOFF PASS``, and
``--release`` passes), equal to R35's. The top's row is its global route.
Its first detailed route ended with 0 violations after 7,134 s, and the
ECO stage ``5_3_eco`` routed to -0.119 ns on one endpoint with 0 router
violations, and ``5_4_eco`` to +0.211 ns (the flow's extraction). The run
was stopped while it wrote the top's GDS, so the top has no sign-off row.

(i) R37 (record ``r37_top_signoff.rst``) is ``make signoff`` at ``e7cd8f6``
on R36's build folder; ``e7cd8f6`` changes only documents, so every stage
was current and the run began with the top's GDS. R36 and R37 together are
release 1.1. The partition gives ``SIGNOFF PASS`` with R35's figures. The
top's ``make signoff`` run failed only the record check, on the endpoints
under exceptions (739 against 757); a second run with ``--record`` renewed
``runs/signoff.csv``. The top is open on mutants (23 of 30) and the density
windows over the notch (40 markers). Overflow is R36's global route.

(j) R38 (record ``r38_sram_input_diodes.rst``) is the partition's flow from
``5_1_grt`` with a diode beside each SRAM input whose driver is more than
50 um away, at the commit that adds it, in a scratch build, and its
sign-off (``SIGNOFF PASS``, no lock beside the scratch checkout). The top
was not run with it.

(k) R39 (record ``r39_release_1_2.rst``) is release 1.2: R38's diodes at
both levels. ``make signoff`` at ``ae4dc65`` on the machine's build folder
found the partition current and ran the top from synthesis; its ECO
stage stopped in its second round with GRT-0703, so ``d136389`` ends a
stage after a round that repaired antennas, and ``make top-gds`` at
``d136389`` finished the top. The top's sign-off ran with ``--record``
and the partition's with ``--release``, both at ``d136389``. The
partition gives ``SIGNOFF PASS``, the top ``SIGNOFF OPEN`` on mutants (23
of 30) and the density windows over the notch (40 markers), and the
strict antenna check passes at both levels.
