#!/usr/bin/env python3
"""Release 1.3 as a patched copy of the release 1.2 sources."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "tb", "model"]

# Release 1.3 cases. The sign-off bench takes twelve runs at most and
# release 1.2 uses all twelve, so each new case follows a run's cases (+then).
CHAINED_CASES = {
    "+test=apb_errors": ["zero_lone_sites"],
    "+test=apb_reset": ["zero_blank_row"],
    "+test=history_limit +then=rising_rows": ["zero_ref_thresholds"],
    "+test=clamp_origin +then=tall_frame": ["zero_edges_mask"],
    "+test=short_rows +then=fill_sisters": ["zero_beat_slots"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
    args = parser.parse_args()

    out = Path(args.out)
    for name in SOURCES + ["design.json"]:
        target = out / name
        if target.is_dir():
            shutil.rmtree(target)
        elif target.exists():
            target.unlink()
    out.mkdir(parents=True, exist_ok=True)
    for name in SOURCES:
        shutil.copytree(name, out / name)

    for patch in args.patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            sys.exit(f"{patch} does not apply")
        print(f"applied {patch}")

    # File names from the project's root
    design = json.loads(Path("design.json").read_text())

    def moved(path):
        if path.startswith("build/v1_1/tests/"):
            return str(out / path.removeprefix("build/v1_1/"))
        return str(out / path) if path.split("/")[0] in SOURCES + ["tests"] else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]

    plusargs = design["bench"]["plusargs"]
    for run, cases in CHAINED_CASES.items():
        if run not in plusargs:
            sys.exit(f"no bench run '{run}' in design.json")
        at = plusargs.index(run)
        joiner = "," if "+then=" in run else " +then="
        plusargs[at] = run + joiner + ",".join(cases)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
