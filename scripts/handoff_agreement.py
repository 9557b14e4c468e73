"""Compares the port slacks of the flat block with those of a top that holds the block's abstract."""
import math
import sys

# ALLOWED DIFFERENCE
# Both sides see the same edge at every port. The abstract still holds each setup and hold check
# as one number and each clock-to-output arc as a table over the load, which the flat block's own
# delay calculation matches to about a picosecond, so a port may differ by this much. A changed
# arc or pin capacitance shows as more.
ALLOWED_NS = 0.005

# What the flat block says of each port in the mode: a budget of the mode's constraints, a constant
# of its case analysis, an input that reaches no cell, or none of these.
BUDGETS = {"budget", "constant", "unread", "none", "-"}


def read(path):
    ports = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[4] not in BUDGETS:
                raise ValueError(f"{path}: not understood: {line.strip()}")
            name, direction, setup, hold, budget = fields
            ports[name] = (direction, number(setup), number(hold), budget)
    if not ports:
        raise ValueError(f"{path}: no port")
    return ports


def number(text):
    """A slack in ns; an unconstrained port reads as infinite."""
    try:
        value = float(text)
    except ValueError:
        return math.inf
    return math.inf if abs(value) > 1e20 else value


def main(label, flat_path, top_path):
    flat, top = read(flat_path), read(top_path)
    faults = []
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    for name in sorted(set(flat) | set(top)):
        if name not in top:
            faults.append(f"{name} is a port of the block but not of the abstract")
            continue
        if name not in flat:
            faults.append(f"{name} is a port of the abstract but not of the block")
            continue
        if flat[name][3] == "-":
            raise ValueError(f"{flat_path}: {name} has no budget column: is this the flat block's?")
        if flat[name][3] == "budget":
            for side, entry in (("block", flat[name]), ("abstract", top[name])):
                if math.isinf(entry[1]) and math.isinf(entry[2]):
                    faults.append(f"{name} has a budget in this mode but is untimed in the {side}")
        if flat[name][0] != top[name][0]:
            faults.append(f"{name} is {flat[name][0]} in the block and {top[name][0]} in the abstract")
        for index, check in ((1, "setup"), (2, "hold")):
            block, abstract = flat[name][index], top[name][index]
            if math.isinf(block) or math.isinf(abstract):
                if math.isinf(block) != math.isinf(abstract):
                    faults.append(f"{name} {check}: timed only in the {'abstract' if math.isinf(block) else 'block'}"
                                  f" (block {block}, abstract {abstract})")
                continue
            difference = abstract - block
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, name)
            if abs(difference) > ALLOWED_NS:
                faults.append(f"{name} {check}: block {block:.4f} ns, abstract {abstract:.4f} ns, "
                              f"{difference * 1000:+.1f} ps")
    timed = sum(1 for entry in flat.values() if not (math.isinf(entry[1]) and math.isinf(entry[2])))
    kinds = {kind: sum(1 for entry in flat.values() if entry[3] == kind) for kind in ("budget", "constant", "unread", "none")}
    both = sum(1 for name, entry in flat.items() if entry[3] == "budget" and name in top
               and not (math.isinf(entry[1]) and math.isinf(entry[2]))
               and not (math.isinf(top[name][1]) and math.isinf(top[name][2])))
    print(f"FIGURE handoff_{label}_budgeted_ports {kinds['budget']} ({both} timed in the block and the abstract; "
          f"{kinds['constant']} constant, {kinds['unread']} unread, {kinds['none']} without a budget)")
    for check, (difference, name) in worst.items():
        print(f"FIGURE handoff_{label}_{check}_difference_ps {difference * 1000:+.1f} ({name or 'none'})")
    for fault in faults[:40]:
        print(f"ERROR {fault}")
    if len(faults) > 40:
        print(f"ERROR and {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} handoff_agreement: {label}, {timed} timed ports of {len(flat)}, "
          f"{len(faults)} beyond {ALLOWED_NS * 1000:.0f} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main(*sys.argv[1:4]))
    except (OSError, ValueError) as error:
        print(f"FAIL handoff_agreement: {error}")
        sys.exit(1)
