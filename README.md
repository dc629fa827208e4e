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
tracker in its middle (`make doc-picture`, from the flow run of commit
5f9909b). `doc/atc_slice.png` and `doc/atc_tracker.png` show the routed
partitions.

## Status

**Release 1.0** is built from commit 0478122; later commits change records and
documents only. Its release run was `make signoff` in a clean clone of that
commit (`runs/release-1.0.rst`). In that run every A level gave SIGNOFF PASS
and matched its recorded figures, and the project's own scripts passed: scan
shift through all 37 chains, the four-state reset check, flat timing in both
modes at every corner, and the targets. The make target was stopped before the
B sign-offs, because `runs/signoff.csv` had no B rows and their record check
could only fail. The rest of `make signoff-b` was then run by hand on the same
build, with `--record` on the two B sign-offs: SIGNOFF PASS for the B slice
(28 checks) and the B top (29, its levels check reading the B slices' runs).
Every level of both steppings thus gives SIGNOFF PASS on the release build,
though not in one uninterrupted `make signoff`. The lock check, N/A in the
clone, passes in the working tree. The design as a whole is not signed off
against the requirements, because it misses the placed-cell estimate (below).
The RTL of the A stepping is frozen as of commit 9a100a1.

**Open.** The design places 188,777 cells with four slices against the
requirements' "about 109,000" (`signoff/pending`, `placed_cells_total`);
nothing was cut or padded. The project's own equivalence proof of the B top
(`make equiv-eco-top`) ends without an answer, as the A top's did: the checker
finds 23 reference registers that synthesis removed as unread, with 97 compare
points resting on them. Sign-off's equiv and rtl checks of the B top pass in
its full run and stand in for it. The slice's B proof passes.

**B stepping.** The slice's change (a write that hits a read-only entry
becomes a miss) takes 18 spare gates and leaves 73.6 ps on the S3 decision
endpoints (374.3 ps in A; ECO run of commit fae8405 on the A build of
d2bb801). The top's change (the no-context invalidation status and mask bits)
takes 28 spare gates and the 2 spare flops that the A layout had already
stitched on the nearest clock leaf and chain: 30 cells, the limit. Its worst
changed path meets setup by 8.0 ps in the flow's timing (same ECO run) and the
B top by 16.6 ps in sign-off's (release run, commit 0478122). Both routes are
clean, no layer below V1 changes at any level (GDS XOR), and the B bench
passes on the B RTL and fails on the A RTL (`runs/b-stepping-eco.rst`,
`runs/b-stepping-tests.rst`).

| Target (specification) | Measured | Run (the release run of commit 0478122 unless named) |
|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV | A: slice +18.2 ps, tracker +40.7 ps, top +39.8 ps; flat +22.3 ps. B: slice +19.1 ps, top +16.6 ps; flat +8.0 ps | sign-off of each level, `make flat-timing`, `make flat-timing-b` |
| Hold at every corner | A: +9.5, +9.0, +9.6 ps; flat +10.2 ps. B: slice +10.1 ps, top +9.6 ps; flat +10.2 ps | as above |
| Insertion delay at most 600 ps, skew at most 100 ps (flat, partitions included) | A: 444.7 ps, 81.7 ps at SS; B: 444.8 ps, 81.7 ps | `make flat-timing`, `make flat-timing-b` |
| Sustained lookups, at least 3,600 per 1,000 cycles | 3,614 (random traffic 2,981) | bench figures of each level's sign-off |
| Hit latency, at most 9 cycles | 9 | every bench run of each level's sign-off |
| Outline about 2:1, channels at most 10 um | 2.11, 8.64 um | `make targets` |
| Die area goals: slice 15,250, tracker 7,650, top 89,000 um2 | 15,027, 7,474, 87,187 um2 (the same in B) | sign-off of each level |
| Utilization 53% slice, 48% tracker | 52.5%, 48.2% | `make targets` |
| SLVT at most 35% of cells | 5.1%, 1.1%, 3.4% (slice, tracker, top) | `make targets` |
| Spare cells 3% of cell area per level, within 25 um | 3.30%, 3.22%, 3.26%; at most 11.6 um | `make targets` |
| Static drop 0.6% in each partition, 1.4% at the top, 2% in all | A: slice 0.45%, tracker 0.41%, top 0.70%, 1.15% in all. B: slice 0.45%, top 0.70% | sign-off of each level, `make targets` |
| Mutants caught, 85% overall and 70% in control | A: slice 27 of 30 and 16 of 20, tracker 28 and 16, top 28 and 18. B: slice 27 and 16, top 28 and 18 | sign-off of each level |
| Coverage, 90% of lines and branches | slice 98.6% and 98.8%, tracker 100% and 100%, top 98.5% and 98.0% | sign-off of each A level |
| About 109,000 placed cells | **188,777** placed with four slices, from 134,918 synthesized | `make cell-origins` on the build of commit d2bb801, whose layouts the release run rebuilt with the same figures (its sign-off counts the same 52,983 placed cells at the top); the plan's Sizing section |
| B stepping: at most 30 cells a change, new flops on the nearest leaf and chain, XOR clean below V1 | slice 18 gates; top 28 gates and 2 flops; XOR clean at every level | `make eco-check`; `runs/b-stepping-eco.rst` |

Figures in bold miss their target. The release run's figures are in
`runs/release-1.0.rst`; the A levels' match `runs/signoff.csv`, which now also
holds the B levels' from the same run. The design is 24% above its cell
estimate at synthesis, with nothing cut or padded, and 73% above it once
placed, routed and repaired; hold and slew repair buffers at the top make up
17,142 of the difference. `runs/` keeps the table of runs and a record of each
run that decided something.

## Release notes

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
| `make checks-b` | The project's scan shift (B slice; B top with B slices and the A tracker) and flat timing of the B top over the B slices |
| `make frozen-except` | Copy the nets whose M1 or V1 each ECO changed into the B configurations' frozen exceptions |
| `make equiv-eco-slice`, `make equiv-eco-top` | Prove a B layout netlist equal to the patched RTL |
| `make checks` | The project's own sign-off scripts: scan shift, four-state reset check, flat timing, targets |
| `make cell-origins` | Each level's placed cells by origin, from the stage checkpoints, into `build/LEVEL/cell_origins.txt` |
| `make exceptions` | The endpoints under each of the top's timing exceptions, and the structural check behind its scan false path |
| `make hold-buffers` | The top's hold buffers by path, after `make cell-origins` |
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
