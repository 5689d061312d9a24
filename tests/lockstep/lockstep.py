#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
from old_rtl import GitError, write_copy


class SetupError(Exception):
    pass


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def tail(path, count=20):
    with open(path) as log:
        return "".join(log.readlines()[-count:])


def patched_copy(source, script, work):
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, os.path.basename(source))
    shutil.copyfile(source, copy)
    if run(["sed", "-i", "-f", script, copy], os.path.join(work, "patch.log"), 60) != 0:
        raise SetupError(f"sed -f {script} failed on {source}")
    with open(source) as original, open(copy) as changed:
        if original.read() == changed.read():
            raise SetupError(f"{script} changes nothing in {source}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="7350c4e", help="commit whose RTL the checkout's RTL must match")
    parser.add_argument("--base-patch", help="unified diff applied to the base commit's RTL")
    parser.add_argument("--cycles", type=int, default=300000)
    parser.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3, 4, 5, 6])
    parser.add_argument("--random-start-seeds", type=int, nargs="*", default=[7, 8],
                        help="runs in which every register and macro bit of both copies starts random")
    parser.add_argument("--work", default="build/lockstep/run")
    parser.add_argument("--patch", nargs=2, metavar=("RTL_FILE", "SED_SCRIPT"),
                        help="compare a copy of the RTL with one file edited by a sed script")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    if options.patch:
        options.patch = [os.path.relpath(os.path.abspath(path), ROOT) for path in options.patch]
    if options.base_patch:
        options.base_patch = os.path.relpath(os.path.abspath(options.base_patch), ROOT)
    os.chdir(ROOT)
    work = os.path.abspath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    started = time.time()

    # the two copies
    with open("design.json") as design:
        changed_files = json.load(design)["files"]
    try:
        base_files, modules = write_copy(options.base, "old_", os.path.join(work, "base"), options.base_patch)
        if options.patch:
            rtl_file, script = options.patch
            if rtl_file not in changed_files:
                raise SetupError(f"{rtl_file} is not a source of design.json")
            copy = patched_copy(rtl_file, script, os.path.join(work, "patched"))
            changed_files = [copy if name == rtl_file else name for name in changed_files]
            print(f"lockstep: {rtl_file} edited by {script} into {copy}")
    except (GitError, SetupError) as error:
        print(f"lockstep: {error}")
        print("LOCKSTEP FAIL")
        return 1
    if options.base_patch:
        print(f"lockstep: {options.base} with {options.base_patch}")
    print(f"lockstep: {len(base_files)} files and {len(modules)} modules of {options.base} against "
          f"{len(changed_files)} files of design.json")

    # build
    binary = os.path.join(work, "obj", "Vlockstep_tb")
    build_log = os.path.join(work, "verilate.log")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-ZERODLY", "--timescale", "1ns/1fs",
               "--x-assign", "0", "--x-initial", "unique", "-O3", "--top-module", "lockstep_tb",
               "-Mdir", os.path.join(work, "obj"), "tests/lockstep/lockstep_tb.sv",
               "tests/lockstep/clock_gate_model.sv", "tb/fakeram_256x128.sv", *base_files, *changed_files]
    if run(command, build_log, options.timeout) != 0 or not os.path.exists(binary):
        print(tail(build_log), end="")
        print(f"lockstep: build failed, log in {build_log}")
        print("LOCKSTEP FAIL")
        return 1
    print(f"lockstep: built in {time.time() - started:.0f} s")

    # runs
    runs = [(f"seed {seed}", seed, []) for seed in options.seeds]
    runs += [(f"seed {seed}, random start", seed, ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
             for seed in options.random_start_seeds]
    failed = 0
    cycles = 0
    mismatches = 0
    for name, seed, extra in runs:
        log_path = os.path.join(work, f"seed_{seed}.log")
        code = run([binary, f"+cycles={options.cycles}", f"+seed={seed}", *extra], log_path, options.timeout)
        with open(log_path) as log:
            report = log.read()
        for line in report.splitlines():
            if line.startswith("lockstep:"):
                print(f"{name}: {line}")
        found = re.search(r"^lockstep: (\d+) clk_core edges", report, re.M)
        counted = re.search(r"^lockstep: (\d+) mismatching edges", report, re.M)
        if code is None:
            print(f"{name}: timed out after {options.timeout} s")
        if code != 0 or not found or not counted or "LOCKSTEP PASS" not in report:
            failed += 1
            print(f"{name}: FAIL, log in {log_path}")
        if found:
            cycles += int(found.group(1))
        if counted:
            mismatches += int(counted.group(1))

    print(f"lockstep: {len(runs)} runs, {cycles} clk_core cycles, {mismatches} mismatching edges, {failed} runs "
          f"failed, {time.time() - started:.0f} s")
    if failed or not runs:
        print("LOCKSTEP FAIL")
        return 1
    print("LOCKSTEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
