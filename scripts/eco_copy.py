"""Copies the sources into a folder, applies an ECO's patches there, and points the copy's
design.json at the copied files, so that the frozen sources stay as they are."""
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "doc", "model", "design.json"]


def main(copy, *patches):
    copy = Path(copy)
    if not patches:
        raise ValueError("no patch to apply")
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, copy / name)
        else:
            shutil.copy2(source, copy / name)
    for patch in patches:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode:
            raise ValueError(f"{patch} does not apply: {result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # PATHS OF THE COPY
    # Sign-off reads design.json's paths from the project's root. The bench reads its vectors from
    # there too, and the patches leave them as they are, so the data stays where it is.
    path = copy / "design.json"
    with open(path) as source:
        design = json.load(source)
    moved = lambda name: str(copy / name)
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"wrote {path}")


if __name__ == "__main__":
    try:
        main(*sys.argv[1:])
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_copy: {error}", file=sys.stderr)
        sys.exit(1)
