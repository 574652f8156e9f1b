#!/usr/bin/env python3
"""Hold the routed layout to the landing rules: constraints, macros, supplies, routing and slack."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
TOLERANCE_UM = 1.0
# Warnings of the timer that mean an SDC name matched nothing
UNMATCHED = re.compile(r"not found|names nothing|matches nothing|match(ed)? no |no such", re.I)


class Result:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []
        self.used = set()

    def check(self, name, ok, figure, key=None):
        listed = None
        if not ok and key is not None:
            listed = next((row for row in self.pending if fnmatch.fnmatchcase(key, row)), None)
        if ok:
            verdict = "PASS"
        elif listed is not None:
            verdict = "OPEN"
            self.used.add(listed)
        else:
            verdict = "FAIL"
            self.failed.append(name)
        suffix = f" (pending row {listed})" if listed else ""
        print(f"{verdict:4}  {name}: {figure}{suffix}")


def read_pending(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key:
            rows.append(key)
    return rows


def section(lines, begin, end):
    """Lines between two markers, or None where either is missing."""
    try:
        start = lines.index(begin)
        stop = lines.index(end, start)
    except ValueError:
        return None
    return lines[start + 1:stop]


def session_lines(path):
    if not path.exists():
        return None
    return path.read_text(errors="replace").splitlines()


def check_session(result, mode, lines):
    ends = [line for line in lines or [] if line.startswith("check_route exit ")]
    figure = ends[-1].split()[-1] if ends else "none"
    result.check(f"session {mode}", figure == "0", f"exit status {figure}")


def check_sdc(result, mode, lines, stage_logs):
    read = section(lines, "check_route sdc begin", "check_route sdc end") if lines else None
    if read is None:
        result.check(f"sdc {mode}", False, "no SDC section in the session log")
        return
    # Only the line that names the file read may stand inside the section.
    warnings = [line for line in read if not re.match(r"^read \S+", line)]
    stage_warnings = []
    if mode == "func":
        for log in stage_logs:
            for line in log.read_text(errors="replace").splitlines():
                if "WARNING" in line.upper() and UNMATCHED.search(line):
                    stage_warnings.append(f"{log.name}: {line.strip()}")
    for line in (warnings + stage_warnings)[:10]:
        print(f"      {line}")
    figure = f"{len(warnings)} messages in reading the SDC"
    if mode == "func":
        figure += f", {len(stage_warnings)} unmatched names in {len(stage_logs)} stage logs"
    result.check(f"sdc {mode}", not warnings and not stage_warnings, figure)


def check_endpoints(result, mode, lines):
    if not lines or "check_route unconstrained done" not in lines:
        result.check(f"unconstrained {mode}", False, "no endpoint section in the session log")
        return
    listed = 0
    verdicts = {"open": [], "bounded": [], "clock": []}
    unparsed = []
    for line in lines:
        match = re.match(r"check_route setup_warning (\d+) (.*)", line)
        if match:
            listed += int(match.group(1))
            continue
        match = re.match(r"check_route endpoint (\w+) (\S+)$", line)
        if match and match.group(1) in verdicts:
            verdicts[match.group(1)].append(match.group(2))
            continue
        if line.startswith("check_route setup_line"):
            unparsed.append(line)
    named = sum(len(names) for names in verdicts.values())
    for name in verdicts["open"][:10]:
        print(f"      {name}")
    for line in unparsed[:10]:
        print(f"      {line}")
    ok = not verdicts["open"] and not unparsed and named == listed
    result.check(f"unconstrained {mode}", ok,
                 f"{len(verdicts['open'])} endpoints without a check, {len(verdicts['bounded'])} bounded by a path delay, "
                 f"{len(verdicts['clock'])} clock ports, {named} of {listed} listed names read")


def check_slack(result, mode, lines, key):
    for kind in ("setup", "hold"):
        for corner in CORNERS:
            name = f"{kind} {mode} {corner}"
            values = [float(match.group(1)) for line in lines or []
                      for match in [re.match(rf"check_route slack {kind} {mode} {corner} (\S+)$", line)] if match]
            if len(values) != 1:
                result.check(name, False, "no worst slack in the session log")
                continue
            result.check(name, values[0] >= 0.0, f"worst slack {values[0]:.3f} ns",
                         key=f"{key}.slack.{kind}.{mode}.{corner}")


RESET_CLASSES = ("held", "core_data", "scan", "domain", "macro", "port", "other")
# Receivers whose capture during the reset does not matter, with the reason
RESET_EXEMPT = {
    "held": "cleared by the same synchronizer, whose clear overrides the capture until the release",
    "core_data": "core_clk flops without a reset and clock-gate latches, unknown after every core reset as after power-up",
    "scan": "scan data pins, which func mode never selects",
}


def check_reset_assertion(result, lines, key):
    """Receivers of a reset's assertion through the flops' clear and preset arcs, func mode."""
    counts = [line.split()[-1] for line in lines if line.startswith("check_route reset_clear_pins ")]
    if len(counts) != 1 or not counts[0].isdigit() or int(counts[0]) == 0:
        result.check("reset assertion", False, "no clear or preset pins found in the session log")
        return
    known = (r"check_route reset_clear_pins \d+$",
             r"check_route reset_source_missing \w+$",
             r"check_route reset_assertion (setup|hold) \w+ \w+ \d+ \d+ (none|-?\d+\.\d+)$",
             r"check_route reset_receiver (setup|hold) \w+ \w+ -?\d+\.\d+ \S+ \S+$")
    unparsed = [line for line in lines if line.startswith("check_route reset_")
                and not any(re.match(pattern, line) for pattern in known)]
    if unparsed:
        result.check("reset assertion", False, f"{len(unparsed)} unparsed lines, first: {unparsed[0]}")
        return
    missing = [line.split()[-1] for line in lines if line.startswith("check_route reset_source_missing ")]
    if missing:
        result.check("reset assertion", False, f"no synchronizer flops found for {' '.join(missing)}")
        return
    for kind in ("setup", "hold"):
        for corner in CORNERS:
            name = f"reset assertion {kind} {corner}"
            table = {}
            for line in lines:
                match = re.match(rf"check_route reset_assertion {kind} {corner} (\w+) (\d+) (\d+) (\S+)$", line)
                if match:
                    table[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            missing = [cls for cls in RESET_CLASSES if cls not in table]
            if missing or sum(row[0] for row in table.values()) == 0:
                result.check(name, False, f"no receivers in the session log (classes missing: {' '.join(missing) or 'none'})")
                continue
            for cls in RESET_CLASSES:
                for line in lines:
                    match = re.match(rf"check_route reset_receiver {kind} {corner} {cls} (\S+) (\S+) (\S+)$", line)
                    if match and float(match.group(1)) < 0.0 and cls not in RESET_EXEMPT:
                        print(f"      {match.group(1)} ns at {match.group(2)} from {match.group(3)}")
            for cls, reason in RESET_EXEMPT.items():
                count, negative, worst = table[cls]
                print(f"note  {name}, {cls}: {count} receivers, {negative} below 0, worst {worst} ns, not judged: {reason}")
            judged = [table[cls] for cls in RESET_CLASSES if cls not in RESET_EXEMPT]
            negative = sum(row[1] for row in judged)
            worsts = [float(row[2]) for row in judged if row[2] != "none"]
            figure = ", ".join(f"{cls} {table[cls][0]} ({table[cls][1]} below 0, worst {table[cls][2]})"
                               for cls in RESET_CLASSES if cls not in RESET_EXEMPT)
            result.check(name, negative == 0 and all(value >= 0.0 for value in worsts),
                         f"{figure}, {counts[0]} clear and preset pins",
                         key=f"{key}.reset_assertion.{kind}.{corner}")


def check_macros(result, lines, floorplan):
    planned = {name: entry for name, entry in floorplan["macros"].items()}
    placement = section(lines, "check_route placement begin", "check_route placement end")
    faults = []
    if placement is None:
        faults.append("no placement section")
    else:
        faults += [line for line in placement if re.search(r"ERROR|WARNING|fail|violat", line, re.I)]
    seen = {}
    for line in lines:
        match = re.match(r"check_route macro (\S+) (\S+) (\S+) (\S+) (\S+) ([01]) ([01])$", line)
        if match:
            name = match.group(1).replace("\\", "")
            seen[name] = match.groups()[1:]
    for name, (orient, status, x, y, inside, on_grid) in seen.items():
        entry = planned.get(name)
        if entry is None:
            faults.append(f"{name} is not in the floorplan")
            continue
        if orient != entry["orient"]:
            faults.append(f"{name} is {orient}, the floorplan says {entry['orient']}")
        if status not in ("FIRM", "LOCKED", "PLACED"):
            faults.append(f"{name} is {status}")
        if abs(float(x) - entry["x"]) > TOLERANCE_UM or abs(float(y) - entry["y"]) > TOLERANCE_UM:
            faults.append(f"{name} at ({x}, {y}), the floorplan says ({entry['x']}, {entry['y']})")
        if inside != "1":
            faults.append(f"{name} reaches outside the core")
        if on_grid != "1":
            faults.append(f"{name} is off the manufacturing grid")
    for name in sorted(set(planned) - set(seen)):
        faults.append(f"{name} of the floorplan is missing")
    overlaps = [line for line in lines if line.startswith("check_route overlap ")]
    summary = [match for line in lines for match in [re.match(r"check_route macros (\d+) overlaps (\d+)$", line)] if match]
    if not summary:
        faults.append("no macro summary")
    faults += [line.replace("check_route overlap ", "overlap ") for line in overlaps]
    for fault in faults[:10]:
        print(f"      {fault}")
    result.check("macros", not faults, f"{len(seen)} macros of {len(planned)} in the floorplan, {len(overlaps)} overlaps, {len(faults)} faults")


def check_supply(result, lines):
    counts = [int(match.group(1)) for line in lines for match in [re.match(r"check_route supply_pins_open (\d+)$", line)] if match]
    faults = [line.replace("check_route open_supply ", "open ") for line in lines if line.startswith("check_route open_supply ")]
    nets = []
    for line in lines:
        match = re.match(r"check_route power_grid begin (\S+)$", line)
        if not match:
            continue
        net = match.group(1)
        body = section(lines, line, next((end for end in lines if end.startswith(f"check_route power_grid end {net} ")), ""))
        end = next((end for end in lines if end.startswith(f"check_route power_grid end {net} ")), None)
        if body is None or end is None:
            faults.append(f"{net}: no end of the grid check")
            continue
        status = end.split()[4]
        messages = [text for text in body if re.search(r"WARNING|ERROR", text)]
        if status != "0" or messages:
            faults.append(f"{net}: grid check status {status}, {len(messages)} messages")
            faults += messages[:5]
        nets.append(net)
    if len(counts) != 1:
        faults.append("no count of supply pins")
    if len(nets) < 2:
        faults.append(f"grid checked on {len(nets)} supply nets")
    for fault in faults[:10]:
        print(f"      {fault}")
    open_pins = counts[0] if counts else "no count of"
    result.check("supply", not faults, f"{open_pins} supply pins open, grid connected on {' '.join(nets) or 'no net'}")


def check_routed(result, lines):
    counts = [match for line in lines for match in [re.match(r"check_route nets_routed (\d+) unrouted (\d+)$", line)] if match]
    routed_flag = [line.split()[-1] for line in lines if line.startswith("check_route design_is_routed ")]
    for line in [line for line in lines if line.startswith("check_route unrouted_net ")][:10]:
        print(f"      {line.split()[-1]}")
    if len(counts) != 1 or len(routed_flag) != 1:
        result.check("routed", False, "no count of routed nets")
        return
    routed, unrouted = int(counts[0].group(1)), int(counts[0].group(2))
    ok = routed > 0 and unrouted == 0 and routed_flag[0] == "1"
    result.check("routed", ok, f"{unrouted} signal nets without wire, {routed} routed, router's own check {routed_flag[0]}")


def check_drc(result, route_log, drc_report, key):
    if not route_log.exists() or not drc_report.exists():
        result.check("drc", False, f"missing {route_log.name if not route_log.exists() else drc_report.name}")
        return
    counts = re.findall(r"Number of violations = (\d+)", route_log.read_text(errors="replace"))
    # Each violation in the report starts with its type line.
    listed = sum(1 for line in drc_report.read_text(errors="replace").splitlines() if line.startswith("violation type:"))
    if not counts:
        result.check("drc", False, "no violation count in the router's log")
        return
    last = int(counts[-1])
    ok = last == 0 and listed == 0
    result.check("drc", ok, f"{last} violations in {route_log.name}, {listed} in the report", key=f"{key}.drc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the check sessions' logs")
    parser.add_argument("--logs", required=True, help="folder of the flow's stage logs")
    parser.add_argument("--stage-logs", default="[2-5]_*.log", help="pattern of the stage logs in --logs that read the SDC")
    parser.add_argument("--route-log", help="log with the router's count of violations, by default LOGS/5_2_route.log")
    parser.add_argument("--drc-report", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="check_route", help="start of the pending keys, one for each database")
    args = parser.parse_args()
    sessions_dir = Path(args.sessions)
    logs = Path(args.logs)

    result = Result(read_pending(args.pending))
    floorplan = json.loads(Path(args.floorplan).read_text())
    sessions = {mode: session_lines(sessions_dir / f"check_route_{mode}.log") for mode in MODES}
    stage_logs = sorted(logs.glob(args.stage_logs))
    if not stage_logs:
        result.check("stage logs", False, f"none in {logs}")

    for mode in MODES:
        check_session(result, mode, sessions[mode])
        check_sdc(result, mode, sessions[mode], stage_logs)
        check_endpoints(result, mode, sessions[mode])
    func = sessions["func"] or []
    check_macros(result, func, floorplan)
    check_supply(result, func)
    check_routed(result, func)
    check_drc(result, Path(args.route_log) if args.route_log else logs / "5_2_route.log", Path(args.drc_report), args.key)
    for mode in MODES:
        check_slack(result, mode, sessions[mode], args.key)
    check_reset_assertion(result, func, args.key)

    for row in result.pending:
        if row.startswith(f"{args.key}.") and row not in result.used:
            print(f"note  pending row {row} covers no failure")
    if result.failed:
        print(f"route checks failed: {' '.join(result.failed)}")
        return 1
    print("route checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
