"""Prints the nets of a rule whose routed wire runs at the default rule (TAPER) for over a share of its length."""
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW) \S+ (TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")


def main(def_path, rule, share):
    with open(def_path) as source:
        text = source.read()
    start = text.index("\nNETS ")
    nets = text[start:text.index("\nEND NETS", start)]
    for block in nets.split("\n    - ")[1:]:
        routed = block.find("+ ROUTED")
        if routed < 0 or f"+ NONDEFAULTRULE {rule}" not in block[:routed]:
            continue
        total = tapered = 0
        for taper, x1, y1, x2, y2 in SEGMENT.findall(block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            total += length
            if taper:
                tapered += length
        if total and tapered / total > share:
            print(block.split()[0].replace("\\", ""), f"{tapered / total:.3f}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
