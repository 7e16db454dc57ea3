#!/usr/bin/env python3
"""Run the one-bit upset cases of flips.tsv, and with --guards those of flips_guards.tsv, on a copy of the sources."""

import argparse
import importlib.util
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from run_upsets import judge, make_commands, numbers, source_files, write_registers

HERE = Path(__file__).resolve().parent
GUARD_TABLE = HERE / "flips_guards.tsv"
COLUMNS = ["register", "unit", "path", "width", "bits", "clock", "class", "phase", "when", "delay", "report", "bound",
           "traffic"]
UNITS = {"capture", "sample_fifo", "parser", "correlator", "phase", "obs_store", "entry0", "entry1", "slots", "regions",
         "scheduler", "demod", "columns", "decoder", "arbiter", "framer", "output_fifo", "serializer", "test"}
CLASSES = {"state", "counter", "index", "pointer", "sync", "held", "valid", "order", "other"}
CLOCKS = {"core", "smp", "out"}
TRAFFIC = {"loaded", "sparse", "held", "backlog", "config"}
MAX_JOBS = 8
MAX_BOUND = 20000
CASE_SECONDS = 300

# Bursts of a run by traffic, and the burst whose sending arms the trigger. Held and backlog runs keep up to
# eight bursts inside the core before the port moves, and two more must follow the held ones.
BURSTS = {"loaded": 8, "sparse": 8, "config": 8, "held": 12, "backlog": 12}
ARM_BURST = 3

# counts whose upset the rule lets go on from the upset value
COUNTS = {"framer.record_number": "record", "parser.drop_count": "drops", "parser.stored_drops": "stored"}


def fail(text):
    sys.exit(f"run_flips.py: {text}")


# The guards' own registers have a table of their own, whose cases must also report any action on a held burst.
def read_flips(paths):
    registers = {}
    triggers = {}
    cases = []
    coverage = {}
    for path in paths:
        read_table(path, path.resolve() == GUARD_TABLE, registers, triggers, cases, coverage)
    names = [case["name"] for case in cases]
    if len(set(names)) != len(names):
        fail("a register, phase and bit appear twice")
    for (name, phase), bits in coverage.items():
        width = registers[name][2]
        if bits != set(range(width)):
            fail(f"{name} in phase {phase} flips bits {sorted(bits)}, not all {width}")
    table = {name: (number, path, width) for name, (number, path, width, *_) in registers.items()}
    return table, triggers, cases


def read_table(path, guard, registers, triggers, cases, coverage):
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} must start with the columns {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} row {number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        name = row["register"]
        try:
            width = int(row["width"])
            bits = numbers(row["bits"])
            delay = int(row["delay"])
            bound = int(row["bound"])
        except ValueError:
            fail(f"{name}: width, bits, delay or bound is not a number")
        if row["unit"] not in UNITS or row["clock"] not in CLOCKS or row["class"] not in CLASSES:
            fail(f"{name}: unknown unit, clock or class")
        if row["traffic"] not in TRAFFIC or row["report"] not in ("must", "may"):
            fail(f"{name}: unknown traffic or report")
        if not 1 <= width <= 32 or any(bit < 0 or bit >= width for bit in bits):
            fail(f"{name}: bits {row['bits']} do not fit a width of {width}")
        if not 1 <= bound <= MAX_BOUND or delay < 0:
            fail(f"{name}: bound {bound} is outside 1 to {MAX_BOUND}, or the delay is negative")
        if not row["when"]:
            fail(f"{name}: no trigger")
        known = registers.setdefault(name, (len(registers), row["path"], width, row["unit"], row["clock"], row["class"]))
        if known[1:] != (row["path"], width, row["unit"], row["clock"], row["class"]):
            fail(f"{name} has two paths, widths, units, clocks or classes")
        trigger = triggers.setdefault(row["when"].replace("$", row["path"]), len(triggers))
        coverage.setdefault((name, row["phase"]), set()).update(bits)
        for bit in bits:
            cases.append({
                "name": f"{name}@{row['phase']}:{bit}",
                "register": known[0],
                "bit": bit,
                "unit": row["unit"],
                "clock": row["clock"],
                "class": row["class"],
                "trigger": trigger,
                "delay": delay,
                "report": row["report"],
                "bound": bound,
                "traffic": row["traffic"],
                "count": COUNTS.get(name, ""),
                "guard": guard,
            })


# The model's records of a case with one configuration packet cut after each of its writes, which the bench
# takes when an upset cuts that packet short.
def write_variants(source, case, folder):
    spec = importlib.util.spec_from_file_location("tofino_model", source / "model/tofino_model.py")
    model = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = model
    spec.loader.exec_module(model)
    words = model.read_stimulus(source / f"tests/cases/{case}.stim.hex")
    headers = [index for index, word in enumerate(words) if word >> 20 & 1 and word >> 18 & 3 == model.TYPE_CONFIG]
    folder.mkdir(parents=True, exist_ok=True)
    for packet, first in enumerate(headers):
        body = first + 1
        while body < len(words) and not words[body] >> 20 & 1:
            body += 1
        writes = min(words[first] & 0xFF, body - first - 1)
        for kept in range(writes):
            records, _ = model.run_chip(words[:first + 1 + kept] + words[first + 1 + writes:])
            model.write_records(folder / f"{case}.cut{packet}_{kept}.rec.hex", records)
    return len(headers)


def run_case(case, run_command, environment, source, period, folder, seed, variants):
    log = folder / f"{case['name']}.log"
    arguments = ["+test=upset", f"+cases={source / 'tests/cases'}", f"+period_ns={period}", f"+seed={seed}",
                 f"+upset_case={case['name']}", f"+upset_register={case['register']}", f"+upset_flip={case['bit']}",
                 f"+upset_unit={case['unit']}", f"+upset_trigger={case['trigger']}", f"+upset_delay={case['delay']}",
                 f"+upset_report={case['report']}", f"+upset_bound={case['bound']}", f"+upset_clock={case['clock']}",
                 f"+upset_arm={ARM_BURST}", f"+upset_bursts={BURSTS[case['traffic']]}"]
    if case["traffic"] in ("sparse", "held", "backlog"):
        arguments.append(f"+upset_{case['traffic']}")
    if case["traffic"] == "config":
        arguments += ["+upset_data=config", f"+upset_variants={variants}"]
    if case["count"]:
        arguments.append(f"+upset_count={case['count']}")
    if case["guard"]:
        arguments.append("+upset_guard")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            subprocess.run(f"{run_command} {' '.join(arguments)}", shell=True, env=environment, stdout=output,
                           stderr=subprocess.STDOUT, timeout=CASE_SECONDS)
        except subprocess.TimeoutExpired:
            return False, None, f"no end after {CASE_SECONDS} s", time.monotonic() - start
    passed, summary, reason = judge(log)
    return passed, summary, reason, time.monotonic() - start


def read_names(path, known):
    names = {line.split("#")[0].strip() for line in path.read_text().splitlines()} - {""}
    unknown = names - known
    if unknown:
        fail(f"{path} names no such case: {' '.join(sorted(unknown))}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="copy of the sources with rtl/, tests/cases and design.json")
    parser.add_argument("--out", type=Path, required=True, help="folder for the build and the logs")
    parser.add_argument("--cases", type=Path, default=HERE / "flips.tsv")
    parser.add_argument("--guards", action="store_true",
                        help=f"run the cases of the guards' own registers in {GUARD_TABLE.name} as well")
    parser.add_argument("--bench", type=Path, help="testbench, by default tb/tofino_tb.sv of the copy")
    parser.add_argument("--misses", type=Path, help="cases expected to fail, one a line")
    parser.add_argument("--list", type=Path, help="run only the cases named in this file, one a line")
    parser.add_argument("--only", help="run only the cases whose name matches this expression")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    source = args.source.resolve()
    out = args.out.resolve()
    bench = (args.bench or source / "tb/tofino_tb.sv").resolve()
    jobs = max(1, min(args.jobs, MAX_JOBS))
    registers, triggers, cases = read_flips([args.cases] + ([GUARD_TABLE] if args.guards else []))
    known = {case["name"] for case in cases}
    if args.list:
        chosen = read_names(args.list, known)
        cases = [case for case in cases if case["name"] in chosen]
    if args.only:
        cases = [case for case in cases if re.search(args.only, case["name"])]
    if not cases:
        fail("no case is chosen")
    misses = read_names(args.misses, known) if args.misses else set()
    build_command, run_command = make_commands()

    # one build for every case
    top, period, files = source_files(source, bench)
    out.mkdir(parents=True, exist_ok=True)
    write_registers(out / "upset_registers.svh", registers, triggers)
    environment = dict(os.environ, UPSET_DIR=str(out), UPSET_TOP=top, UPSET_FILES=" ".join(map(str, files)))
    with open(out / "build.log", "w") as log:
        built = subprocess.run(build_command, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"FAIL build, see {out / 'build.log'}")
        return 1
    print(f"flip bench built from {source} with {bench}")
    variants = out / "variants"
    if any(case["traffic"] == "config" for case in cases):
        packets = write_variants(source, "config", variants)
        print(f"model records of case config with each of its {packets} configuration packets cut short")

    folder = out / "cases"
    folder.mkdir(exist_ok=True)
    start = time.monotonic()
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, run_command, environment, source, period, folder,
                                                      args.seed, variants), cases))
    wall = time.monotonic() - start

    counts = {"pass": 0, "miss": 0, "FAIL": 0}
    with open(out / "results.tsv", "w") as table:
        table.write("case\tunit\tclass\treport\tresult\tseconds\treason\tsummary\n")
        for case, (passed, summary, reason, seconds) in zip(cases, results):
            name = case["name"]
            detail = f" [{summary}]" if summary else ""
            if name in misses and passed:
                result, line = "FAIL", f"FAIL {name}: listed as an expected miss, but passed{detail}"
            elif name in misses:
                result, line = "miss", f"miss {name}: {reason}{detail}"
            elif passed:
                result, line = "pass", f"pass {name}{detail}"
            else:
                result, line = "FAIL", f"FAIL {name}: {reason}{detail}"
            counts[result] += 1
            print(line)
            table.write(f"{name}\t{case['unit']}\t{case['class']}\t{case['report']}\t{result}\t{seconds:.1f}\t"
                        f"{reason or ''}\t{summary or ''}\n")
    print(f"flip cases: {counts['pass']} passed, {counts['miss']} expected misses, {counts['FAIL']} failed of "
          f"{len(cases)} in {wall:.0f} s with {jobs} processes, logs in {folder}")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
