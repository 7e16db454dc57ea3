#!/usr/bin/env python3
"""Run every bench run of a design on several bench builds and compare the logs with a reference build."""

import argparse
import concurrent.futures
import difflib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPORT = "- "
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")
RECORD_LINE = re.compile(r"record|burst|^FIGURE ")
CPU_TIME = re.compile(r"^- \S+: cpu [0-9.]+ s\b")
WALL_TIME = re.compile(r"; walltime .*$")
SHOWN_DIFFERENCES = 20


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json whose bench plusargs are run")
    parser.add_argument("--reference", nargs=3, metavar=("NAME", "BENCH", "SOURCE"), required=True,
                        help="build whose logs the others must give")
    parser.add_argument("--equal", nargs=3, metavar=("NAME", "BENCH", "SOURCE"), action="append", default=[],
                        help="build that must give the reference's logs line for line")
    parser.add_argument("--records", nargs=3, metavar=("NAME", "BENCH", "SOURCE"), action="append", default=[],
                        help="build that must give the reference's lines on records, bursts and figures")
    parser.add_argument("--timing", nargs=3, metavar=("NAME", "BENCH", "SOURCE"), action="append", default=[],
                        help="build that must give the reference's logs line for line but for the groups of "
                             "--timing-pattern")
    parser.add_argument("--timing-pattern", metavar="REGEX",
                        help="the groups of this expression in a line, which may differ in a --timing build")
    parser.add_argument("--figure", nargs=3, metavar=("NAME", "VALUE", "LIMIT"),
                        help="FIGURE line that every build must print with this value, at most the limit")
    parser.add_argument("--leave-out", metavar="PLUSARG", action="append", default=[],
                        help="plusarg taken out of every run, such as the +then= of a run that the reference lacks")
    parser.add_argument("--out", required=True, help="folder of the logs, one folder a build")
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


class Build:
    def __init__(self, name, bench, source, rule):
        self.name = name
        self.bench = Path(bench)
        self.source = source.rstrip("/")
        self.rule = rule
        self.logs = {}
        self.problems = {}
        self.failures = []


def bench_runs(design_path, leave_out):
    design = json.loads(Path(design_path).read_text())
    folder = str(Path(design_path).parent)
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for word in leave_out:
        holders = [plusargs for plusargs in design["bench"]["plusargs"] if word in plusargs.split()]
        if not holders:
            sys.exit(f"bench compare: no bench run of {design_path} holds {word}")
        print(f"note: {word} is left out of {', '.join(holders)}")
    for plusargs in design["bench"]["plusargs"]:
        words = [word for word in plusargs.split() if word not in leave_out]
        name = ",".join(word.lstrip("+") for word in words if not in_folder(word, folder))
        if name in runs:
            sys.exit(f"bench compare: two bench runs of {design_path} are both named {name}")
        runs[name] = words
    if not runs:
        sys.exit(f"bench compare: {design_path} lists no bench run")
    return runs, folder, period, design["bench"].get("seconds", 40)


# a word such as +cases=r2/tests/cases, which names a folder of the design's own sources
def in_folder(word, folder):
    if folder in ("", "."):
        return False
    value = word.split("=", 1)[-1]
    return value == folder or value.startswith(folder + "/")


def moved(word, folder, source):
    if not in_folder(word, folder):
        return word
    key, value = word.split("=", 1)
    return f"{key}={source}{value[len(folder):]}"


def run(build, name, words, folder, period, seconds, out):
    log = out / build.name / f"{name}.log"
    command = [str(build.bench)] + [moved(word, folder, build.source) for word in words] + [f"+period_ns={period}"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return f"no end within {seconds} s"
        except OSError as error:
            return f"did not start: {error}"
    text = log.read_text(errors="replace")
    bench_lines = [line for line in text.splitlines() if not line.startswith(REPORT)]
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or FAILURE.search(text):
        return "did not print BENCH PASS as its last line"
    if status != 0:
        return f"exit status {status}"
    return None


def names_source(line, source):
    return re.search(r"(?<![\w./-])" + re.escape(source) + "/", line) is not None


# The closing report of the simulator names the testbench file, the time taken and the memory. Lines that
# name the source folder and the cpu time line are left out, and the end time line is cut before its wall time.
def compared(text, build, left_out):
    lines = []
    for line in text.splitlines():
        if names_source(line, build.source):
            left_out["names the source folder"] += 1
            continue
        if line.startswith(REPORT) and CPU_TIME.match(line):
            left_out["cpu time and memory"] += 1
            continue
        if line.startswith(REPORT) and WALL_TIME.search(line):
            left_out["wall time and speed cut from the end time"] += 1
            line = WALL_TIME.sub("", line)
        lines.append(line)
    return lines


# each group of the pattern that a line holds becomes a mark, with the texts it stood for
def masked(lines, pattern):
    kept = []
    values = []
    for line in lines:
        found = []
        for match in pattern.finditer(line):
            found += [(match.start(group), match.end(group)) for group in range(1, len(match.groups()) + 1)
                      if match.start(group) >= 0]
        texts = [line[start:end] for start, end in found]
        for start, end in sorted(found, reverse=True):
            line = line[:start] + "<timing>" + line[end:]
        kept.append(line)
        values.append(texts)
    return kept, values


def record_lines(text):
    return [line for line in text.splitlines() if not line.startswith(REPORT) and RECORD_LINE.search(line)]


def figures(build, figure):
    values = []
    for name, text in sorted(build.logs.items()):
        for line in text.splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] == figure:
                values.append((name, words[2]))
    return values


def main():
    options = arguments()
    runs, folder, period, seconds = bench_runs(options.design, options.leave_out)
    out = Path(options.out)
    reference = Build(*options.reference, "reference")
    builds = [reference] + [Build(*build, "equal") for build in options.equal] + \
        [Build(*build, "records") for build in options.records] + [Build(*build, "timing") for build in options.timing]
    if options.timing and not options.timing_pattern:
        sys.exit("bench compare: a --timing build needs --timing-pattern")
    timing = re.compile(options.timing_pattern) if options.timing_pattern else None
    if timing and timing.groups == 0:
        sys.exit("bench compare: --timing-pattern must have a group for the part of a line that may differ")
    if len({build.name for build in builds}) != len(builds):
        sys.exit("bench compare: two builds have the same name")

    for build in builds:
        (out / build.name).mkdir(parents=True, exist_ok=True)
        for old in (out / build.name).glob("*.log"):
            old.unlink()
        if not os.access(build.bench, os.X_OK):
            build.failures.append(f"no bench at {build.bench}")

    # runs
    with concurrent.futures.ThreadPoolExecutor(max(1, options.jobs)) as pool:
        started = {(build, name): pool.submit(run, build, name, words, folder, period, seconds, out)
                   for build in builds if not build.failures for name, words in runs.items()}
        for (build, name), result in started.items():
            problem = result.result()
            log = out / build.name / f"{name}.log"
            if not log.is_file():
                problem = f"no log at {log}"
            elif problem:
                problem = f"{problem}, see {log}"
            if problem:
                build.problems[name] = problem
                build.failures.append(f"{name}: {problem}")
            if log.is_file():
                build.logs[name] = log.read_text(errors="replace")

    for build in builds:
        passed = sum(1 for name in build.logs if name not in build.problems)
        print(f"{build.name}: {passed} of {len(runs)} runs pass, logs in {out / build.name}")

    # comparison with the reference
    left_out = {"names the source folder": 0, "cpu time and memory": 0, "wall time and speed cut from the end time": 0}
    moved = []
    for build in builds[1:]:
        compared_lines = 0
        for name in runs:
            if name not in build.logs or name not in reference.logs:
                build.failures.append(f"{name}: no pair of logs to compare")
                continue
            if build.rule in ("equal", "timing"):
                want = compared(reference.logs[name], reference, dict.fromkeys(left_out, 0))
                got = compared(build.logs[name], build, left_out)
            else:
                want = record_lines(reference.logs[name])
                got = record_lines(build.logs[name])
            if build.rule == "timing":
                want, want_values = masked(want, timing)
                got, got_values = masked(got, timing)
                if want == got:
                    moved += [f"{build.name} {name}: {', '.join(before)} in {reference.name}, {', '.join(after)} here"
                              for before, after in zip(want_values, got_values) if before != after]
            compared_lines += len(want)
            if want != got:
                difference = list(difflib.unified_diff(want, got, reference.name, build.name, lineterm="", n=1))
                build.failures.append(f"{name}: log differs from {reference.name}\n  " +
                                      "\n  ".join(difference[:SHOWN_DIFFERENCES]))
        kind = {"equal": "line for line", "records": "in the lines on records, bursts and figures",
                "timing": f"line for line but for the groups of /{options.timing_pattern}/"}[build.rule]
        print(f"{build.name} against {reference.name} {kind}: {compared_lines} lines of {reference.name} compared")
    for line in moved:
        print(f"timing: {line}")
    if options.equal or options.timing:
        print("left out or cut in the line for line builds: " +
              ", ".join(f"{count} lines ({reason})" for reason, count in left_out.items()))

    # figure
    if options.figure:
        figure, value, limit = options.figure
        for build in builds:
            values = figures(build, figure)
            if not values:
                build.failures.append(f"no run printed FIGURE {figure}")
            for name, printed in values:
                print(f"{build.name}: {figure} {printed} in run {name}")
                if not printed.isdigit() or printed != value or int(printed) > int(limit):
                    build.failures.append(f"{name}: {figure} is {printed}, not {value} (limit {limit})")

    failures = [f"{build.name} {failure}" for build in builds for failure in build.failures]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"bench compare: {len(failures)} failures")
        return 1
    print(f"bench compare: {len(runs)} runs on {len(builds)} builds, every log as {reference.name}'s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
