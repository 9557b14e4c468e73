"""Writes the parasitics of each corner from the nominal extraction by scaling its capacitance unit."""
import re
import sys

# The kit's extraction rules hold one nominal model, so the slow corner takes 12% more capacitance
# and the fast one 12% less, as the sign-off corners do. Resistance stays nominal.
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.00, "fast": 0.88}


def main(nominal, prefix):
    with open(nominal) as source:
        header = [next(source) for _ in range(20)]
    units = [index for index, line in enumerate(header) if line.startswith("*C_UNIT")]
    if len(units) != 1:
        print(f"FAIL {nominal}: no single *C_UNIT line in the header")
        return 1
    match = re.fullmatch(r"\*C_UNIT\s+([0-9.]+)\s+(PF|FF)\s*", header[units[0]])
    if not match:
        print(f"FAIL {nominal}: cannot read {header[units[0]].strip()}")
        return 1
    value, unit = float(match.group(1)), match.group(2)

    for corner, scale in CAPACITANCE_SCALE.items():
        target = f"{prefix}_{corner}.spef"
        with open(nominal) as source, open(target, "w") as out:
            for number, line in enumerate(source):
                if number == units[0]:
                    line = f"*C_UNIT {value * scale:g} {unit}\n"
                out.write(line)
        print(f"wrote {target}: capacitance x {scale:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
