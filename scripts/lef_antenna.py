"""Holds the antenna figures of the hand-off LEF to the final netlist and the kit's cell views."""
import re
import sys
from collections import defaultdict

ALLOWED_UM2 = 0.001
KINDS = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diffusion"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_lef(path):
    """Each macro's pins with their direction, use, shape layers and antenna statements."""
    macros = {}
    macro = pin = layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
                macro_name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = macro.setdefault(words[1], {"direction": None, "use": "SIGNAL", "layers": [], "antenna": []})
                pin_name = words[1]
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin_name:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro_name:
                macro = pin = None
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if layer not in pin["layers"]:
                    pin["layers"].append(layer)
            elif words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
                try:
                    value = float(words[1])
                except (IndexError, ValueError):
                    raise ValueError(f"{path}:{number}: not understood: {line.strip()}")
                on = words[3] if len(words) > 3 and words[2] == "LAYER" else None
                pin["antenna"].append((words[0], value, on))
    if not macros:
        raise ValueError(f"{path}: no MACRO")
    return macros


def cell_figures(paths):
    """The masters, and the direction, gate and diffusion area of each signal pin; the largest area
    where several layers give one."""
    masters, cells = set(), {}
    for path in paths:
        for master, pins in read_lef(path).items():
            masters.add(master)
            for name, pin in pins.items():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                areas = {kind: [value for keyword, value, _ in pin["antenna"] if KINDS.get(keyword) == kind]
                         for kind in KINDS.values()}
                cells[(master, name)] = (pin["direction"], max(areas["gate"], default=None),
                                         max(areas["diffusion"], default=None))
    return masters, cells


def select(words, position, ranges):
    """The bits of the expression at position, most significant first, and the position after it."""
    word = words[position]
    if word == "{":
        bits = []
        position += 1
        while True:
            part, position = select(words, position, ranges)
            bits += part
            if words[position] == "}":
                return bits, position + 1
            if words[position] != ",":
                raise ValueError(f"not understood in a concatenation: {words[position]}")
            position += 1
    if word == ")":
        return [], position
    if "'" in word or word.isdigit():
        size = word.split("'")[0]
        return [None] * (int(size) if size else 1), position + 1
    name = word[1:] if word.startswith("\\") else word
    position += 1
    if words[position] == "[":
        high = int(words[position + 1])
        low, position = (int(words[position + 3]), position + 4) if words[position + 2] == ":" else (high, position + 2)
        if words[position] != "]":
            raise ValueError(f"not understood after {name}[: {words[position]}")
        position += 1
    elif ranges.get(name):
        high, low = ranges[name]
    else:
        return [(name, None)], position
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)], position


def pin_bits(master, pin, count, cells, buses):
    """The master's pin names that count bits connect to, most significant first."""
    if (master, pin) in cells and count == 1:
        return [pin]
    indices = sorted(buses.get((master, pin), []), reverse=True)
    if not indices and (master, pin) not in cells:
        raise ValueError(f"{master} has no signal pin {pin}")
    if len(indices) != count:
        raise ValueError(f"{master} pin {pin} takes {len(indices) or 1} bits, the netlist gives {count}")
    return [f"{pin}[{index}]" for index in indices]


def read_netlist(path, masters, cells):
    """The ports with their direction, and the cell pins on each port bit."""
    buses = defaultdict(list)
    for master, name in cells:
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bus:
            buses[(master, bus.group(1))].append(int(bus.group(2)))
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    ports, ranges, loads = {}, {}, defaultdict(list)
    statement = []
    modules = 0
    for token in TOKEN.findall(text):
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if words and words[0] == "endmodule":
            words = words[1:]
        if not words:
            continue

        # DECLARATIONS
        if words[0] == "module":
            modules += 1
            if modules > 1:
                raise ValueError(f"{path}: more than one module")
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            rest, bounds = words[1:], None
            if rest[:1] == ["["]:
                if rest[2] != ":" or rest[4] != "]":
                    raise ValueError(f"{path}: not understood: {' '.join(words)}")
                bounds, rest = (int(rest[1]), int(rest[3])), rest[5:]
            if any(separator != "," for separator in rest[1::2]):
                raise ValueError(f"{path}: not understood: {' '.join(words)}")
            for name in rest[::2]:
                name = name[1:] if name.startswith("\\") else name
                ranges[name] = bounds
                if words[0] != "wire":
                    ports[name] = words[0]
            continue

        # INSTANCES
        if words[0] == "assign":
            raise ValueError(f"{path}: assign statements are not read: {' '.join(words)}")
        master, instance = words[0], words[1].lstrip("\\")
        if master not in masters:
            raise ValueError(f"{path}: {master} {instance} is not a cell of the kit's views")
        if words[2] != "(" or words[-1] != ")":
            raise ValueError(f"{path}: not understood: {' '.join(words[:12])}")
        position = 3
        while position < len(words) - 1:
            if words[position] != "." or words[position + 2] != "(":
                raise ValueError(f"{path}: {instance}: not understood at {' '.join(words[position:position + 4])}")
            pin = words[position + 1]
            bits, position = select(words, position + 3, ranges)
            if words[position] != ")":
                raise ValueError(f"{path}: {instance}.{pin}: not understood at {words[position]}")
            position += 1
            if words[position] == ",":
                position += 1
            if not bits:
                continue
            for bit, name in zip(bits, pin_bits(master, pin, len(bits), cells, buses)):
                if bit is not None and bit[0] in ports:
                    loads[bit].append((instance, master, name))
    if modules != 1 or not ports:
        raise ValueError(f"{path}: no module with ports")
    directions = {}
    for name, direction in ports.items():
        bounds = ranges[name]
        if bounds is None:
            directions[name] = (direction, (name, None))
            continue
        step = -1 if bounds[0] >= bounds[1] else 1
        for index in range(bounds[0], bounds[1] + step, step):
            directions[f"{name}[{index}]"] = (direction, (name, index))
    return directions, loads


def main(lef_path, netlist_path, *cell_paths):
    if not cell_paths:
        raise ValueError("no cell views given")
    macros = read_lef(lef_path)
    if list(macros) != ["ocmp"]:
        raise ValueError(f"{lef_path}: macros {list(macros)}, expected ocmp alone")
    pins = {name: pin for name, pin in macros["ocmp"].items() if pin["use"] not in ("POWER", "GROUND")}
    masters, cells = cell_figures(cell_paths)
    ports, loads = read_netlist(netlist_path, masters, cells)
    faults = []
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"{name}: a port of the netlist without a pin in the LEF")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"{name}: a pin of the LEF without a port in the netlist")

    # EXPECTED FIGURES
    expected = {}
    for name in sorted(set(pins) & set(ports)):
        direction, bit = ports[name]
        sums = {"gate": 0.0, "diffusion": 0.0}
        for instance, master, cell_pin in loads[bit]:
            cell_direction, gate, diffusion = cells[(master, cell_pin)]
            if gate is None and diffusion is None:
                faults.append(f"{name}: reaches {instance}/{cell_pin} ({master}), which has no antenna figure")
            elif cell_direction == "OUTPUT" and diffusion is None:
                faults.append(f"{name}: reaches {instance}/{cell_pin} ({master}), an output without diffusion area")
            sums["gate"] += gate or 0.0
            sums["diffusion"] += diffusion or 0.0
        expected[name] = (direction, sums)

    # COMPARISON
    bad = set()
    for name, (direction, sums) in expected.items():
        pin = pins[name]
        if pin["direction"] != direction.upper():
            faults.append(f"{name}: {pin['direction']} in the LEF, {direction} in the netlist")
        found = defaultdict(list)
        for keyword, value, layer in pin["antenna"]:
            if keyword not in KINDS:
                faults.append(f"{name}: extra {keyword} {value} LAYER {layer}")
                bad.add(name)
                continue
            found[(KINDS[keyword], layer)].append(value)
        for keyword, kind in KINDS.items():
            wanted = sums[kind]
            for layer in sorted(set(pin["layers"]) | {on for what, on in found if what == kind}, key=str):
                values = found.get((kind, layer), [])
                if layer not in pin["layers"] or wanted < ALLOWED_UM2 / 2:
                    problems = [f"extra {keyword} {value} LAYER {layer} (expected {wanted:.4f})" for value in values]
                elif not values:
                    problems = [f"{keyword} on {layer} missing (expected {wanted:.4f})"]
                elif len(values) > 1:
                    problems = [f"{keyword} given {len(values)} times on {layer}"]
                elif abs(values[0] - wanted) > ALLOWED_UM2:
                    problems = [f"{keyword} {values[0]} on {layer}, the netlist gives {wanted:.4f}"]
                else:
                    problems = []
                faults += [f"{name}: {problem}" for problem in problems]
                if problems:
                    bad.add(name)

    # FIGURES
    inputs = {name: sums["gate"] for name, (direction, sums) in expected.items() if direction == "input"}
    gated = {name: gate for name, gate in inputs.items() if gate > 0}
    largest = max(((sums["gate"], name) for name, (_, sums) in expected.items()), default=(0.0, "none"))
    smallest = min(((gate, name) for name, gate in gated.items()), default=(0.0, "none"))
    ungated = sorted(set(inputs) - set(gated))
    undriven = sorted(name for name, (direction, sums) in expected.items() if direction == "output" and not sums["diffusion"])
    print(f"FIGURE lef_antenna_pins {len(pins)}")
    print(f"FIGURE lef_antenna_gate_pins {sum(1 for _, sums in expected.values() if sums['gate'] > 0)}")
    print(f"FIGURE lef_antenna_diffusion_pins {sum(1 for _, sums in expected.values() if sums['diffusion'] > 0)}")
    print(f"FIGURE lef_antenna_largest_gate_um2 {largest[0]:.4f} ({largest[1]})")
    print(f"FIGURE lef_antenna_smallest_input_gate_um2 {smallest[0]:.4f} ({smallest[1]})")
    print(f"FIGURE lef_antenna_inputs_without_gate {len(ungated)} ({', '.join(ungated) or 'none'})")
    print(f"FIGURE lef_antenna_outputs_without_diffusion {len(undriven)} ({', '.join(undriven) or 'none'})")
    for fault in faults[:40]:
        print(f"ERROR {fault}")
    if len(faults) > 40:
        print(f"ERROR and {len(faults) - 40} more")
    if faults:
        print(f"FAIL lef_antenna: {len(bad)} of {len(pins)} signal pins disagree with the final netlist, "
              f"{len(faults)} findings in all")
        return 1
    print(f"PASS lef_antenna: {len(pins)} signal pins agree with the final netlist within {ALLOWED_UM2} um2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL lef_antenna: {type(error).__name__}: {error}")
        sys.exit(1)
