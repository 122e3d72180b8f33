#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

KIT = "ihp-sg13g2"

# OpenSTA's warnings for an SDC object that matches nothing, and for the exception that it empties
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects)")


def pending_rows(path):
    rows = []
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--stage", choices=["place", "route"], required=True)
    parser.add_argument("--unrouted", help="output of unrouted_nets.tcl on the routed database")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    level = args.level
    logs = Path("build") / level / "logs" / KIT / level / "base"
    reports = Path("build") / level / "reports" / KIT / level / "base"
    pending = pending_rows(Path(args.pending))
    results = []

    def judge(check, passed, text):
        listed = any(fnmatch.fnmatchcase(f"{level}:{check}", row) for row in pending)
        verdict = "PASS" if passed else ("OPEN" if listed else "FAIL")
        results.append(verdict)
        print(f"{verdict:5} {level}:{check:12} {text}")

    def metrics(stem):
        path = logs / f"{stem}.json"
        return json.loads(path.read_text()) if path.exists() else None

    last_log = "6_report.log" if args.stage == "route" else "3_5_place_dp.log"
    if not (logs / last_log).exists():
        print(f"FAIL  {level}: {logs / last_log} is missing, so the flow did not reach this stage")
        sys.exit(1)

    # ERRORS AND CONSTRAINTS
    errors, unmatched = [], []
    for log in sorted(logs.glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("[ERROR"):
                errors.append(f"{log.name}: {line}")
            elif UNMATCHED.search(line):
                unmatched.append(f"{log.name}: {line}")
    judge("flow", not errors, f"{len(errors)} errors in the logs" + "".join(f"\n      {e}" for e in errors[:5]))
    judge("sdc", not unmatched, f"{len(unmatched)} constraints match nothing" + "".join(f"\n      {u}" for u in unmatched[:5]))

    unconstrained = []
    for report in sorted(reports.glob("*.rpt")):
        if "(Path is unconstrained)" in report.read_text(errors="replace"):
            unconstrained.append(report.name)
    judge("constrained", not unconstrained,
          "unconstrained paths in " + " ".join(unconstrained) if unconstrained else "no unconstrained path reported")

    # PLACEMENT
    violations = {}
    for path in sorted(logs.glob("*.json")):
        for key, value in json.loads(path.read_text()).items():
            if key.endswith("design__violations") and isinstance(value, (int, float)):
                violations[f"{path.stem}:{key}"] = value
    illegal = {key: value for key, value in violations.items() if value}
    judge("placement", violations and not illegal,
          f"{len(violations)} placement checks, illegal: {illegal}" if illegal
          else f"{len(violations)} placement checks, none illegal")

    if args.stage == "place":
        # The placement hook repairs setup after the flow's own figures are taken, and reports again.
        placed = (logs / "3_5_place_dp.log").read_text(errors="replace")
        reported = re.findall(r"^worst slack max (\S+)", placed, re.M)
        setup = float(reported[-1]) if reported else (metrics("3_5_place_dp") or {}).get("detailedplace__timing__setup__ws")
        judge("slack", setup is not None and setup >= 0, f"setup {setup} ns after placement, ideal clocks")
        print(f"note  {level}: supply, routing and hold are judged only where the level routes")
    else:
        # SUPPLY
        report_log = (logs / "6_report.log").read_text(errors="replace")
        connected = set(re.findall(r"\[INFO PSM-0040\] All shapes on net (\S+) are connected", report_log))
        broken = [line for line in report_log.splitlines() if re.match(r"\[(WARNING|ERROR) PSM-", line)]
        judge("grid", {"VDD", "VSS"} <= connected and not broken,
              f"connected: {' '.join(sorted(connected)) or 'none'}" + "".join(f"\n      {b}" for b in broken[:5]))

        # ROUTING
        route = metrics("5_2_route") or {}
        drc = route.get("detailedroute__route__drc_errors")
        judge("routing", drc == 0, f"{drc} router DRC violations")
        unrouted = None
        if args.unrouted and Path(args.unrouted).exists():
            found = re.search(r"^unrouted nets: (\d+)", Path(args.unrouted).read_text(), re.M)
            unrouted = int(found.group(1)) if found else None
        judge("routing", unrouted == 0, f"{unrouted} signal nets without wires")

        # TIMING
        final = metrics("6_report") or {}
        setup = final.get("finish__timing__setup__ws")
        hold = final.get("finish__timing__hold__ws")
        judge("slack", setup is not None and hold is not None and setup >= 0 and hold >= 0,
              f"setup {setup} ns, hold {hold} ns on extracted wires")

    failed = results.count("FAIL")
    print(f"{level}: {results.count('PASS')} passed, {results.count('OPEN')} pending, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
