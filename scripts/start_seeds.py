#!/usr/bin/env python3
# =============================================================================
# start_seeds.py  Start states of the register side for bench seeds
# =============================================================================
# usage: python3 scripts/start_seeds.py WORK_DIR SEED [SEED ...]
#        python3 scripts/start_seeds.py WORK_DIR --range FIRST LAST [-j J]
#
# Builds the bench with tests/start_probe.sv bound in, with the Verilator
# options of sign-off's bench build, and runs it with +probe,
# +verilator+rand+reset+2 and each seed. It prints the start state of the
# register side (state, request, write, address, write data, reset register),
# of the three reset synchronizers and of the core's acknowledge. With
# --range it prints only the seeds that start the register side out of reset
# (both stages of its synchronizer released and its reset register low)
# holding a write request to CONTROL, BASE_LEVEL or a counter. The seeds of
# the +test=start runs in design.json were chosen with it; Verilator derives
# each start value from the seed and the register's name, so recheck them
# when those names change.

import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STATES = ["IDLE", "ISSUE", "WAIT", "DONE"]
WRITABLE = {0x00, 0x08, 0x0C, 0x10, 0x14}


def build(work):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(ROOT, f) for f in design["files"]]
    bench = [os.path.join(ROOT, f) for f in design["bench"]["files"]]
    macros = [os.path.join(ROOT, "rtl/macros", f) for f in sorted(os.listdir(os.path.join(ROOT, "rtl/macros")))]
    obj = os.path.join(work, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "occ_tb",
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               f"-I{ROOT}/tb", f"-I{ROOT}/rtl", *macros, *sources, *bench,
               os.path.join(ROOT, "tests/start_probe.sv")]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode:
            sys.exit(f"start_seeds: Verilator failed, see {work}/build.log")
        if subprocess.run(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1",
                           "OPT_GLOBAL=-O1"], stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"start_seeds: compile failed, see {work}/build.log")
    return os.path.join(obj, "bench")


def probe(binary, seed):
    result = subprocess.run([binary, "+probe", "+test=start", "+verilator+rand+reset+2",
                             f"+verilator+seed+{seed}"], capture_output=True, text=True, cwd=ROOT)
    match = re.search(r"PROBE (.*)", result.stdout)
    if not match:
        sys.exit(f"start_seeds: no probe line for seed {seed}")
    fields = dict(item.split("=") for item in match.group(1).split())
    return seed, fields


def shown(seed, fields):
    return (f"seed {seed}: {STATES[int(fields['state'])]}, request {fields['req']}, write {fields['we']}, "
            f"address {fields['addr']}, data {fields['wd']}, reset {fields['reset']}, "
            f"register-port reset sync {fields['rr1']}{fields['rr2']}, core reset on reg_clk "
            f"{fields['cr1']}{fields['cr2']}, core reset sync {fields['cs1']}{fields['cs2']}, "
            f"core reset register {fields['creset']}, acknowledge {fields['ack']}")


def main():
    args = sys.argv[1:]
    if len(args) < 2:
        sys.exit(__doc__ if __doc__ else "usage: start_seeds.py WORK_DIR SEED ...")
    work = os.path.abspath(args.pop(0))
    os.makedirs(work, exist_ok=True)
    jobs = 4
    if "-j" in args:
        index = args.index("-j")
        jobs = int(args[index + 1])
        del args[index:index + 2]
    scan = args[0] == "--range"
    seeds = range(int(args[1]), int(args[2]) + 1) if scan else [int(a) for a in args]
    binary = build(work)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for seed, fields in pool.map(lambda s: probe(binary, s), seeds):
            holding = (fields["rr1"] == "1" and fields["rr2"] == "1" and fields["reset"] == "0"
                       and fields["req"] == "1" and fields["we"] == "1"
                       and int(fields["addr"], 16) in WRITABLE)
            if not scan or holding:
                print(shown(seed, fields))


if __name__ == "__main__":
    main()
