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

![placed top level, run R05](runs/img/top_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/).

## Status

The design is not signed off. Both levels are synthesized and placed at full
size with scan at the real clock, and the testbench passes on the RTL. Clock
trees, routing, GDS and most sign-off checks have not been run yet.

Measured against the targets of the requirements. Each figure names the run
in [runs/runs.rst](runs/runs.rst) that gave it. Placement figures are before
the clock tree, with ideal clocks, 5% OCV and the stated uncertainty.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 8.503 ns, setup at slow 1.08 V 125 C | placed WNS +0.008 ns (partition), -0.185 ns (top) | R05 |
| throughput | 1 bin per collector per cycle | 1.0000 (`FIGURE bins_per_cycle`, workload run) | bench at `f3df248` |
| latency, sample to row write | at most 18 cycles | 13 cycles at `TAPS` = 8, held by an RTL assertion in every run | bench at `f3df248` |
| design size | about 85,000 cells | 82,633 logic cells at `TAPS` = 8 | R01 |
| partition utilization | 53% | 53.0% placed | R05 |
| top utilization | 52% | 49.5% placed | R05 |
| channels between partitions | at most 30 um | 29.82, 29.82, 30.0 um | R05 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 and 18; top below the bar | `signoff/pending` |
| setup and hold in every mode, extracted | no negative slack | not run (no clock tree or routing yet) | - |
| static IR drop | 0.4% partition, 1.2% top at peak power | not run | - |
| antenna, DRC with density and fill, LVS | clean, no waiver | not run | - |
| decap, spares | every gap; 1.5% of instances, 100 um | not built yet | - |
| memory BIST on final netlists | passes | passes on RTL only (bist and faults runs) | bench at `f3df248` |
| scan shift through every chain | passes | 2 partition and 8 top chains pass on the placed netlists | R08 |
| no control output unknown after reset | four-state simulation | passes (`make check-xreset`) | `3217f75` |

Open items with their figures stand in [signoff/pending](signoff/pending).

## Tools

The build needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model vectors, testbench and mutants at both levels, the partition flow through global placement with its checks, `signoff run --early` on both levels, the floorplan check and the four-state reset check |
| `make collector-place` | partition from RTL to a placed database with scan |
| `make collector-abstract` | the partition's LEF and Liberty views for the top |
| `make top-place` | top level from RTL to a placed database with scan |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make check-scan`, `make check-xreset` | scan shift through every chain; four-state reset simulation |
| `make check-floorplan-fault`, `make collector-ci-faults`, `make check-scan-fault`, `make check-xreset-fault` | show those checks failing on planted faults |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` (`--check` compares them) |

`.ci/run` installs what the checks need and calls `make ci`.
