import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

BENCH_MODULE = "tsu_tb"
SIMULATOR = "chain_sim"
CHAIN_COUNT = re.compile(r"^tsu_tb: chain checks on (\d+) cycles")
CHAIN_OFF = re.compile(r"^tsu_tb: chain checks off")
BENCH_PASS = "BENCH PASS"
BENCH_FAIL = re.compile(r"^BENCH FAIL ")
TOOL_ERROR = re.compile(r"^%Error")


class CheckFailure(Exception):
    pass


def launch(command, log, timeout):
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                return process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, 9)
                process.wait()
                return None
    except FileNotFoundError:
        raise CheckFailure(f"tool not found: {command[0]}")


def log_name(index, plusargs):
    name = re.sub(r"[^A-Za-z0-9=.-]+", "_", plusargs.replace("+", " ").strip())
    return f"{index:02d}_{name}.log"


# VERDICT OF ONE RUN
# A run passes only with the chain count line and the pass line, so a build
# without the tap, or a run stopped early, never passes.
def verdict(log, returncode, timeout):
    problems = []
    count = None
    passed = False
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = CHAIN_COUNT.match(line)
            if match:
                count = int(match.group(1))
            elif CHAIN_OFF.match(line):
                problems.append("chain checks off, the tap is not in the build")
            elif BENCH_FAIL.match(line) or TOOL_ERROR.match(line):
                problems.append(line)
            elif line == BENCH_PASS:
                passed = True
    if returncode is None:
        problems.append(f"timed out after {timeout} s")
    elif returncode != 0:
        problems.append(f"simulator exited with {returncode}")
    if count is None:
        problems.append("no chain count line")
    elif count == 0:
        problems.append("chain checks ran on 0 cycles")
    if not passed:
        problems.append("no BENCH PASS line")
    return count, problems


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--design", default="designs/tsu.json", help="design file with the RTL and the bench")
    arguments.add_argument("--source-root", default=".", help="folder that the design's RTL paths are read from")
    arguments.add_argument("--tap", default="tb/tsu_chain_tap.sv", help="chain tap bound into every partition")
    arguments.add_argument("--models", action="append", default=[], help="models of kit cells and macros")
    arguments.add_argument("--plusargs", action="append", default=[],
                           help="a run to make instead of the design file's list, repeatable")
    arguments.add_argument("--threads", type=int, default=2, help="Verilator jobs (-j)")
    arguments.add_argument("--build-timeout", type=int, default=3600)
    arguments.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    arguments.add_argument("--out", default="build/chain_run", help="build folder")
    options = arguments.parse_args()

    os.makedirs(options.out, exist_ok=True)
    report = []
    failures = []
    results = []
    started = time.time()

    def say(line):
        print(line, flush=True)
        report.append(line)

    try:
        if shutil.which("verilator") is None:
            raise CheckFailure("tool not found: verilator")
        version = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, text=True, timeout=60).stdout.strip()
        say(f"simulator {version}")
        with open(options.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        timescale = bench.get("timescale", "1ns/1ps")
        runs = options.plusargs or list(bench["plusargs"])
        if not runs:
            raise CheckFailure(f"no runs in {options.design}")

        # SOURCES
        sources = [os.path.join(options.source_root, path) for path in design["files"]]
        bench_files = list(bench["files"]) + [options.tap]
        for path in options.models + sources + bench_files:
            if not os.path.isfile(path):
                raise CheckFailure(f"missing file {path}")
        say(f"RTL from {options.source_root}, chain tap {options.tap}")

        # BUILD
        objects = os.path.join(options.out, "obj")
        simulator = os.path.join(objects, SIMULATOR)
        if os.path.exists(simulator):
            os.remove(simulator)
        command = ["verilator", "--binary", "--timing", "--top-module", BENCH_MODULE, "-j", str(options.threads),
                   "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", objects, "-o", SIMULATOR]
        folders = [os.path.join(options.source_root, path) for path in design.get("inc", [])]
        folders += bench.get("inc", []) + [os.path.dirname(path) or "." for path in bench["files"]]
        for folder in dict.fromkeys(folders):
            command.append(f"-I{folder}")
        command += options.models + sources + bench_files
        with open(os.path.join(options.out, "build.cmd"), "w") as handle:
            handle.write(" ".join(command) + "\n")
        step = time.time()
        log = os.path.join(options.out, "build.log")
        returncode = launch(command, log, options.build_timeout)
        if returncode is None:
            raise CheckFailure(f"verilator timed out after {options.build_timeout} s, see {log}")
        if returncode != 0:
            raise CheckFailure(f"verilator exited with {returncode}, see {log}")
        if not os.path.isfile(simulator):
            raise CheckFailure(f"verilator wrote no {simulator}, see {log}")
        say(f"build {time.time() - step:.0f} s, {options.threads} jobs")

        # RUNS
        logs = os.path.join(options.out, "runs")
        shutil.rmtree(logs, ignore_errors=True)
        os.makedirs(logs)
        for index, plusargs in enumerate(runs, 1):
            log = os.path.join(logs, log_name(index, plusargs))
            step = time.time()
            returncode = launch([simulator] + plusargs.split(), log, options.timeout)
            seconds = time.time() - step
            count, problems = verdict(log, returncode, options.timeout)
            results.append(not problems)
            if problems:
                say(f"FAIL {plusargs}: {'; '.join(problems)} ({seconds:.1f} s, {log})")
                failures.append(f"{plusargs}: {problems[0]}")
            else:
                say(f"PASS {plusargs}: chain checks on {count} cycles ({seconds:.1f} s)")
    except (CheckFailure, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        failures.append(f"cannot run: {error}")
        say(f"FAIL cannot run: {error}")

    # SUMMARY
    passed = sum(results)
    say(f"run time {time.time() - started:.0f} s")
    say(f"{passed} of {len(results)} runs pass")
    say("CHAIN RUN FAIL" if failures else "CHAIN RUN PASS")
    with open(os.path.join(options.out, "chain_run.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
