#!/usr/bin/env python3
"""Content stamp of a level's sign-off run, and whether its last run still covers the checkout."""

import argparse
import functools
import hashlib
import json
import os
import subprocess
import sys
import tomllib


def file_sum(path):
    if not os.path.exists(path):
        return "missing"
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The run also reads its configuration, the limits that it includes and the pending lists, which its
# report does not record
def configuration_files(level):
    config = f"signoff/{level}.toml"
    files = [config]
    with open(config, "rb") as handle:
        include = tomllib.load(handle).get("include", [])
    files += [include] if isinstance(include, str) else include
    files += [path for path in ("signoff/pending", "tb/pending") if os.path.exists(path)]
    return files


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        return None, f"{path} does not exist"
    try:
        with open(path) as handle:
            report = json.load(handle)
        return report, ""
    except (OSError, ValueError) as error:
        return None, f"{path} can't be read: {error}"


@functools.cache
def tool_version():
    result = subprocess.run(["signoff", "--version"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit("signoff --version gave no version")
    return result.stdout.split()[-1]


def stamp_lines(level, judged):
    lines = [f"version {tool_version()}"]
    for path in sorted(judged):
        lines.append(f"{judged[path]}  {path}")
    for path in configuration_files(level):
        lines.append(f"{file_sum(path)}  {path}")
    return "\n".join(lines) + "\n"


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


# Why the last run does not cover the checkout as it is, or an empty string where it does
def stale_reason(level, run):
    report, problem = read_report(run)
    if report is None:
        return problem
    if report.get("verdict") not in ("PASS", "OPEN"):
        return f"its verdict is {report.get('verdict')}"
    if report.get("not_run"):
        return f"it left out {', '.join(report['not_run'])}"
    if report.get("version") != tool_version():
        return f"it ran sign-off {report.get('version')}, and {tool_version()} is installed"
    for path, recorded in sorted(report.get("inputs", {}).items()):
        if file_sum(path) != recorded:
            return f"{path} has changed since"
    written = os.path.getmtime(os.path.join(run, "report.json"))
    for path in configuration_files(level):
        if os.path.getmtime(path) > written:
            return f"{path} is newer than the report"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("run", help="the run's output folder")
    parser.add_argument("--stamp", help="write the sums of the files that the run judges here, if they changed")
    parser.add_argument("--recorded", action="store_true",
                        help="with --stamp, take the sums that the report recorded rather than the present ones")
    parser.add_argument("--covered", action="store_true",
                        help="exit 0 where the last run covers the checkout as it is, 1 where it does not")
    args = parser.parse_args()

    if args.covered:
        reason = stale_reason(args.level, args.run)
        if reason:
            print(f"{args.level}: sign-off runs, since its last run is out of date: {reason}")
            sys.exit(1)
        print(f"{args.level}: the last sign-off run in {args.run} covers the checkout as it is")
        return

    report, problem = read_report(args.run)
    recorded = report.get("inputs", {}) if report else {}
    if args.recorded:
        if report is None:
            sys.exit(f"no sums recorded: {problem}")
        judged = recorded
    else:
        judged = {path: file_sum(path) for path in recorded}
    write_if_changed(args.stamp, stamp_lines(args.level, judged))


if __name__ == "__main__":
    main()
