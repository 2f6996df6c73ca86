"""Runs a netlist testbench of tb/netlist/ in poppy with the kit's cell models.

usage: python3 tools/netlist_sim.py scan NETLIST WORK_FOLDER SCAN_CHAINS
       python3 tools/netlist_sim.py xprop NETLIST WORK_FOLDER
       python3 tools/netlist_sim.py svf NETLIST WORK_FOLDER SVF_FILE [+PLUSARG ...]
"""
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
# The package that the SRAM models read comes before them.
MACRO_MODELS = ["tb/macros/sram_test_pkg.sv", "tb/macros/fakeram7_256x256.sv",
                "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv"]
BENCHES = {"scan": "scan_shift_tb", "xprop": "xprop_tb", "svf": "svf_tb"}
THRESHOLDS = ["R", "L", "SL"]
SEED = 1


def cell_models(folder):
    # The kit models only the RVT cells, so LVT and SLVT copies are made by
    # name, with the shared primitives kept in the RVT copy alone. Flip-flop and
    # latch outputs get 10 ps so that a zero-delay clock tree with buffers of
    # unlike depth does not race the data of the next stage.
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in MODEL_FILES:
        text = open(os.path.join(MODEL_DIR, name)).read()
        if name.startswith("asap7sc7p5t_SEQ"):
            text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #(0.01) (\2,", text, flags=re.M)
        cells_only = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        for threshold in THRESHOLDS:
            body = text if threshold == "R" else cells_only.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ")
            path = os.path.join(folder, name.replace("_RVT_", f"_{threshold}VT_"))
            open(path, "w").write(body)
            paths.append(path)
    return paths


def chain_header(chains_file, target):
    # Each scan flop inverts (QN only) and a lockup latch adds no cycle, so a
    # chain is given by its flop count alone.
    flops, lockups = {}, {}
    for line in open(chains_file):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        chain = int(fields[0])
        counts = flops if fields[2] == "flop" else lockups
        counts[chain] = counts.get(chain, 0) + 1
    chains = sorted(flops)
    lengths = ", ".join(str(flops[chain]) for chain in chains)
    with open(target, "w") as stream:
        stream.write(f"localparam int CHAINS = {len(chains)};\n")
        stream.write(f"localparam int CHAIN_FLOPS [CHAINS] = '{{{lengths}}};\n")
    print(f"{len(chains)} chains of {min(flops.values())} to {max(flops.values())} flops, "
          f"{sum(lockups.values())} lockup latches")


def main():
    kind, netlist, work = sys.argv[1], os.path.abspath(sys.argv[2]), os.path.abspath(sys.argv[3])
    bench = BENCHES[kind]
    os.makedirs(work, exist_ok=True)
    files = cell_models(os.path.join(work, "cells"))
    files += [os.path.abspath(path) for path in MACRO_MODELS]
    files += [netlist, os.path.abspath(f"tb/netlist/{bench}.sv")]

    arguments = ["-nospecify", "--timescale", "1ns/1ps"]
    plusargs = []
    if kind == "scan":
        chain_header(sys.argv[4], os.path.join(work, "scan_chains.svh"))
        arguments += ["-I", work]
    if kind == "svf":
        svf_file = os.path.abspath(sys.argv[4])
        if not os.path.isfile(svf_file):
            print(f"SVF FAIL: no file {svf_file}")
            return 1
        plusargs = [f"+svf={svf_file}"] + sys.argv[5:]

    file_list = os.path.join(work, f"{bench}.f")
    open(file_list, "w").write("\n".join(arguments + files) + "\n")

    start = time.time()
    command = ["poppy", "sim", "-f", file_list, "--top", bench, "--seed", str(SEED)] + plusargs
    verdict = None
    with open(os.path.join(work, f"{bench}.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
            if line.startswith("SVF PASS"):
                verdict = "pass"
        code = process.wait()
    print(f"{bench} exit {code} after {time.time() - start:.0f} s")

    # The SVF bench passes only with its own verdict line, so that a run that
    # stops early without an error is not taken for a pass.
    if kind == "svf" and code == 0 and verdict != "pass":
        print("SVF FAIL: the bench ended without a verdict")
        return 1
    return code


if __name__ == "__main__":
    sys.exit(main())
