#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "gesso_tcc"

# Only router violations and negative slack may stand in signoff/pending. The row's check is
# the sign-off check that judges the same thing, and its item, where given, is matched
# against the mode (slack) or against "drc" (router violations).
HELD_BACK = {"routing": "drc", "slack": None}

RESULT = re.compile(r"^(PASS|FAIL|NOTE) (\S+) (.+?): (.*)$")


class Verdict:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0
        self.held = 0

    def report(self, state, check, item, text):
        if state == "FAIL":
            row = self.pending_row(check, item)
            if row:
                self.held += 1
                print(f"PENDING {check} {item}: {text} (signoff/pending: {row})")
                return
            self.failures += 1
        print(f"{state} {check} {item}: {text}")

    def pending_row(self, check, item):
        if check not in HELD_BACK:
            return None
        if HELD_BACK[check] and item != HELD_BACK[check]:
            return None
        for key in self.pending:
            parts = key.split(":", 2)
            if len(parts) < 2 or parts[1] != check or not fnmatch.fnmatchcase(DESIGN, parts[0]):
                continue
            if len(parts) == 3 and not fnmatch.fnmatchcase(item, parts[2]):
                continue
            return key
        return None


def read_pending(path):
    if path is None:
        return []
    if not path.is_file():
        raise SystemExit(f"FAIL read pending: cannot read {path}")
    keys = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


# SESSIONS
# A session that stops before its last line could not run its checks, so it fails.
def read_session(path, verdict):
    if not path.is_file():
        verdict.report("FAIL", "read", path.name, "the session wrote no output")
        return
    lines = path.read_text(errors="replace").splitlines()
    done = [line for line in lines if line.startswith("DONE ")]
    for line in lines:
        match = RESULT.match(line)
        if match:
            verdict.report(*match.groups())
    if not done:
        tail = next((line for line in reversed(lines) if line.strip()), "no output")
        verdict.report("FAIL", "read", path.name, f"the session stopped early: {tail.strip()}")


# ROUTER
# The detailed route report lists the violations of the last pass, one record each, and
# the router's log gives the count after every pass.
def read_router(log_path, report_path, verdict):
    if not log_path.is_file():
        verdict.report("FAIL", "read", "router", f"cannot read the router's log {log_path}")
        return
    if not report_path.is_file():
        verdict.report("FAIL", "read", "router", f"cannot read the detailed route report {report_path}")
        return
    log = log_path.read_text(errors="replace")
    counts = re.findall(r"Number of violations = (\d+)\.", log)
    errors = [line.strip() for line in log.splitlines() if line.startswith("[ERROR")]
    finished = "Complete detail routing." in log
    in_report = sum(1 for line in report_path.read_text(errors="replace").splitlines()
                    if line.startswith("violation type:"))
    for line in errors:
        verdict.report("FAIL", "read", "router", f"the router's log has an error: {line}")
    if not finished:
        verdict.report("FAIL", "read", "router", "the router's log does not reach the end of detailed routing")
    if not counts:
        verdict.report("FAIL", "read", "router", "the router's log gives no violation count")
        return
    last = int(counts[-1])
    text = f"{in_report} in the detailed route report, {last} at the end of the router's log"
    if in_report or last:
        verdict.report("FAIL", "routing", "drc", text)
    else:
        verdict.report("PASS", "routing", "drc", text)


def main():
    parser = argparse.ArgumentParser(description="Verdict of the route check of the final layout.")
    parser.add_argument("--session", type=Path, action="append", default=[],
                        help="output of one session of scripts/check_route.tcl")
    parser.add_argument("--route-log", type=Path, required=True)
    parser.add_argument("--drc-report", type=Path, required=True)
    parser.add_argument("--pending", type=Path)
    options = parser.parse_args()

    verdict = Verdict(read_pending(options.pending))
    for session in options.session:
        read_session(session, verdict)
    read_router(options.route_log, options.drc_report, verdict)

    if not options.session:
        verdict.report("FAIL", "read", "sessions", "no session output was given")
    if verdict.failures:
        print(f"ROUTE CHECK FAIL: {verdict.failures} failures, {verdict.held} held back by signoff/pending")
        return 1
    print(f"ROUTE CHECK PASS: {verdict.held} held back by signoff/pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
