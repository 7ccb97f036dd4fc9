#!/usr/bin/env python3
"""Report excerpts of a run"""

import argparse
import collections
import json
import pathlib
import re
import sys


def fail(message):
    print(f"report-excerpts: FAIL: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def worst_path(report, group):
    # Split the report into paths and keep the first of the group
    paths = re.split(r"\n(?=Startpoint: )", report)
    for path in paths:
        if re.search(rf"^Path Group: {re.escape(group)}$", path, re.M):
            end = path.find("slack (")
            if end < 0:
                fail(f"a {group} path has no slack line")
            return path[:path.find("\n", end) + 1].strip("\n")
    fail(f"no path of group {group}")


def congestion(log):
    start = log.find("Final congestion report:")
    if start < 0:
        fail("the global-route log has no final congestion report")
    lines = log[start:].splitlines()
    table = []
    for line in lines:
        table.append(line)
        if line.startswith("Total"):
            break
    else:
        fail("the congestion report has no Total line")
    return "\n".join(table)


def broadcast_summary(log):
    # Keep the summary table, the problems and the verdict of the broadcast timing check
    lines = log.splitlines()
    starts = [index for index, line in enumerate(lines) if line == "broadcast-timing: summary"]
    verdicts = [index for index, line in enumerate(lines) if re.match(r"broadcast-timing: (PASS|FAIL):", line)]
    if not starts or not verdicts or verdicts[-1] < starts[-1]:
        fail("the broadcast-timing log has no summary followed by a verdict")
    return "\n".join(line[len("broadcast-timing: "):] for line in lines[starts[-1]:verdicts[-1] + 1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("flow", type=pathlib.Path, help="flow build folder")
    parser.add_argument("run", help="run name, such as r08")
    parser.add_argument("out", type=pathlib.Path, help="folder for the excerpts")
    parser.add_argument("--own-checks", type=pathlib.Path, help="work folder of make own-checks, for the broadcast timing summary and the spare report")
    parser.add_argument("--broadcast-log", default="broadcast-timing.log",
                        help="name of the broadcast timing log in the own-checks folder (broadcast-timing-1250.log "
                        "for the 1,250 MHz grade)")
    parser.add_argument("--trial", type=pathlib.Path,
                        help="build folder of a trial metal-only revision (make trial), for its ECO log and proofs; "
                        "the sign-off folder is then the trial's")
    args = parser.parse_args()

    report = json.loads(read(args.signoff / "report.json"))
    checks = report["checks"]
    header = (f"Excerpt of run {args.run}, written by scripts/report_excerpts.py from the sign-off reports "
              "and the flow logs.\n\n")
    own_header = (f"Excerpt of run {args.run}, written by scripts/report_excerpts.py from the log of "
                  "make own-checks.\n\n")
    args.out.mkdir(parents=True, exist_ok=True)

    # Write the worst setup path at SS and the worst hold path at FF
    print("report-excerpts: timing paths")
    for name, mode_corner, file_name in (("setup_SS", "func/SS", "setup.rpt"), ("hold_FF", "func/FF", "hold.rpt")):
        text = read(args.signoff / "timing" / mode_corner / file_name)
        path = worst_path(text, "core_clk")
        (args.out / f"{args.run}_{name}.txt").write_text(
            header + f"Worst core_clk path in mode {mode_corner.replace('/', ' at ')}:\n\n{path}\n")

    # Write the congestion table of global routing
    print("report-excerpts: congestion")
    table = congestion(read(args.flow / "logs" / "global_route.log"))
    (args.out / f"{args.run}_congestion.txt").write_text(header + table + "\n")

    # Write the DRC and IR summaries
    print("report-excerpts: DRC and IR")
    for check in ("drc", "ir"):
        if check not in checks:
            fail(f"report.json has no check {check}")
    lines = []
    for item in checks["drc"]["items"]:
        text = item.get("text", "").replace(str(args.signoff.resolve()), str(args.signoff))
        lines.append(f"{item['status']:5} {item['name']}: {text}")
    rules = collections.Counter()
    for line in read(args.signoff / "drc" / "violations.txt").splitlines():
        if line.strip():
            rules[line.split()[0]] += 1
    lines.append("")
    lines.append("Markers by rule, of the classes that the drc check accepts for a stock block:")
    for rule, count in sorted(rules.items()):
        lines.append(f"  {rule:24} {count}")
    (args.out / f"{args.run}_drc.txt").write_text(header + "\n".join(lines) + "\n")
    lines = [f"{item['status']:5} {item['name']}: {item.get('text', '')}" for item in checks["ir"]["items"]]
    lines += [f"note: {note}" for note in checks["ir"].get("notes", [])]
    (args.out / f"{args.run}_ir.txt").write_text(header + "\n".join(lines) + "\n")

    # Write the summary of the broadcast timing check
    if args.own_checks:
        print("report-excerpts: broadcast timing")
        summary = broadcast_summary(read(args.own_checks / args.broadcast_log))
        (args.out / f"{args.run}_broadcast.txt").write_text(
            own_header + summary + "\n")
    # Write the spare report
    if args.own_checks:
        print("report-excerpts: spares")
        log = read(args.own_checks / "spares.log")
        table = [line for line in log.splitlines()
                 if re.match(r"(kind|INV|BUF|NAND2|NOR2|AOI21|OAI21|XOR2|SDFH|TIEHI|TIELO|tie net|all)\b", line)
                 or re.match(r"(ok|FAIL) ", line) or line.startswith(("spares: ", "Logic cells"))]
        if not any(line.startswith("spares: PASS") or line.startswith("spares: FAIL") for line in table):
            fail("the spare log has no verdict")
        (args.out / f"{args.run}_spares.txt").write_text(own_header + "\n".join(table) + "\n")

    # Write the metal-only proofs of a trial: the ECO stage's cell check, sign-off's frozen
    # check against the release's final database, and the comparison of the base layers
    if args.trial:
        print("report-excerpts: metal-only proofs")
        trial_header = (f"Excerpt of run {args.run}, written by scripts/report_excerpts.py from the trial's ECO "
                        "log, its sign-off report and the logs of make trial-proofs.\n\n")
        eco = [line for line in read(args.trial / "logs" / "eco.log").splitlines()
               if line.startswith(("ECO: ", "ECO route: "))]
        if not any(line.startswith("ECO: metal-only") for line in eco):
            fail("the ECO log has no cell check")
        if "frozen" not in checks:
            fail("report.json has no check frozen")
        frozen = [f"{item['status']:5} {item['name']}: {item.get('text', '')}" for item in checks["frozen"]["items"]]
        (args.out / f"{args.run}_cells.txt").write_text(
            trial_header + "ECO stage (flow/eco.tcl):\n" + "\n".join(eco)
            + "\n\nSign-off frozen, against the release's final database:\n" + "\n".join(frozen) + "\n")
        gds = read(args.trial / "gds_base_layers.log").strip()
        swap = read(args.trial / "gds_base_layers_swap.log").strip()
        if "gds-base-layers: PASS" not in gds or "gds-base-layers: FAIL" not in swap:
            fail("the base-layer logs lack the expected PASS and self-test FAIL")
        (args.out / f"{args.run}_base_layers.txt").write_text(
            trial_header + "Trial against the release, every layer below M1:\n" + gds
            + "\n\nSelf-test, one cell of the trial's GDS swapped:\n" + swap + "\n")
        spares = [line for line in read(args.trial / "spares.log").splitlines()
                  if re.match(r"(ok|FAIL) ", line) or line.startswith("spares: ")]
        (args.out / f"{args.run}_spares.txt").write_text(trial_header + "\n".join(spares) + "\n")
    print(f"report-excerpts: PASS: excerpts of {args.run} in {args.out}")


if __name__ == "__main__":
    main()
