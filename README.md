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
ef695d4).

## Status

The design is **not signed off**. Every level has been synthesized, placed,
clock-tree built, routed and streamed to GDS, and a full `signoff run` has
been made of each partition. The misses that remain are listed in
`signoff/pending` with their figures, and the table below gives each target.
The RTL is not yet frozen.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.0 GHz, setup at SS with 5% OCV | slice +19.7 ps, tracker +40.8 ps | `signoff run` of each partition on the layouts of commit ef695d4 |
| Hold at every corner | slice +11.9 ps, tracker +9.9 ps | same |
| Sustained lookups, at least 3,600 per 1,000 cycles | 3,614 | slice sign-off's bench figure |
| Hit latency, at most 9 cycles | 9 | testbench, every run |
| Insertion delay at most 600 ps, skew at most 100 ps (flat) | 464.5 ps, **129.1 ps** at SS | `make flat-timing` on the routed levels of commit ef695d4 |
| Outline about 2:1, channels at most 10 um | 2.06, 8.64 um | `make targets`, same layouts |
| Utilization 53% slice, 48% tracker | **56.6%**, **51.2%** | same |
| SLVT at most 35% of cells | 4.7%, 1.6%, 3.3% (slice, tracker, top) | same |
| Spare cells 3% of cell area per level | 3.14%, 3.12%, **2.62%** | same |
| Static IR drop 0.6% per partition, 1.4% at the top | **slice 1.90%**, **tracker 2.39%** | `signoff run` of each partition |
| About 109,000 cells | 134,927 at synthesis | `TRACKER_ENTRIES` = 56; see the plan's Sizing section |
| Mutants caught (85% overall, 70% control) | **73%** overall at the top | `signoff run signoff/atc_top.toml --only mutants` |

Figures in bold miss their target. `runs/` keeps the table of runs and a
record of each run that decided something.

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
| `make bench` | The twelve testbench runs in Verilator |
| `make model` | The two protocol models (needs the Debian package `rumur`; outside CI) |
| `make handoff` | Every level to GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make checks` | The project's own sign-off scripts: scan shift, four-state reset check, flat timing, targets |
| `signoff run signoff/LEVEL.toml` | Full sign-off of a level, after `make handoff` |

Stages rerun when the content of their inputs changes. `build/` holds every
result and is never committed.

## Documents

- `doc/plan.rst`: the design plan, with sizing, clocks, partition interfaces,
  pipeline and floorplan.
- `doc/interface.rst`: everything seen at the ports and in the registers.
- `doc/budgets.rst`: the partitions' port budgets.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `doc/model.rst`: the protocol models.
- `doc/verification.rst`: the testbench and its runs.
- `doc/signoff_scripts.rst`: the project's own sign-off scripts.
