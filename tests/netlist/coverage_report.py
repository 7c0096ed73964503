#!/usr/bin/env python3
# ==============================================================================
# coverage_report.py
# RTL line coverage of the short top-level cases
# ==============================================================================

import argparse
import importlib.util
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def ci_runs(commit, build):
    """The case list of the commit's top-level tests, so both stay the same."""
    source = subprocess.run(["git", "show", f"{commit}:tests/test_top.py"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout
    path = os.path.join(build, f"test_top_{commit[:12]}.py")
    with open(path, "w") as handle:
        handle.write(source)
    spec = importlib.util.spec_from_file_location("test_top", path)
    test_top = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(test_top)

    runs = [(f"{case}-{variant}", [case, "--variant", variant]) for case, variant in test_top.CASES]
    for domain, stop_us in test_top.RESETS:
        label = f"reset_{domain}" + ("_adc_loss" if stop_us else "")
        arguments = [test_top.RESET_BASE, "--variant", "A", "--soft-reset", domain]
        if stop_us:
            arguments += ["--adc-stop-us", str(stop_us)]
        runs.append((label, arguments))
    return runs


# ---- Runs --------------------------------------------------------------------

def run_one(label, arguments, build, commit, timeout):
    """One case with line coverage, in a case folder of its own."""
    cases_out = os.path.join(build, "cases", label)
    command = [sys.executable, os.path.join(ROOT, "tests", "run_case.py")] + arguments + [
        "--coverage", "--commit", commit, "--build", build, "--cases-out", cases_out,
        "--timeout", str(timeout)]
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    summary = lines[-1] if lines else f"no output, exit {result.returncode}"
    run_dir = next((line.split("outputs in ")[-1].strip() for line in lines if "outputs in " in line), None)
    data = os.path.join(run_dir, "coverage.dat") if run_dir else None
    with open(os.path.join(build, f"{label}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return label, result.returncode == 0, summary, data, time.time() - start


def run_cases(build, commit, jobs, timeout):
    runs = ci_runs(commit, build)

    # The first run of each variant builds its simulator, and the others reuse it
    first = {}
    for label, arguments in runs:
        first.setdefault(arguments[arguments.index("--variant") + 1], (label, arguments))
    results = [run_one(label, arguments, build, commit, timeout) for label, arguments in first.values()]
    rest = [run for run in runs if run not in first.values()]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results += list(pool.map(lambda run: run_one(run[0], run[1], build, commit, timeout), rest))
    return results


# ---- Merge and per-file figures ----------------------------------------------

def merge(data_files, info):
    result = subprocess.run(["verilator_coverage", "--write-info", info] + data_files,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(info):
        sys.exit(f"coverage_report: verilator_coverage failed: {result.stderr.strip()}")


def read_info(info, rtl_marker):
    """Per source file: {line: count} for every line that has a coverage point."""
    files = {}
    current = None
    with open(info) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(line[3:], {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2:
                    sys.exit(f"coverage_report: {info}:{number}: unparsed line {line!r}")
                source_line, count = int(fields[0]), int(fields[1])
                current[source_line] = max(current.get(source_line, 0), count)
            elif line == "end_of_record":
                current = None
            elif line and not line.startswith(("TN:", "FN", "LF:", "LH:", "BR", "BRDA:")):
                sys.exit(f"coverage_report: {info}:{number}: unparsed line {line!r}")
    return {path: lines for path, lines in files.items() if rtl_marker in path and lines}


def line_ranges(numbers):
    ranges = []
    for number in sorted(numbers):
        if ranges and number == ranges[-1][1] + 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in ranges)


# ---- Main --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="RTL line coverage of the CI's top-level cases")
    parser.add_argument("data", nargs="*", help="coverage.dat files; without them the CI cases are run")
    parser.add_argument("--threshold", type=float, default=90.0, help="total line coverage in percent")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "netlist", "coverage"))
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=900.0, help="simulation limit per case in seconds")
    parser.add_argument("--worst", type=int, default=8, help="files listed with their missed lines")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    failures = []
    notes = []
    data = [os.path.abspath(d) for d in args.data]

    # ---- Runs
    if not data:
        # One commit for every run, even if the branch moves meanwhile
        resolved = subprocess.run(["git", "rev-parse", args.commit], cwd=ROOT, capture_output=True, text=True)
        if resolved.returncode != 0:
            sys.exit(f"coverage_report: unknown revision {args.commit}")
        commit = resolved.stdout.strip()
        print(f"commit {commit[:12]}")
        start = time.time()
        results = run_cases(build, commit, args.jobs, args.timeout)
        print(f"{'Run':34s} {'Checks':28s} {'Time':>6s}")
        for label, ok, summary, path, seconds in results:
            print(f"{label:34s} {summary:28s} {seconds:5.0f}s")
            if path is None or not os.path.isfile(path):
                failures.append(f"{label}: no coverage.dat")
            else:
                data.append(path)
            if not ok:
                notes.append(f"{label}: the checker failed ({summary}), the coverage of the run still counts")
        print(f"{len(results)} runs in {time.time() - start:.0f} s\n")
    missing = [d for d in data if not os.path.isfile(d)]
    if missing or not data:
        sys.exit(f"coverage_report: missing coverage data {missing or '(none given)'}")

    info = os.path.join(build, "merged.info")
    merge(data, info)
    files = read_info(info, os.sep + "rtl" + os.sep)
    if not files:
        sys.exit("coverage_report: no RTL file in the coverage data")

    # ---- Per file
    prefix = os.path.commonpath(list(files))
    rows = []
    for path, lines in files.items():
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((os.path.relpath(path, os.path.dirname(prefix)), hit, len(lines),
                     [n for n, count in lines.items() if count == 0], path))
    rows.sort()
    width = max(len(r[0]) for r in rows)
    print(f"{'File':{width}s} {'Lines':>6s} {'Hit':>6s} {'Cover':>7s}")
    for name, hit, total, _, _ in rows:
        print(f"{name:{width}s} {total:6d} {hit:6d} {100.0 * hit / total:6.1f}%")
    total_lines = sum(r[2] for r in rows)
    total_hit = sum(r[1] for r in rows)
    percent = 100.0 * total_hit / total_lines
    print(f"{'Total':{width}s} {total_lines:6d} {total_hit:6d} {percent:6.1f}%\n")

    # ---- Least covered
    print("Least covered files and their missed lines:")
    for name, hit, total, missed, path in sorted(rows, key=lambda r: r[1] / r[2])[:args.worst]:
        print(f"  {name}: {100.0 * hit / total:.1f}%, missed {line_ranges(missed)}")
        with open(path) as handle:
            source = handle.read().splitlines()
        for number in sorted(missed)[:6]:
            print(f"    {number:5d}  {source[number - 1].strip()[:90]}")

    ok = percent >= args.threshold
    print(f"\nline coverage {percent:.1f}% against {args.threshold:.1f}%: {'PASS' if ok else 'FAIL'}")
    for note in notes:
        print(f"NOTE     {note}")
    for failure in failures:
        print(f"FAIL     {failure}")
    return 0 if ok and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
