import os
import subprocess
import sys
import threading
import time

# Each step is a make target. A step that fails or cannot run counts as failed,
# and the later steps still run so that one landing shows every miss. The
# 1.25 GHz grade's steps (GRADE=1250) and the narrow derivative's
# (OUTLINE=narrow) run beside those of the 1.175 GHz grade, each in a chain of
# its own, so that CI keeps within its time. The derivative takes the 1.175 GHz
# grade's netlist, so its chain waits for that synthesis step.
CHAINS = [
    [
        ("model", "model-test"),
        ("function", "function"),
        ("synthesis", "synth"),
        ("layout", "route"),
        ("flow_gate", "flow-gate"),
        ("early", "early"),
        ("floorplan", "checks"),
        ("pins", "pin-placement-check"),
        ("equivalence", "equiv"),
        ("scan_shift", "scan-sim"),
        ("four_state", "xprop-sim"),
        ("bist_svf", "svf-sim"),
    ],
    [
        ("grade_config", "grade-config-check"),
        ("grade_synthesis", "synth GRADE=1250"),
        ("grade_early", "early GRADE=1250"),
        ("grade_floorplan", "checks GRADE=1250"),
    ],
    [
        ("narrow_early", "early OUTLINE=narrow"),
        ("narrow_floorplan", "checks OUTLINE=narrow"),
    ],
]

DEPENDS = {
    "layout": "synthesis",
    "flow_gate": "layout",
    "early": "layout",
    "floorplan": "layout",
    "pins": "layout",
    "equivalence": "layout",
    "scan_shift": "layout",
    "four_state": "layout",
    "bist_svf": "layout",
    "grade_early": "grade_synthesis",
    "grade_floorplan": "grade_synthesis",
    "narrow_early": "synthesis",
    "narrow_floorplan": "narrow_early",
}

LOG_DIR = "build/ci"
printing = threading.Lock()


def report(text):
    with printing:
        print(text, flush=True)


def run_step(name, target):
    # A step's output is held in its own log and printed whole when the step
    # ends, so that the chains do not mix their lines.
    log_path = os.path.join(LOG_DIR, f"{name}.log")
    start = time.time()
    with open(log_path, "w") as log:
        code = subprocess.call(["make", "--no-print-directory", *target.split()],
                               stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    with open(log_path, errors="replace") as log:
        output = log.read()
    verdict = "PASS" if code == 0 else f"FAIL (exit {code})"
    report(f"STEP {name}: make {target}\n{output.rstrip()}\nSTEP {name}: {verdict} in {minutes:.1f} min")
    return code == 0


def run_chain(chain, only, results, finished):
    for name, target in chain:
        if only and name not in only:
            finished[name].set()
            continue
        needed = DEPENDS.get(name)
        if needed in finished and (not only or needed in only):
            finished[needed].wait()
        if needed in results and not results[needed]:
            report(f"STEP {name}: FAIL (not run, {needed} failed)")
            results[name] = False
            finished[name].set()
            continue
        try:
            results[name] = run_step(name, target)
        except OSError as error:
            report(f"STEP {name}: FAIL (could not run: {error})")
            results[name] = False
        finally:
            finished[name].set()


def main():
    only = set(sys.argv[1:])
    os.makedirs(LOG_DIR, exist_ok=True)
    results = {}
    finished = {name: threading.Event() for chain in CHAINS for name, _ in chain}
    threads = [threading.Thread(target=run_chain, args=(chain, only, results, finished)) for chain in CHAINS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    expected = [name for chain in CHAINS for name, _ in chain if not only or name in only]
    for name in expected:
        results.setdefault(name, False)
    passed = sum(1 for ok in results.values() if ok)
    failed = len(results) - passed
    for name in expected:
        print(f"{name}: {'PASS' if results[name] else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and results else 1


if __name__ == "__main__":
    sys.exit(main())
