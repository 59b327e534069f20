#!/usr/bin/env python3
# ==============================================================================
# estimate_error.py    ECO session slack against sign-off's reading
# ==============================================================================

import argparse
import csv
import sys


# Worst slack of each endpoint, in ps, with the start of that path
def signoff_slacks(path, delay):
    slacks = {}
    with open(path) as table:
        for fields in csv.reader(table, delimiter="\t"):
            if len(fields) < 7 or fields[0] != "slack" or fields[1] != delay:
                continue
            endpoint = fields[5].replace("\\", "")
            slack = float(fields[4]) * 1000.0
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, "port" if "/" not in fields[6] else "register")
    if not slacks:
        sys.exit(f"estimate_error: no {delay} slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="endpoints table written by the ECO session")
    parser.add_argument("--setup", required=True, help="sign-off's timing table of the mode at SS")
    parser.add_argument("--hold", nargs=2, metavar=("SLOW", "FAST"), required=True,
                        help="sign-off's timing tables of the mode at SS and FF")
    parser.add_argument("--window", type=float, default=100.0,
                        help="only endpoints that sign-off reads under this slack, in ps")
    args = parser.parse_args()

    references = {
        ("setup", "slow"): signoff_slacks(args.setup, "max"),
        ("hold", "slow"): signoff_slacks(args.hold[0], "min"),
        ("hold", "fast"): signoff_slacks(args.hold[1], "min"),
    }
    errors = {}
    missing = []
    scan_enables = 0
    # An endpoint can end paths of two groups (a clock's and a crossing's), so
    # both sides take its worst.
    session = {}
    with open(args.session) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["check"], row["corner"], row["endpoint"].replace("\\", ""))
            session[key] = min(session.get(key, float("inf")), float(row["slack_ps"]))

    for (check, corner, endpoint), slack in session.items():
        reference = references[(check, corner)].get(endpoint)
        if reference is None and endpoint.endswith("/SE"):
            scan_enables += 1
            continue
        if reference is None:
            missing.append(endpoint)
            continue
        if reference[0] >= args.window:
            continue
        errors.setdefault((check, corner, reference[1]), []).append((slack - reference[0], slack, reference[0], endpoint))

    print(f"Endpoints that sign-off reads under {args.window:g} ps; error is the session's slack less sign-off's")
    print("check  corner  start     endpoints  worst session  worst sign-off  largest optimism  largest pessimism")
    for (check, corner, start), values in sorted(errors.items()):
        optimism = max(values)
        pessimism = min(values)
        print(f"{check:6} {corner:7} {start:9} {len(values):9}  {min(v[1] for v in values):13.2f}  "
              f"{min(v[2] for v in values):14.2f}  {optimism[0]:16.2f}  {pessimism[0]:17.2f}")
        print(f"       most optimistic at {optimism[3]} ({optimism[1]:.2f} against {optimism[2]:.2f})")
    # The session leaves scan_en free, and the functional mode holds it at 0.
    if scan_enables:
        print(f"{scan_enables} scan enable endpoints are timed by the session only")
    if missing:
        print(f"{len(missing)} session endpoints have no sign-off slack, among them {missing[0]}")
        sys.exit(1)

if __name__ == "__main__":
    main()
