#!/usr/bin/env python3
"""Run the upset cases of tests/upset/cases.tsv on a copy of the sources."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
COLUMNS = ["register", "unit", "path", "width", "legal", "idle", "values", "check", "when", "delay", "traffic"]
CHECKS = {"idle", "read_end", "record_end", "chunk_end", "oldest"}
UNITS = {"parser", "entry0", "entry1", "demod", "decoder", "framer", "slots", "regions"}
TRAFFIC = {"loaded", "sparse", "held"}
MAX_JOBS = 4
CASE_SECONDS = 300


def numbers(text):
    """Values of a list such as 3 or 12-15 or 0,2,5-7."""
    values = []
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        values.extend(range(int(first), int(last or first) + 1))
    return values


def read_cases(path):
    rows = []
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    if header != COLUMNS:
        sys.exit(f"run_upsets.py: {path} has columns {header}, expected {COLUMNS}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"run_upsets.py: {path} row {number} has {len(fields)} fields")
        rows.append(dict(zip(COLUMNS, fields)))

    registers = {}
    triggers = {}
    cases = []
    for row in rows:
        width = int(row["width"])
        legal = set(numbers(row["legal"]))
        if row["check"] not in CHECKS or row["unit"] not in UNITS or row["traffic"] not in TRAFFIC:
            sys.exit(f"run_upsets.py: {row['register']}: bad check, unit or traffic")
        if row["check"] == "idle" and (row["idle"] == "-" or int(row["idle"]) not in legal):
            sys.exit(f"run_upsets.py: {row['register']}: idle code {row['idle']} is not a legal code")
        known = registers.setdefault(row["register"], (len(registers), row["path"], width))
        if known[1:] != (row["path"], width):
            sys.exit(f"run_upsets.py: {row['register']} has two paths or widths")
        trigger = triggers.setdefault(row["when"].replace("$", row["path"]), len(triggers))
        for value in numbers(row["values"]):
            if value in legal or value >= 1 << width:
                sys.exit(f"run_upsets.py: {row['register']}: {value} is legal or wider than {width} bits")
            cases.append({
                "name": f"{row['register']}={value}",
                "register": known[0],
                "value": value,
                "idle": row["idle"],
                "check": row["check"],
                "unit": row["unit"],
                "trigger": trigger,
                "delay": int(row["delay"]),
                "traffic": row["traffic"],
            })
    names = [case["name"] for case in cases]
    if len(set(names)) != len(names):
        sys.exit("run_upsets.py: a register and value appear twice")
    return registers, triggers, cases


def write_registers(path, registers, triggers):
    lines = ["  task automatic upset_deposit(int number, logic [31:0] value);", "    case (number)"]
    for number, target, width in registers.values():
        lines.append(f"      {number}: {{{target}}} = value[{width - 1}:0];")
    lines += ["      default: error($sformatf(\"no upset register %0d\", number));", "    endcase", "  endtask", ""]
    lines += ["  function automatic logic [31:0] upset_read(int number);", "    case (number)"]
    for number, target, width in registers.values():
        lines.append(f"      {number}: return 32'({target});")
    lines += ["      default: return '1;", "    endcase", "  endfunction", ""]
    lines += ["  function automatic bit upset_when(int number);", "    case (number)"]
    for condition, number in triggers.items():
        lines.append(f"      {number}: return {condition};")
    lines += ["      default: return 1'b0;", "    endcase", "  endfunction", ""]
    path.write_text("\n".join(lines))


def make_commands():
    """The build and run commands of tools/upset.mk, as make expands them."""
    rule = "upset-commands: ; $(info $(UPSET_BENCH_BUILD))$(info $(UPSET_BENCH_RUN))@:"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(ROOT / "tools/upset.mk"), "--eval", rule,
                             "upset-commands"], capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 2 or not all(lines):
        sys.exit(f"run_upsets.py: no UPSET_BENCH_BUILD and UPSET_BENCH_RUN from tools/upset.mk: {result.stderr}")
    return lines


def source_files(source, bench):
    design = json.loads((source / "design.json").read_text())
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("run_upsets.py: PDK_ROOT is not set, so the memory models cannot be found")
    models = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [source / "tb/kit_cells.sv", models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [models / f"{macro}.v" for macro in design["macros"]]
    files += [source / "rtl" / Path(name).name for name in design["files"]]
    files.append(bench)
    for name in files:
        if not name.exists():
            sys.exit(f"run_upsets.py: {name} is missing")
    return design["bench"]["top"], design["clocks"][0]["period_ns"], files


def judge(log):
    """Pass when the run ends with BENCH PASS and printed its upset summary, as make bench judges a run."""
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    summary = next((line.split(": ", 2)[2] for line in lines if line.startswith("upset summary: ")), None)
    mismatch = next((line for line in lines if line.startswith("mismatch at") or line.startswith("test data")), None)
    if lines and lines[-1] == "BENCH PASS" and summary and not re.search(r"BENCH FAIL|%Error|Assertion failed", text):
        return True, summary, ""
    reason = mismatch or next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), None)
    return False, summary, reason or (lines[-1] if lines else "no output")


def run_case(case, run_command, environment, source, period, folder, seed, timeout):
    log = folder / f"{case['name']}.log"
    arguments = ["+test=upset", f"+cases={source / 'tests/cases'}", f"+period_ns={period}", f"+seed={seed}",
                 f"+upset_case={case['name']}", f"+upset_register={case['register']}",
                 f"+upset_value={case['value']}", f"+upset_check={case['check']}", f"+upset_unit={case['unit']}",
                 f"+upset_trigger={case['trigger']}", f"+upset_delay={case['delay']}"]
    if case["idle"] != "-":
        arguments.append(f"+upset_idle={case['idle']}")
    if case["traffic"] != "loaded":
        arguments.append(f"+upset_{case['traffic']}")
    with open(log, "w") as output:
        try:
            subprocess.run(f"{run_command} {' '.join(arguments)}", shell=True, env=environment, stdout=output,
                           stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, None, f"no end after {timeout} s"
    return judge(log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="copy of the sources with rtl/, tb/, tests/cases and design.json")
    parser.add_argument("--out", type=Path, required=True, help="folder for the build and the logs")
    parser.add_argument("--cases", type=Path, default=HERE / "cases.tsv")
    parser.add_argument("--bench", type=Path, help="testbench, by default tb/tofino_tb.sv of the copy")
    parser.add_argument("--misses", type=Path, help="cases expected to fail, one a line")
    parser.add_argument("--only", help="run only the cases whose name matches this expression")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", help="build command, by default UPSET_BENCH_BUILD of tools/upset.mk")
    parser.add_argument("--run", help="run command, by default UPSET_BENCH_RUN of tools/upset.mk")
    args = parser.parse_args()

    source = args.source.resolve()
    out = args.out.resolve()
    bench = (args.bench or source / "tb/tofino_tb.sv").resolve()
    jobs = max(1, min(args.jobs, MAX_JOBS))
    registers, triggers, cases = read_cases(args.cases)
    if args.only:
        cases = [case for case in cases if re.search(args.only, case["name"])]
        if not cases:
            sys.exit(f"run_upsets.py: no case matches {args.only}")
    misses = set()
    if args.misses:
        misses = {line.split("#")[0].strip() for line in args.misses.read_text().splitlines()} - {""}
        unknown = misses - {case["name"] for case in read_cases(args.cases)[2]}
        if unknown:
            sys.exit(f"run_upsets.py: {args.misses} names no such case: {' '.join(sorted(unknown))}")
    build_command, run_command = (args.build, args.run) if args.build and args.run else make_commands()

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
    print(f"upset bench built from {source} with {bench}")

    folder = out / "cases"
    folder.mkdir(exist_ok=True)
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, run_command, environment, source, period, folder,
                                                      args.seed, CASE_SECONDS), cases))

    counts = {"pass": 0, "miss": 0, "FAIL": 0}
    for case, (passed, summary, reason) in zip(cases, results):
        name = case["name"]
        detail = f" [{summary}]" if summary else ""
        if name in misses and passed:
            print(f"FAIL {name}: listed as an expected miss, but passed{detail}")
            counts["FAIL"] += 1
        elif name in misses:
            print(f"miss {name}: {reason}{detail}")
            counts["miss"] += 1
        elif passed:
            print(f"pass {name}{detail}")
            counts["pass"] += 1
        else:
            print(f"FAIL {name}: {reason}{detail}")
            counts["FAIL"] += 1
    failed = counts["FAIL"]
    print(f"upset cases: {counts['pass']} passed, {counts['miss']} expected misses, {failed} failed of {len(cases)}, "
          f"logs in {folder}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
