#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


def result(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name} {text}")
    return ok


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return str(error)


# LAYOUT
# Each pair names an input of the sign-off report and the hand-off copy that must equal it.
def layout(args):
    report = read_report(args.report)
    if isinstance(report, str):
        return result(False, f"layout_{args.level}", f"no sign-off report: {report}")
    inputs = report.get("inputs", {})
    ok = True
    for pair in args.pair:
        source, copy = pair.split("=", 1)
        if source not in inputs:
            ok &= result(False, f"layout_{args.level}", f"the sign-off report names no input {source}")
        elif not Path(copy).is_file():
            ok &= result(False, f"layout_{args.level}", f"missing {copy}")
        elif sha256(copy) != inputs[source]:
            ok &= result(False, f"layout_{args.level}", f"{copy} is not the {source} that sign-off judged")
        else:
            ok &= result(True, f"layout_{args.level}", f"{copy} is the {source} that sign-off judged")
    return ok


# SLACK
# Every session must have ended and given both checks. Sign-off's figures are in ns, the sessions' in ps.
def slack(args):
    report = read_report(args.report)
    if isinstance(report, str):
        return result(False, f"slack_{args.level}", f"no sign-off report: {report}")
    figures = report.get("figures", {})
    ok = True
    rows = []
    for session in args.session:
        mode, corner = session.split("_")
        name = f"{args.level}_{session}"
        log = Path(args.logs) / f"{session}.log"
        text = log.read_text() if log.is_file() else ""
        if f"SESSION ENDED {session}" not in text:
            failed = re.findall(r"^FAIL .*$", text, re.M)
            ok &= result(False, f"session_{name}", failed[0] if failed else f"ended early, see {log}")
            continue
        row = [args.level, mode, corner]
        for check in ("setup", "hold"):
            found = re.search(rf"^SLACK {session} {check} (\S+) (\S+) (\S+)$", text, re.M)
            key = f"{check}_slack_{mode}_{corner}_ns"
            if not found or key not in figures:
                ok &= result(False, f"{check}_{name}", "unparsed" if not found else f"no figure {key}")
                row += ["n/a", "n/a"]
                continue
            plain = float(found.group(1))
            signoff = figures[key] * 1000
            difference = plain - signoff
            ok &= result(abs(difference) <= args.tolerance, f"{check}_{name}",
                         f"plain SDC {plain:+.1f} ps, sign-off {signoff:+.1f} ps, "
                         f"difference {difference:+.1f} ps (at most {args.tolerance:g})")
            row += [f"{signoff:+.1f}", f"{plain:+.1f}"]
        rows.append(row)
    if args.table:
        with open(args.table, "a") as table:
            for row in rows:
                table.write("  ".join(row) + "\n")
    return ok


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
check = commands.add_parser("layout")
check.add_argument("--level", required=True)
check.add_argument("--report", required=True)
check.add_argument("--pair", action="append", required=True)
check = commands.add_parser("slack")
check.add_argument("--level", required=True)
check.add_argument("--report", required=True)
check.add_argument("--logs", required=True)
check.add_argument("--session", action="append", required=True)
check.add_argument("--tolerance", type=float, default=3.0)
check.add_argument("--table")
args = parser.parse_args()
sys.exit(0 if {"layout": layout, "slack": slack}[args.command](args) else 1)
