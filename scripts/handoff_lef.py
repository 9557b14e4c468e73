"""Turns the block's raw abstract into the hand-off LEF: supply pins checked, obstructions cut to the pins,
antenna figures added to the signal pins."""
import re
import sys
import tomllib

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
UNITS = 1000
ANTENNA_DECIMALS = 4  # as in the kit's cell views


def dbu(text):
    return round(float(text) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def read_abstract(path):
    """Size in dbu, each pin's use and shapes, and the text before the obstructions."""
    with open(path) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for port in re.finditer(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *map(dbu, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    head = text[: text.index("  OBS\n")] if "  OBS\n" in text else None
    if head is None:
        raise ValueError(f"{path}: no OBS section")
    return (dbu(size.group(1)), dbu(size.group(2))), pins, head


def area(value):
    return f"{value:.{ANTENNA_DECIMALS}f}".rstrip("0").rstrip(".")


def read_cell_figures(paths):
    """Direction, gate area and diffusion area of every cell pin, by master/pin."""
    figures = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S):
            for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S):
                body = pin.group(2)
                direction = re.search(r"DIRECTION (\w+)", body)
                # A pin may give its gate area once for each layer, and the SRAM's do so with
                # different values, so the largest is taken.
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+)", body)]
                diffusion = [float(value) for value in re.findall(r"ANTENNADIFFAREA (\S+)", body)]
                figures[f"{macro.group(1)}/{pin.group(1)}"] = (direction.group(1) if direction else None,
                                                                 max(gate, default=None), max(diffusion, default=None))
    if not figures:
        raise ValueError(f"no cell pins in {paths}")
    return figures


def antenna_lines(pins, loads_path, figures, faults):
    """The antenna statements of each signal pin, summed over the cell pins on its net."""
    loads = {}
    with open(loads_path) as source:
        for line in source:
            words = line.split()
            if len(words) < 2:
                raise ValueError(f"{loads_path}: not understood: {line.strip()}")
            loads[words[0]] = (words[1], words[2:])
    lines = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in loads:
            faults.append(f"pin {name} is not a port of the layout")
            continue
        direction, reached = loads[name]
        gate = diffusion = 0.0
        for cell_pin in reached:
            if cell_pin.startswith("port/"):
                print(f"note: pin {name} shares its net with {cell_pin[5:]}")
                continue
            if cell_pin not in figures:
                faults.append(f"pin {name} reaches {cell_pin}, which the cell views do not hold")
                continue
            cell_direction, cell_gate, cell_diffusion = figures[cell_pin]
            if (cell_gate is None and cell_diffusion is None) or (cell_direction == "OUTPUT" and cell_diffusion is None):
                faults.append(f"pin {name} reaches {cell_pin}, which has no antenna figure in the cell views")
                continue
            gate += cell_gate or 0.0
            diffusion += cell_diffusion or 0.0
        if not reached:
            print(f"note: {direction.lower()} pin {name} reaches no cell")
        elif direction == "OUTPUT" and not diffusion:
            print(f"note: output pin {name} has no driver")

        # A zero figure is left out, as in the cell views.
        layers = list(dict.fromkeys(shape[0] for shape in pin["shapes"]))
        lines[name] = [f"    {keyword} {area(value)} LAYER {layer} ;\n"
                       for keyword, value in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diffusion))
                       if area(value) != "0" for layer in layers]
    for name in sorted(set(loads) - set(pins)):
        faults.append(f"port {name} of the layout has no pin")
    return lines


def with_antenna(head, lines):
    """The abstract's text with each pin's antenna statements ahead of its first PORT."""
    def insert(match):
        return match.group(0).replace("    PORT\n", "".join(lines.get(match.group(1), [])) + "    PORT\n", 1)
    return re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", insert, head, flags=re.M | re.S)


def free_of(width, height, holes):
    """Rectangles that cover the die but the holes, in vertical slabs merged where they agree."""
    edges = sorted({0, width, *[x for hole in holes for x in (hole[0], hole[2])]})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        spans, bottom = [], 0
        for low, high in covered:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            spans.append((bottom, height))
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def main(raw, config, target, generator, loads, cell_views):
    (width, height), pins, head = read_abstract(raw)
    faults = []

    # SUPPLY PINS AT THE CHIP'S TAPS
    with open(config, "rb") as source:
        sources = tomllib.load(source)["power"]["sources"]
    for net, points in sources.items():
        wanted = sorted((round(x, 2), round(y, 2)) for layer, x, y in points if layer == SUPPLY_LAYER)
        shapes = [shape for shape in pins.get(net, {"shapes": []})["shapes"] if shape[0] == SUPPLY_LAYER]
        found = sorted((round((shape[1] + shape[3]) / 2 / UNITS, 2), round((shape[2] + shape[4]) / 2 / UNITS, 2))
                       for shape in shapes)
        if len(found) != 6 or found != wanted:
            faults.append(f"{net} has {SUPPLY_LAYER} pins at {found}, the chip's taps land at {wanted}")
    if set(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")) != set(sources):
        faults.append(f"supply pins {sorted(name for name, pin in pins.items() if pin['use'] in ('POWER', 'GROUND'))}"
                      f" are not the supply nets {sorted(sources)}")

    # SIGNAL PINS ON THE EDGE
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
        for layer, left, bottom, right, top in pin["shapes"]:
            if layer not in BLOCKED_LAYERS:
                faults.append(f"pin {name} is on {layer}")
            if not (left == 0 or bottom == 0 or right == width or top == height):
                faults.append(f"pin {name} does not reach the edge")

    # ANTENNA FIGURES
    antenna = antenna_lines(pins, loads, read_cell_figures(cell_views), faults)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    # OBSTRUCTIONS
    # Each blocked layer is covered but for its own pin shapes, so the chip reaches a pin from
    # outside the die and TopMetal2 alone stays free over the block.
    lines = ["  OBS"]
    counts = {}
    for layer in BLOCKED_LAYERS:
        holes = [shape[1:] for pin in pins.values() for shape in pin["shapes"] if shape[0] == layer]
        rectangles = free_of(width, height, holes)
        counts[layer] = len(rectangles)
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {' '.join(microns(value) for value in box)} ;" for box in rectangles]
    lines += ["  END", "END ocmp", "", "END LIBRARY", ""]

    with open(target, "w") as out:
        out.write(f"# Written by {generator} from the final layout's abstract\n")
        out.write(with_antenna(head, antenna))
        out.write("\n".join(lines))
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    gates = sum(1 for entry in antenna.values() if any("ANTENNAGATEAREA" in line for line in entry))
    diffusions = sum(1 for entry in antenna.values() if any("ANTENNADIFFAREA" in line for line in entry))
    print(f"wrote {target}: {signals} signal pins, 6 {SUPPLY_LAYER} pins each for {', '.join(sorted(sources))}, "
          f"obstruction rectangles {counts}, gate areas on {gates} pins, diffusion areas on {diffusions}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:6], sys.argv[6:]))
