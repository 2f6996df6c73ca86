#!/usr/bin/env python3
import argparse
import math
import re
import sys

STREAM_INPUT = re.compile(r"^(s_axis_\w+(\[\d+\])?|m_axis_tready)$")
MACRO_GROUPS = {"addr_in": "addr_in", "wd_in": "wd_in", "ce_in": "ce_in/we_in", "we_in": "ce_in/we_in"}
CLASS_ORDER = ["stream inputs", "other ports", "macro", "scan", "lockup latches", "register to register", "output ports", "other"]


class Session:
    def __init__(self, path):
        self.path = path
        self.slacks = {}
        self.cells = {}
        self.references = {}
        self.run = None
        self.read()

    def read(self):
        try:
            stream = open(self.path)
        except OSError as error:
            sys.exit(f"repair_margin: cannot read {self.path}: {error}")
        with stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "slack" and len(fields) == 6:
                    endpoint, startpoint = plain(fields[3]), plain(fields[4])
                    try:
                        slack = float(fields[5])
                    except ValueError:
                        sys.exit(f"repair_margin: {self.path}:{number}: slack '{fields[5]}' is no number")
                    key = (fields[1], fields[2])
                    table = self.slacks.setdefault(key, {})
                    if endpoint not in table or slack < table[endpoint][0]:
                        table[endpoint] = (slack, startpoint)
                elif kind == "cell" and len(fields) == 3:
                    self.cells[plain(fields[1])] = fields[2]
                elif kind == "reference" and len(fields) == 3:
                    self.references[fields[1]] = plain(fields[2])
                elif kind == "run" and len(fields) == 5:
                    self.run = fields[1:]
                else:
                    sys.exit(f"repair_margin: {self.path}:{number}: cannot parse '{line.strip()[:80]}'")
        if not self.slacks or not self.cells or self.run is None:
            sys.exit(f"repair_margin: {self.path} holds no slacks, cells or run line (session cut short?)")

    def side(self, side, corner=None):
        found = [table for (each, name), table in self.slacks.items() if each == side and (corner is None or name == corner)]
        if len(found) != 1:
            sys.exit(f"repair_margin: {self.path} has {len(found)} tables of {side} slack")
        return found[0]


def plain(name):
    return name.replace("\\", "")


def classify(endpoint, startpoint, cells):
    if "/" not in endpoint:
        return "output ports"
    if "/" not in startpoint:
        return "stream inputs" if STREAM_INPUT.match(startpoint) else "other ports"
    instance, pin = endpoint.rsplit("/", 1)
    master = cells.get(instance, "")
    if master.startswith("fakeram"):
        group = MACRO_GROUPS.get(re.sub(r"\[\d+\]$", "", pin), "other pins")
        return f"macro {master} {group}"
    if pin == "SI":
        return "scan"
    if master.startswith("DLL") or master.startswith("DHL"):
        return "lockup latches"
    if pin == "D" and master:
        return "register to register"
    return "other"


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    if not values:
        return "-"
    return " ".join(f"{value:7.1f}" for value in (min(values), percentile(values, 0.05), percentile(values, 0.5), percentile(values, 0.95), max(values)))


def class_rank(name):
    for index, prefix in enumerate(CLASS_ORDER):
        if name.startswith(prefix):
            return (index, name)
    return (len(CLASS_ORDER), name)


def join_hold(grt, cts, signoff, limit, keep):
    rows = []
    grt_table = grt.side("min")
    cts_table = cts.side("min")
    signoff_table = signoff.side("min")
    for endpoint, (estimate, startpoint) in grt_table.items():
        if estimate >= limit:
            continue
        group = classify(endpoint, startpoint, grt.cells)
        if not keep(group):
            continue
        if endpoint not in signoff_table:
            rows.append((group, endpoint, estimate, None, None))
            continue
        early = cts_table.get(endpoint, (None,))[0]
        rows.append((group, endpoint, estimate, early, signoff_table[endpoint][0]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Estimated against signed-off slack per endpoint class.")
    parser.add_argument("--grt", required=True, help="global route session, mode func")
    parser.add_argument("--cts", required=True, help="clock tree session, mode func")
    parser.add_argument("--signoff", required=True, help="sign-off session at FF, mode func")
    parser.add_argument("--grt-scan", required=True, help="global route session, mode flow")
    parser.add_argument("--cts-scan", required=True, help="clock tree session, mode flow")
    parser.add_argument("--signoff-scan", required=True, help="sign-off session at FF, mode flow")
    parser.add_argument("--signoff-setup", required=True, help="sign-off session at SS, mode func")
    parser.add_argument("--hold-limit", type=float, default=40.0)
    parser.add_argument("--setup-limit", type=float, default=60.0)
    parser.add_argument("--expect-worst-hold", type=float, required=True, help="worst func hold slack at FF in ps from hold.rpt")
    parser.add_argument("--joined", help="write the joined endpoints here")
    arguments = parser.parse_args()

    grt, cts, signoff = Session(arguments.grt), Session(arguments.cts), Session(arguments.signoff)
    grt_scan, cts_scan, signoff_scan = Session(arguments.grt_scan), Session(arguments.cts_scan), Session(arguments.signoff_scan)
    signoff_setup = Session(arguments.signoff_setup)

    # sign-off agreement
    worst = min(slack for slack, _ in signoff.side("min").values())
    if abs(worst - arguments.expect_worst_hold) > 0.15:
        sys.exit(f"repair_margin: worst func hold at FF is {worst:.2f} ps, hold.rpt says {arguments.expect_worst_hold:.2f} ps")
    print(f"Worst func hold at FF: {worst:.2f} ps (hold.rpt {arguments.expect_worst_hold:.2f} ps)")
    for label, session in (("grt", grt), ("cts", cts), ("signoff", signoff), ("grt flow", grt_scan), ("signoff flow", signoff_scan)):
        print(f"Port reference {label}: " + ", ".join(f"{clock} {pin}" for clock, pin in sorted(session.references.items())))

    # hold
    rows = join_hold(grt, cts, signoff, arguments.hold_limit, lambda group: group not in ("scan",))
    rows += join_hold(grt_scan, cts_scan, signoff_scan, arguments.hold_limit, lambda group: group == "scan")
    missing = [row for row in rows if row[4] is None]
    rows = [row for row in rows if row[4] is not None]
    if not rows:
        sys.exit("repair_margin: no endpoint under the hold limit joins sign-off")
    print(f"\nHold at FF, endpoints with E_grt under {arguments.hold_limit:g} ps ({len(missing)} not found in sign-off)")
    header = f"{'class':42} {'count':>6}   {'E_grt - S: min p5 median p95 max':39}   {'E_cts - S: min p5 median p95 max':39}  {'S min':>6}"
    print(header)
    groups = sorted({row[0] for row in rows}, key=class_rank)
    for group in groups + ["all"]:
        members = [row for row in rows if group in ("all", row[0])]
        late = [row[2] - row[4] for row in members]
        early = [row[3] - row[4] for row in members if row[3] is not None]
        lowest = min(row[4] for row in members)
        print(f"{group:42} {len(members):6d}   {spread(late):39}   {spread(early):39}  {lowest:6.1f}")

    # setup
    estimate = grt.side("max")
    final = signoff_setup.side("max")
    pairs = [(classify(endpoint, start, grt.cells), slack, final[endpoint][0])
             for endpoint, (slack, start) in estimate.items() if slack < arguments.setup_limit and endpoint in final]
    if not pairs:
        sys.exit("repair_margin: no endpoint under the setup limit joins sign-off")
    print(f"\nSetup at SS, endpoints with E_grt under {arguments.setup_limit:g} ps (positive E - S: estimate optimistic)")
    print(f"{'class':42} {'count':>6}   {'E_grt - S: min p5 median p95 max':39}  {'S min':>6}")
    for group in sorted({pair[0] for pair in pairs}, key=class_rank) + ["all"]:
        members = [pair for pair in pairs if group in ("all", pair[0])]
        print(f"{group:42} {len(members):6d}   {spread([pair[1] - pair[2] for pair in members]):39}  {min(pair[2] for pair in members):6.1f}")

    if arguments.joined:
        with open(arguments.joined, "w") as stream:
            stream.write("class\tendpoint\tE_grt\tE_cts\tS\n")
            for group, endpoint, late, early, final_slack in rows:
                stream.write(f"{group}\t{endpoint}\t{late:.2f}\t{'' if early is None else f'{early:.2f}'}\t{final_slack:.2f}\n")


if __name__ == "__main__":
    main()
