#!/usr/bin/env python3
"""Verdict of the library check."""

import argparse
import os
import re
import sys


def log(message):
    print(f"library_check: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the stages' logs and exit codes")
    parser.add_argument("--stages", nargs="+", required=True, help="views, link_<mode>_<corner> and gds")
    parser.add_argument("--unpaired", nargs="*", default=[], help="modes of one block alone")
    args = parser.parse_args()

    failures = []
    sessions = []
    instances = 0
    files = 0
    for stage in args.stages:
        log_path = os.path.join(args.work, f"{stage}.log")
        code_path = os.path.join(args.work, f"{stage}.rc")
        if not os.path.isfile(log_path) or not os.path.isfile(code_path):
            failures.append(f"{stage}: the stage left no log or exit code")
            continue
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
        with open(code_path) as handle:
            code = handle.read().strip()

        # The stage's own failures
        found = [line for line in lines if re.search(r"(library_check|link): FAIL ", line)]
        for line in found:
            failures.append(f"{stage}: " + re.sub(r"^.*?(library_check|link): FAIL ", "", line))

        if stage.startswith("link_"):
            mode_corner = stage[len("link_"):]
            done = any(re.match(r"link: .* done$", line) for line in lines)
            for line in lines:
                match = re.match(r"link: .* linked (\d+) instances$", line)
                if match:
                    instances += int(match.group(1))
            errors = [line for line in lines if re.match(r"(\[ERROR|Error:)", line)]
            if done and code == "0":
                sessions.append(mode_corner)
            elif not found:
                reason = errors[0] if errors else (lines[-1] if lines else "no output")
                failures.append(f"{stage}: the session failed with exit code {code}: {reason}")
        else:
            marker = "views done" if stage == "views" else "GDS done"
            done = f"library_check: {marker}" in lines
            if stage == "views":
                for line in lines:
                    match = re.match(r"library_check: read ([\d,]+) files", line)
                    if match:
                        files += int(match.group(1).replace(",", ""))
            else:
                files += sum(1 for line in lines if re.match(r"library_check: \S+ GDS \S+\.gds:", line))
            if not done:
                tail = lines[-1] if lines else "no output"
                failures.append(f"{stage}: the stage ended with exit code {code} before its end: {tail}")
            elif code != "0" and not found:
                failures.append(f"{stage}: exit code {code} without a failure named")

    # Report
    log(f"files read: {files:,}")
    log(f"link sessions run to the end: {len(sessions)} of {len(args.stages) - 2} "
        f"({', '.join(s.replace('_ss', ' ss').replace('_ff', ' ff') for s in sessions) or 'none'})")
    log(f"instances linked: {instances}")
    for mode in args.unpaired:
        log(f"mode {mode}: counted, not paired")
    if failures:
        for failure in failures:
            log(f"FAIL {failure}")
        log(f"FAIL, {len(failures)} failure{'' if len(failures) == 1 else 's'}")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
