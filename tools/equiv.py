"""Proves a netlist of the flow equal to the RTL with gatesyn's reference and eqcheck.

usage: python3 tools/equiv.py NETLIST WORK_FOLDER [STAGES_FOLDER [SYNTHESIZED_NETLIST]]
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
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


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


def without_scan_output(text):
    # The chains drive scan_out in the netlist and the RTL ties it low, so the
    # port becomes an inner wire of the copy that is compared.
    header_end = text.index(");")
    header = re.sub(r",\s*" + SCAN_OUTPUT + r"\b", "", text[:header_end])
    body = re.sub(r"\boutput(\s*\[15:0\]\s*)" + SCAN_OUTPUT + r"\s*;", r"wire\1" + SCAN_OUTPUT + ";",
                  text[header_end:])
    return header + body


def pins_of(body):
    return {pin: net.strip() for pin, net in PIN.findall(body)}


def without_lockups(text):
    # A lockup latch is bypassed in the copy. Every path from its output must
    # end at scan inputs, which scan_en = 0 leaves unread, so the bypass
    # changes nothing that the proof covers.
    readers, lockups = {}, []
    for match in CELL.finditer(text):
        cell, name, pins = match.group(1), match.group(2), pins_of(match.group(3))
        if cell.startswith("DLL"):
            lockups.append((match, name, pins))
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK", "H", "L"):
                readers.setdefault(net, []).append((cell, pin, pins.get("Y")))
    for target, source in ASSIGN.findall(text):
        readers.setdefault(source, []).append(("assign", "A", target))

    for _, name, pins in lockups:
        nets = [pins["Q"]]
        while nets:
            for cell, pin, output in readers.get(nets.pop(), []):
                if cell.startswith(PASS_THROUGH) or cell == "assign":
                    nets.append(output)
                elif pin != "SI":
                    raise SystemExit(f"lockup {name} reaches {cell} pin {pin}")

    for match, _, pins in reversed(lockups):
        text = text[:match.start()] + f"\n  assign {pins['Q']} = {pins['D']};" + text[match.end():]
    print(f"{len(lockups)} lockup latches bypassed")
    return text


def run_job(work, name, lines):
    # The checker refuses inputs in its own folder and paths through links, so
    # it runs in the real work folder with the inputs one folder below.
    lines += [
        "budget_wall_s: 3000",
        "threads: 4",
        f"report_json: {name}.json",
        f"log_file: {name}.log",
    ]
    open(os.path.join(work, f"{name}.yaml"), "w").write("\n".join(lines) + "\n")
    start = time.time()
    code = subprocess.call(["eqcheck", "--config", f"{name}.yaml"], cwd=os.path.realpath(work))
    print(f"equivalence {name}: exit {code} after {time.time() - start:.0f} s")
    return code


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
    top = design["top"]
    cell_libs = [unpacked_lib(name, libs) for name in CELL_LIBS]
    macro_libs = [os.path.join(LIB_DIR, name) for name in MACRO_LIBS]
    common = [
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in cell_libs + macro_libs) + "]",
        "clock: [clk, tck]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "clock_gates: as_enables",
    ]

    # A netlist from layout is proved in two steps, the RTL against the
    # synthesized netlist and that against the layout, register by register.
    # A direct proof of the placed netlist ended with no answer, as the checker
    # found no relation between the registers.
    synthesized = os.path.abspath(netlist)
    if len(sys.argv) > 4:
        synthesized = os.path.abspath(sys.argv[4])
    elif stages and os.path.exists(os.path.join(os.path.dirname(stages), f"{top}.v")):
        synthesized = os.path.join(os.path.dirname(stages), f"{top}.v")

    # RTL AGAINST SYNTHESIS
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", top, "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt"), "--remove-port", SCAN_OUTPUT]
    for lib in [unpacked_lib("asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", libs)] + macro_libs:
        command += ["--lib", lib]
    subprocess.check_call(command + design["files"])

    if stages and not same_sources(reference, stages):
        print("the netlist was synthesized from other RTL than the checkout: synthesize again")
        return 4

    open(os.path.join(inputs, "synth.v"), "w").write(without_scan_output(open(synthesized).read()))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
    ] + common
    if stages:
        lines.append(f"hints: ['{stages}']")
    code = run_job(work, "rtl", lines)
    if code != 0 or os.path.samefile(synthesized, netlist):
        return code

    # SYNTHESIS AGAINST LAYOUT
    text = without_lockups(without_scan_output(open(netlist).read()))
    open(os.path.join(inputs, "layout.v"), "w").write(text)
    lines = [
        "input_paths:",
        "  - ['in/synth.v', 'in/ref.v.boxes']",
        "  - ['in/layout.v', 'in/ref.v.boxes']",
        "mode: strict",
    ] + common
    return run_job(work, "layout", lines)


if __name__ == "__main__":
    sys.exit(main())
