"""Hold and clock-to-output of the 256x64 SRAM at the slow and fast corners, from the kit's Liberty."""
import os
import re
import sys

VIEWS = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CLOCK_SLEWS = (0.1, 0.2)  # ns at the macro's clock pins after the tree
DATA_SLEW = 0.1           # ns from a register or delay cell beside the pins


def tables(text, timing_type):
    """(pin, data slews, clock slews, rows) for each constraint table of this timing type."""
    names = [(match.start(), match.group(1)) for match in re.finditer(r"(?:pin|bus)\s*\(\s*([A-Z_]+)", text)]
    found = []
    for block in re.finditer(r"timing_type\s*:\s*" + timing_type + r";(.*?)\n\t}", text, re.S):
        pin = [name for start, name in names if start < block.start()][-1]
        for table in re.finditer(r"(rise|fall)_constraint\([^)]*\)\s*{\s*index_1\(\"([^\"]+)\"\);\s*"
                                 r"index_2\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", block.group(1), re.S):
            data = [float(v) for v in table.group(2).split(",")]
            clock = [float(v) for v in table.group(3).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(4))]
            found.append((pin, data, clock, rows))
    return found


def lookup(axis1, axis2, rows, x, y):
    """Bilinear interpolation of a Liberty table."""
    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2
    i, j = bracket(axis1, x), bracket(axis2, y)
    tx = (x - axis1[i]) / (axis1[i + 1] - axis1[i])
    ty = (y - axis2[j]) / (axis2[j + 1] - axis2[j])
    low = rows[i][j] * (1 - ty) + rows[i][j + 1] * ty
    high = rows[i + 1][j] * (1 - ty) + rows[i + 1][j + 1] * ty
    return low * (1 - tx) + high * tx


def main():
    print(f"{'corner':6} {'pin':14} {'hold ns at clock slew ' + ' / '.join(map(str, CLOCK_SLEWS)):>34}")
    for corner, suffix in CORNERS.items():
        with open(os.path.join(VIEWS, f"{MACRO}_{suffix}.lib")) as handle:
            text = handle.read()
        worst = {}
        for pin, data, clock, rows in tables(text, "hold_rising"):
            values = [lookup(data, clock, rows, DATA_SLEW, slew) for slew in CLOCK_SLEWS]
            worst[pin] = [max(old, new) for old, new in zip(worst.get(pin, values), values)]
        for pin in sorted(worst):
            print(f"{corner:6} {pin:14} {' / '.join(f'{value:.3f}' for value in worst[pin]):>34}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
