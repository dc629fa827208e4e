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
8df5567). `doc/atc_slice.png` and `doc/atc_tracker.png` show the routed
partitions.

## Status

The design is **not signed off**. Every level has been synthesized, placed,
given its clock tree, routed and streamed to GDS, and a full `signoff run`
has been made of each level. The last runs were OPEN at the top (27 checks passed; open on its drop
and on the partitions), OPEN at the tracker (26 passed; open on mutants) and
FAIL at the slice only for a pending row its drop no longer needs (25 passed;
open on mutants). The top passes timing, DRC and LVS.
The misses stand in `signoff/pending` with their figures. The RTL is frozen
as of commit 9a100a1, its last change: from there on an RTL change needs a
reason from a report, a review or a failing test.

Figures come from the layouts of commit 8df5567, built by `make handoff`,
and the sign-off runs recorded at commit 83a5614 (`runs/signoff.csv`,
`runs/signoff-excerpts.rst`).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV | slice +18.2 ps, tracker +40.7 ps, top +42.6 ps; flat +40.0 ps | `signoff run` of each level; `make flat-timing` |
| Hold at every corner | slice +9.5 ps, tracker +9.0 ps, top +9.2 ps; flat +10.2 ps | same |
| Insertion delay at most 600 ps, skew at most 100 ps (flat, partitions included) | 442.0 ps, 87.3 ps at SS | `make flat-timing` |
| Sustained lookups, at least 3,600 per 1,000 cycles | 3,614 (random traffic 2,981) | sign-off's bench figures |
| Hit latency, at most 9 cycles | 9 | testbench, every run |
| Outline about 2:1, channels at most 10 um | 2.11, 8.64 um | `make targets` |
| Utilization 53% slice, 48% tracker | 52.5%, 48.2% | `make targets` |
| SLVT at most 35% of cells | 5.1%, 1.1%, 6.0% (slice, tracker, top) | `make targets` |
| Spare cells 3% of cell area per level, within 25 um | 3.30%, 3.22%, 3.20%; at most 11.8 um | `make targets` |
| Static drop 0.6% in each partition, 1.4% at the top, 2% in all | slice 0.45%, tracker 0.41%, **top 10.56%**, **11.01% in all** | `signoff run` of each level; `make targets` |
| Mutants caught, 85% overall and 70% in control | top 28 of 30 and 18 of 20; slice 28 of 30 and 16 of 20; **tracker 22 of 30** | same; the slice's from its mutation check alone on the bench of commit 514ab6d |
| Coverage, 90% of lines and branches | pass at every level (top 98.5% and 98.0%) | same; the top's from its coverage check alone on the bench of commit 514ab6d |
| About 109,000 placed cells | **190,822** placed with four slices, from 134,918 synthesized | `make cell-origins`; the plan's Sizing section |

Figures in bold miss their target. The top's drop comes from its M7 to M9
grid and the bump feed. The design is 24% above its cell estimate at
synthesis, with nothing cut or padded, and 75% above it once placed, routed
and repaired. Hold and slew repair buffers at the top make up 19,289 of the
difference. `runs/` keeps the table of runs and a record of each
run that decided something.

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
| `make signoff-b` | Sign-off of both B levels and the ECO check, after `make handoff` |
| `make checks` | The project's own sign-off scripts: scan shift, four-state reset check, flat timing, targets |
| `make cell-origins` | Each level's placed cells by origin, from the stage checkpoints, into `build/LEVEL/cell_origins.txt` |
| `make exceptions` | The endpoints under each of the top's timing exceptions, and the structural check behind its scan false path |
| `make hold-buffers` | The top's hold buffers by path, after `make cell-origins` |
| `signoff run signoff/LEVEL.toml` | Full sign-off of a level, after `make handoff` |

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
