#!/usr/bin/env python3
"""Flow checks of the routed design against the pending list."""

import argparse
import fnmatch
import os
import re
import sys

# checks that the flow's own report carries, by report item
REPORT_ITEMS = {
    "illegal_macros": "flow_macros",
    "unconnected_supplies": "flow_supplies",
    "unrouted_nets": "flow_unrouted",
    "unconstrained_func": "flow_unconstrained",
    "unconstrained_shift": "flow_unconstrained",
}
SLACK_PATTERN = re.compile(r"^(setup|hold)_(func|shift)_(slow|fast)$")
UNMATCHED_PATTERN = re.compile(r"not found|matches nothing|does nothing|is empty", re.IGNORECASE)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"check flow: cannot read the {what} {path}: {error.strerror}")


def read_pending(path):
    keys = {}
    if path is None or not os.path.exists(path):
        print(f"check flow: no pending list at {path}, so every miss fails")
        return keys
    for line in read_text(path, "pending list").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def pending_reason(pending, key):
    for pattern, reason in pending.items():
        if fnmatch.fnmatchcase(key, pattern):
            return reason
    return None


def read_report(paths):
    items = []
    for path in paths:
        for line in read_text(path, "flow report").splitlines():
            fields = line.split("\t")
            if len(fields) >= 2:
                items.append((fields[0], fields[1], fields[2] if len(fields) > 2 else ""))
    return items


def unmatched_constraints(paths):
    found = []
    for path in paths:
        inside = False
        markers = 0
        for line in read_text(path, "flow check log").splitlines():
            if "flow checks: begin constraints" in line:
                inside = True
                markers += 1
            elif "flow checks: end constraints" in line:
                inside = False
                markers += 1
            elif inside and UNMATCHED_PATTERN.search(line):
                found.append(line.strip())
        if markers != 2:
            raise SystemExit(f"check flow: {path} does not show the constraints being read")
    return found


def router_violations(drc_path, route_log):
    read_text(drc_path, "router DRC report")
    counts = re.findall(r"Number of violations = (\d+)", read_text(route_log, "detailed route log"))
    if not counts:
        raise SystemExit(f"check flow: {route_log} gives no violation count")
    return int(counts[-1])


def global_route_overflow(log):
    text = read_text(log, "global route log")
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.MULTILINE)
    if not totals:
        raise SystemExit(f"check flow: {log} has no congestion report")
    return int(totals[-1][2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, nargs="+")
    parser.add_argument("--logs", required=True, nargs="+")
    parser.add_argument("--drc", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    results = []

    # the flow's own report
    items = read_report(args.report)
    seen = set()
    for name, value, detail in items:
        if name in REPORT_ITEMS:
            seen.add(name)
            results.append((REPORT_ITEMS[name], f"{name} {value}", int(value) == 0, detail))
        elif SLACK_PATTERN.match(name):
            seen.add(name)
            kind = SLACK_PATTERN.match(name).group(1)
            results.append((f"flow_{kind}_slack", f"{name} {value} ps ({detail})", float(value) >= 0, ""))
    expected = set(REPORT_ITEMS) | {
        f"{kind}_{mode}_{corner}" for kind in ("setup", "hold") for mode in ("func", "shift") for corner in ("slow", "fast")
    }
    for name in sorted(expected - seen):
        results.append(("flow_report", f"{name} missing from the report", False, ""))

    # constraints that match nothing
    unmatched = unmatched_constraints(args.logs)
    results.append(("flow_constraints", f"unmatched_constraints {len(unmatched)}", not unmatched, " | ".join(unmatched[:10])))

    # global and detailed routing
    overflow = global_route_overflow(args.global_route)
    results.append(("flow_overflow", f"global_route_overflow {overflow}", overflow == 0, ""))
    violations = router_violations(args.drc, args.route_log)
    results.append(("flow_router_drc", f"router_violations {violations}", violations == 0, ""))

    failed = 0
    for key, text, passed, detail in results:
        if passed:
            status = "pass"
        elif pending_reason(pending, key) is not None:
            status = "pending"
        else:
            status = "FAIL"
            failed += 1
        print(f"{status:8s} {key:20s} {text}" + (f"  [{detail}]" if detail and not passed else ""))

    print(f"check flow: {len(results)} items, {failed} failed outside the pending list")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
