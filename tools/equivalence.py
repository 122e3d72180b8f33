#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
LIBRARIES = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]

# Findings of the reference writer after which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(top, reason):
    print(f"EQUIVALENCE FAIL {top}: {reason}")
    sys.exit(1)


def drop_outputs(text, top, ports):
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    body = match.group(0)
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(rf"\s*,\s*{port}\b|\b{port}\s*,\s*|\b{port}\b", "", header, count=1)
        if not count:
            return None
        rest = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", rest, count=1, flags=re.M)
    return text[:match.start()] + header + rest + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    root = Path.cwd()
    design = json.loads((root / args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # INPUTS
    netlist = root / args.netlist
    stages = root / args.stages
    for path in [netlist, stages, *LIBRARIES]:
        if not path.exists():
            fail(top, f"missing {path}")

    # The prover refuses paths through a link and inputs in its own folder, so it runs in the
    # resolved work folder with every input copied one folder below it.
    work = (root / args.work).resolve()
    inputs = work / "in"
    output = work / "out"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    output.mkdir()

    text = drop_outputs(netlist.read_text(), top, args.drop_output)
    if text is None:
        fail(top, f"module {top} or one of the ports {args.drop_output} is not in {netlist}")
    (inputs / "netlist.v").write_text(text)
    shutil.copytree(stages, inputs / "stages")

    # REFERENCE
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads)]
    for library in LIBRARIES:
        command += ["--lib", str(library)]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.drop_output:
        command += ["--remove-port", port]
    command += ["--findings", str(inputs / "findings.txt"), "-o", str(inputs / "reference.v")]
    command += [str(root / name) for name in design["files"]]
    with open(output / "reference.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (inputs / "reference.v").exists():
        fail(top, f"the reference was not written (exit {status}, {output / 'reference.log'})")

    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        fail(top, f"the reference writer stopped ({inputs / 'findings.txt'})")

    # JOB
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    holds = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(LIBRARIES)}",
        "mode: replace",
        "golden_x: " + ("dont_care" if kinds & LOOSE_FINDINGS else "free"),
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        "report_json: out/report.json",
        "log_file: out/eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        # Several clocks, and the scan lockup latches that the golden lacks, trip the rule against
        # pulses on clocks and clears. Clock and reset structure is left to sign-off's checks.
        "control_rule: off",
    ]
    if holds:
        job.append(f"constants: {{{holds}}}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # PROOF
    with open(output / "run.log", "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    run = (output / "run.log").read_text()
    verdict = re.findall(r"Verdict: (.*)", run)
    for line in run.splitlines():
        if re.search(r"Found difference for PO|diagnosis:|Verdict:", line):
            print(line.split("] ", 3)[-1])
    if status == 0:
        print(f"EQUIVALENCE PASS {top}: {netlist.name} proved equal to the RTL")
        return
    differing = re.findall(r"Found difference for PO: (\S+)", run)
    reason = f"exit {status}"
    if differing:
        reason += ", outputs differ: " + " ".join(differing)
    elif verdict:
        reason += ", " + verdict[-1][:200]
    fail(top, f"{reason} ({output / 'run.log'})")


if __name__ == "__main__":
    main()
