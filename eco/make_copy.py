#!/usr/bin/env python3
"""Release 1.1 as a patched copy of the release 1.0 sources."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "tb", "model"]

# Cases of release 1.1. The sign-off bench takes twelve runs at most and
# release 1.0 uses all twelve, so the new cases follow backpressure's second
# seed in its run (+then).
CHAINED_CASES = ["drops_holding", "drops_lost_frame", "drops_saturation", "drops_core_reset", "drops_across_end",
                 "drops_reset_waiting", "long_lines", "commit_retry", "close_scores", "tall_frame",
                 "fill_sisters", "rising_rows", "crowded_rows"]
CHAINED_RUN = "+test=backpressure +seed=2"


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

    # The copy's design description names its own files, from the project's root
    design = json.loads(Path("design.json").read_text())

    def moved(path):
        return str(out / path) if path.split("/")[0] in SOURCES + ["tests"] else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    plusargs = design["bench"]["plusargs"]
    plusargs[plusargs.index(CHAINED_RUN)] += " +then=" + ",".join(CHAINED_CASES)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
