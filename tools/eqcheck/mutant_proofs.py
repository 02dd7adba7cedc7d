#!/usr/bin/env python3
"""Equivalence proofs for mutants that the bench cannot catch.

Each proof builds a gatesyn reference of the unit from the RTL as it stands and
a gatesyn netlist of the same unit with one mutation applied, then runs eqcheck
in mode reset on the pair. A mutation is a text replacement that must match
exactly once, so the proofs follow edits elsewhere in the file. A proof with
bits runs once for each value of its harness's parameter BIT and is equivalent
only if every bit is.

    mutant_proofs.py --out DIR [--threads N] [--budget S] [--all] [NAME..]
"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

HARNESS = pathlib.Path(__file__).resolve().parent / "harness"
LIBERTY = [
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
]
COMMON = ["rtl/vcc_pkg.sv", "rtl/clock_gate.sv"]

# Mutations, as (file, text, replacement)
CLASSIFIER_BIT0 = ("rtl/site_classifier.sv", "assign below = in_value < in_v5;",
                   "assign below = {in_value[15:1], 1'b0} < in_v5;")
CORRELATOR_BIAS = ("rtl/correlator.sv", "assign bias = {~6'(negative_taps), 3'b000, negative_taps};",
                   "assign bias = {~(6'(negative_taps) | 6'b001000), 3'b000, negative_taps};")
TRACKER_DERIVE = ("rtl/lattice_tracker.sv", "if (!rst_n) begin\n      derive_left <= 3'd0;",
                  "if (!rst_n) begin\n      derive_left <= 3'd4;")
TRACKER_CLOSE_TAKE = ("rtl/lattice_tracker.sv", "state == ENGINE_CLOSE && frame_count > 4'd1 && next_take",
                      "state == ENGINE_CLOSE && frame_count > 4'd0 && next_take")
HISTORY_READ_ANY = ("rtl/ram_1p_256x256.sv", "read_issued <= enable && !write_enable;",
                    "read_issued <= enable;")
HISTORY_READ_WRITE = ("rtl/ram_1p_256x256.sv", "read_issued <= enable && !write_enable;",
                      "read_issued <= write_enable;")

# claim: equivalent (exit 0) or differs (exit 1); open proofs run only with --all
PROOFS = [
    dict(name="classifier_free", top="site_classifier", files=["rtl/site_classifier.sv"],
         mutation=CLASSIFIER_BIT0, claim="differs"),
    dict(name="classifier_ordered", top="classifier_ordered",
         files=["rtl/site_classifier.sv", HARNESS / "classifier_ordered.sv"],
         mutation=CLASSIFIER_BIT0, claim="equivalent"),
    dict(name="rank_classifier", top="rank_classifier",
         files=["rtl/rank_unit.sv", "rtl/site_classifier.sv", HARNESS / "rank_classifier.sv"],
         mutation=CLASSIFIER_BIT0, claim="open"),
    dict(name="correlator_free", top="correlator", files=["rtl/correlator.sv"],
         mutation=CORRELATOR_BIAS, claim="differs"),
    dict(name="correlator_peak", top="correlator_peak",
         files=["rtl/correlator.sv", "rtl/peak_select.sv", HARNESS / "correlator_peak.sv"],
         mutation=CORRELATOR_BIAS, claim="equivalent"),
    dict(name="history_read_gate_free", top="history_read_gate_free", bits=256,
         files=["rtl/ram_1p_256x256.sv", HARNESS / "history_read_gate_free.sv"],
         mutation=HISTORY_READ_ANY, claim="differs"),
    dict(name="history_read_gate", top="history_read_gate", bits=256,
         files=["rtl/ram_1p_256x256.sv", HARNESS / "history_read_gate.sv"],
         mutation=HISTORY_READ_ANY, claim="equivalent"),
    dict(name="history_read_on_write", top="history_read_gate", bits=256,
         files=["rtl/ram_1p_256x256.sv", HARNESS / "history_read_gate.sv"],
         mutation=HISTORY_READ_WRITE, claim="differs"),
    dict(name="tracker_derive_left", top="lattice_tracker", params=["LANES=3"],
         files=["rtl/lattice_tracker.sv"], mutation=TRACKER_DERIVE, claim="open"),
    dict(name="tracker_close_take", top="lattice_tracker", params=["LANES=3"],
         files=["rtl/lattice_tracker.sv"], mutation=TRACKER_CLOSE_TAKE, claim="open"),
]
EXIT_CLAIM = {0: "equivalent", 1: "differs"}


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def mutate(proof, folder):
    """Copies the unit's sources into folder, the mutated file with its one replacement."""
    path, text, replacement = proof["mutation"]
    source = pathlib.Path(path).read_text()
    count = source.count(text)
    if count != 1:
        sys.exit(f"{proof['name']}: the mutation's text occurs {count} times in {path}, not once")
    folder.mkdir(parents=True)
    copies = []
    for name in COMMON + proof["files"]:
        copy = folder / pathlib.Path(name).name
        content = pathlib.Path(name).read_text()
        if str(name) == path:
            content = content.replace(text, replacement)
        copy.write_text(content)
        copies.append(str(copy))
    return copies


def job_file(proof, liberty, threads, budget):
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "# Generated by tools/eqcheck/mutant_proofs.py",
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/mutant.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{proof['top']}'",
        f"verilog_design2_top: '{proof['top']}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: reset",
        "reset: {rst_n: 0}",
        "reset_cycles: 3",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "control_rule: off",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    return "\n".join(lines) + "\n"


def prove_unit(proof, folder, liberty, threads, budget, params):
    job = folder / "job"
    (job / "in").mkdir(parents=True)
    lib_flags = [word for path in liberty for word in ("--lib", path)]
    param_flags = [word for param in params for word in ("-G", param)]
    originals = [str(name) for name in COMMON + proof["files"]]

    # Reference of the RTL as it stands
    status = run(["gatesyn", "ref", "--top", proof["top"], *lib_flags, *param_flags,
                  "-o", str(job / "in" / "ref.v"), "--findings", str(folder / "ref.findings"), *originals],
                 folder / "ref.log")
    if status != 0:
        return "error", f"gatesyn ref exit {status}, see {folder / 'ref.log'}"

    # Netlist of the mutated unit
    copies = mutate(proof, folder / "mutated")
    status = run(["gatesyn", "--top", proof["top"], *lib_flags, *param_flags, "--threads", str(threads),
                  "--dont-use", "ICG*", "--same-polarity", "-o", str(job / "in" / "mutant.v"), *copies],
                 folder / "synth.log")
    if status != 0:
        return "error", f"gatesyn exit {status}, see {folder / 'synth.log'}"

    (job / "job.yaml").write_text(job_file(proof, liberty, threads, budget))
    with open(job / "run.log", "w") as handle:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=job, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    verdict = [line for line in (job / "run.log").read_text().splitlines() if "Verdict:" in line]
    closing = re.sub(r"^\[[^\]]*\] \[[^\]]*\] \[[^\]]*\] ", "", verdict[-1]) if verdict else "no verdict line"
    return EXIT_CLAIM.get(status, f"no answer (exit {status})"), closing


def prove(proof, out, liberty, threads, budget):
    folder = (out / proof["name"]).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    params = proof.get("params", [])
    if "bits" not in proof:
        return prove_unit(proof, folder, liberty, threads, budget, params)

    # One job for each bit, stopped at the first that is not equivalent. A job of
    # one thread still keeps about two cores busy, as its Lean checker runs beside
    # the search, so half as many jobs as threads run at once.
    with concurrent.futures.ThreadPoolExecutor(max(1, threads // 2)) as pool:
        jobs = [pool.submit(prove_unit, proof, folder / f"bit{bit}", liberty, 1, budget, [*params, f"BIT={bit}"])
                for bit in range(proof["bits"])]
        for bit, job in enumerate(jobs):
            result, closing = job.result()
            if result != "equivalent":
                pool.shutdown(cancel_futures=True)
                return result, f"bit {bit}: {closing}"
    return "equivalent", f"all {proof['bits']} bits: {closing}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="eqcheck wall-clock budget per proof, seconds")
    parser.add_argument("--all", action="store_true", help="also run the proofs that are still open")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("mutant_proofs.py: FLOW_HOME is not set")
    liberty = [f"{flow_home}/platforms/asap7/lib/NLDM/{name}" for name in LIBERTY]
    for path in liberty:
        if not pathlib.Path(path).is_file():
            sys.exit(f"mutant_proofs.py: Liberty file {path} is missing")
    for tool in ("gatesyn", "eqcheck"):
        if shutil.which(tool) is None:
            sys.exit(f"mutant_proofs.py: {tool} is not on PATH")

    known = {proof["name"] for proof in PROOFS}
    for name in args.names:
        if name not in known:
            sys.exit(f"mutant_proofs.py: no proof named {name}")
    chosen = [proof for proof in PROOFS
              if proof["name"] in args.names or (not args.names and (args.all or proof["claim"] != "open"))]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for proof in chosen:
        start = time.monotonic()
        result, closing = prove(proof, out, liberty, args.threads, args.budget)
        seconds = time.monotonic() - start
        if proof["claim"] == "open":
            mark = "OPEN" if result != "equivalent" else "PROVED"
        else:
            mark = "PASS" if result == proof["claim"] else "FAIL"
            failed += mark == "FAIL"
        print(f"{mark:6s} {proof['name']:22s} claim {proof['claim']}, result {result}, {seconds:.0f} s")
        print(f"       {closing}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
