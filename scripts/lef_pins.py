"""Holds a LEF's pins to a reference LEF of an earlier release: the same pins, each with the same
direction, use, layers and shape sizes, on the same edge and in the same order along it. Places
along an edge, antenna areas and obstructions are not compared, since a new outline moves the pins
and a new netlist changes their gates.

    python3 scripts/lef_pins.py REFERENCE.lef LEF
"""
import sys


def read_lef(path):
    size = None
    found = {}
    current = None
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if current is None and words[0] == "SIZE" and len(words) == 4:
                size = (float(words[1]), float(words[3]))
            elif current is None and words[0] == "PIN" and len(words) == 2:
                current = words[1]
                if current in found:
                    raise ValueError(f"{path}:{number}: pin {current} twice")
                found[current] = {"direction": None, "use": None, "shapes": []}
            elif current is not None and words == ["END", current]:
                if not found[current]["shapes"]:
                    raise ValueError(f"{path}:{number}: pin {current} has no shape")
                current = None
            elif current is not None and words[0] in ("DIRECTION", "USE"):
                found[current][words[0].lower()] = words[1]
            elif current is not None and words[0] == "LAYER":
                layer = words[1]
            elif current is not None and words[0] == "RECT":
                if len(words) != 5:
                    raise ValueError(f"{path}:{number}: unparsed RECT line")
                x1, y1, x2, y2 = (float(word) for word in words[1:])
                found[current]["shapes"].append((layer, x1, y1, x2, y2))
    if current is not None:
        raise ValueError(f"{path}: pin {current} has no END")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    if not found:
        raise ValueError(f"{path}: no pin")
    return size, found


def edge(size, shape):
    width, height = size
    _, x1, y1, x2, y2 = shape
    touches = [name for name, hit in (("west", x1 <= 0.001), ("east", x2 >= width - 0.001),
                                      ("south", y1 <= 0.001), ("north", y2 >= height - 0.001)) if hit]
    return touches[0] if len(touches) == 1 else "inside" if not touches else "corner"


def signature(size, pin):
    shapes = sorted((shape[0], round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3), edge(size, shape))
                    for shape in pin["shapes"])
    return (pin["direction"], pin["use"], tuple(shapes))


def order(size, found):
    by_edge = {}
    for name, pin in found.items():
        if pin["use"] != "SIGNAL":
            continue
        shape = pin["shapes"][0]
        side = edge(size, shape)
        along = (shape[1] + shape[3]) / 2 if side in ("south", "north") else (shape[2] + shape[4]) / 2
        by_edge.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in by_edge.items()}


def main(reference_path, lef_path):
    reference_size, reference = read_lef(reference_path)
    size, lef = read_lef(lef_path)
    faults = []
    for name in sorted(set(reference) - set(lef)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(lef) - set(reference)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(reference) & set(lef)):
        if signature(reference_size, reference[name]) != signature(size, lef[name]):
            faults.append(f"pin {name} differs: {signature(size, lef[name])} against "
                          f"{signature(reference_size, reference[name])}")
    reference_order = order(reference_size, reference)
    lef_order = order(size, lef)
    for side in sorted(set(reference_order) | set(lef_order)):
        old = [name for name in reference_order.get(side, []) if name in lef]
        new = [name for name in lef_order.get(side, []) if name in reference]
        if old != new:
            first = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            faults.append(f"the {side} edge's pin order differs from position {first} on "
                          f"({' '.join(new[first:first + 3])} against {' '.join(old[first:first + 3])})")
    for fault in faults[:20]:
        print(f"ERROR {fault}")
    print(f"FIGURE lef_pins_compared {len(set(reference) & set(lef))}")
    print(f"FIGURE lef_pins_changed {len(faults)}")
    print(f"FIGURE lef_pins_outline {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} lef_pins: {len(lef)} pins of {lef_path} against {len(reference)} of {reference_path}, "
          f"{len(faults)} changed")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main(*sys.argv[1:3]) if len(sys.argv) == 3 else (print(__doc__), 2)[1])
    except (OSError, ValueError) as error:
        print(f"FAIL lef_pins: {error}")
        sys.exit(1)
