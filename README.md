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

![top on the new outline after its cut-short detailed route, run R26](runs/img/r26_top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/).

## Status

The partition `tae_collector` is signed off: its rebuild R26p gives
`SIGNOFF PASS tae_collector: 30 passed` (setup +0.030 ns, hold +0.085 ns,
DRC, LVS, antenna, IR drop 0.074%, gate-level simulation, mutants 27 of 30).
It now carries its own TopMetal2 fill outside the corridors of the top's
straps (29.8%), its 130 pins stand two tracks apart, its ECO buffers weak
drivers on extracted parasitics, and its LEF gives antenna figures on every
pin.

The top `mocoa_tae` is not signed off. Its last full build and sign-off are
R18 and R19, and every top figure in the table comes from them unless a later
run is named. Since then:
- The outline is 3730.56 x 1988.28 um (7,417,398 um2, within the locked
  7,430,000 um2), with the column raised one TopMetal2 strap spacing
  (38.22 um) over `u_col0` and the straps on the partitions' corridors.
- The encoder ports, the register block's read address, the threshold
  SRAM's inputs and the partitions' `bin_valid` at the bin counters are
  registered (specification, Long wires at the top). The bench passes 17 of
  17 runs on them, and 24 of 30 mutants are caught (the bar is 85%).
- R26, on views of the partition after its clock tree, left 48 gcells over
  capacity at global route (R19: 78), and its detailed route, cut at 10
  iterations a round as R19's was, 277 router violations against R19's
  1,559, none at the lower channel's east mouth.
- R27, on the routed partition's views, stopped at global route with
  -3.988 ns in the flow's SDC, on the configuration bus's broadcast net and a
  chain of single rebuffers. With the chains removed in that stage too (R28)
  the worst setup is -1.257 ns and the total -102.3 ns, hold -0.352 ns at
  fast. Closing that is the next work.

R19's open items at the top stand with their figures in
[signoff/pending](signoff/pending): setup, electrical and clock rows, the
cut-short route, LVS shorts, DRC markers, utilization, the spare distance and
the mutants.

The RTL changed after freeze only where reports called for it: the
partition's latency assertions (runs.rst) and the four registered long wires
above (record R21). The outline solved at freeze and its later forms are
derived in the specification (Floorplan).

Measured against the targets of the requirements. Each figure names the run
in [runs/runs.rst](runs/runs.rst) that gave it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, extracted | 8.503 ns, no negative slack in any mode or corner | partition setup +0.030 ns at slow 1.08 V 125 C, hold +0.085 ns at fast (R26p); top setup -1.398 ns on 93 endpoints, shift recovery -0.254 ns, hold met in every mode and corner, routed with 1,559 router violations (sign-off and flat timing) | R26p, R18, R19 |
| throughput | 1 bin per collector per cycle | 1.0000 (`FIGURE bins_per_cycle`, workload run) | R09 sign-off bench |
| latency, sample to row write | at most 18 cycles | 13 cycles at `TAPS` = 8, held by an RTL assertion in every run | R09 sign-off bench |
| design size | about 85,000 cells | 82,633 logic cells at `TAPS` = 8 (R01); the partition now synthesizes to 12,656 with Booth multipliers | R01, R13 |
| partition utilization | 53% | 61.4% of the free core, routed | R09d |
| top utilization | 52% | 51.1% of the free core, routed at W = 3748.80 um (`check-layout`); 52.2% in R14 | R18, R19 |
| outline (bounding box) | top at most 7,430,000 um2, partition at most 1,060,000 um2 | top 7,453,664 um2 (R19), 7,417,398 um2 from R26's floorplan; partition 1,030,753 um2 | R19, R26 |
| channels between partitions | at most 30 um | 29.82, 29.82, 30.0 um | R05 |
| coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.8% | R09 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 and 18 (R09, again with R26's RTL); top 24 of 30 (80% against 85%) with R26's RTL, one proved equivalent and one set aside | R09, R26 |
| static IR drop | 0.4% partition, 1.2% top at peak power | partition 0.074% (28.3 mW, R26p); top 1.08% on VDD and 0.97% on VSS, fed at the ten TopMetal2 taps (R18) | R26p, R18 |
| antenna, DRC with density and fill, LVS | clean, no waiver | partition: DRC, LVS and antenna clean (R26p); top: antenna passes, with the partitions' inputs unchecked for want of antenna figures in their LEF; LVS finds 21 router shorts and no open; DRC: 16,484 markers, 16,384 of them the kit's off-grid SRAM pins in the partitions, which the top reads flat while the partition's own DRC fails, 39 density windows over the notch, 59 spacing markers at the route's shorts, 2 NWell spacing at the top's SRAM corners; global densities pass over the L outline | R26p, R19 |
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
| `make check-window-density` | the density windows that the notch cuts, each judged over its part inside the L outline against the kit's windowed rules |
| `make check-ir` | the static IR drop of both levels added, from each level's sign-off run, scaled to 1.25 times peak power, against 2% |
| `make handoff` | both levels' GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each mode in `build/handoff`, with a manifest |
| `make check-floorplan-fault`, `make collector-ci-faults`, `make check-scan-fault`, `make check-xreset-fault`, `make check-bist-fault`, `make check-flat-fault`, `make check-flat-scan-fault`, `make check-layout-fault`, `make check-offgrid-fault`, `make check-ir-fault`, `make check-window-density-fault`, `make check-corridor-fault`, `make collector-abstract-fault` | show those checks failing on planted faults |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` (`--check` compares them) |

`.ci/run` installs what the checks need and calls `make ci`, which runs its
five groups, prints the count of those that passed and failed, and fails if
any did. The checks
`check-flat` and the top's half of `check-bist`, `check-scan` and
`check-layout` need the top's routed database. `check-flat` reads the flow's
nominal SPEF, or with `FLAT_PARASITICS=signoff` sign-off's extraction of
each corner from the last sign-off runs, as `make signoff` does. On R18 and R19,
`check-scan`, `check-bist` and `check-offgrid` pass, and `check-flat` and
`check-layout` fail with the figures in `signoff/pending`. `check-offgrid`
stands in for sign-off's DRC on the kit's SRAMs inside a partition's GDS
(the pending row `mocoa_tae:drc:rule/metal1_pin_Offgrid`), until the
partition passes its own DRC and the top reads it as a black box.

A trial's top can be judged by sign-off from its own folder with
`signoff run signoff/mocoa_tae.toml -D top=FOLDER --out OUT`.
