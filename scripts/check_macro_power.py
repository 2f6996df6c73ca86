import csv
import re
import sys

# Whole power of each macro in the specification (IR drop section), scaled
# with the clock for the 1.25 GHz grade
SPECIFIED_MW = {
    "1175": {"fakeram7_256x256": 7.0, "fakeram_256x128": 4.0, "fakeram_256x64": 2.5},
    "1250": {"fakeram7_256x256": 7.45, "fakeram_256x128": 4.26, "fakeram_256x64": 2.66},
}
LIMITS = {
    "1175": "signoff/stavanger_dict.limits.toml",
    "1250": "signoff/stavanger_dict_1250.limits.toml",
}
MACRO_COUNT = 26


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def added_mw(limits, specified):
    # The power check adds macro_mw to each macro on top of its Liberty power,
    # and its instance table holds the Liberty part only.
    added = {name: 0.0 for name in specified}
    with open(limits) as stream:
        for line in stream:
            match = re.match(r"^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)", line)
            if match:
                if match.group(1) not in added:
                    fail(f"{limits} adds power to an unknown macro {match.group(1)}")
                added[match.group(1)] = float(match.group(2))
    return added


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] not in SPECIFIED_MW):
        fail("usage: check_macro_power.py INSTANCES_TSV WORKLOAD_NAME [GRADE: 1175 or 1250]")
    table, workload = sys.argv[1], sys.argv[2]
    grade = sys.argv[3] if len(sys.argv) == 4 else "1175"
    specified = SPECIFIED_MW[grade]
    added = added_mw(LIMITS[grade], specified)
    rows = []
    with open(table) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            fail(f"{table} has no column {sorted(missing)}")
        for row in reader:
            if row["cell"] in specified:
                rows.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3))
    if len(rows) != MACRO_COUNT:
        fail(f"{table} lists {len(rows)} macros, not {MACRO_COUNT}")

    failures = 0
    print(f"macro power, grade {grade}, workload {workload} (mW: Liberty + added = analysed, specified)")
    for instance, cell, liberty in sorted(rows):
        analysed = liberty + added[cell]
        verdict = "ok  " if analysed >= specified[cell] else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {instance} {cell}: {liberty:.2f} + {added[cell]:.2f} = {analysed:.2f}, "
              f"at least {specified[cell]:.2f}")
    if failures:
        fail(f"{failures} macros under their specified power")
    print(f"all {MACRO_COUNT} macros at or over their specified power")


if __name__ == "__main__":
    main()
