"""Runs every bench run of design.json in poppy, on the RTL.

usage: python3 tools/bench_sim.py WORK_FOLDER [RUN ...]

A run is given by its plusargs as design.json lists them; with none given,
all of them run. Verilator's random start (+verilator+rand+reset+2) becomes
poppy's two-state random start of the design.
"""
import json
import os
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
RANDOM_START = "+verilator+rand+reset+2"
SEED = 1
RUN_SECONDS = 300


def main():
    work = os.path.abspath(sys.argv[1])
    design = json.load(open("design.json"))
    bench = design["bench"]
    runs = sys.argv[2:] or bench["plusargs"]
    os.makedirs(work, exist_ok=True)

    # the clock gate is the kit's cell, so its model joins the RTL
    file_list = os.path.join(work, "bench.f")
    with open(file_list, "w") as stream:
        for path in design["files"] + bench["files"] + [CELL_MODEL]:
            stream.write(path + "\n")
    period = "+period_ns=%g" % design["clocks"][0]["period_ns"]

    failed = 0
    for number, run in enumerate(runs):
        arguments = run.split()
        command = ["poppy", "sim", "-f", file_list, "--top", bench["top"], "--seed", str(SEED),
                   "--timescale", bench.get("timescale", "1ns/1ps"), "-nospecify"]
        if RANDOM_START in arguments:
            command += ["--two-state=random:%d" % SEED, "--two-state-module", design["top"]]
        command += arguments + [period]
        log = os.path.join(work, "run%02d.log" % number)
        start = time.time()
        try:
            with open(log, "w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        seconds = time.time() - start
        lines = [line.strip() for line in open(log, errors="replace")]
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        passed = status == 0 and verdicts == ["BENCH PASS"]
        failed += not passed
        print("%s %6.1f s  %s  (%s)" % ("PASS" if passed else "FAIL", seconds, run, os.path.basename(log)))
    print("%d passed, %d failed" % (len(runs) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
