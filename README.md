# Sistrum-KCD

Sistrum-KCD is the key-context coherence engine of a four-pipeline RDMA NIC. Four validation pipelines each check
the memory key of one scatter-gather element per core cycle against a cached key context and return a verdict,
and a directory keeps the four caches coherent with the context updates of the command processor. It is built in
ASAP7 for a 900 MHz core clock at SS, 0.63 V, 100 C, as four copies of the pipeline partition `kcd_vpipe`, one
directory partition `kcd_dir` and the top `kcd`.

![The top of the release 1.1 layout: partition outlines labelled in um, srams hatched, the top's cells and its routing on M1 to M7](runs/img/kcd.png)

## Release 1.1 layout

Release 1.1 is the layout signed off with the RTL of commit 5715d92 and the flow of commit 2370e3f (run records "V7
enclosure in the top's grid" and "Tops signed off on the mended grid"). It mends six faults of release 1.0 and of
the trial between the releases (run records "Core reset acceptance, update progress and hot keys" and "Port order
and reissued fills"):

- `req<i>_ready` and `upd_ready` were still high at the first edge of a core reset, so a request and an update
  were taken into logic that was being reset. Both are now gated by the synchronized reset.
- An update did not take effect while DMA held `fill_req_ready` low, because a directory bank kept a fill without
  forward room as its arbitration winner. Such a fill now takes no part.
- A lookup of a key updated more often than its fill returned was never answered. A marked fill's return now
  answers the requests that waited at the mark, without being cached.
- A port could answer a lookup from an older context than one it had already answered from, because a fill that
  met an update in the directory was answered from the update's context while memory could already hold the next
  one. Such a fill now waits at the crossbar until the update retires and then reads memory, so every context comes
  from a DMA read. The directory no longer answers fills, and the top's answer queue is gone.
- A fill marked for replay was issued again after every return, even with no request waiting, and held its
  fill-table entry without end under frequent updates of its key. It is now issued again only for a waiting request.
- The top's fast view gave the late clock-to-output arrival for hold. Its arcs now carry the early arrival from
  each output's own clock, written without the input driving cell.

Each fault has a test in the bench that fails before its mend and passes after it, and all eleven bench runs pass
(`make sim`). The design synthesizes (the flow's counts) to 22,498 cells a pipeline, 21,850 for the directory and
6,266 of the top's own, 118,108 in all against the estimate of about 118,000. The top's power grid has 11 nm of M7
above and below each V7 array (the kit's rule V7.M7.EN.1), and an own deck that sign-off runs measures via
enclosure on every cut.

| Level | Revision | Sign-off | Setup at SS | Hold at FF | IR drop | Power | Cell area |
|---|---|---|---|---|---|---|---|
| `kcd_vpipe` | base | SIGNOFF PASS | +4.9 ps | +6.8 ps | 0.30% | 27.48 mW | 4,056.1 um2 |
| `kcd_vpipe_eco` | ECO (31 cells) | SIGNOFF PASS | +4.9 ps | +6.8 ps | 0.30% | 27.48 mW | 4,056.1 um2 |
| `kcd_dir` | both | SIGNOFF PASS | +19.2 ps | +5.4 ps | 0.24% | 24.93 mW | 2,843.5 um2 |
| `kcd` | base | SIGNOFF PASS | met (0.0 ps, lockup latches borrow) | +5.8 ps | 1.78% | 147.06 mW | 2,047.4 um2 of its own |
| `kcd_eco` | ECO | SIGNOFF PASS | met (0.0 ps, lockup latches borrow) | +5.8 ps | 1.78% | 147.06 mW | 2,047.4 um2 of its own |

Every level gives SIGNOFF PASS in both revisions, and 41 of the project's checks pass on it (flat timing in both
revisions at both corners in both modes, clock spread, scan shift, chains, four-state reset, cell mix, power grid,
the bench on the whole engine's final netlists in both revisions). One listed check fails: the top's fast view
reads hold 70.6 ps optimistic at `scan_out[1]` (see "Open items"). The six hand-off sets are built from these runs.
The partitions were built from an empty folder and signed off at commit 7a02ac9, and built again from an empty
folder at commit 2370e3f with the same bytes (`make repeat-<level>`). The tops' stages were built at commit ecf8609;
at commit 2370e3f their floorplan came out the same bytes, so make kept the later stages. This is not a release
build from a fresh clone (`make signoff`).

Release 1.0 (commit 0ca914a, run record "Release build") was not signed off: its clock spread across the levels was
80.2 ps at SS against the project's 60 ps, and it has the first four faults above. Its figures and those of the
trial between the releases are in run records "Release build" and "Tag SRAM islands and scan order after the tree".

## Targets and results

All figures are from the release 1.1 layout (run records "V7 enclosure in the top's grid" for the partitions and "Tops
signed off on the mended grid" for the tops and the checks across the levels).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Lookups per core cycle | at least 4.0 | 4.000 on RTL, on each level's final netlist, and on the final netlists of the whole engine in both revisions | sign-off bench and gate simulation; `make sim-netlist` |
| Hit latency, west pins to east pins | at most 7 cycles | 6 | as above |
| Setup at SS, hold at FF, every level | met | see the table above; flat across the levels met in both revisions at both corners in both modes (hold +5.4 ps at FF, +18.1 ps at SS; worst endpoint but the lockup latches +19.2 ps at SS) | sign-off; flat-timing script |
| Clock spread across the levels, every register and SRAM clock pin | at most 60 ps (the project's) | 56.9 ps at SS, 46.8 ps at FF; the pipeline alone 32.3 ps, the directory 20.8 ps, the top's own registers 15.3 ps | clock-tree script |
| Port skew at the top's port registers | at most 55.5 ps | 26.3 ps at SS, 37.0 ps at FF | sign-off |
| Starting utilization, outline | 52.5 to 53.5%, die goals | 53.9% pipeline (at placement), 52.7% directory; top 363.312 x 226.800 um | cell-mix script, sign-off |
| SLVT share of cells | at most 32% | 9.8% pipeline, 11.5% directory, 8.0% top | cell-mix script |
| Static IR drop | 1% per partition, 2% at the top, 3% in all | 0.30% pipeline, 0.24% directory, 1.78% top | sign-off |
| DRC, LVS | no class beyond a stock block's | pass at every level in both revisions: sign-off's drc runs the flow's deck in some of a die's 10 um windows (36 of 154 for the pipeline, 36 of 119 for the directory, 171 of 851 for the tops, whose drc also ran with `--seed 2`, which draws another 171) and the own via enclosure deck on every cut; the own deck alone passes on each level's GDS, and its broken copy fails on both tops | sign-off; `make via-enclosure-<level>` |
| Scan shift, four-state reset | every chain, no unknown control output | pass at every level: pipeline 4 chains of 1,355 and 1,356 flops, directory 4 of 577, top core chains of 6,387 to 6,392 flops through every level and a fabric chain of 86; every control output known after reset (pipeline 10 bits and directory 19 from edge 1, top 12 from edge 6) | project scripts on the final netlists |
| RTL line and branch coverage | at least 90% | pass at every level (top 99.6% of lines, 99.3% of branches) | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | top 26 and 17, pipeline 28 and 17, directory 27 and 18 | sign-off |
| Fast view's hold at the top's outputs, with the parent's 8 ps of hold uncertainty | margin left | fails at one output: 9.9 to 11.8 ps left at 440 of 441 outputs in both revisions (the view 1.9 to 3.8 ps pessimistic), but at `scan_out[1]` the view reads 70.6 ps optimistic (flat hold slack 81.1 ps) | `make handoff-hold-kcd`, `make handoff-hold-kcd_eco` |

### Cells

The estimate is about 118,000 cells in all. Synthesis gives 118,108 (pipeline 22,498 four times, directory 21,850,
top 6,266). The final databases hold, by kind (`make cell-kinds` on the release 1.1 layout):

| Level | Logic and registers | Hold buffers | Timing and port buffers | Clock tree | Taps and end caps | All |
|---|---|---|---|---|---|---|
| `kcd_vpipe` (each of four) | 20,299 | 1,797 | 1,402 | 1,022 | 1,622 | 26,142 |
| `kcd_vpipe_eco` | 20,305 | 1,798 | 1,400 | 1,022 | 1,622 | 26,147 |
| `kcd_dir` | 19,744 | 599 | 2,242 | 174 | 1,683 | 24,442 |
| `kcd` (own cells) | 5,842 | 2,511 | 3,866 | 568 | 6,652 | 19,439 |
| whole engine, base | 106,782 | 10,298 | 11,716 | 4,830 | 14,823 | 148,449 |

Without taps and end caps the base engine has 133,626 cells.

![M6 and M7 over the middle channel and the directory, where about 1,200 nets cross](runs/img/kcd_m6_m7.png)

![The top's cells where the west channel between u_vpipe0 and u_vpipe2 meets the middle channel](runs/img/kcd_cells.png)

## Open items

- The top's fast view is optimistic for hold at `scan_out[1]` by 70.6 ps against flat timing, so `make
  handoff-hold-kcd` and `handoff-hold-kcd_eco` fail there (flat hold slack 81.1 ps). Every other output keeps 9.9
  to 11.8 ps of the parent's 8 ps of uncertainty (integration notes, "Revisions"). The output has no port buffer:
  a BUFx16f repeater drives it over a long wire, and the view gives the pin the wire's 27.52 fF of capacitance,
  which a parent adds to its load although the arc's tables already hold the wire. Not mended in this layout.
- A fill held behind an update is retried when a transaction retires, in the bank's round robin with the next
  update of the same key. By reading that round robin it loses at most once, but neither the bank model nor a test
  checks progress while updates of one key keep arriving (chapter "Protocol models").
- The clock spread across the levels is 56.9 ps at SS on this layout, 3.1 ps inside the project's 60 ps (46.8 ps
  at FF). It passes, with little margin for a change of the tree.
- The pipeline starts placement at 53.9% of its core (53.6% at the floorplan), above the 52.5 to 53.5% band around
  the specification's 53%, since the mends added about 800 cells to the pipeline and its outline was kept. An
  outline of about 14,000 um2, inside the specification's die goal of 13,750 to 14,000 um2, would give about
  53.4%; it needs a new layout of the pipeline and the top.
- Requirement 7 names any invalidation on the set, but the ECO cancels an install only for update invalidations,
  because cancelling on every invalidation livelocks in the message model (interface specification, ECO). This is a
  deviation from the requirement's wording. The rule is proved with three fill table entries and one update, not
  beyond.
- Surviving mutants of the top's draw on the mended design: 4 of 30 and 3 of 20. Mutants
  30 and 104 act only when a miss finds the fill table full, which no case reaches under the mended rules, and
  have no test yet. Mutant 103 has not been analysed. 18, 19, 26 and 91 change only the order of fill requests or
  notices, the first cycle of a reset, or a latch that carries a constant, as in earlier draws.
- The SRAMs have a typical-corner timing view only, so timing through them and their IR share are estimates
  (integration notes, "Estimates").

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
| `make fix-kcd` | the top's ECO stage on its routed database (`FIX_ROUNDS`, default 6): each round checks both revisions through the partitions' views and flat at both corners in both modes, and repairs what any check lists; the top's finish stage reads its database |
| `make signoff` | every level of both revisions from a clean checkout to GDS, the sign-off command at every level and for the ECO revision, the project's own checks and the netlist bench in both revisions; each run and check leaves a stamp in `build/stamps/` when it passes, so a stopped build goes on where it stood (`make signoff-status` lists what has not passed) |
| `make handoff-hold-kcd`, `make handoff-hold-kcd_eco` | hold at the top's outputs through its fast view against flat timing, by port group, with the margin left of the parent's 8 ps hold uncertainty |
| `make view-accuracy` | view-based against flat slack at every boundary pin of the pipelines and the directory, by port group |
| `make layout-view-kcd` | the top's pictures in `runs/img/`: the whole die with the partitions' outlines and srams, the top's cells and its routing on M1 to M7; M6 and M7 over the middle channel and the directory; the cells where the west channel meets the middle channel |
| `make layout-view-kcd_vpipe`, `make layout-view-kcd_dir` | a partition's picture in `runs/img/`: its outline and srams, its cells coloured by unit with a legend, and its clock leaves as flight lines from each leaf buffer to its registers; the pipeline's tag srams close up as well |
| `make via-enclosure-kcd`, `make via-enclosure-kcd_eco` (and the partitions) | the own via enclosure deck alone on a level's GDS, markers counted by rule; `-broken` on a top cuts M7 back to every V7 cut and must fail; `make via-enclosure-lib-grid` runs it on the top floorplanned with the flow library's grid for a top with partitions |
| `make cell-kinds` | the cells of every level's final database by kind |
| `make repeat-kcd_vpipe TRIAL_BUILD=<folder>` | a partition (or `kcd_dir`, `kcd_vpipe_eco`) against an earlier build of it: netlist, DEF and parasitics by bytes, GDS by a layer-wise XOR |
| `make tree-groups-kcd_vpipe`, `make hold-buffers-kcd_vpipe` | a partition's clock arrival by tree group, and its hold buffers by the loads they serve |
| `make sim-netlist` | the bench on the gate-level netlists of the whole engine (`REVISION=eco` for the ECO revision) |
| `make handoff` | the hand-off set of each level and revision from its final database and sign-off run, with each mode's constraints written as plain SDC and read back by OpenSTA |

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their inputs
changes.

## Documents

The specification is the "Sistrum-KCD design specification" (partitioning, pipelines, coherence rules, floorplan,
clocks and budgets) with the "Sistrum-KCD interface specification" (everything seen at the ports and registers),
both in `doc/`. The review findings and their tests are in "Design review", the test plan in "Verification", the
protocol models in "Protocol models", and the project's own checks in their own chapter. Run records are in
`runs/`.
