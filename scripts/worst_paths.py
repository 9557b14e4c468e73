"""Ten worst setup or hold paths over the modes' reports, with the stages that dominate each."""
import re
import sys


def paths(path, mode):
    with open(path) as source:
        text = source.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise ValueError(f"{path}: no slack after {start}")
        arrival = block.split("data arrival time")[0]
        stages = []
        for line in arrival.splitlines():
            stage = re.match(r"^\s*(?:\d+\s+)?(-?\d+\.\d+)\s+-?\d+\.\d+ [\^v] (\S+) \((\S+)\)", line)
            if stage and "/" in stage.group(2):
                stages.append((float(stage.group(1)), stage.group(2), stage.group(3)))
        stages.sort(reverse=True)
        yield float(slack.group(1)), mode, start, end, stages[:2]


def main(check, corner, *reports):
    found = []
    modes = []
    for report in reports:
        mode = re.search(r"_(func|mbist|capture|shift)_", report).group(1)
        modes.append(mode)
        found.extend(paths(report, mode))
    if not found:
        raise ValueError("no path in the reports")
    found.sort(key=lambda entry: entry[0])
    print(f"Ten worst {check} paths at {corner}, one an endpoint, in {', '.join(modes)} "
          f"(written by scripts/worst_paths.tcl and scripts/worst_paths.py)")
    print()
    seen = set()
    for slack, mode, start, end, stages in found:
        if end in seen:
            continue
        seen.add(end)
        print(f"{slack:+.3f} ns  {mode:<7}  {start}  ->  {end}")
        for delay, pin, cell in stages:
            print(f"{'':12}{delay:.3f} ns  {pin} ({cell})")
        if len(seen) == 10:
            break


if __name__ == "__main__":
    try:
        main(*sys.argv[1:])
    except (OSError, ValueError, AttributeError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(1)
