"""Split a level's sign-off power on the workload by the kind of cell that draws it.

Reads the per-instance table and the figures that a sign-off run leaves in its output folder
(power/instances.tsv and report.json) and prints one line a kind, in milliwatts:

    python3 flow/power_split.py build/signoff/atc_top [--check]

The kinds follow the cells' names and masters as the flow gives them (flow/cell_origins.tcl): the clock tree
with its clock gates, registers, memories and partitions, the buffers of each repair, spares, and the rest as
combinational logic. Memories and partitions take the run's own macro power. With --check the script fails
unless its kinds add up to the run's total within 1%.
"""

import json
import re
import sys
from pathlib import Path

KINDS = [
    ("clock tree", lambda name, cell: re.match(r"(clkbuf_|clkload|clock_root$|clone_\d+_clock_root$|memory_clock_)", name)
        or re.search(r"_clock_delay\d*$", name) or cell.startswith("ICG")),
    ("registers", lambda name, cell: re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell)),
    ("memories and partitions", lambda name, cell: re.match(r"(fakeram|fakeregfile|atc_)", cell)),
    ("hold buffers", lambda name, cell: re.match(r"hold\d+$", name)),
    ("slew repair buffers", lambda name, cell: re.match(r"(load_slew|max_length|max_cap|fanout)\d+$", name)),
    ("port buffers", lambda name, cell: re.match(r"(input|output)\d+$", name)),
    ("placement and setup buffers", lambda name, cell: re.match(r"(rebuffer|split|wire)\d+$", name)
        and re.match(r"(BUF|INV|HB)", cell)),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("combinational logic", lambda name, cell: True),
]


def split(folder):
    table = Path(folder) / "power" / "instances.tsv"
    report = Path(folder) / "report.json"
    for path in (table, report):
        if not path.is_file():
            raise SystemExit(f"power split: no {path}")
    figures = json.loads(report.read_text())["figures"]
    totals = {kind: 0.0 for kind, _ in KINDS}
    counts = {kind: 0 for kind, _ in KINDS}
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise SystemExit(f"power split: {table} does not start with the instance and cell columns")
    header = lines[0].split("\t")
    total_column = header.index("total_w")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SystemExit(f"power split: {table} line {number} has {len(fields)} fields, not {len(header)}")
        name, cell = fields[0], fields[1]
        power = float(fields[total_column]) * 1000.0
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            if power != 0.0:
                raise SystemExit(f"power split: filler or tap {name} draws {power} mW")
            continue
        for kind, test in KINDS:
            if test(name, cell):
                totals[kind] += power
                counts[kind] += 1
                break
    return figures, totals, counts


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(arguments) != 1:
        raise SystemExit(__doc__)
    figures, totals, counts = split(arguments[0])
    reported = figures.get("power_mw")
    macros = figures.get("macro_power_mw")
    if reported is None or macros is None:
        raise SystemExit("power split: report.json has no power_mw or macro_power_mw")
    # The run counts memories and partitions from their own views (a top's partitions draw nothing in its table),
    # so that row takes the run's macro power, and the table's own figure is shown beside it
    table_macros = totals["memories and partitions"]
    totals["memories and partitions"] = macros
    print(f"{'kind':<30} {'cells':>8} {'mW':>9}")
    for kind, _ in KINDS:
        print(f"{kind:<30} {counts[kind]:>8} {totals[kind]:>9.3f}")
    counted = sum(totals.values())
    print(f"{'sum of the kinds':<30} {sum(counts.values()):>8} {counted:>9.3f}")
    print(f"{'run total (power_mw)':<30} {'':>8} {reported:>9.3f}")
    print(f"memories and partitions in the instance table: {table_macros:.3f} mW")
    if "--check" in sys.argv:
        if abs(counted - reported) > 0.01 * reported:
            raise SystemExit(f"power split: kinds add up to {counted:.3f} mW against the run's {reported:.3f} mW")
        print("power split: kinds add up to the run's total within 1%")

if __name__ == "__main__":
    main()
