#!/usr/bin/env python3
# =============================================================================
# reg_release.py  Register acknowledge near a reset release, on a netlist
# =============================================================================
# usage: python3 scripts/reg_release.py NETLIST WORK_DIR --from N --by M [-j J]
#
# Runs tests/reg_release_tb.v under Icarus on NETLIST (zero-delay cells) for
# every trial of the table below and reads, for each access, the reg_clk edge
# that first sampled reg_req high and the edge at which reg_ack rose, both
# counted from the first edge that samples both reset inputs high (edge 1).
# It derives the least edge N from which every access is acknowledged at the
# fourth edge after its first sample, and the latest edge M at which an
# earlier access is acknowledged, and fails unless they equal the figures of
# the Yoakum-OCC Interface, section 3, given as --from and --by. Any trial
# that does not reach its end, or an access never acknowledged, fails.

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
HANDSHAKE = 4


def fail(message):
    print(f"reg_release: {message}")
    print("REG RELEASE FAIL")
    sys.exit(1)


def trials():
    table = []
    for k in range(1, 13):
        table.append(("together", 0, 0, k))
    for gap in (1, 2, 3):
        for k in range(1, 13):
            table.append(("reg_last", gap, 0, k))
    for gap in (1, 2, 3, 6):
        for k in range(-5, 13):
            if 5 + gap + k - 1 >= 5:
                table.append(("core_last", gap, 0, k))
    # Falls 3 ns apart take every phase of reg_clk in steps of 1 ns.
    for fall in range(0, 64, 3):
        for k in range(1, 11):
            table.append(("core_alone", 0, fall, k))
    return table


def build(netlist, work):
    models = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_[AIOS]*_RVT_*.v")))
    sources = [s for s in sources if re.search(r"_(AO|INVBUF|OA|SEQ|SIMPLE)_RVT_", s)]
    sources.append(os.path.join(models, "empty.v"))
    if len(sources) != 6 or not all(os.path.isfile(s) for s in sources):
        fail(f"expected 6 cell model files in {models}, found {len(sources)}")
    cell_files = []
    for source in sources:
        text = open(source).read()
        for flavour in ("R", "L", "SL"):
            copy = os.path.join(work, f"cells_{flavour}_{os.path.basename(source)}")
            with open(copy, "w") as handle:
                handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            cell_files.append(copy)
    macros = sorted(glob.glob(os.path.join(ROOT, "rtl/macros/*.sv")))
    if not macros:
        fail("no SRAM models in rtl/macros")
    image = os.path.join(work, "reg_release.vvp")
    command = ["iverilog", "-g2012", "-s", "reg_release_tb", "-o", image,
               os.path.join(ROOT, "tests/reg_release_tb.v"), *macros, *cell_files, netlist]
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"Icarus build failed, see {work}/build.log")
    return image


def run(image, work, trial):
    scenario, gap, fall, k = trial
    log = os.path.join(work, f"run_{scenario}_g{gap}_f{fall}_k{k}.log")
    command = ["vvp", "-n", image, f"+scenario={scenario}", f"+gap={gap}", f"+fall={fall}", f"+k={k}"]
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if code or "reg_release: end" not in text or "reg_release: FAIL" in text:
        return trial, None, log
    accesses = [(address, int(sampled), int(ack)) for address, sampled, ack in
                re.findall(r"reg_release: access (\w+) sampled (-?\d+) ack (-?\d+)", text)]
    return trial, accesses, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--from", dest="first", type=int, required=True)
    parser.add_argument("--by", type=int, required=True)
    parser.add_argument("-j", type=int, default=4)
    args = parser.parse_args()
    netlist = os.path.abspath(args.netlist)
    work = os.path.abspath(args.work)
    if not os.path.isfile(netlist):
        fail(f"cannot read {netlist}")
    os.makedirs(work, exist_ok=True)
    image = build(netlist, work)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.j) as pool:
        for trial, accesses, log in pool.map(lambda t: run(image, work, t), trials()):
            if accesses is None:
                fail(f"trial {trial} did not reach its end, see {log}")
            results.append((trial, accesses))

    # Accesses sampled before edge 1 (or acknowledged before it) count as early.
    measured = []
    for trial, accesses in results:
        for address, sampled, ack in accesses:
            if ack == -1000:
                continue
            measured.append((trial, address, sampled, ack))
    if not measured:
        fail("no access was acknowledged after edge 1")

    slow = [m for m in measured if m[3] - m[2] != HANDSHAKE]
    first = max([m[2] for m in slow], default=0) + 1
    late = [m for m in measured if m[2] < first]
    latest = max([m[3] for m in late], default=0)

    print(f"reg_release: {len(results)} trials, {len(measured)} accesses acknowledged after edge 1")
    print("reg_release: scenario     gap  fall    k   first sample   reg_ack   edges")
    for trial, address, sampled, ack in sorted(slow, key=lambda m: (m[0], m[2])):
        scenario, gap, fall, k = trial
        shown = "before 1" if sampled == -1000 else str(sampled)
        print(f"reg_release: {scenario:<11} {gap:>4} {fall:>5} {k:>4}   {shown:>12}   {ack:>7}   "
              f"{'' if sampled == -1000 else ack - sampled:>5}")
    print(f"reg_release: every access first sampled at edge {first} or later is acknowledged "
          f"at the fourth edge after it")
    print(f"reg_release: an earlier access is acknowledged by edge {latest}")

    if first != args.first or latest != args.by:
        fail(f"the interface states edge {args.first} and edge {args.by}, the netlist gives "
             f"{first} and {latest}")
    print("REG RELEASE PASS")


if __name__ == "__main__":
    main()
