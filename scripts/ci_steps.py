import subprocess
import sys
import time

# Each step is a make target, with GRADE=1250 for the 1.25 GHz grade. A step
# that fails or cannot run counts as failed, and the later steps still run so
# that one landing shows every miss.
STEPS = [
    ("model", "model-test"),
    ("function", "function"),
    ("synthesis", "synth"),
    ("layout", "route"),
    ("flow_gate", "flow-gate"),
    ("early", "early"),
    ("floorplan", "checks"),
    ("equivalence", "equiv"),
    ("scan_shift", "scan-sim"),
    ("four_state", "xprop-sim"),
    ("bist_svf", "svf-sim"),
    ("grade_config", "grade-config-check"),
    ("grade_synthesis", "synth GRADE=1250"),
    ("grade_early", "early GRADE=1250"),
    ("grade_floorplan", "checks GRADE=1250"),
]

DEPENDS = {
    "layout": "synthesis",
    "flow_gate": "layout",
    "early": "layout",
    "floorplan": "layout",
    "equivalence": "layout",
    "scan_shift": "layout",
    "four_state": "layout",
    "bist_svf": "layout",
    "grade_early": "grade_synthesis",
    "grade_floorplan": "grade_synthesis",
}


def main():
    only = set(sys.argv[1:])
    results = {}
    for name, target in STEPS:
        if only and name not in only:
            continue
        needed = DEPENDS.get(name)
        if needed in results and not results[needed]:
            print(f"STEP {name}: FAIL (not run, {needed} failed)", flush=True)
            results[name] = False
            continue
        start = time.time()
        print(f"STEP {name}: make {target}", flush=True)
        code = subprocess.call(["make", "--no-print-directory", *target.split()])
        minutes = (time.time() - start) / 60
        results[name] = code == 0
        verdict = "PASS" if code == 0 else f"FAIL (exit {code})"
        print(f"STEP {name}: {verdict} in {minutes:.1f} min", flush=True)

    passed = sum(1 for ok in results.values() if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and results else 1


if __name__ == "__main__":
    sys.exit(main())
