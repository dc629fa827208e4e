#!/usr/bin/env python3
# Changed cones of the B stepping

import argparse
import glob
import gzip
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

# Functions the spare clusters offer, as the mapper's gates, the spare cells and their pins
SPARE_GATES = {
    "$_NAND_": ("NAND2x1", {"A": "A", "B": "B"}),
    "$_NOR_": ("NOR2x1", {"A": "A", "B": "B"}),
    "$_AND_": ("AND2x2", {"A": "A", "B": "B"}),
    "$_XOR_": ("XOR2x1", {"A": "A", "B": "B"}),
    "$_AOI4_": ("AOI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_OAI4_": ("OAI22x1", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_NOT_": ("INVx2", {"A": "A"}),
    "$_BUF_": ("BUFx4", {"A": "A"}),
}
CLUSTER_SHARE = {"$_NAND_": 2, "$_NOR_": 2, "$_NOT_": 2, "$_AND_": 1, "$_XOR_": 1, "$_AOI4_": 1, "$_OAI4_": 1, "$_BUF_": 1}
GATE_SETS = ("NAND,NOR,AND,XOR,AOI4,OAI4", "NAND,NOR,XOR,AOI4,OAI4", "NAND,NOR")
SEQUENTIAL_MARKS = ("ff (", "ff(", "latch (", "latch(", "statetable", "clock_gating_integrated_cell")


def read_liberty(paths):
    """Pin directions, output functions and sequential cells of the libraries"""
    cells = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                    cells[cell].setdefault(pin, {})
                    continue
                if text.startswith(SEQUENTIAL_MARKS):
                    sequential.add(cell)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin is not None:
                    cells[cell][pin]["direction"] = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None:
                    cells[cell][pin]["function"] = match.group(1)
    return cells, sequential


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statement = []
    escaped = False
    for char in text:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
            continue
        statement.append(char)
    if "".join(statement).strip():
        yield "".join(statement).strip()


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def tokens_of(expression):
    """Split a connection into its bit expressions, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression.strip("{}")
        return [part.strip() for part in expression.split(",") if part.strip()]
    return [expression] if expression else []


class Netlist:
    def __init__(self, path, library):
        self.ports = {}
        self.cells = {}
        self.library = library
        with open(path) as handle:
            text = handle.read()
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("module", "endmodule"):
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                self.read_declaration(words[0], words[1] if len(words) > 1 else "")
                continue
            if words[0] == "assign":
                raise SystemExit("cone: assign statements are not expected: %s" % statement[:80])
            self.read_instance(statement)
        self.index()

    def read_declaration(self, kind, rest):
        width = 1
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            rest = match.group(3)
        else:
            high = low = None
        for name in rest.split(","):
            name = clean_name(name)
            if not name:
                continue
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, high, low)

    def bits(self, expression):
        result = []
        for token in tokens_of(expression):
            if re.match(r"^\d+'[bh]", token):
                size, value = token.split("'")
                base = 2 if value[0] == "b" else 16
                number = int(value[1:], base)
                for bit in reversed(range(int(size))):
                    result.append("1'b%d" % ((number >> bit) & 1))
                continue
            name = clean_name(token)
            port = self.ports.get(name)
            if port and port[1] is not None and not token.strip().startswith("\\"):
                step = -1 if port[1] >= port[2] else 1
                result.extend("%s[%d]" % (name, bit) for bit in range(port[1], port[2] + step, step))
                continue
            result.append(name)
        return result

    def read_instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit("cone: unparsed statement: %s" % statement[:120])
        kind, name, body = match.group(1), clean_name(match.group(2)), match.group(3)
        pins = {}
        position = 0
        while True:
            start = body.find(".", position)
            if start < 0:
                break
            open_at = body.find("(", start)
            pin = body[start + 1:open_at].strip()
            depth = 0
            index = open_at
            escaped = False
            while index < len(body):
                char = body[index]
                if escaped:
                    if char.isspace():
                        escaped = False
                elif char == "\\":
                    escaped = True
                elif char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            expression = body[open_at + 1:index]
            bits = self.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            position = index + 1
        self.cells[name] = (kind, pins)

    def direction(self, kind, pin):
        pins = self.library.get(kind)
        if pins is None:
            return None
        entry = pins.get(pin) or pins.get(pin.split("[")[0])
        return entry.get("direction") if entry else None

    def index(self):
        self.driver = {}
        self.unknown = {}
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = self.direction(kind, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit("cone: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                elif direction != "input":
                    self.unknown.setdefault(net, []).append((name, pin))


def function_of(kind):
    """Cell function without its drive strength and threshold flavor"""
    base = re.sub(r"_ASAP7_75t_\w+$", "", kind)
    return re.sub(r"x\d+(p\d+)?(_\w+)?$", "", base)


def register_key(name):
    return name.split("$")[0]


PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def compile_function(text, pins):
    """Liberty function as Python code over bit vectors named by pin"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = "(MASK ^ %s)" % primary()
        elif token == "(":
            result = disjunction()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            if token not in pins:
                raise SystemExit("cone: function %s names an unknown pin %s" % (text, token))
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, primary())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, conjunction())
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, exclusive())
        return result

    code = disjunction()
    return eval("lambda v: " + code, {"MASK": MASK})


def random_vector(label):
    seed = hashlib.blake2b(label.encode(), digest_size=16).digest()
    words = []
    counter = 0
    while len(words) * 64 < PATTERNS:
        words.append(hashlib.blake2b(seed + counter.to_bytes(4, "little"), digest_size=64).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


class Simulator:
    """Random-pattern signature of every net. Registers, macros and ports get the same patterns
    in both netlists by name, so equal logic gives equal signatures."""

    def __init__(self, netlist, sequential, forced=None):
        self.netlist = netlist
        self.sequential = sequential
        self.memo = {}
        self.functions = {}
        self.forced = forced or {}

    def comb_outputs(self, kind):
        pins = self.netlist.library.get(kind, {})
        return [pin for pin, entry in pins.items() if entry.get("direction") == "output" and entry.get("function")]

    def leaf(self, name, kind):
        return kind in self.sequential or kind not in self.netlist.library or not self.comb_outputs(kind)

    def inputs(self, kind, pins):
        return sorted((pin, net) for pin, net in pins.items() if self.netlist.direction(kind, pin) == "input")

    def function(self, kind, pin):
        if (kind, pin) not in self.functions:
            entry = self.netlist.library[kind]
            names = [name for name, item in entry.items() if item.get("direction") == "input"]
            self.functions[(kind, pin)] = compile_function(entry[pin]["function"], names)
        return self.functions[(kind, pin)]

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        if net == "1'b0":
            value = 0
        elif net == "1'b1":
            value = MASK
        elif net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            kind, pins = self.netlist.cells[name]
            if self.leaf(name, kind):
                value = self.forced.get((register_key(name), pin))
                if value is None:
                    value = random_vector("reg %s %s" % (register_key(name), pin))
            else:
                values = {input_pin: self.key(input_net) for input_pin, input_net in self.inputs(kind, pins)}
                value = self.function(kind, pin)(values) & MASK
        elif self.netlist.ports.get(net, self.netlist.ports.get(net.split("[")[0], ("",)))[0] == "input":
            value = random_vector("port %s" % net)
        elif net in self.netlist.unknown:
            value = random_vector("open %s" % sorted((register_key(name), pin) for name, pin in self.netlist.unknown[net]))
        else:
            value = random_vector("port %s" % net)
        self.memo[net] = value
        return value


def balanced(value):
    """A signature that few patterns set or clear says too little to match a net by"""
    ones = bin(value).count("1")
    return 8 <= ones <= PATTERNS - 8


def endpoints(netlist, hasher):
    """Key of every register, clock gate and macro input, and of every output port"""
    result = {}
    owners = {}
    for name, (kind, pins) in netlist.cells.items():
        if not hasher.leaf(name, kind):
            continue
        if owners.setdefault(register_key(name), name) != name:
            raise SystemExit("cone: registers %s and %s share a name" % (owners[register_key(name)], name))
        for pin, net in pins.items():
            direction = netlist.direction(kind, pin)
            if direction == "input" or (direction is None and net in netlist.driver):
                result[(register_key(name), pin)] = (hasher.key(net), name, net)
    for port, (kind, high, low) in netlist.ports.items():
        if kind != "output":
            continue
        if high is None:
            names = [port]
        else:
            step = -1 if high >= low else 1
            names = ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]
        for net in names:
            result[("port", net)] = (hasher.key(net), port, net)
    return result


def verilog_expression(function, pins):
    """Liberty function as a Verilog expression over the given nets"""
    expression = function
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "@%s@" % pin, expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<=[\w@)])\s+(?=[~\w@(])", " & ", expression)
    for pin, net in pins.items():
        expression = expression.replace("@%s@" % pin, net)
    return expression


def main():
    parser = argparse.ArgumentParser(description="Changed cones of the B stepping")
    parser.add_argument("--a", required=True, help="A stepping synthesized netlist")
    parser.add_argument("--b", required=True, help="B stepping synthesized netlist")
    parser.add_argument("--routed", help="routed A netlist, whose nets the patch may use")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (repeat)")
    parser.add_argument("--limit", type=int, default=30, help="spare cells that the change may take")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = arguments.lib or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*"))
                                        + glob.glob(os.path.join(platform, "asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
                                        + glob.glob(os.path.join(platform, "asap7sc7p5t_*_SLVT_SS_nldm_*.lib*"))
                                        + glob.glob(os.path.join(platform, "fake*.lib")))
    libraries = [path for path in libraries if "FAKE" not in path]
    library, sequential = read_liberty(libraries)
    print("cone: read %d library cells, %d sequential" % (len(library), len(sequential)))

    # Read both netlists and key every net
    before = Netlist(arguments.a, library)
    after = Netlist(arguments.b, library)
    print("cone: A has %d cells, B has %d cells" % (len(before.cells), len(after.cells)))
    before_hasher = Simulator(before, sequential)
    after_hasher = Simulator(after, sequential)
    before_ends = endpoints(before, before_hasher)
    after_ends = endpoints(after, after_hasher)

    # Index the A nets by key; a key may have several equal nets
    # Index the nets of the routed A netlist by signature, since only those can be wired to. Buffering and
    # sizing keep a signal's signature, and a key may have several equal nets.
    routed = Netlist(arguments.routed, library) if arguments.routed else before
    routed_hasher = Simulator(routed, sequential) if arguments.routed else before_hasher
    known = {}
    for net in list(routed.driver) + [net for net in routed.unknown if net not in routed.driver] + [port for port in routed.ports]:
        known.setdefault(routed_hasher.key(net), []).append(net)
    for name, (kind, high, low) in routed.ports.items():
        if kind == "input" and high is not None:
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                net = "%s[%d]" % (name, bit)
                known.setdefault(routed_hasher.key(net), []).append(net)
    print("cone: %d signatures among the %s nets" % (len(known), "routed" if arguments.routed else "A"))

    # Compare the endpoints register by register
    changed = []
    for endpoint, (key, name, net) in sorted(after_ends.items()):
        old = before_ends.get(endpoint)
        if old is None or old[0] != key:
            changed.append(endpoint)
    removed = sorted(endpoint for endpoint in before_ends if endpoint not in after_ends)
    print("cone: %d endpoints changed, %d A endpoints gone" % (len(changed), len(removed)))
    for endpoint in changed:
        print("cone: changed %s/%s%s" % (endpoint[0], endpoint[1], "" if endpoint in before_ends else " (new)"))
    if removed:
        for endpoint in removed[:20]:
            print("cone: gone %s/%s" % endpoint)
        raise SystemExit("cone: a metal-only change cannot remove registers or ports")


    # Walk back from each changed endpoint until a net that the A netlist already has, except where a patch
    # of the A logic stands for the endpoint, and map the new logic onto the spare functions
    def build(patches, label):
        new_cells = set()
        new_flops = {name: after.cells[name][0] for name in new_registers}
        boundary = {}

        def collect(net):
            key = after_hasher.key(net)
            if key in known and (balanced(key) or net in after.ports or net.startswith("1'b")):
                boundary[net] = known[key]
                return
            if (MASK ^ key) in known and balanced(key):
                boundary[net] = ["~" + name for name in known[MASK ^ key]]
                return
            if net not in after.driver:
                raise SystemExit("cone: net %s of the B netlist has no driver and no A counterpart" % net)
            name, pin = after.driver[net]
            kind, pins = after.cells[name]
            if name in new_cells or name in new_flops:
                return
            if after_hasher.leaf(name, kind):
                if kind not in sequential or not function_of(kind).startswith("DFF"):
                    raise SystemExit("cone: new cell %s (%s) is neither logic nor a flop" % (name, kind))
                new_flops[name] = kind
                for input_pin, input_net in after_hasher.inputs(kind, pins):
                    collect(input_net)
                return
            new_cells.add(name)
            for input_pin, input_net in after_hasher.inputs(kind, pins):
                collect(input_net)

        for endpoint in changed:
            if endpoint in patches:
                boundary.update(patches[endpoint]["inputs"])
            else:
                collect(after_ends[endpoint][2])
        print("cone: %s: %d new logic cells and %d new flops in the B netlist, %d boundary nets, %d registers patched" % (
            label, len(new_cells), len(new_flops), len(boundary), len(patches)))

        # Write the new logic as a module of plain expressions, cut at the flops
        os.makedirs(arguments.out, exist_ok=True)
        names = {}

        def port_name(net):
            if net not in names:
                names[net] = "n%d" % len(names)
            return names[net]

        inputs = sorted(set(boundary) | {after.cells[flop][1]["QN"] for flop in new_flops})
        outputs = []
        for endpoint in changed:
            outputs.append(patches[endpoint]["out"] if endpoint in patches else after_ends[endpoint][2])
        for flop in sorted(new_flops):
            kind, pins = after.cells[flop]
            for pin, net in after_hasher.inputs(kind, pins):
                outputs.append(net)
        # A net that matches an inverted A net enters as that net, through an inverter of the patch
        inverted = sorted(net for net in boundary if boundary[net][0].startswith("~"))
        outputs = sorted(set(outputs) - (set(inputs) - set(inverted)))
        ports = [("inv:" + net if net in inverted else net) for net in inputs]
        lines = ["module eco_patch (%s);" % ", ".join(port_name(net) for net in ports + outputs)]
        lines += ["  input %s;" % port_name(net) for net in ports]
        lines += ["  output %s;" % port_name(net) for net in outputs]
        wires = set(outputs)
        for net in inverted:
            if net not in wires:
                wires.add(net)
                lines.append("  wire %s;" % port_name(net))
            lines.append("  assign %s = ~%s;" % (port_name(net), port_name("inv:" + net)))
        inputs = [net for net in inputs if net not in inverted]
        for name in sorted(new_cells):
            kind, pins = after.cells[name]
            for pin, net in sorted(pins.items()):
                if net not in inputs and net not in outputs and net not in wires:
                    wires.add(net)
                    lines.append("  wire %s;" % port_name(net))
        for name in sorted(new_cells):
            kind, pins = after.cells[name]
            nets = {pin: port_name(net) for pin, net in pins.items() if after.direction(kind, pin) == "input"}
            for pin, net in pins.items():
                if after.direction(kind, pin) != "output":
                    continue
                function = library[kind][pin].get("function")
                if not function:
                    raise SystemExit("cone: %s has no function on %s" % (kind, pin))
                lines.append("  assign %s = %s;" % (port_name(net), verilog_expression(function, nets)))
        for endpoint in changed:
            if endpoint in patches:
                patch = patches[endpoint]
                terms = {key: port_name(net) for key, net in patch["nets"].items()}
                lines.append("  assign %s = %s;" % (port_name(patch["out"]), patch["expression"].format(**terms)))
        lines.append("endmodule")
        with open(os.path.join(arguments.out, "patch_b_%s.v" % label), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        # Map the new logic onto the spare functions, and keep the mapping that needs the fewest clusters
        best = None
        for gate_set in GATE_SETS:
            target = os.path.join(arguments.out, "patch_%s_%s.json" % (label, gate_set.replace(",", "_").lower()))
            script = "; ".join([
                "read_verilog %s" % os.path.join(arguments.out, "patch_b_%s.v" % label),
                "hierarchy -top eco_patch", "proc", "opt", "techmap", "opt -fast",
                "abc -g %s" % gate_set, "opt_clean -purge", "write_json %s" % target,
            ])
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                print(result.stderr[-2000:])
                raise SystemExit("cone: mapping onto spare functions failed")
            with open(target) as handle:
                mapped = json.load(handle)["modules"]["eco_patch"]
            counts = {}
            for cell in mapped["cells"].values():
                counts[cell["type"]] = counts.get(cell["type"], 0) + 1
            clusters = max([-(-count // CLUSTER_SHARE.get(kind, 1)) for kind, count in counts.items()] or [0])
            print("cone: %s: gates %s give %d cells over %d clusters" % (label, gate_set, len(mapped["cells"]), clusters))
            if best is None or (clusters, len(mapped["cells"])) < best[0]:
                best = ((clusters, len(mapped["cells"])), mapped)
        module = best[1]
        size = best[0]

        # Name each bit of the mapped module: a port of the patch, or a new internal net
        reverse = {value: key for key, value in names.items()}
        bit_name = {}
        for direction in ("input", "output"):
            for port, entry in module["ports"].items():
                if entry["direction"] == direction and entry["bits"][0] not in bit_name:
                    bit_name[entry["bits"][0]] = reverse[port]
        for netname, entry in module["netnames"].items():
            for bit in entry["bits"]:
                if bit not in bit_name and not isinstance(bit, str):
                    bit_name[bit] = None

        def reference(bit):
            if isinstance(bit, str):
                return "const:%s" % bit
            net = bit_name.get(bit)
            if net is None:
                return "new:eco_net_%d" % bit
            if net.startswith("inv:"):
                return "existing:%s" % ",".join(sorted(set(name[1:] for name in boundary[net[4:]])))
            if net in boundary:
                return "existing:%s" % ",".join(sorted(set(boundary[net])))
            if net in inputs:
                return "flop:%s" % after.driver[net][0]
            return "new:eco_net_%d" % bit

        # An output driven straight from an input or another output is a plain reconnection
        aliases = {}
        for port, entry in module["ports"].items():
            if entry["direction"] == "output":
                aliases[reverse[port]] = entry["bits"][0]

        gates = []
        for cell_name, cell in sorted(module["cells"].items()):
            if cell["type"] not in SPARE_GATES:
                raise SystemExit("cone: the mapper left a %s" % cell["type"])
            master, pin_map = SPARE_GATES[cell["type"]]
            pins = []
            output = None
            for pin, bits in sorted(cell["connections"].items()):
                if pin == "Y":
                    output = bits[0]
                else:
                    pins.append((pin_map[pin], reference(bits[0])))
            gates.append((master, pins, output))

        # Write the change list for the ECO stage, one Tcl list a line
        def quote(text):
            return "{%s}" % text

        records = []
        for master, pins, output in gates:
            items = ["gate", master]
            for pin, ref in pins:
                items += [pin, ref]
            items += ["Y", "new:eco_net_%d" % output]
            records.append(" ".join(quote(item) for item in items))
        for flop in sorted(new_flops):
            kind, pins = after.cells[flop]
            items = ["flop", flop]
            for pin, net in after_hasher.inputs(kind, pins):
                if pin == "CLK":
                    if net not in boundary:
                        raise SystemExit("cone: new flop %s has a new clock" % flop)
                    items += [pin, "clock:%s" % ",".join(sorted(set(boundary[net])))]
                else:
                    if (register_key(flop), pin) in patches:
                        net = patches[(register_key(flop), pin)]["out"]
                    items += [pin, reference(aliases[net]) if net in aliases else reference_of_input(net, names, module, boundary, after)]
            items += ["QN", "new:%s" % flop]
            records.append(" ".join(quote(item) for item in items))
        for endpoint in changed:
            key, name, net = after_ends[endpoint]
            if name in new_flops:
                continue
            if endpoint in patches:
                net = patches[endpoint]["out"]
            if net in aliases:
                ref = reference(aliases[net])
            else:
                ref = reference_of_input(net, names, module, boundary, after)
            if endpoint[0] == "port":
                records.append(" ".join(quote(item) for item in ["port", net, ref]))
                continue
            old_name = before_ends[endpoint][1]
            records.append(" ".join(quote(item) for item in ["connect", old_name, endpoint[1], ref]))
        return {"size": size, "records": records, "gates": gates, "new_flops": new_flops, "new_cells": new_cells,
                "boundary": boundary, "patched": sorted("%s/%s" % endpoint for endpoint in patches), "label": label}


    # Patch mode: keep the A logic of a changed register and add only the difference behind it. With the new
    # flops' states as variables (Q, the complement of the spare flop's QN), the B function is the A one combined with the terms of a Reed-Muller form
    # of the difference, each a product of new flops and a function of A nets, which a search finds among
    # the nets of both cones (one net, or a product of two or three, either polarity). Where the difference
    # only sets bits the A function leaves clear (or only clears bits it sets), each term need only hold where
    # the A function is clear (or set). The result must give the B signature exactly, or the register keeps
    # the walk.
    new_registers = sorted(name for name, (kind, pins) in after.cells.items()
                           if after_hasher.leaf(name, kind) and kind in sequential
                           and (register_key(name), "D") in after_ends and (register_key(name), "D") not in before_ends)
    variables = [after.cells[name][1]["QN"] for name in new_registers]
    assignments = list(itertools.product((0, 1), repeat=len(variables)))
    forced = [Simulator(after, sequential, {(register_key(name), "QN"): (0 if bit else MASK)
                                            for name, bit in zip(new_registers, assignment)})
              for assignment in assignments]
    pseudo = {}

    def pseudo_net(value):
        if value not in pseudo:
            pseudo[value] = "patch_net_%d" % len(pseudo)
        return pseudo[value]

    def cone_values(netlist, hasher, net, limit=4000):
        order = [net]
        seen = {net}
        index = 0
        while index < len(order) and len(order) < limit:
            driver = netlist.driver.get(order[index])
            index += 1
            if driver is None:
                continue
            kind, pins = netlist.cells[driver[0]]
            if hasher.leaf(driver[0], kind):
                continue
            for pin, input_net in hasher.inputs(kind, pins):
                if input_net not in seen and not input_net.startswith("1'b"):
                    seen.add(input_net)
                    order.append(input_net)
        return [hasher.key(net) for net in order]

    def product(target, care, candidates):
        """Literals whose product equals the target where care is set"""
        needed = target & care
        cover = []
        for value in candidates:
            for polarity, literal in ((1, value), (0, MASK ^ value)):
                if needed & ~literal & MASK == 0:
                    cover.append((value, polarity, literal))
        # The tightest literals first: those set least often outside the target
        cover.sort(key=lambda item: ((item[2] & ~target & care & MASK).bit_count(), item[0], item[1]))
        cover = cover[:400]
        for item in cover:
            if (item[2] ^ target) & care == 0:
                return [item[:2]]
        for i in range(len(cover)):
            for j in range(i + 1, len(cover)):
                if ((cover[i][2] & cover[j][2]) ^ target) & care == 0:
                    return [cover[i][:2], cover[j][:2]]
        small = cover[:80]
        for i in range(len(small)):
            for j in range(i + 1, len(small)):
                pair = small[i][2] & small[j][2]
                for k in range(j + 1, len(small)):
                    if ((pair & small[k][2]) ^ target) & care == 0:
                        return [small[i][:2], small[j][:2], small[k][:2]]
        return None

    def realize(target, care, candidates):
        """Expression and value of a function of A nets that equals the target where care is set"""
        if target & care == 0:
            return "1'b0", 0
        if (MASK ^ target) & care == 0:
            return "1'b1", MASK
        for polarity, goal in ((1, target), (0, MASK ^ target)):
            literals = product(goal, care, candidates)
            if literals is None:
                continue
            # Take a complemented literal from a net of that polarity where the A layout has one
            literals = [(MASK ^ value, 1) if not bit and balanced(value) and (MASK ^ value) in known else (value, bit)
                        for value, bit in literals]
            text = " & ".join(("{%s}" if bit else "~{%s}") % pseudo_net(value) for value, bit in literals)
            value = MASK
            for item, bit in literals:
                value &= item if bit else MASK ^ item
            if polarity:
                return "(%s)" % text, value
            return "~(%s)" % text, MASK ^ value
        return None

    def plan_patch(endpoint, bypass):
        key_b, name_b, net_b = after_ends[endpoint]
        if endpoint in before_ends:
            key_a, name_a, net_a = before_ends[endpoint]
            if name_a not in routed.cells or endpoint[1] not in routed.cells[name_a][1]:
                return None
            routed_net = routed.cells[name_a][1][endpoint[1]]
            value_a = routed_hasher.key(routed_net)
            if value_a != key_a or value_a not in known:
                return None
            values = cone_values(routed, routed_hasher, routed_net) + cone_values(after, after_hasher, net_b)
        else:
            # A new flop's input is the sum of its terms alone
            key_a = value_a = None
            values = cone_values(after, after_hasher, net_b)
        candidates = sorted({value for value in values if value in known and balanced(value)})
        if key_a is None:
            key_a = 0
            mode, care, join = "|", MASK, "%s%s"
        elif (key_a ^ key_b) & key_a == 0:
            mode, care, join = "|", MASK ^ key_a, "{%s} | (%s)"
        elif (key_a ^ key_b) & ~key_a & MASK == 0:
            mode, care, join = "&~", key_a, "{%s} & ~(%s)"
        else:
            mode, care, join = "^", MASK, "{%s} ^ (%s)"
        cofactors = [forced_hasher.key(net_b) ^ key_a for forced_hasher in forced]
        terms = []
        for subset in assignments:
            coefficient = 0
            for index, assignment in enumerate(assignments):
                if all(bit <= limit for bit, limit in zip(assignment, subset)):
                    coefficient ^= cofactors[index]
            if coefficient & care == 0:
                continue
            found = realize(coefficient, care, candidates)
            if found is None:
                print("cone: patch of %s/%s found no term for flops %s" % (endpoint + (subset,)))
                return None
            text, value = found
            factors = [text] if text != "1'b1" else []
            for variable, bit in zip(variables, subset):
                if bit:
                    factors.append("~{%s}" % ("flop_%d" % variables.index(variable)))
                    value &= MASK ^ after_hasher.key(variable)
            terms.append(("(%s)" % " & ".join(factors or ["1'b1"]), value))
        if not terms:
            return None
        disjoint = all(terms[i][1] & terms[j][1] & care == 0 for i in range(len(terms)) for j in range(i + 1, len(terms)))
        total = 0
        for text, value in terms:
            total = (total | value) if disjoint else (total ^ value)
        result = {"|": key_a | total, "&~": key_a & ~total & MASK, "^": key_a ^ total}[mode]
        if result != key_b:
            print("cone: patch of %s/%s does not give the B function" % endpoint)
            return None
        if value_a is None:
            expression = join % ("", (" | " if disjoint else " ^ ").join(text for text, value in terms))
            nets, inputs = {}, {}
        else:
            # Take the A function from the register's own input net, or from ahead of the inverter that drives
            # it, so that the patch gate stands in that inverter's stage instead of adding one behind it
            a_net, a_text = routed_net, "{a}"
            driver = routed.driver.get(routed_net) if bypass else None
            if driver is not None:
                kind, pins = routed.cells[driver[0]]
                feeds = routed_hasher.inputs(kind, pins)
                if function_of(kind) == "INV" and len(feeds) == 1 and routed_hasher.key(feeds[0][1]) == MASK ^ value_a:
                    a_net, a_text = feeds[0][1], "~{a}"
            expression = join.replace("{%s}", a_text) % (" | " if disjoint else " ^ ").join(text for text, value in terms)
            nets = {"a": "patch_a_%s_%s" % endpoint}
            inputs = {nets["a"]: [a_net]}
        for value, net in pseudo.items():
            if "{%s}" % net in expression:
                nets[net] = net
                inputs[net] = known[value]
        for index, variable in enumerate(variables):
            nets["flop_%d" % index] = variable
        print("cone: patch of %s/%s: A function %s %d terms" % (endpoint + (mode, len(terms))))
        return {"out": "patch_out_%s_%s" % endpoint, "expression": expression, "nets": nets, "inputs": inputs}

    # Build the walk and the patches, taken at the register's input or ahead of the inverter that drives it.
    # Of those within the cell limit, keep the bypass, which keeps each rewired register's stage count, then
    # the patch, then the walk; where none is within it, keep the fewest cells, then the fewest clusters.
    os.makedirs(arguments.out, exist_ok=True)
    results = [build({}, "walk")]
    for bypass in (False, True):
        patches = {}
        if len(variables) <= 4:
            for endpoint in changed:
                if endpoint[0] != "port" and (endpoint in before_ends or endpoint[1] == "D"):
                    patch = plan_patch(endpoint, bypass)
                    if patch is not None:
                        patches[endpoint] = patch
        if patches:
            results.append(build(patches, "bypass" if bypass else "patch"))
    def cells(result):
        return len(result["gates"]) + len(result["new_flops"])

    within = [result for result in results if cells(result) <= arguments.limit]
    if within:
        chosen = within[-1]
    else:
        chosen = min(reversed(results), key=lambda result: (cells(result), result["size"]))
    print("cone: kept the %s, %d gates%s" % (chosen["label"], len(chosen["gates"]),
          ", with %s patched" % ", ".join(chosen["patched"]) if chosen["patched"] else ""))
    gates, new_flops, new_cells, boundary = chosen["gates"], chosen["new_flops"], chosen["new_cells"], chosen["boundary"]
    with open(os.path.join(arguments.out, "changes.tcl.txt"), "w") as handle:
        handle.write("\n".join(chosen["records"]) + "\n")

    # Report the count
    counts = {}
    for master, pins, output in gates:
        counts[master] = counts.get(master, 0) + 1
    summary = {
        "changed_endpoints": ["%s/%s" % endpoint for endpoint in changed],
        "new_cells_b": len(new_cells),
        "new_flops": sorted(new_flops),
        "boundary_nets": len(boundary),
        "patched_registers": chosen["patched"],
        "spare_gates": counts,
        "gate_count": len(gates) + len(new_flops),
    }
    with open(os.path.join(arguments.out, "cone.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("cone: %d gates on spare functions (%s) and %d flops" % (
        len(gates), ", ".join("%d %s" % (count, master) for master, count in sorted(counts.items())), len(new_flops)))



def reference_of_input(net, names, module, boundary, after):
    """Reference of a net that feeds a flop or endpoint straight from the patch's inputs"""
    if net in boundary and not boundary[net][0].startswith("~"):
        return "existing:%s" % ",".join(boundary[net])
    if net in after.driver and after.driver[net][1] == "QN":
        return "flop:%s" % after.driver[net][0]
    raise SystemExit("cone: net %s has no reference" % net)


if __name__ == "__main__":
    main()
