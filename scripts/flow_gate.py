import os
import re
import sys

# Every check must report, so a missing line fails like a miss.
EXPECTED = {
    "setup_slack_ps": "flow_setup_slack",
    "hold_slack_ps": "flow_hold_slack",
    "constraint_gaps": "flow_constraint_gaps",
    "illegal_macros": "flow_illegal_macros",
    "unconnected_supply_pins": "flow_unconnected_supply",
    "unrouted_nets": "flow_unrouted_nets",
    "slew_violations": "flow_slew",
    "capacitance_violations": "flow_capacitance",
}


def pending_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def router_violations(results):
    """Violations in the router's report and, where the slew ECO routed
    again, in the ECO's, which that stage deletes whenever it starts."""
    reports = results.replace("/results/", "/reports/")
    report = os.path.join(reports, "5_route_drc.rpt")
    if not os.path.exists(report):
        return None
    count = 0
    for path in (report, os.path.join(reports, "5_4_eco_drc.rpt")):
        if os.path.exists(path):
            count += sum(1 for line in open(path) if line.lower().startswith("violation type"))
    return count


def main():
    gate_output, results, pending_file, stage = sys.argv[1:5]
    values = {}
    for line in open(gate_output, errors="replace"):
        match = re.match(r"GATE (\S+) (\S+)(?: (\S+))?", line)
        if match:
            name, value, corner = match.groups()
            values.setdefault(name, []).append((float(value), corner))

    misses = {}
    missing = []
    for name, key in EXPECTED.items():
        if name == "unrouted_nets" and stage == "3_place":
            continue
        if name not in values:
            missing.append(name)
            continue
        for value, corner in values[name]:
            failed = value < 0 if name.endswith("slack_ps") else value > 0
            if failed:
                where = f" at {corner}" if corner else ""
                misses.setdefault(key, []).append(f"{name} {value:g}{where}")

    if stage != "3_place":
        count = router_violations(results)
        if count is None:
            missing.append("router_violations")
        elif count > 0:
            misses["flow_router_drc"] = [f"{count} router violations"]

    listed = pending_keys(pending_file)
    failures = 0
    for name in missing:
        print(f"FAIL {name}: no result from the flow")
        failures += 1
    for key, lines in sorted(misses.items()):
        state = "OPEN (listed)" if key in listed else "FAIL"
        print(f"{state} {key}: {'; '.join(lines)}")
        if key not in listed:
            failures += 1
    for key in sorted(listed):
        if key.startswith("flow_") and key not in misses:
            print(f"FAIL {key}: listed in {pending_file} but nothing fails under it")
            failures += 1

    print(f"flow gate at {stage}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
