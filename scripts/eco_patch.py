"""Derives an ECO's functional patch from the change's reference netlist and the routed netlist.

    python3 scripts/eco_patch.py REFERENCE.v ROUTED.v PATCH.txt LIBERTY...

Both netlists are simulated in functional mode (test_mode and scan_en low) with the same random
values on every input port, register output and macro output, which are matched by name. Each net
then has a signature: a digest of its values over many patterns. A register of the reference whose
next state (its D net) has a signature that the routed register of the same name lacks is changed;
a register that the routed netlist lacks is new. The patch copies, for each of these, the cells of
the reference that drive its D input and the new registers' other inputs, back to the first nets
whose signature the routed netlist already has: those nets are joined where they stand. Synthesis's
buffers are left out, since the ECO stage buffers the patch on its own wires. The clock
of a new register is not copied: the ECO stage takes it from the tree of the root gate named.

Signatures only propose the patch. The sign-off's equivalence check proves the patched layout
against the reference, register by register.

PATCH.txt holds one Tcl list a line:
    register NAME MASTER GATE {PIN REF} ...   a new register; GATE is its root gate's function
    cell NAME MASTER {PIN REF} ...            a new gate
    reconnect INSTANCE PIN REF                a changed register's input
where REF is {new NET} or {old {NET ...}}, the routed nets with that signature, roots first.
Names are written without the escapes of either netlist.
"""
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 15          # patterns a pass
PASSES = 8               # 262,144 patterns in all
MASK = (1 << WIDTH) - 1
HELD_LOW = {"test_mode", "scan_en"}
GATE_PATTERN = re.compile(r"^u_clk_rst\.g_group\[([0-3])\]\.u_([a-z]+)\.u_gate$")


# LIBERTY
def read_liberty(paths):
    """Cell -> {"inputs": set, "outputs": {pin: function or None}, "state": bool}."""
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            cell = {"inputs": set(), "outputs": {}, "state": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["state"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                # The pin's own attributes come before its first nested group.
                rest = body[pin.end():]
                head = rest[:min([i for i in (rest.find("{"), rest.find("}")) if i != -1] or [len(rest)])]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].add(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            # Bus pins of a macro: bus (NAME) { ... direction ...} with pin names NAME[i].
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[bus.end():]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest[:rest.find("pin")] if "pin" in rest else rest)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", rest)
                kind = "inputs" if direction and direction.group(1) == "input" else "outputs"
                if kind == "inputs":
                    cell["inputs"].add(bus.group(1))
                else:
                    cell["outputs"][bus.group(1)] = None
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    """A Liberty function as Python over a dict of pin values; None for state or unknown."""
    if text is None or re.search(r"\bI?Q N?\b|\bIQN?\b|int_GATE", text):
        return None
    if text.strip() in ("0", "1"):
        constant = int(text.strip())
        return lambda values: MASK if constant else 0
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([A-Za-z_][\w]*)", r"v['\1']", expression)
    code = compile(expression, text, "eval")
    return lambda values: eval(code, {}, {"v": values}) & MASK


def is_output(cell, pin):
    return pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self.inputs, self.outputs = [], []
        self.cells = {}          # name -> (master, {pin: net})
        self.assigns = []        # (target, source)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def net_expression():
            name = take()
            if re.match(r"\d+'[bB]", name):
                return "1'b" + name.split("'")[1][1:]
            name = plain(name)
            if tokens[position] == "[":
                take()
                index = take()
                take()
                name = f"{name}[{index}]"
            return name

        while position < len(tokens):
            token = take()
            if token in ("input", "output"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = plain(take())
                    bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                    (self.inputs if token == "input" else self.outputs).extend(bits)
                    if take() == ";":
                        break
            elif token == "wire":
                while take() != ";":
                    pass
            elif token == "assign":
                target = net_expression()
                take()
                source = net_expression()
                take()
                self.assigns.append((target, source))
            elif token in ("module", "endmodule"):
                if token == "module":
                    while take() != ";":
                        pass
            elif re.match(r"[A-Za-z_\\]", token) and position < len(tokens) and tokens[position] not in ("(", "="):
                master = token
                name = plain(take())
                take()  # (
                pins = {}
                while tokens[position] != ")":
                    if take() == ".":
                        pin = take()
                        take()  # (
                        if tokens[position] == ")":
                            take()
                            continue
                        if tokens[position] == "{":
                            take()
                            bits = []
                            while tokens[position] != "}":
                                bits.append(net_expression())
                                if tokens[position] == ",":
                                    take()
                            take()  # }
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        else:
                            pins[pin] = net_expression()
                        take()  # )
                    # commas
                take()  # )
                take()  # ;
                self.cells[name] = (master, pins)


# SIMULATION
def seed_of(key, round_):
    return int.from_bytes(hashlib.blake2b(f"{round_}:{key}".encode(), digest_size=8).digest(), "big")


class Simulation:
    """Values of every net of one netlist for one pass."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}             # net -> (cell, pin) or ("port",) or ("const", value)
        self.functions = {}
        for name in netlist.inputs:
            self.driver[name] = ("port",)
        for name, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                raise ValueError(f"{master} ({name}) has no Liberty view")
            for pin, net in pins.items():
                if is_output(cell, pin) and not net.startswith("1'b"):
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)
        self.undriven = set()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library[master]
            self.functions[key] = None if cell["state"] or pin not in cell["outputs"] else compile_function(cell["outputs"][pin])
        return self.functions[key]

    def run(self, round_):
        values = {}
        netlist = self.netlist

        def leaf(key):
            return random.Random(seed_of(key, round_)).getrandbits(WIDTH)

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    values[current] = MASK if current.endswith("1") else 0
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    self.undriven.add(current)
                    values[current] = leaf("net:" + current)
                    stack.pop()
                    continue
                if source[0] == "port":
                    values[current] = 0 if current in HELD_LOW else leaf("port:" + current)
                    stack.pop()
                    continue
                if source[0] == "assign":
                    if source[1] in values or source[1].startswith("1'b"):
                        values[current] = values.get(source[1], MASK if source[1].endswith("1") else 0)
                        stack.pop()
                    else:
                        stack.append(source[1])
                    continue
                name, pin = source
                master, pins = netlist.cells[name]
                function = self.function(master, pin)
                if function is None:
                    # A register, latch, clock gate or macro output: the same value on both sides.
                    if pin.endswith("_N") or pin == "QN":
                        values[current] = ~leaf("state:" + name) & MASK
                    else:
                        values[current] = leaf("state:" + name + ("" if pin in ("Q",) else "/" + pin))
                    stack.pop()
                    continue
                missing = [pins[p] for p in self.library[master]["inputs"] if p in pins and pins[p] not in values
                           and not pins[p].startswith("1'b")]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {p: values.get(n, MASK if n.endswith("1") else 0) if n.startswith("1'b") else values[n]
                          for p, n in pins.items() if p in self.library[master]["inputs"]}
                for p in self.library[master]["inputs"]:
                    inputs.setdefault(p, 0)
                values[current] = function(inputs)
                stack.pop()
            return values[net]

        return values, evaluate


def digests(netlist, library, wanted=None):
    """Signature digest of every driven net (or of the nets in wanted)."""
    simulation = Simulation(netlist, library)
    nets = list(simulation.driver) if wanted is None else list(wanted)
    hashes = {net: hashlib.blake2b(digest_size=16) for net in nets}
    for round_ in range(PASSES):
        values, evaluate = simulation.run(round_)
        for net in nets:
            hashes[net].update(evaluate(net).to_bytes(WIDTH // 8, "big"))
    return {net: h.hexdigest() for net, h in hashes.items()}, simulation


def registers(netlist, library):
    return {name: (master, pins) for name, (master, pins) in netlist.cells.items()
            if library[master]["state"] and "D" in pins and "CLK" in pins}


def main(reference_path, routed_path, patch_path, *liberty):
    library = read_liberty(liberty)
    reference = Netlist(reference_path)
    routed = Netlist(routed_path)
    print(f"reference: {len(reference.cells)} cells; routed: {len(routed.cells)} cells")
    reference_sigs, reference_sim = digests(reference, library)
    routed_sigs, routed_sim = digests(routed, library)
    for side, simulation in (("reference", reference_sim), ("routed", routed_sim)):
        if simulation.undriven:
            print(f"{side}: {len(simulation.undriven)} undriven nets read as random, e.g. {sorted(simulation.undriven)[:3]}")

    # Routed nets by signature, roots first: a net driven by a buffer or delay cell comes after
    # the net that it copies.
    by_signature = defaultdict(list)
    for net, signature in routed_sigs.items():
        source = routed_sim.driver[net]
        copy = source[0] not in ("port", "assign") and re.match(r"sg13g2_(buf|dlygate|dlyb)", routed.cells[source[0]][0])
        by_signature[signature].append((1 if copy else 0, net))
    for signature in by_signature:
        by_signature[signature] = [net for _, net in sorted(by_signature[signature])]

    reference_registers = registers(reference, library)
    routed_registers = registers(routed, library)
    new = sorted(set(reference_registers) - set(routed_registers))
    lost = sorted(set(routed_registers) - set(reference_registers))
    if lost:
        raise ValueError(f"{len(lost)} routed registers are not in the reference, e.g. {lost[:3]}")
    changed = sorted(name for name in reference_registers if name in routed_registers and
                     reference_sigs[reference_registers[name][1]["D"]] != routed_sigs[routed_registers[name][1]["D"]])
    print(f"registers: {len(new)} new, {len(changed)} with a changed next state")

    # Outputs and macro inputs must not change: the patch reaches registers only.
    for port in reference.outputs:
        if port in routed_sigs and port in reference_sigs and routed_sigs[port] != reference_sigs[port]:
            if port.startswith("scan_out"):
                continue
            raise ValueError(f"output {port} changes, which this patch does not make")

    # CONES
    lines = []
    copied = {}              # reference cell -> new name
    new_nets = {}            # reference net -> new net name

    constants = {hashlib.blake2b(b"".join((0).to_bytes(WIDTH // 8, "big") for _ in range(PASSES)), digest_size=16).hexdigest(),
                 hashlib.blake2b(b"".join(MASK.to_bytes(WIDTH // 8, "big") for _ in range(PASSES)), digest_size=16).hexdigest()}

    def reference_net(net):
        """The REF of a reference net in the routed layout, copying its driver when needed."""
        if net.startswith("1'b"):
            raise ValueError("a constant reaches the patch directly")
        if net in new_nets:
            return ["new", new_nets[net]]
        signature = reference_sigs[net]
        source = reference_sim.driver[net]
        # Constants are drawn anew beside the patch rather than taken from a far tie cell.
        if signature in by_signature and signature not in constants:
            return ["old", by_signature[signature][:400]]
        if source[0] in ("port", "assign"):
            raise ValueError(f"net {net} has no match and no cell to copy")
        name, _ = source
        if name in reference_registers and name in new:
            new_nets[net] = "eco_q_" + re.sub(r"[^\w]", "_", name)
            return ["new", new_nets[net]]
        if library[reference.cells[name][0]]["state"]:
            raise ValueError(f"net {net} comes from state {name} that the routed netlist lacks")
        # Synthesis's buffers are not copied: the layout's repair buffers the patch on its own wires.
        if re.match(r"sg13g2_buf_", reference.cells[name][0]):
            return reference_net(reference.cells[name][1]["A"])
        copy_cell(name)
        return ["new", new_nets[net]]

    def copy_cell(name):
        master, pins = reference.cells[name]
        copied[name] = f"eco_ceiling_{len(copied)}"
        for pin, net in pins.items():
            if is_output(library[master], pin):
                new_nets[net] = f"eco_ceiling_net_{len(new_nets)}"
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in library[master]["outputs"]:
                connections.append([pin, ["new", new_nets[net]]])
            elif net.startswith("1'b"):
                raise ValueError(f"{name}/{pin} is tied by a constant")
            else:
                connections.append([pin, reference_net(net)])
        lines.append(["cell", copied[name], master] + connections)

    for name in new:
        master, pins = reference_registers[name]
        clock_source = reference_sim.driver.get(pins["CLK"])
        gate = GATE_PATTERN.match(clock_source[0]) if clock_source and clock_source[0] not in ("port", "assign") else None
        if not gate:
            raise ValueError(f"new register {name} is clocked by {clock_source}, not by a root gate")
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if pin in library[master]["outputs"]:
                new_nets.setdefault(net, "eco_q_" + re.sub(r"[^\w]", "_", name))
                connections.append([pin, ["new", new_nets[net]]])
            else:
                connections.append([pin, reference_net(net)])
        lines.append(["register", name, master, gate.group(2)] + connections)
    for name in changed:
        lines.append(["reconnect", name, "D", reference_net(reference_registers[name][1]["D"])])

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(element) for element in item) + "}"
        return "{" + item + "}" if re.search(r"[\s\[\]$\\{}\"]", item) else item

    with open(patch_path, "w") as out:
        out.write(f"# ECO patch written by scripts/eco_patch.py from {reference_path} and {routed_path}\n")
        for line in lines:
            out.write(" ".join(tcl(element) for element in line) + "\n")
    print(f"patch: {len(new)} new registers, {len(copied)} new gates, {len(changed)} registers reconnected")
    for name in changed:
        print(f"  changed: {name}")
    print(f"wrote {patch_path}")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    try:
        main(*sys.argv[1:])
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
