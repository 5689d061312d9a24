#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, CheckError, Netlist, netlist_file, run, write_cell_models, write_stubs


def patched_copy(source, script, work):
    copy = os.path.join(work, os.path.basename(source))
    shutil.copyfile(source, copy)
    run(["sed", "-i", "-f", script, copy], os.path.join(work, "patch.log"), f"sed -f {script}")
    with open(source) as original, open(copy) as changed:
        if original.read() == changed.read():
            raise CheckError(f"{script} changes nothing in {source}")
    return copy


# the RTL's struct assignment patterns are beyond Icarus, so the slang frontend of Yosys elaborates it first.
# Only proc follows, which turns each if into a multiplexer. An unknown select then reaches the output, where
# Icarus would have taken the else branch.
def elaborate(rtl_files, models, work):
    elaborated = os.path.join(work, "rtl.v")
    commands = [f"read_verilog -lib {' '.join(models)} tb/fakeram_256x128.sv",
                f"read_slang --top sf_slice {' '.join(rtl_files)}",
                "hierarchy -top sf_slice",
                "proc",
                f"write_verilog -noattr {elaborated}"]
    run(["yosys", "-m", "slang", "-q", "-p", "; ".join(commands)], os.path.join(work, "elaborate.log"),
        "RTL elaboration")
    return elaborated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist, or a database to write it from, in place of the RTL")
    parser.add_argument("--work")
    parser.add_argument("--patch", nargs=2, metavar=("RTL_FILE", "SED_SCRIPT"),
                        help="simulate the RTL with a copy of one file edited by a sed script")
    options = parser.parse_args()
    on_rtl = options.netlist is None
    work = os.path.abspath(options.work or ("build/checks/reset_xcheck/" + ("rtl" if on_rtl else "netlist")))
    if options.netlist:
        options.netlist = os.path.abspath(options.netlist)
    if options.patch:
        options.patch = [os.path.relpath(os.path.abspath(path), ROOT) for path in options.patch]
    os.chdir(ROOT)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    with open("design.json") as design:
        described = json.load(design)
    rtl_files = described["files"]
    core_period = next(clock["period_ns"] for clock in described["clocks"] if clock["port"] == "clk_core")
    models, modelled = write_cell_models(work)
    if on_rtl:
        if options.patch:
            rtl_file, script = options.patch
            if rtl_file not in rtl_files:
                raise CheckError(f"{rtl_file} is not a source of design.json")
            copy = patched_copy(rtl_file, script, work)
            rtl_files = [copy if name == rtl_file else name for name in rtl_files]
            print(f"reset_xcheck: {rtl_file} edited by {script} into {copy}")
        sources = [models[1], elaborate(rtl_files, models, work)]
        print(f"reset_xcheck: RTL of design.json, {len(rtl_files)} files")
    else:
        if options.patch:
            raise CheckError("--patch applies to the RTL only")
        netlist_path = netlist_file(options.netlist, work)
        netlist = Netlist(netlist_path)
        sources = [*models, write_stubs(netlist, modelled, work), netlist_path]
        print(f"reset_xcheck: netlist {netlist_path}, {len(netlist.instances)} instances")

    image = os.path.join(work, "reset_xcheck_tb.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "reset_xcheck_tb", "tb/reset_xcheck_tb.sv",
         "tb/fakeram_256x128.sv", *sources], os.path.join(work, "build.log"), "iverilog build")
    log_path = os.path.join(work, "simulation.log")
    run(["vvp", "-n", image, f"+period_ns={core_period}"], log_path, "four-state simulation")
    with open(log_path) as log:
        report = log.read()

    for line in report.splitlines():
        if line.startswith("reset_xcheck:"):
            print(line)
    print(f"reset_xcheck: {time.time() - started:.0f} s")
    outputs = "hn_req_ready|hn_rsp_valid|prb_tx_valid|prb_rx_credit|cfg_ack"
    checked = re.findall(rf"^reset_xcheck: ({outputs}) .*(PASS|FAIL)$", report, re.M)
    if len({name for name, _ in checked}) != 5:
        raise CheckError(f"the simulation did not report every control output, log in {log_path}")
    if "RESET XCHECK PASS" not in report or "FAIL" in report:
        print("RESET XCHECK FAIL")
        return 1
    print("RESET XCHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"RESET XCHECK FAIL: {error}")
        sys.exit(1)
