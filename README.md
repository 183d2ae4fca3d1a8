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

![placed top level](runs/img/top_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst). Runs
and their records are in [runs/](runs/).

## Status

The design is not signed off. Both levels are synthesized and placed at full
size with scan. Clock trees, routing, GDS and most sign-off checks have not
been run yet.

STATUS_TABLE

## Tools

The build needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model vectors, testbench and mutants at both levels, the partition flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check |
| `make collector-place` | partition from RTL to a placed database with scan |
| `make collector-abstract` | the partition's LEF and Liberty views for the top |
| `make top-place` | top level from RTL to a placed database with scan |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

`.ci/run` installs what the checks need and calls `make ci`.
