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

**A stepping.** Every level gives SIGNOFF PASS in its full sign-off run
(`signoff run signoff/LEVEL.toml --record`: slice 28 checks, tracker 28, top
29, with the top's levels check reading both partitions' runs), and the project's own scripts (scan shift through all 37
chains, four-state reset check, flat timing in both modes at every corner,
targets) pass on the same layouts. These runs were made in the working build
of commits 7cbcebb to 73acd21 (the A inputs are the same across them), from
layouts that `make handoff` built: the slices and the tracker as built from
commit 8df5567 and the top from commit 5f9909b. One `make signoff` from a clean
clone has not been run yet. The RTL is frozen as of commit 9a100a1.

**B stepping.** Not signed off. The slice's change takes 18 spare gates, keeps
71.8 ps on the S3 decision endpoints (374.3 ps in A), routes with no
violation, leaves every layer below V1 unchanged and is proved equal to the
patched RTL. The top's change takes 56 spare cells against 30 and misses setup
by 215.5 ps, because the cone script maps the whole resynthesized register
read-back multiplexer instead of patching the A one (`signoff/pending`). Both
B levels pass the lock, design, bench, frozen and equivalence groups; their
full sign-off has not been run. The B testbench passes all its runs on the B
RTL and fails on the A RTL. No release has been made: 1.0 waits for the B top
and for a clean-clone `make signoff` of both steppings.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV | slice +18.2 ps, tracker +40.7 ps, top +39.8 ps; flat +22.3 ps | `signoff run` of each level; `make flat-timing` |
| Hold at every corner | slice +9.5 ps, tracker +9.0 ps, top +9.6 ps; flat +10.2 ps | same |
| Insertion delay at most 600 ps, skew at most 100 ps (flat, partitions included) | 444.7 ps, 81.7 ps at SS | `make flat-timing` |
| Sustained lookups, at least 3,600 per 1,000 cycles | 3,614 (random traffic 2,981) | sign-off's bench figures |
| Hit latency, at most 9 cycles | 9 | testbench, every run |
| Outline about 2:1, channels at most 10 um | 2.11, 8.64 um | `make targets` |
| Die area goals: slice 15,250, tracker 7,650, top 89,000 um2 | 15,027, 7,474, 87,187 um2 | `signoff run` of each level |
| Utilization 53% slice, 48% tracker | 52.5%, 48.2% | `make targets` |
| SLVT at most 35% of cells | 5.1%, 1.1%, 3.4% (slice, tracker, top) | `make targets` |
| Spare cells 3% of cell area per level, within 25 um | 3.30%, 3.22%, 3.26%; at most 11.6 um | `make targets` |
| Static drop 0.6% in each partition, 1.4% at the top, 2% in all | slice 0.45%, tracker 0.41%, top 0.70%, 1.15% in all | `signoff run` of each level; `make targets` |
| Mutants caught, 85% overall and 70% in control | slice 27 of 30 and 16 of 20, tracker 28 of 30 and 16 of 20, top 28 of 30 and 18 of 20 | `signoff run` of each level |
| Coverage, 90% of lines and branches | slice 98.6% and 98.8%, tracker 100% and 100%, top 98.5% and 98.0% | same |
| About 109,000 placed cells | **188,777** placed with four slices, from 134,918 synthesized | `make cell-origins`; the plan's Sizing section |
| B stepping: at most 30 gates a change, new flops on the nearest leaf and chain, XOR clean below V1 | slice 18 gates, XOR clean; **top 56 cells, setup -215.5 ps** | `make eco-check`; `runs/b-stepping-eco.rst` |

Figures in bold miss their target. The A stepping is therefore signed off by its level runs, though not yet by
one clean-clone `make signoff`. The design is 24% above its cell estimate
at synthesis, with nothing cut or padded, and 73% above it once placed,
routed and repaired; hold and slew repair buffers at the top make up 17,142
of the difference. `runs/` keeps the table of runs and a record of each run
that decided something; `runs/signoff.csv` holds the recorded figures.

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
