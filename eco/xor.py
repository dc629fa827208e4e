# Layer XOR below V1

import os
import re
import sys

import pya

before_path = os.environ["BEFORE"]
after_path = os.environ["AFTER"]
report_path = os.environ["REPORT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Take the layers that a metal-only change may redraw from the platform's layer names: V1 and every metal and
# via above it. Every other layer must match.
upper = set()
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as properties:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)", properties.read()):
        layer, datatype, name = int(match.group(1)), int(match.group(2)), match.group(3)
        if re.match(r"^(V[1-9]|M[2-9]|Pad)$", name):
            upper.add(layer)
if not {21, 20}.issubset(upper):
    print("xor: V1 and M2 were not found among the platform's layers")
    sys.exit(1)

before = pya.Layout()
before.read(before_path)
after = pya.Layout()
after.read(after_path)
print("xor: read %s and %s" % (before_path, after_path))
if before.top_cell().name != after.top_cell().name or abs(before.dbu - after.dbu) > 1e-9:
    print("xor: the top cells or units differ")
    sys.exit(1)

# Compare each lower layer of the flattened designs, in deep mode so that equal cells are compared once
layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
store = pya.DeepShapeStore()
store.threads = 4
failures = 0
checked = 0
with open(report_path, "w") as report:
    for layer, datatype in sorted(layers):
        if layer in upper:
            report.write("skip %d/%d (metal or via from V1 up)\n" % (layer, datatype))
            continue
        regions = []
        texts = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(pya.Region())
                texts.append(0)
                continue
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
            texts.append(pya.Texts(layout.top_cell().begin_shapes_rec(index)).count())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        checked += 1
        status = "clean" if count == 0 and texts[0] == texts[1] else "DIFFERS"
        if status != "clean":
            failures += 1
            box = difference.bbox()
            report.write("%s %d/%d: %d shapes differ within %s, texts %d and %d\n" % (status, layer, datatype, count, box, texts[0], texts[1]))
            print("xor: layer %d/%d differs in %d shapes within %s" % (layer, datatype, count, box))
        else:
            report.write("clean %d/%d\n" % (layer, datatype))
    report.write("checked %d layers below V1, %d differ\n" % (checked, failures))

if checked == 0:
    print("xor: no layer below V1 was compared")
    sys.exit(1)
print("xor: %d layers below V1 compared, %d differ" % (checked, failures))
sys.exit(1 if failures else 0)
