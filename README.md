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

![the merged top's filled GDS with its four partitions, release 1.2 (run R39; Metal2 to TopMetal1, fill hidden)](runs/img/r39_top_gds.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/).

## Status

Release 1.2 is commit `d136389` (record
[runs/r39_release_1_2.rst](runs/r39_release_1_2.rst)). The design is not
signed off: the partition is, the top is not.

Release 1.2 adds a diode beside each SRAM input whose driver is more than
50 um away, at both levels, so that the stricter reading of the antenna
rule passes (R38, R39). Its bench also drives the open run across a BIST
run on the partitions alone and across runs aborted by start and by TMS.
The RTL of both levels is release 1.1's. Release 1.1 carries five mends of
the top's RTL, each with a check in the testbench: the words of the
bridge's clock-crossing FIFOs have no reset, a BIST run keeps a run that
an idle track holds open, and the TAP keeps the run's selection, holds each
fail bit with its done bit and clears start in Test-Logic-Reset however it
is entered. The partition's RTL is unchanged since release 1.0 (`db6e220`,
run R35).

- `tae_collector`: `SIGNOFF PASS tae_collector: 30 passed`, and
  `--release` passes too (R39). Setup +0.025 ns, hold +0.086 ns, DRC,
  LVS, antenna, IR drop 0.075%, gate-level simulation, mutants 27 of 30.
- `mocoa_tae`: `SIGNOFF OPEN mocoa_tae (not signed off): 28 passed; open:
  mutants, drc` (R39). Setup +0.155 ns and hold +0.073 ns in every mode and
  corner, slew and capacitance, routing (0 router violations), LVS, antenna,
  crossings, equivalence, the power grid, IR drop, clocks (port skew and
  clock-pin slew), gate-level simulation, bench and coverage pass.
  `--release` was not run at the top, since it is open.
- The project's checks: `check-scan`, `check-xreset`, `check-bist`,
  `check-flat`, `check-offgrid`, `check-ir`, `check-window-density` and
  `check-antenna-strict` pass, and `check-layout` fails on the top's
  utilization.

Open, each after the attempts recorded in [signoff/pending](signoff/pending)
or in the run records:
- Mutants at the top: 23 of 30 (76.7% against 85%). The seven survivors
  need partition streams that arrive apart, a pointer gap that the APB link
  never makes, or are equivalent.
- Utilization of the top: 50.8% against 52%. The upper channel takes
  buffers and spares, so it counts as free core; narrowing the outline to
  52.5% (R31) overflowed 147 gcells at global route.
- DRC at the top: only the 40 density markers in the 800 um windows over
  the notch, which the kit's deck divides by the whole window, notch
  included (`tool:` rows; `make check-window-density` stands in and passes).

`make handoff` on the release build gathers all 26 views of both levels
with their manifest.

The RTL changed after freeze only where reports called for it: the
partition's latency assertions (runs.rst), the four registered long wires
(record R21), and the five mends of the top in release 1.1 named above (the
bridge's FIFO words without reset, the BIST run that keeps an idle track's
run open, and the TAP's run selection, fail bits and start). The outline
solved at freeze and its later forms are derived in the specification
(Floorplan).

Measured against the targets of the requirements. Each figure names the run
in [runs/runs.rst](runs/runs.rst) that gave it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, extracted | 8.503 ns, no negative slack in any mode or corner | partition setup +0.025 ns at slow 1.08 V 125 C, hold +0.086 ns at fast; top setup +0.155 ns at sign-off (+0.025 ns in flat timing across the hierarchy), hold +0.073 ns, met in every mode and corner, routed with 0 router violations | R39 |
| throughput | 1 bin per collector per cycle | 1.0000 (`FIGURE bins_per_cycle`, workload run) | R09 sign-off bench |
| latency, sample to row write | at most 18 cycles | 13 cycles at `TAPS` = 8, held by an RTL assertion in every run | R09 sign-off bench |
| design size | about 85,000 cells | 82,633 logic cells at `TAPS` = 8 (R01); the partition now synthesizes to 12,656 with Booth multipliers | R01, R13 |
| partition utilization | 53% | 63.5% of the free core, routed (`check-layout`) | R39 |
| top utilization | 52% | 50.8% of the free core with the upper channel open to cells (`check-layout`; 51.0% in R37, 50.2% before the mends, R35); 52.2% with it closed at global route (R29); the narrower outline of R31 overflowed | R39, R37, R35, R29, R31 |
| outline (bounding box) | top at most 7,430,000 um2, partition at most 1,060,000 um2 | top 7,417,398 um2; partition 1,030,753 um2 | R39 |
| channels between partitions | at most 30 um | 29.82, 29.82, 30.0 um | R05 |
| coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.8% | R09, R39 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 and 18 (R09, again with R26's RTL and in R37 and R39); top 23 of 30 (76.7% against 85%) and 20 of 20 in control, one proved equivalent (24 of 30 before the mends, R35) | R09, R36, R37, R39 |
| static IR drop | 0.4% partition, 1.2% top at peak power | partition 0.075% (28.4 mW); top 1.09% on VDD and 0.95% on VSS at 167.6 mW, fed at the ten TopMetal2 taps; both levels added and scaled to 1.25 times, 1.45% and 1.28% against 2% (`make check-ir`, estimate: typical-corner power) | R39 |
| antenna, DRC with density and fill, LVS | clean, no waiver | partition: DRC, LVS and antenna clean; top: LVS and antenna clean, the partitions read as black boxes; DRC: only the 40 density markers in the 800 um windows over the notch, which the kit's deck divides by the whole window (`tool:` rows; `make check-window-density` passes on the windows' parts inside the L); the strict antenna reading (`make check-antenna-strict`) finds no net over 200 at either level | R39 |
| decap, spares | every gap; 1.5% of instances, 100 um | partition 9,655 decap cells in every gap of four sites; 68 groups, 2.76%, 73.8 um (R09d); top decap in every stretch, 145 groups, 2.33%, 85.7 um | R09d, R39 |
| memory BIST on final netlists | passes through the TAP | passes on the routed netlists of both levels; fails on a planted stuck cell (R09) | R39 |
| scan shift through every chain | passes | 2 partition chains and 8 top chains pass on both routed levels | R39 |
| no control output unknown after reset | four-state simulation | passes (`make check-xreset`) | `3217f75`, R39 |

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
| `make check-antenna-strict` | both levels' GDS through a copy of the kit's antenna deck that credits no driver joined only by a higher metal (sign-off's closing notes, ihp-sg13g2); a net passes up to a cumulative ratio of 220 |
| `make check-ir` | the static IR drop of both levels added, from each level's sign-off run, scaled to 1.25 times peak power, against 2% |
| `make pin-spans`, `make top-overview`, `make clock-insertion` | each port group's edge, layers and span on the routed top, for the integration notes; the small picture of the merged top's GDS; the clocks' arrivals at the top's registers and the partitions' clock pins at each corner, from sign-off's extraction |
| `make handoff` | both levels' GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each mode in `build/handoff`, with a manifest |
| `make check-floorplan-fault`, `make collector-ci-faults`, `make check-scan-fault`, `make check-xreset-fault`, `make check-bist-fault`, `make check-flat-fault`, `make check-flat-scan-fault`, `make check-layout-fault`, `make check-offgrid-fault`, `make check-ir-fault`, `make check-window-density-fault`, `make check-antenna-strict-fault`, `make check-corridor-fault`, `make collector-abstract-fault`, `make pin-spans-fault` | show those checks failing on planted faults |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` (`--check` compares them) |

`.ci/run` installs what the checks need and calls `make ci`, which runs its
five groups, prints the count of those that passed and failed, and fails if
any did. The checks
`check-flat` and the top's half of `check-bist`, `check-scan` and
`check-layout` need the top's routed database. `check-flat` reads the flow's
nominal SPEF, or with `FLAT_PARASITICS=signoff` sign-off's extraction of
each corner from the last sign-off runs, as `make signoff` does. In the
release run R39, `check-scan`, `check-xreset`, `check-bist`,
`check-offgrid`, `check-window-density`, `check-antenna-strict`,
`check-flat` (setup +0.025 ns, hold +0.073 ns in every mode) and
`check-ir` (1.45% and 1.28%) pass, and `check-layout` fails only on the
top's utilization (50.8%), with the figure in `signoff/pending`. Since the top's DRC reads the partitions as
black boxes, `check-offgrid` also covers the kit's SRAMs inside them, which
sign-off no longer opens.

A trial's top can be judged by sign-off from its own folder with
`signoff run signoff/mocoa_tae.toml -D top=FOLDER --out OUT`.
