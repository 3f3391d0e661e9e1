#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "held_gates")

TESTS = ["slot_alloc", "group_select", "drain_crc", "framer", "reg_port", "lane_fifo", "bank_writes"]

# HOLDS AFTER RESET
# Each time lies where every one of these gates has opened since the last reset, and traffic for it still
# follows. In slot allocation it is half way through the hits of the case that overflows every bucket
# (27.1 to 33 us), in the bench between the first two bursts of the workload.
AFTER_RESET = {
    "slot_alloc": (r"\.g_bucket\[\d+\]\.u_gate$", 30000),
    "bank_writes": (r"\.u_gate_queue$", 8000),
}

# The held runs of the bench take the workload alone, which has traffic on every lane, group and bank.
SETTINGS = {
    "bank_writes": {"RUNS": "workload:1"},
}

FAILING = re.compile(r"FAIL|ERROR|Error|Assertion|watchdog|timed out|did not")
SUMMARY = re.compile(r"^\d+ passed, \d+ failed|^(pass|FAIL)  |did not finish cleanly|^seed \d+|^HOLD ")
HOLD = re.compile(r"^HOLD (\S+) from (\d+) ns, (\d+) gated edges since reset")


def read_gates():
    rows = []
    with open(os.path.join(HERE, "gates.tsv")) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("test\t"):
                continue
            test, bench, gate, clock, design = line.rstrip("\n").split("\t")
            if clock == "core":
                rows.append((test, bench, gate, design))
    return rows


def plan(rows):
    # a design gate whose unit has a unit test of its own is held there, the rest in the bench
    in_units = {design for test, bench, gate, design in rows if design and test != "bank_writes"}
    jobs = []
    for test in TESTS:
        chosen = [(gate, design) for row_test, bench, gate, design in rows
                  if row_test == test and not (test == "bank_writes" and design in in_units)]
        jobs += [(test, gate, design, 0) for gate, design in chosen]
        if test in AFTER_RESET:
            pattern, from_ns = AFTER_RESET[test]
            jobs += [(test, gate, design, from_ns) for gate, design in chosen if re.search(pattern, gate)]
    design_all = {design for test, bench, gate, design in rows if test == "bank_writes"}
    return jobs, design_all


def environment(test, folder, extra):
    env = dict(os.environ)
    for name in ("HOLD_GATE", "HOLD_FROM", "HELD_GATES", "HELD_REUSE", "SCAN_ENABLE", "RTL_DIR"):
        env.pop(name, None)
    env.update(SETTINGS.get(test, {}))
    env.update({"BUILD_DIR": folder, "HELD_OBJ": os.path.join(ROOT, "build", "held_gates", test, "obj")})
    env.update(extra)
    return env


def first_failing_line(text, folder):
    for line in text.splitlines():
        if FAILING.search(line) and not SUMMARY.search(line):
            return " ".join(line.split())
    for log in sorted(glob.glob(os.path.join(folder, "*.log"))):
        with open(log, errors="replace") as handle:
            for line in handle:
                if FAILING.search(line) and not SUMMARY.search(line):
                    return " ".join(line.split())
    return ""


def run_test(test, folder, extra, timeout):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    script = os.path.join(ROOT, "tests", test, "run.sh")
    try:
        result = subprocess.run(["bash", script], env=environment(test, folder, extra), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace", timeout=timeout)
        return result.returncode, result.stdout
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        return 124, output + "\ntimed out after %d s\n" % timeout


def held_run(job, index, timeout):
    test, gate, design, from_ns = job
    folder = os.path.join(ROOT, "build", "held_gates", test, "run%d" % index)
    extra = {"HOLD_GATE": gate, "HELD_REUSE": "1"}
    if from_ns:
        extra["HOLD_FROM"] = str(from_ns)
    started = time.time()
    status, text = run_test(test, folder, extra, timeout)
    edges = []
    for log in glob.glob(os.path.join(folder, "*.log")):
        with open(log, errors="replace") as handle:
            for line in handle:
                match = HOLD.match(line)
                if match and match.group(1) == gate:
                    edges.append(int(match.group(3)))
    line = first_failing_line(text, folder)
    if not edges:
        result = "NOT HELD"
    elif status == 0:
        result = "PASSES"
    elif from_ns and min(edges) == 0:
        result = "NOT OPENED"
    elif not line:
        result = "NO CHECK"
    else:
        result = "fails"
    return result, line, min(edges) if edges else 0, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--tests", default=",".join(TESTS), help="comma-separated tests to run")
    arguments = parser.parse_args()
    chosen = arguments.tests.split(",")
    started = time.time()
    out = os.path.join(ROOT, "build", "held_gates")
    os.makedirs(out, exist_ok=True)

    rows = read_gates()
    jobs, design_all = plan(rows)
    jobs = [job for job in jobs if job[0] in chosen]
    design_held = {job[2] for job in jobs if job[2] and job[3] == 0}

    # NO GATE HELD
    # The same build as the held runs, so each test is compiled once here.
    baseline = {}
    for test in TESTS:
        if test not in chosen:
            continue
        folder = os.path.join(out, test, "none")
        status, text = run_test(test, folder, {"HELD_GATES": "1"}, arguments.timeout)
        summary = [line for line in text.splitlines() if re.match(r"^\d+ passed, \d+ failed", line)]
        baseline[test] = status
        print("%-58s %-12s %9s  %-10s %s" % ("no gate held", test, "", "passes" if status == 0 else "FAILS",
                                             summary[-1] if summary else first_failing_line(text, folder)),
              flush=True)

    # HELD GATES
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = []
        for index, job in enumerate(jobs):
            if baseline.get(job[0]) != 0:
                futures.append(None)
                continue
            futures.append(pool.submit(held_run, job, index, arguments.timeout))
        for job, future in zip(jobs, futures):
            test, gate, design, from_ns = job
            if future is None:
                outcome = ("NOT RUN", "the run with no gate held failed", 0, 0.0)
            else:
                outcome = future.result()
            results.append((job, outcome))
            result, line, edges, seconds = outcome
            where = "%d ns" % from_ns
            print("%-58s %-12s %9s  %-10s %s" % (gate, test, where, result, line[:160]), flush=True)

    with open(os.path.join(out, "results.tsv"), "w") as handle:
        handle.write("gate\ttest\tfrom ns\tresult\tgated edges before the hold\tseconds\tfirst failing line\n")
        for (test, gate, design, from_ns), (result, line, edges, seconds) in results:
            handle.write("%s\t%s\t%d\t%s\t%d\t%.1f\t%s\n" % (gate, test, from_ns, result, edges, seconds, line))

    # SUMMARY
    def count(selection):
        runs = [outcome[0] for job, outcome in results if selection(job)]
        return len(runs), runs.count("fails")

    zero = count(lambda job: job[3] == 0)
    after = count(lambda job: job[3] > 0)
    design_failed = {job[2] for job, outcome in results if job[2] and job[3] == 0 and outcome[0] == "fails"}
    baseline_failed = [test for test, status in baseline.items() if status != 0]
    edges = [outcome[2] for job, outcome in results if job[3] > 0 and outcome[0] == "fails"]
    print("from time 0: %d held runs, %d fail; from after reset: %d held runs, %d fail" % (zero + after))
    if edges:
        print("gated edges since the last reset before a hold after reset: %d to %d" % (min(edges), max(edges)))
    print("core clock gates of solapur_eoc held from time 0: %d of %d, %d failing"
          % (len(design_held), len(design_all), len(design_failed)))
    print("no gate held: %d of %d tests pass; %.0f s"
          % (len(baseline) - len(baseline_failed), len(baseline), time.time() - started))
    complete = set(chosen) != set(TESTS) or design_failed == design_all
    if zero[0] != zero[1] or after[0] != after[1] or baseline_failed or not complete:
        sys.exit(1)


if __name__ == "__main__":
    main()
