# Sistrum-KCD

Sistrum-KCD is the key-context coherence engine of a four-pipeline RDMA NIC. Four validation pipelines each check
the memory key of one scatter-gather element per core cycle against a cached key context and return a verdict,
and a directory keeps the four caches coherent with the context updates of the command processor. It is built in
ASAP7 for a 900 MHz core clock at SS, 0.63 V, 100 C, as four copies of the pipeline partition `kcd_vpipe`, one
directory partition `kcd_dir` and the top `kcd`.

![The top of release 1.0: partition outlines labelled in um, srams hatched, the top's cells and its routing on M1 to M7](runs/img/kcd.png)

## Release 1.1 (under way)

Release 1.1 is the flow of the 1.1 trial (run record "Tag SRAM islands and scan order after the tree") applied to
a design in which six faults of release 1.0 and of the trial are mended (run records "Core reset acceptance, update
progress and hot keys" and "Port order and reissued fills"):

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
(`make sim`). The mended design synthesizes (the flow's counts) to 22,498 cells a pipeline, 21,850 for the
directory and 6,266 of the top's own, 118,108 in all against the estimate of about 118,000. The directory's outline
follows from that synthesis (65.664 x 168.480 um, 52.7% at the start of placement). The layout is one new run of
every level from the RTL of commit 5715d92 with the flow of commit 351fa5d (run record "Directory at its outline and
the ECO fill ID check"). So far:

| Level | Stage | Sign-off |
|---|---|---|
| `kcd_dir` | GDS, views and hand-off set | SIGNOFF PASS (setup +19.2 ps at SS, hold +5.4 ps at FF, cell area 2,843.5 um2, power 24.93 mW; mutants 27 of 30 and 18 of 20) |
| `kcd_vpipe` | GDS, views and hand-off set | SIGNOFF PASS (setup +4.9 ps at SS, hold +6.8 ps at FF, cell area 4,056.1 um2, power 27.48 mW; mutants 28 of 30 and 17 of 20) |
| `kcd_vpipe_eco` | GDS, views and hand-off set; ECO stage with a repair round on extracted wires (31 cells, no route marker) | SIGNOFF PASS (setup +4.9 ps, hold +6.8 ps; frozen, DRC, LVS and equivalence pass; mutants 28 of 30 and 17 of 20) |
| `kcd`, `kcd_eco` | under way on the new directory | not run |

The trial's figures, for comparison with release 1.0 (commit 159b7fe for the flow, run record "Trial sign-off"):

| Figure | Release 1.0 | Release 1.1 trial |
|---|---|---|
| Pipeline: clock spread at SS / FF over registers and SRAMs, final (registers alone) | 60.1 / 43.5 ps | 33.1 / 27.3 ps (28.3 / 17.1) |
| Pipeline: hold buffers, scan hops / SRAM inputs / functional / all | 3,195 / 37 / 1,272 / 4,504 | 524 / 35 / 1,289 / 1,848 |
| Pipeline: cells, cell area, power, wire | 28,723, 4,279.8 um2, 27.23 mW, 221,886 um | 25,659, 4,015.0 um2, 27.22 mW, 213,262 um |
| Pipeline: setup at SS / hold | +18.9 / +5.1 ps | +26.2 / +5.0 ps |
| Directory: hold buffers, scan hops / SRAM inputs / functional / all | 1,298 / 26 / 581 / 1,905 | 216 / 26 / 578 / 820 |
| Directory: cell area, power, setup at SS / hold | 4,300.3 um2, 26.32 mW, +10.8 / +0.1 ps | 4,190.8 um2, 26.33 mW, +12.3 / +1.0 ps |
| Clock spread across the levels at SS / FF, final (project's limit 60 ps) | 80.2 / 54.8 ps | 49.6 / 39.2 ps |
| Top's own registers' spread at SS / FF, final | 46.6 ps at SS | 15.9 / 23.1 ps |
| Top: hold buffers, scan hops / partition inputs / functional / all | 2,489 (not counted by kind) | 103 / 97 / 2,105 / 2,305 |
| Top: flat timing at SS, func, worst endpoint but the lockup latches / hold | not reported | +12.3 ps (directory, `d1_index_q[10]`) / +11.6 ps |

In the trial every level passed every sign-off check but its record of 1.0's figures, and the top's project
checks, the clock-tree check among them, passed at both corners. Release 1.0 is rebuilt by `make signoff` in a
fresh clone of commit 0ca914a. It has the four faults above.

## Release 1.0

Release 1.0 is the build of commit 0ca914a: `make signoff` in a fresh clone with an empty build folder, which made
every level of both revisions from RTL to GDS, ran the sign-off command on each and ran every project check (run
record "Release build"). It ran from 07:20 to 16:03 on 2026-12-25, 8 h 43 min on this machine's 15 cores and 48 GB,
of which 13 minutes were a stop between two working sessions. It was stopped once more to take commit f1c136c, and
each top's whole sign-off run was made twice, since the first runs failed only their record of the figures of the
earlier top. Make's hashes kept every stage from the commits before 0ca914a, and the later commits change documents
only.

Every level gives SIGNOFF PASS in both revisions, but the design is **not signed off**. One project check fails
at SS: the clock spread across the levels is 80.2 ps against the project's own limit of 60 ps, and the pipeline's
alone 60.1 ps (54.8 and 43.5 ps at FF pass). 35 of the build's 37 sign-off runs and checks pass (`make
signoff-status`). Three attempts at the pipeline's clock tree left it a listed miss in `signoff/pending` (see "Open items").

| Level | Revision | Sign-off | Setup at SS | Hold at FF | IR drop | Power |
|---|---|---|---|---|---|---|
| `kcd_vpipe` | base | SIGNOFF PASS | +18.9 ps | +5.1 ps | 0.28% | 27.2 mW |
| `kcd_vpipe_eco` | ECO (31 cells added or moved) | SIGNOFF PASS | +19.7 ps | +4.5 ps | 0.28% | 27.2 mW |
| `kcd_dir` | both | SIGNOFF PASS | +10.8 ps | +0.1 ps | 0.53% | 26.3 mW |
| `kcd` | base | SIGNOFF PASS | met (0.0 ps, lockup latches borrow) | +6.1 ps | 1.53% | 150.0 mW |
| `kcd_eco` | ECO | SIGNOFF PASS | met (0.0 ps, lockup latches borrow) | +6.1 ps | 1.53% | 150.0 mW |

The partitions repeat their trial builds byte for byte (netlist, DEF and parasitics; no GDS XOR difference). The
six hand-off sets (`make handoff`, three levels in two revisions) are built from these runs.

## Targets and results

All figures are from the release build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Lookups per core cycle | at least 4.0 | 4.000 on RTL, on each partition's final netlist, and on the final netlists of the whole engine in both revisions | sign-off bench and gate simulation; `make sim-netlist` |
| Hit latency, west pins to east pins | at most 7 cycles | 6 | as above |
| Setup at SS, hold at FF, every level | met | see the table above; flat across the levels met in both revisions at both corners in both modes (hold +4.0 ps at FF, +15.1 ps at SS) | sign-off; flat-timing script |
| Clock spread across the levels, every register and SRAM clock pin | at most 60 ps (the project's) | 80.2 ps at SS (fails), 54.8 ps at FF; the pipeline alone 60.2 ps, the directory 36.7 ps, the top's own registers 46.6 ps | clock-tree script |
| Port skew at the top's port registers | at most 55.5 ps | 28.8 ps | sign-off |
| Starting utilization, outline | 52.5 to 53.5%, die goals | 53.4% pipeline, 53.8% directory; top 363.312 x 226.800 um | cell-mix script, sign-off |
| SLVT share of cells | at most 32% | 10.6% pipeline, 15.1% directory, 3.1% top | cell-mix script |
| Static IR drop | 1% per partition, 2% at the top, 3% in all | 0.28% pipeline, 0.53% directory, 1.53% top | sign-off |
| DRC, LVS | no class beyond a stock block's | pass at every level | sign-off |
| Scan shift, four-state reset | every chain, no unknown control output | pass at every level: pipeline 4 chains of 1,346 flops, directory 978 and 979, top core chains of 7,005 to 7,007 flops through every level and a fabric chain of 86 | project scripts on the final netlists |
| RTL line and branch coverage | at least 90% | pass at every level | sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 and 19, pipeline 28 and 19, directory 29 and 18 | sign-off |

### Cells

The estimate is about 118,000 cells in all. Synthesis gives 127,669 (pipeline 21,656 four times, directory 29,741,
top 11,304), about 8% over, mainly because the directory needs about 29,000 cells where 20,000 were planned. The
final databases hold, by kind (`make cell-kinds`):

| Level | Logic and registers | Hold buffers | Timing and port buffers | Clock tree | Taps and end caps | All |
|---|---|---|---|---|---|---|
| `kcd_vpipe` (each of four) | 19,711 | 4,504 | 1,452 | 1,084 | 1,972 | 28,723 |
| `kcd_dir` | 26,997 | 1,905 | 3,350 | 519 | 2,043 | 34,814 |
| `kcd` (own cells) | 10,584 | 2,489 | 5,074 | 855 | 6,712 | 25,714 |
| whole engine, base | 116,425 | 22,410 | 14,232 | 5,710 | 16,643 | 175,420 |

The ECO pipeline has 28,730 (19,717 logic and registers, one more hold buffer). Without taps and end caps the base
engine has 158,777 cells. Most of the pipeline's 4,504 hold buffers sit on scan paths: 3,195 end at a scan input,
37 at an SRAM pin and 1,272 on functional paths (`make hold-buffers-kcd_vpipe`), because the shift paths run from
flop to flop with no logic between them.

![M6 and M7 over the middle channel and the directory, where about 1,200 nets cross](runs/img/kcd_m6_m7.png)

![The top's cells where the west channel between u_vpipe0 and u_vpipe2 meets the middle channel](runs/img/kcd_cells.png)

## Open items

- The mended design's layout and its sign-off runs are under way (see "Release 1.1"). The figures of release 1.0
  below are of the design before the mends, and the top's views have not yet been measured against flat timing
  (`make handoff-hold-kcd`).
- A fill held behind an update is retried when a transaction retires, in the bank's round robin with the next
  update of the same key. By reading that round robin it loses at most once, but neither the bank model nor a test
  checks progress while updates of one key keep arriving (chapter "Protocol models").
- The clock spread across the levels is 80.2 ps at SS against the project's 60 ps (54.8 ps at FF passes). Each
  pipeline copy spans 60.2 ps on its own, set by branch nets that run around the tag srams to leaf buffers on
  their far side, and the top's own registers span 46.6 ps. Three attempts at the pipeline's tree left the best
  figure at 49.1 ps for the pipeline alone on the global route, short of the 45 ps that the levels need, so the
  tree is kept and the check stands as a miss in `signoff/pending`.
- Requirement 7 names any invalidation on the set, but the ECO cancels an install only for update invalidations,
  because cancelling on every invalidation livelocks in the message model (interface specification, ECO). This is a
  deviation from the requirement's wording. The rule is proved with three fill table entries and one update, not
  beyond.
- Surviving mutants of the top's draw on the mended design (bench of commit dade167): 4 of 30 and 3 of 20. Mutants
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
