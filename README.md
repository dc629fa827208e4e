# ATS translation cache and invalidation tracker

This is the address translation cache of one port of a PCIe Gen5 x16
endpoint. DMA engines look up a PASID and page on eight ports and get a
translated page and an access handle back; the block fetches missing
translations from the host over the transaction layer, and holds each host
invalidation's completion until every access that used a stale translation
has retired. It is built in ASAP7 at 1.0 GHz as a top (`atc_top`) with four
hardened cache slices (`atc_slice`, four 4-way 256-set caches) and a hardened
invalidation tracker (`atc_tracker`), 22 SRAMs in all.

![Routed top level](doc/atc_top.png)

The picture is the routed top, with the four slices around the spine and the
tracker in its middle (`make doc-picture`, from the 1.3 layouts of commit
0e16f0c). `doc/atc_top_grid.png` shows the same top's power grid from M5 up:
the M8 and M9 straps every 2.7 um and the bump pads of seven M9 fingers.
`doc/atc_slice.png` and `doc/atc_tracker.png` show the routed partitions of
1.2, whose inputs 1.3 keeps (each level's `routed.png` from `make handoff`,
shrunk).

## Status

**Release 1.0** is built from commit 0478122 and stays buildable from it. Its
release run was `make signoff` in a clean clone of that commit
(`runs/release-1.0.rst`): every level of both steppings gave SIGNOFF PASS and
the project's own scripts passed, though the B sign-offs were finished by hand
on the same build.

**Release 1.1** is built from commit ad40f53. Its release run was one
uninterrupted `make signoff` in a clean clone of that commit, with the locked
limits beside it (`runs/release-1.1.rst`, 2 h 50 min): every level of both
steppings gave SIGNOFF PASS, each comparing its figures with
`runs/signoff.csv` and passing the lock check, and `make checks`,
`make eco-check` and `make checks-b` passed. 1.1 rebuilds the top, and the B
top on it, to recover the top's repair buffers at their causes
(`runs/top-buffer-recovery.rst`); the partitions keep their 1.0 layouts. The
top places 37,823 cells instead of 52,983, with 2,402 hold buffers instead of
7,822 and 290 slew repair buffers instead of 9,320, within the aims of 42,000,
2,500 and 4,000. The B top is rebuilt on it by its own ECO and scripts (30
spare cells, XOR clean below V1 at every level).

**Release 1.2** is built from commit f4e1919. Its release run was one
uninterrupted `make signoff` in a clean clone of that commit, with the locked
limits beside it (`runs/release-1.2.rst`, 3 h 17 min): every level of both
steppings gave SIGNOFF PASS, each comparing its figures with
`runs/signoff.csv` and passing the lock check, and `make checks`,
`make eco-check` and `make checks-b` passed; the clone's five final layouts
equal byte for byte those from which `runs/signoff.csv` was recorded. 1.2
rebuilds every level to recover the partitions' buffers at their causes and
to finish the top's (`runs/partition-buffer-recovery.rst`), and rebuilds the
B stepping on it by its own ECOs (18 and 30 spare cells, XOR clean below V1
at every level).

**Release 1.3** is built from commit 46f9070. A register transfer whose
address phase is sampled at the first or the second `hclk` edge after a
fabric reset is now performed; 1.2 ended it OKAY without performing it. The
AHB-Lite slave takes `hresetn` from the pin, in both steppings, and a new
test in the `fabric_reset` run fails on the 1.2 RTL of either stepping
(`runs/fabric-reset.rst`). Only the top and the B top change: the top is
rebuilt, the B top is rebuilt on it by its own ECO (28 spare cells), and the
partitions' inputs are those of 1.2. The rebuilt top showed a fault of the
layout flow, which the sign-off's equivalence checks found: restitching the
scan chains after the clock tree had moved a functional load with a chain's
end; the restitch now keeps every functional pin on its source, and checks
it. Every level of both steppings gave SIGNOFF PASS on the working build of
commit 46f9070, the top and the B top recording their figures with
`--record`, and `make checks`, `make checks-b` and `make eco-check` passed
there. No release run in a clean clone was made for 1.3. Later commits
change documents, the pending list and records only.

**Open.** The design places 162,595 cells with four slices in 1.3 (162,374
in 1.2, 173,617 in 1.1, 188,777 in 1.0) against the requirements' "about
109,000" (`signoff/pending`, `placed_cells_total`); the four slices alone
place 107,100, and nothing was cut or padded. Four of the 1.2 aims are
missed, and stand in `signoff/pending` with their best figure and cause: the
slice's placed cells (26,775 against 26,500), the tracker's placed cells and
hold buffers (19,953 against 19,500, 733 against 700) and the top's hold
buffers (1,836 in 1.3 against 1,500; 1,525 in 1.2).

**Closed in 1.1: the top's own equivalence proofs.** The B top's proof (`make
equiv-eco-top`), which had ended without an answer in 1.0 and on the 1.1
layouts, ends EQUIVALENT, and so does a new proof of the A top's final
netlist (`make equiv-top`). The cause was the job's reset: it held the core
reset alone for three cycles, which set 2 of the top's registers; the
interface asks for both resets, held for at least four cycles; and the
guard against pulses on clocks and resets, with which the top's two clocks
left the search without an answer, is now off for the top. The B top
also needed its two spare flops named after the registers that they stand
for, from the ECO's own list of changes. `make checks` and `make checks-b`
now run these proofs, and all three passed in the 1.1 release run (B
stepping ECO record, last section).

**B stepping.** The slice's change (a write that hits a read-only entry
becomes a miss) takes 18 spare gates and leaves 73.6 ps on the S3 decision
endpoints (ECO run of commit fae8405; the slice is unchanged in 1.1), and
39.9 ps on the 1.2 slice (`make handoff-b` of commit 71cb0d8; the A slice
keeps 371.7 ps there against the 150 ps that the change needs). The
top's change (the no-context invalidation status and mask bits) takes 28 spare
gates and 2 spare flops on the 1.1 top, 30 cells, the limit; one flop moves to
the nearest leaf of its clock. Both routes are clean, no layer below V1
changes at any level (GDS XOR, `make eco-check`), and the B bench passes on
the B RTL and fails on the A RTL (`runs/b-stepping-eco.rst`,
`runs/b-stepping-tests.rst`).

| Target (specification) | 1.2 (release run of commit f4e1919) | 1.3 (sign-off runs on the working build of commit 46f9070) |
|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV | A: slice +22.1 ps, tracker +45.4 ps, top +86.5 ps; flat +43.0 ps (`make checks`). B: slice +22.1 ps, top +71.3 ps; flat +39.9 ps (`make checks-b`) | A: slice +22.1 ps, tracker +45.4 ps, top +56.0 ps; flat +34.0 ps (`make checks`). B: slice +22.1 ps, top +56.0 ps; flat +34.0 ps (`make checks-b`) |
| Hold at every corner | A: +8.1, +11.2, +8.5 ps; flat +9.3 ps. B: slice +8.1 ps, top +8.5 ps; flat +10.1 ps | A: +8.1, +11.2, +5.0 ps; flat +10.1 ps. B: slice +8.1 ps, top +5.3 ps; flat +10.1 ps |
| Insertion delay at most 600 ps, skew at most 100 ps (flat, partitions included) | A: 461.1 ps, 91.0 ps at SS (`make checks`); B: 461.2 ps, 91.0 ps (`make checks-b`) | A: 484.4 ps, 91.9 ps at SS (`make checks`); B: 484.4 ps, 91.9 ps (`make checks-b`) |
| Placed cells: slice at most 26,500, tracker 19,500, top 36,000 (1.2 aims) | **26,775**, **19,953**, 35,321 (`make cell-origins`) | **26,775**, **19,953**, 35,542 (`make cell-origins`) |
| Hold buffers: slice at most 600, tracker 700, top 1,500 (1.2 aims) | 201, **733**, **1,525** (`make hold-buffers`) | 201, **733**, **1,836** (`make hold-buffers`) |
| Buffers of timing-driven placement | 0 at every level (`make repair-buffers`) | 0 at every level (`make repair-buffers`) |
| Power on the workload | top 222.2 mW, its own cells 13.9 mW; slice 48.6 mW, tracker 13.9 mW (`make power-split`); B top 222.2 mW | top 222.1 mW, its own cells 13.9 mW; slice 48.6 mW, tracker 13.9 mW (`make power-split`); B top 222.1 mW |
| Sustained lookups, at least 3,600 per 1,000 cycles | 3,614 (random 2,981), the top's sign-off | 3,614 (random 2,981), the top's sign-off |
| Hit latency, at most 9 cycles | 9 | 9 |
| Outline about 2:1, channels at most 10 um | 2.11, 8.64 um (`make targets`) | 2.11, 8.64 um (`make targets`) |
| Die area goals: slice 15,250, tracker 7,650, top 89,000 um2 | 15,027, 7,474, 87,187 um2 | 15,027, 7,474, 87,187 um2 |
| SLVT at most 35% of cells | slice 5.4%, tracker 4.5%, top 3.8% (`make targets`) | slice 5.4%, tracker 4.5%, top 2.4% (`make targets`) |
| Spare cells 3% of cell area per level, within 25 um | 3.38%, 3.32%, 4.10%; at most 11.6 um (`make targets`) | 3.38%, 3.32%, 4.09%; at most 11.7 um (`make targets`) |
| Static drop 0.6% in each partition, 1.4% at the top, 2% in all | A: slice 0.51%, tracker 0.41%, top 0.65%, 1.15% in all (`make targets`). B: slice 0.51%, top 0.65% | A: slice 0.51%, tracker 0.41%, top 0.68%, 1.19% in all (`make targets`). B: slice 0.51%, top 0.68% |
| Mutants caught, 85% overall and 70% in control | A: slice 27 of 30 and 16 of 20, tracker 28 and 16, top 28 and 18. B: slice 27 and 16, top 28 and 18 | A: slice 27 of 30 and 16 of 20, tracker 28 and 16, top 28 and 18. B: slice 27 and 16, top 28 and 18 |
| Coverage, 90% of lines and branches | slice 98.6% and 98.8%, tracker 100% and 100%, top 98.5% and 98.0% | slice 98.6% and 98.8%, tracker 100% and 100%, top 98.5% and 98.0% |
| About 109,000 placed cells | **162,374** (`make cell-origins`) | **162,595** (`make cell-origins`) |
| B stepping: at most 30 cells a change, new flops on the nearest leaf and chain, XOR clean below V1 | slice 18 gates, top 28 gates and 2 flops; XOR clean at every level (`make eco-check`); the slice's change leaves 39.9 ps on the S3 decision endpoints | slice 18 gates, top 26 gates and 2 flops; XOR clean at every level (`make eco-check`) |

Figures in bold miss their target. The release runs' figures are in
`runs/release-1.0.rst`, `runs/release-1.1.rst` and `runs/release-1.2.rst`.
`runs/signoff.csv` holds every level's recorded figures: those of the slice,
the tracker and the B slice from their 1.2 sign-off runs with `--record`,
and those of the top and the B top from their 1.3 runs with `--record`. The
1.2 column's sign-off and `make checks` figures come from the 1.2 release
run, whose setup, hold, drop, power and mutant figures equal those of the
recorded runs, and its other figures from the make targets named, run on the
working build whose layouts the release run rebuilt byte for byte. The 1.3
column's figures come from the sign-off runs and the make targets named, all
on the working build of commit 46f9070 (layouts of commit 0e16f0c; 46f9070
adds only the B top's frozen list), whose slice and tracker are rebuilt
from the inputs of 1.2 (`runs/fabric-reset.rst`); the sign-offs of the
slice, the tracker and the B slice there passed their record check against
the 1.2 figures. The design is 24% above its cell estimate at synthesis, with
nothing cut or padded, and 49% above it once placed, routed and repaired.
`runs/` keeps the table of runs and a record of each run that decided
something.

## Release notes

**1.3**, built from commit 46f9070. The AHB-Lite slave takes `hresetn`
from the pin instead of a two-flop synchronizer, so that it serves a
register transfer whose address phase is sampled at the first `hclk` edge
after a fabric reset; `hresetn` is timed as an AHB-Lite input. The
`fabric_reset` run gains a write and a read at the first and at the second
edge. The restitching of scan chains after the clock tree moves only scan
links and stops the flow if a functional pin would change its source. The
top is rebuilt (35,542 placed cells, 1,836 hold buffers), and the B top on
it by the same ECO; the partitions and the B slice are rebuilt from the
inputs of 1.2.
The interface specification and the integration notes are corrected and
completed (handle reuse, stale and flushed completions, reset lengths,
STATUS timing, handle values, merging, `tl_rx_ready`, stopping `hclk`).
Power on the workload: 222.1 mW at the top against 222.2 mW. Known limits:
the placed-cell count against the estimate, four of the 1.2 aims
(`signoff/pending`), and no release run in a clean clone.

**1.2**, built from commit f4e1919. Every level is rebuilt: the partitions read
their constraints after global routing and repair hold on extracted wires,
with the kit's delay cells except on scan links; chains are restitched by
leaf; the placer's own buffers are off at every level; setup repair leaves
`scan_en` alone; each slice memory has its own tie cells; the top strengthens
its clock branches 15 ps late. 162,374 placed cells with four slices instead
of 173,617. The RTL, the testbench and every limit are unchanged, and GDS
streaming now gives the same bytes from the same database. The B stepping is
rebuilt on the 1.2 layouts by its own ECOs. Power on the workload: 222.2 mW
at the top against 221.7 mW. Known limits: the placed-cell count against the
estimate, and four of the 1.2 aims (`signoff/pending`).

**1.1**, built from commit ad40f53. The top is rebuilt with 37,823 placed
cells instead of 52,983: the router's own crosstalk repair, which no limit
asks for, is off at the top (9,320 slew repair buffers become 290); the
routing stage reads the top's constraints after global routing and repairs
hold on extracted wires after detailed routing; the port registers and the
registers they feed are clocked earlier by their own gates and leaves (7,822
hold buffers become 2,402). The B top is rebuilt on the new top by the same
ECO (the same function, `ID` 0x4154_4302). The partitions, the RTL, the
testbench and every limit are unchanged. The top of both steppings now has
an equivalence proof of its own (`make equiv-top`, `make equiv-eco-top`), run
by `make checks` and `make checks-b`. Power on the workload: 221.7 mW at the
top against 223.2 mW. Known limit: the placed-cell count against the
estimate.

**1.0**, built from commit 0478122. It holds both steppings of every level.
The A stepping is the block as specified. The B stepping is a metal-only
respin of the A layouts. In the slice, a write that hits a read-only
translation fetches a writable one instead of faulting. At the top, a sticky
`STATUS[4]` bit and its `IRQ_MASK[4]` flag an invalidation whose PASID has no
context. `ID` reads 0x4154_4301 in A and 0x4154_4302 in B. `make handoff` and
`make handoff-b` build the views of each (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF by corner, SDC by mode), and `doc/integration.rst` says how to
pick one. Known limits: the placed-cell count against the estimate, and the B
top's equivalence proof by the project's own target, which does not finish.

## Building

The project needs the machine's installed tools: the `signoff` command
(the project's sign-off; only its SIGNOFF PASS counts as signed off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, and the ASAP7 platform under `$FLOW_HOME`. `tools/` holds
everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design descriptions, testbench and mutants; the slice flow through placement with its floorplan check and equivalence proof; the early sign-off of every level |
| `make bench` | The nineteen testbench runs in Verilator, one simulation each |
| `make bench-b` | The B stepping's testbench on the RTL and testbench patched from `eco/` |
| `make eco-count` | Both steppings' slice and top synthesized, and the cells behind the registers that the B changes reach counted |
| `make model` | The two protocol models (needs the Debian package `rumur`; outside CI) |
| `make handoff` | Every level to GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make handoff-b` | The B stepping from the routed A levels (`ECO_A`, `build` by default): both ECOs, their checks, and every level's B layout and views under `build/eco/` |
| `make signoff-b` | Sign-off of both B levels, the ECO check and `make checks-b`, after `make handoff` |
| `make checks-b` | The project's scan shift (B slice; B top with B slices and the A tracker), flat timing of the B top over the B slices, and both B levels' equivalence proofs |
| `make frozen-except` | Copy the nets whose M1 or V1 each ECO changed into the B configurations' frozen exceptions |
| `make equiv-top`, `make equiv-eco-slice`, `make equiv-eco-top` | Prove the A top's final netlist equal to the RTL, and a B layout netlist equal to the patched RTL |
| `make checks` | The project's own sign-off scripts: scan shift, four-state reset check, flat timing, targets, the A top's equivalence proof |
| `make doc-picture` | The README's pictures of the routed top and of its power grid |
| `make cell-origins` | Each level's placed cells by origin, from the stage checkpoints, into `build/LEVEL/cell_origins.txt` |
| `make exceptions` | The endpoints under each of the top's timing exceptions, and the structural check behind its scan false path |
| `make hold-buffers` | Every level's hold buffers by path, after `make cell-origins` |
| `make repair-buffers` | The top's slew, capacitance and length repair buffers, and every level's placement buffers and split tie cells, by the net they were added on |
| `make top-nets` | The top's nets over or beside the partitions, with length and worst slew at SS |
| `make trial LEVEL=... FROM=STAGE NAME=... SETTINGS=FILE` | One level's stages from `FROM` on, in `build/trial/NAME`, with trial settings over the level's own |
| `make power-split` | Each level's sign-off power split by kind of cell, from the runs in `build/signoff` |
| `signoff run signoff/LEVEL.toml` | Full sign-off of a level, after `make handoff` |
| `make signoff` | Both steppings from a clean checkout: `make handoff` and `make handoff-b`, the sign-off of every A level, `make checks`, then `make signoff-b`; it fails when any step fails |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is never committed.

## Documents

- `doc/plan.rst`: the design plan, with sizing, clocks, partition interfaces,
  pipeline and floorplan.
- `doc/interface.rst`: everything seen at the ports and in the registers.
- `doc/budgets.rst`: the partitions' port budgets and the top's timing exceptions.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/model.rst`: the protocol models.
- `doc/verification.rst`: the testbench and its runs.
- `doc/signoff_scripts.rst`: the project's own sign-off scripts.
