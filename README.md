# Mocoa-TAE

Mocoa-TAE is the spiral-scan track assembler of a wafer surface inspector's
detection ASIC, in IHP SG13G2 at 117.6 MHz. Four photomultiplier collectors
each feed one `tae_collector` partition, which resamples 16-bit samples onto
4,096 angular bins per revolution, filters them with a symmetric FIR along the
spot profile and merges them by maximum into two track rows held in four
512x64 SRAMs. The top level, `mocoa_tae`, turns the encoder counts into angle
stamps, aligns the four finished-bin streams, applies a gain per collector,
thresholds them against a 256x32 SRAM of radial-zone thresholds and queues
64-bit defect events in a 256x64 SRAM. Control is APB on its own clock, and an
IEEE 1149.1 TAP runs memory BIST on all 18 SRAMs.

![routed partition, run R09d](runs/img/r09_collector_route.png)

![routed top with the four partitions, run R18 (R19 routed it the same)](runs/img/r18_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/).

## Status

The design is not signed off. Both levels were rebuilt from an empty build
folder and routed to filled GDS in R18, and again in R19, which gave the same
routes and changed only the fill and the top's GDS boundary. The partition
`tae_collector`, with its hand-off views, passes 25 of `signoff run`'s checks
in every mode and at every corner, and its verdict is OPEN: it fails setup by
0.028 ns on one endpoint, one antenna net, and TopMetal2 density, since
TopMetal2 fill belongs to the top; global Metal2 and Metal3 density now pass
with the project's own fill settings. The top `mocoa_tae` is routed with the
four partitions merged, from a detailed route cut short at 10 iterations a
round with 1,559 router violations and no ECO. Its full sign-off in R19 reads
OPEN: 22 checks pass, among them the grid, whose drop is within the limit,
and hold at every corner; setup misses by 1.398 ns, and electrical, clocks,
routing and LVS fail on the route's shorts and on long nets. The top's fill
no longer covers the notch, and its GDS carries the L outline as its
boundary. Its DRC ran again alone after the full run's was stopped for memory,
and finished in 4 h 10 min with 16,484 markers: 16,384 off-grid Metal1 pin
shapes inside the kit's SRAMs in the partitions (a `tool:` row, see Use), 39
density windows that cover the notch, 59 metal spacing markers where the
route left its shorts, and 2 NWell spacing markers at the corners of the
top's SRAMs; the latch-up and other extra rules and the front-end deck pass.
Scan shift and memory BIST pass on the routed netlists of both levels.
Since R19 the flow cuts the rows 3 um from the top's SRAMs, for the NWell
markers; R20h took that change to global route only, so a rebuild now gives
a top whose detailed route, DRC and sign-off have not been run. The open
items stand with their figures in [signoff/pending](signoff/pending).

RTL freeze: the RTL of commit `49c54e3` is frozen. Since then only the
partition's latency assertions changed, to wait for the first reset, because
the top's gate-level runs stopped on them (runs.rst). A later RTL change needs
a reason from a report, a review or a failing test. The outline solved at freeze is 3549.12 x 1988.28 um, with the
partition at 1662.72 x 619.92 um; its derivation is in the specification
(Floorplan, Outline at RTL freeze). It does not route, as R10 shows, and
the top now places in keep-outs at W = 3748.80 um (R11).

Measured against the targets of the requirements. Each figure names the run
in [runs/runs.rst](runs/runs.rst) that gave it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, extracted | 8.503 ns, no negative slack in any mode or corner | partition setup -0.028 ns on one endpoint at slow 1.08 V 125 C, hold +0.100 ns at fast; top setup -1.398 ns on 93 endpoints, shift recovery -0.254 ns, hold met in every mode and corner, routed with 1,559 router violations (sign-off and flat timing) | R18, R19 |
| throughput | 1 bin per collector per cycle | 1.0000 (`FIGURE bins_per_cycle`, workload run) | R09 sign-off bench |
| latency, sample to row write | at most 18 cycles | 13 cycles at `TAPS` = 8, held by an RTL assertion in every run | R09 sign-off bench |
| design size | about 85,000 cells | 82,633 logic cells at `TAPS` = 8 (R01); the partition now synthesizes to 12,656 with Booth multipliers | R01, R13 |
| partition utilization | 53% | 61.4% of the free core, routed | R09d |
| top utilization | 52% | 51.1% of the free core, routed at W = 3748.80 um (`check-layout`); 52.2% in R14 | R18, R19 |
| channels between partitions | at most 30 um | 29.82, 29.82, 30.0 um | R05 |
| coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.8% | R09 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 and 18 (R09); top 23 and 19 (below the bar) | R09, R15 record |
| static IR drop | 0.4% partition, 1.2% top at peak power | partition 0.072% (28.3 mW, R09d); top 1.08% on VDD and 0.97% on VSS, fed at the ten TopMetal2 taps (R18) | R09d, R18 |
| antenna, DRC with density and fill, LVS | clean, no waiver | partition: LVS clean, one antenna net (ratio 298 against 200), DRC fails only global TopMetal2 density; top: antenna passes, with the partitions' inputs unchecked for want of antenna figures in their LEF; LVS finds 21 router shorts and no open; DRC: 16,484 markers, 16,384 of them the kit's off-grid SRAM pins in the partitions (`tool:` row), 39 density windows over the notch, 59 spacing markers at the route's shorts, 2 NWell spacing at the top's SRAM corners; global densities pass over the L outline | R19 |
| decap, spares | every gap; 1.5% of instances, 100 um | partition 9,655 decap cells in every gap of four sites; 68 groups, 2.76%, 73.8 um | R09d |
| memory BIST on final netlists | passes through the TAP | passes on the routed netlists of both levels; fails on a planted stuck cell (R09) | R18 |
| scan shift through every chain | passes | 2 partition chains and 8 top chains pass on both routed levels | R18 |
| no control output unknown after reset | four-state simulation | passes (`make check-xreset`) | `3217f75` |

## Tools

The build needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model vectors, testbench, coverage and mutants at both levels, the partition flow through its clock tree with its checks, `signoff run --early` on both levels, the floorplan check and the four-state reset check |
| `make collector-place`, `make collector-route`, `make collector-gds` | partition from RTL to a placed, a routed and filled database, and its GDS |
| `make collector-handoff` | the partition's LEF, Liberty for each corner, netlist, SPEF, SDC and GDS for the top |
| `make top-place`, `make top-route`, `make top-gds` | top level to a placed and a routed database, and its GDS with the partitions merged; `TOP_FINAL_FROM=5_2_drt` finishes without the ECO, and `TOP_DRT_END_ITER=N` stops the detailed route after N iterations |
| `make signoff` | both levels to GDS, `signoff run` at each level at `-j 4`, and every check below; it continues past failures. The top's DRC then runs the kit's extra rules in four parts at once, which need over 40 GB beside the other checks: on a 47 GB machine give it swap, or repeat the DRC alone |
| `make signoff-top-drc` | the top's DRC alone (`signoff run --only drc`), in `build/signoff/mocoa_tae_drc` |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make check-scan`, `make check-xreset`, `make check-bist`, `make check-flat`, `make check-layout`, `make check-offgrid` | scan shift through every chain; four-state reset simulation; memory BIST through the TAP on the final netlists; flat timing across the hierarchy; utilization, channels, spares and decap on the routed databases; Metal1 pin shapes off the 5 nm grid in both levels' GDS, allowed only inside the kit's SRAMs |
| `make check-floorplan-fault`, `make collector-ci-faults`, `make check-scan-fault`, `make check-xreset-fault`, `make check-bist-fault`, `make check-flat-fault`, `make check-layout-fault`, `make check-offgrid-fault` | show those checks failing on planted faults |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` (`--check` compares them) |

`.ci/run` installs what the checks need and calls `make ci`. The checks
`check-flat` and the top's half of `check-bist`, `check-scan` and
`check-layout` need the top's routed database. `check-flat` reads the flow's
nominal SPEF, or with `FLAT_PARASITICS=signoff` sign-off's extraction of
each corner from the last sign-off runs, as `make signoff` does. On R18 and R19,
`check-scan`, `check-bist` and `check-offgrid` pass, and `check-flat` and
`check-layout` fail with the figures in `signoff/pending`. `check-offgrid`
stands in for sign-off's DRC on the kit's SRAMs inside a partition's GDS
(the pending row `mocoa_tae:drc:rule/metal1_pin_Offgrid`).

A trial's top can be judged by sign-off from its own folder with
`signoff run signoff/mocoa_tae.toml -D top=FOLDER --out OUT`.
