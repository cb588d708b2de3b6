# Sistrum-KCD

Sistrum-KCD is the key-context coherence engine of a four-pipeline RDMA NIC. Four validation pipelines each check
the memory key of one scatter-gather element per core cycle against a cached key context and return a verdict,
and a directory keeps the four caches coherent with the context updates of the command processor. It is built in
ASAP7 for a 900 MHz core clock at SS, 0.63 V, 100 C, as four copies of the pipeline partition `kcd_vpipe`, one
directory partition `kcd_dir` and the top `kcd`.

![Placed validation pipeline partition](runs/img/kcd_vpipe.png)

The design is **not signed off**. Every level is placed at full size with the specification's clock, and the
functional sign-off groups (bench, coverage, mutants) pass. Clock trees, routing, GDS, the whole sign-off runs,
the ECO revision and the hand-off are open. The protocol models find no violation but do not finish within five
minutes ("Protocol models", Results). The top's global route does not converge yet (run record "Global route of the top").

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per core cycle | at least 4.0 | 4.000 | bench `test=workload`, commit 363b54c |
| Hit latency, west pins to east pins | at most 7 cycles | 6 | bench `test=workload`, commit 363b54c |
| Cells per pipeline (FILLS = 11) | about 22,000 | 21,848 synthesized, 22,042 placed | run record "First synthesis", place at 6dc64db |
| Cells of the directory | about 20,000 | 28,715 synthesized | run record "First synthesis" |
| Cells of the top's own logic | about 10,000 | 11,067 synthesized, 12,923 placed | run record "First synthesis", place at 6dc64db |
| Starting utilization | 53% | 52.2% pipeline, 52.1% directory | place at 6dc64db |
| Die aspect ratio, channels | about 1.6 to 1, at most 12 um | 365.04 x 226.80 um (1.61), channels 10.03 um, edge bands 4.7 to 4.9 um | top floorplan at 6dc64db |
| Placed slow-corner setup, pipeline | WNS at least -55 ps | +10.2 ps | place at 6dc64db |
| Placed slow-corner setup, directory | WNS at least -55 ps | +47.2 ps | place at 6dc64db |
| Placed slow-corner setup, top | WNS at least -55 ps | +48.9 ps (placed-partition views) | place at 6dc64db |
| SLVT share of cells | at most 32% | 14.3% pipeline, 13.7% directory, 6.3% top | place at 6dc64db |
| RTL line and branch coverage | at least 90% | 99.6% lines, 99.2% branches | `signoff --only coverage`, commit 019b6d4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff --only mutants`, commit 019b6d4 |
| Routed timing, IR drop, DRC, LVS | sign-off | not run yet | |

## Building and testing

The tools are those installed on the ASAP7 machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus and the `signoff` command, which is the project's sign-off and is needed for every check.
The protocol models need the `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, functional sign-off groups at every level, the pipeline partition through global placement with its floorplan checks, and early sign-off at every level |
| `make sim` | every bench run in Verilator, outside sign-off |
| `make model` | the two Murphi protocol models |
| `make place-kcd_vpipe`, `make place-kcd_dir` | a partition from RTL to detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command (not complete yet) |

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their inputs
changes.

## Documents

The specification is the "Sistrum-KCD design specification" (partitioning, pipelines, coherence rules, floorplan,
clocks and budgets) with the "Sistrum-KCD interface specification" (everything seen at the ports and registers),
both in `doc/`. The review findings and their tests are in "Design review", the test plan in "Verification", the
protocol models in "Protocol models", and the project's own checks in their own chapter. Run records are in
`runs/`.
