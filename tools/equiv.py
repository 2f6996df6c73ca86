"""Proves a netlist of the flow equal to the RTL with gatesyn's reference and eqcheck.

usage: python3 tools/equiv.py NETLIST WORK_FOLDER [STAGES_FOLDER]
"""
import json
import os
import re
import subprocess
import sys
import time

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_LIBS = [
    f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib"
    for vt in ("LVT", "RVT", "SLVT")
    for group, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                         ("SIMPLE", "211120"), ("SEQ", "220123"))
]
MACRO_LIBS = ["fakeram7_256x256.lib", "fakeram_256x128.lib", "fakeram_256x64.lib"]
SCAN_OUTPUT = "scan_out"


def unpacked_lib(name, folder):
    # eqcheck and the reference writer read plain Liberty, so gzipped views are
    # unpacked into the work folder once.
    path = os.path.join(LIB_DIR, name)
    if os.path.exists(path):
        return path
    packed = path + ".gz"
    target = os.path.join(folder, name)
    if not os.path.exists(target):
        with open(target, "wb") as stream:
            subprocess.check_call(["gzip", "-dc", packed], stdout=stream)
    return target


def without_scan_output(source, target):
    # The chains drive scan_out in the netlist and the RTL ties it low, so the
    # port becomes an inner wire of the copy that is compared.
    text = open(source).read()
    header_end = text.index(");")
    header = re.sub(r",\s*" + SCAN_OUTPUT + r"\b", "", text[:header_end])
    body = re.sub(r"\boutput(\s*\[15:0\]\s*)" + SCAN_OUTPUT + r"\s*;", r"wire\1" + SCAN_OUTPUT + ";",
                  text[header_end:])
    open(target, "w").write(header + body)


def base_name(name):
    return re.sub(r"(\[[^\]]*\])+$", "", name)


def reference_registers(path):
    names = set()
    text = open(path).read()
    for match in re.finditer(r"\\\$[a-z]*dff[a-z]*\s*#\(.*?\)\s*\S+\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\s*\\?([^ )]*)", match.group(1))
        if output:
            names.add(base_name(output.group(1)))
    return names


def synthesis_registers(stages):
    kept, every = set(), set()
    for line in open(os.path.join(stages, "ladder.txt")):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6 or fields[0].startswith("#") or fields[0] in ("stage", "array"):
            continue
        every.add(base_name(fields[0]))
        if fields[1] == "kept":
            kept.add(base_name(fields[0]))
    return kept, every


def same_sources(reference, stages):
    # The reference is written from the checkout, while the netlist may come
    # from an older synthesis. A proof between the two fails deep in the search
    # on registers without partner, so the register lists are compared first.
    golden = reference_registers(reference)
    kept, every = synthesis_registers(stages)
    only_rtl = sorted(golden - every)
    only_netlist = sorted(kept - golden)
    for label, names in (("RTL", only_rtl), ("synthesis record", only_netlist)):
        if names:
            print(f"only in the {label}: {len(names)} registers, " + ", ".join(names[:6]))
    return not only_rtl and not only_netlist


def main():
    netlist, work = sys.argv[1], os.path.abspath(sys.argv[2])
    stages = os.path.abspath(sys.argv[3]) if len(sys.argv) > 3 else None
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)
    libs = os.path.join(work, "libs")
    os.makedirs(libs, exist_ok=True)

    design = json.load(open("design.json"))
    cell_libs = [unpacked_lib(name, libs) for name in CELL_LIBS]
    macro_libs = [os.path.join(LIB_DIR, name) for name in MACRO_LIBS]

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", design["top"], "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt"), "--remove-port", SCAN_OUTPUT]
    for lib in [unpacked_lib("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", libs)] + macro_libs:
        command += ["--lib", lib]
    subprocess.check_call(command + design["files"])

    if stages and not same_sources(reference, stages):
        print("the netlist was synthesized from other RTL than the checkout: synthesize again")
        return 4

    candidate = os.path.join(inputs, "net.v")
    without_scan_output(netlist, candidate)

    job = os.path.join(work, "job.yaml")
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in cell_libs + macro_libs) + "]",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [clk, tck]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "clock_gates: as_enables",
        "budget_wall_s: 3000",
        "threads: 4",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if stages:
        lines.append(f"hints: ['{stages}']")
    open(job, "w").write("\n".join(lines) + "\n")

    # The checker refuses inputs in its own folder and paths through links, so
    # it runs in the real work folder with the inputs one folder below.
    start = time.time()
    code = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=os.path.realpath(work))
    print(f"equivalence exit {code} after {time.time() - start:.0f} s")
    return code


if __name__ == "__main__":
    sys.exit(main())
