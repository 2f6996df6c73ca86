"""Release 1.1's power targets of the 1.175 GHz grade, on a sign-off run.

The power in parallel BIST (the configuration's own workload) may be at most
185.9 mW and the logic power at full insert load (all but the macros) at most
40.6 mW. Both come from the power figures of the runs' report.json. A miss
fails unless signoff/pending lists its key, power_NAME_bist_mw or
power_NAME_insert_logic_mw (the project's own keys, which the sign-off command
leaves alone); a listed key whose figure meets fails too, as a row under which
nothing fails. A missing report or figure fails.
"""
import json
import sys

LIMITS = {"bist_mw": 185.9, "insert_logic_mw": 40.6}


def figures(path):
    try:
        with open(path) as stream:
            found = json.load(stream).get("figures", {})
    except (OSError, ValueError) as error:
        print(f"FAIL power targets: cannot read {path}: {error}")
        sys.exit(1)
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(found.get(name), (int, float)):
            print(f"FAIL power targets: {path} has no figure {name}")
            sys.exit(1)
    return found


def pending_keys(path):
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return set()
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_power_targets.py NAME BIST_REPORT INSERT_REPORT PENDING")
    name, bist_report, insert_report, pending_file = sys.argv[1:]
    bist, insert = figures(bist_report), figures(insert_report)
    measured = {"bist_mw": bist["power_mw"], "insert_logic_mw": insert["power_mw"] - insert["macro_power_mw"]}
    listed = pending_keys(pending_file)
    failures = 0
    for item, limit in LIMITS.items():
        key = f"power_{name}_{item}"
        value = measured[item]
        if value > limit and key in listed:
            print(f"PENDING {key}: {value:.2f} mW, over {limit} mW, listed in {pending_file}")
        elif value > limit:
            print(f"FAIL {key}: {value:.2f} mW, over {limit} mW")
            failures += 1
        elif key in listed:
            print(f"FAIL {key}: {value:.2f} mW meets {limit} mW but is listed in {pending_file}")
            failures += 1
        else:
            print(f"ok   {key}: {value:.2f} mW, at most {limit} mW")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
