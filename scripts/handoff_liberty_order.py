"""Copies a Liberty abstract with the timing groups of each pin in a fixed order."""
import sys

# The model writer lists a pin's arcs in an order that changes from run to run (the setup arcs of
# tap_trst_n against both edges of tap_tck), so the arcs of each pin are sorted by their text.


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group at line {start + 1} is not closed")


def main(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    out = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != "timing() {":
            out.append(lines[index])
            index += 1
            continue
        groups = []
        while index < len(lines) and lines[index].strip() == "timing() {":
            end = group_end(lines, index)
            groups.append(lines[index:end + 1])
            index = end + 1
        for group in sorted(groups, key=lambda group: "\n".join(group)):
            out.extend(group)
    if out == lines and not any(line.strip() == "timing() {" for line in lines):
        print(f"FAIL {source}: no timing group found")
        return 1
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
