"""Holds a LEF's pins to a reference LEF: the same pins, each with the same direction, use, antenna
areas, layers and shapes. Obstructions are not compared.

    python3 scripts/lef_pins.py REFERENCE.lef LEF
"""
import sys


def pins(path):
    found = {}
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if current is None and words[0] == "PIN" and len(words) == 2:
                current = words[1]
                if current in found:
                    raise ValueError(f"{path}:{number}: pin {current} twice")
                found[current] = []
            elif current is not None and words == ["END", current]:
                current = None
            elif current is not None:
                found[current].append(" ".join(words))
    if current is not None:
        raise ValueError(f"{path}: pin {current} has no END")
    if not found:
        raise ValueError(f"{path}: no pin")
    return found


def main(reference_path, lef_path):
    reference = pins(reference_path)
    lef = pins(lef_path)
    faults = []
    for name in sorted(set(reference) - set(lef)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(lef) - set(reference)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(reference) & set(lef)):
        if reference[name] != lef[name]:
            changed = [line for line in lef[name] if line not in reference[name]]
            faults.append(f"pin {name} differs: {'; '.join(changed[:3]) or 'lines missing'}")
    for fault in faults[:20]:
        print(f"ERROR {fault}")
    print(f"FIGURE lef_pins_compared {len(set(reference) & set(lef))}")
    print(f"FIGURE lef_pins_changed {len(faults)}")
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
