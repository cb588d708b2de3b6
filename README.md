# Sistrum-KCD

Sistrum-KCD is the key-context coherence engine of a four-pipeline RDMA NIC. Four validation pipelines each check
the memory key of one scatter-gather element per core cycle against a cached key context and return a verdict,
and a directory keeps the four caches coherent with the context updates of the command processor. It is built in
ASAP7 for a 900 MHz core clock at SS, 0.63 V, 100 C, as four copies of the pipeline partition `kcd_vpipe`, one
directory partition `kcd_dir` and the top `kcd`.

![Routed top with the five partitions](runs/img/kcd.png)

The design is **not signed off**. Every level is routed to GDS and has a whole sign-off run in both modes. The
partitions' runs end SIGNOFF OPEN, with the misses listed in `signoff/pending` (slew at one pipeline pin, and 6 ps
of setup and the clock slew at six register pins in the directory). The top's run ends SIGNOFF OPEN as well, on items
listed there: 9.7 ps of setup and 16 slew pins on the requests to the east pipelines, port skew at three request-ready
copies, a static drop of 4.6% against its 2%, an M6 width rule at the via stacks of its grid, the partitions' scan
inputs that the top's chains rewire (a limit of the sign-off command's `[[inserted]]` setting, for which the
project's scan-shift check stands in), and the levels
check, since the partitions are open (run record "First full run of the top"). The ECO revision is routed with 391
detailed-route markers left and has no sign-off run of its layout, and the hand-off is open.

The RTL is frozen at commit 66281e3. The layouts of this pass rest on commit 67895b7. The two differ only in the
reset qualification of assertions, which synthesis removes, and sign-off's rtl and equiv checks prove the
partitions' final netlists equal to the frozen RTL. After the freeze an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per core cycle | at least 4.0 | 4.000 (RTL and final partition netlists) | sign-off bench and gatesim, first full run |
| Hit latency, west pins to east pins | at most 7 cycles | 6 | sign-off bench and gatesim, first full run |
| Cells per pipeline (FILLS = 11) | about 22,000 | 21,853 synthesized, 26,717 routed | first full run of the partitions |
| Cells of the directory | about 20,000 | 29,004 synthesized, 32,239 routed | first full run of the partitions |
| Cells of the top's own logic | about 10,000 | 10,974 synthesized, 17,262 routed | first full run of the top |
| Starting utilization | 53% | 51.9% pipeline, 52.0% directory (57.1% and 55.4% routed) | first full run of the partitions |
| Die aspect ratio, channels | about 1.6 to 1, at most 12 um | 368.93 x 226.80 um (1.63), channels 10.03 um, directory column 11.9 um from both edges | top on the final views, commit 0c12098 |
| Setup at SS, pipeline | placed within -55 ps, routed met | +48.3 ps placed, +21.5 ps routed | flow at placement and sign-off, first full run |
| Setup at SS, directory | placed within -55 ps, routed met | +42.8 ps placed, -5.8 ps routed (10 endpoints) | flow at placement and sign-off, first full run |
| Hold at FF | met | +4.1 ps pipeline, +3.2 ps directory | sign-off, first full run |
| Setup and hold, top | met | -9.7 ps setup at SS (3 endpoints), +6.4 ps hold at FF; flat: -180.6 ps and -3.0 ps | sign-off and flat-timing script, first full run of the top |
| Clock skew (project's limit 60 ps) | | 58.7 ps pipeline, 34.7 ps directory at SS; 151.7 ps across the levels at SS, 140.2 ps among the top's own registers | clock-tree script, first full runs |
| SLVT share of cells | at most 32% | 12.5% pipeline, 13.3% directory, 4.5% top | cell-mix script, first full runs |
| Static IR drop | 3% per rail, 1% per partition, 2% at the top | 0.24% pipeline, 0.36% directory, fed at their M5 supply pins; 4.6% top, fed every 40 um on its M9 straps | sign-off, first full runs |
| DRC, LVS | no class beyond a stock block's | pass at both partitions; top LVS passes, DRC has 657 M6.W.2 markers | sign-off, first full runs |
| Scan shift, four-state reset | every chain, no unknown control output | pass at every level (top: 28,111 flops in 5 chains) | project scripts on the final netlists, first full runs |
| RTL line and branch coverage | at least 90% | 99.6% lines, 99.3% branches | sign-off coverage in CI, commit e9c3afb |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off mutants in CI, commit e9c3afb |
| Mutants caught, partitions | 85% of 30, 70% of 20 in control | 28 of 30 and 19 of 20 pipeline, 26 of 30 and 18 of 20 directory | sign-off mutants, bench of commit 81de42d |

The run records in `runs/` ("First full run of the partitions" and the top's records) give the tool's lines.

## Building and testing

The tools are those installed on the ASAP7 machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout,
Verilator, Icarus and the `signoff` command, which is the project's sign-off and is needed for every check.
The protocol models need the `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, functional sign-off groups (coverage and mutants at the top) at every level, the pipeline partition through global placement with its floorplan checks, and early sign-off at every level |
| `make sim` | every bench run in Verilator, outside sign-off |
| `make model` | the two Murphi protocol models |
| `make backend-kcd_vpipe`, `make backend-kcd_dir`, `make backend-kcd` | a level from RTL to GDS and its timing views; the top needs both partitions' |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level, and the project's own checks |
| `make handoff` | the hand-off set of each level from its final database and sign-off run |

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their inputs
changes.

## Documents

The specification is the "Sistrum-KCD design specification" (partitioning, pipelines, coherence rules, floorplan,
clocks and budgets) with the "Sistrum-KCD interface specification" (everything seen at the ports and registers),
both in `doc/`. The review findings and their tests are in "Design review", the test plan in "Verification", the
protocol models in "Protocol models", and the project's own checks in their own chapter. Run records are in
`runs/`.
