#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_trace_cases.py    Trace checker and model CRC against known cases
# ----------------------------------------------------------------------------

import glob
import os
import subprocess
import sys

root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
checker = os.path.join(root, "scripts", "check_trace.py")
failures = 0

# CRC self-test
result = subprocess.run([sys.executable, os.path.join(root, "model", "vru_model.py")],
                        capture_output=True, text=True)
print("%-40s %s" % ("crc self-test", "pass" if result.returncode == 0 else "FAIL"))
if result.returncode != 0:
    print(result.stdout + result.stderr)
    failures += 1

# Transcripts, each naming its expected verdict
cases = sorted(glob.glob(os.path.join(root, "tests", "cases", "trace_*.txt")))
if not cases:
    print("no transcripts found")
    sys.exit(1)

# A failing case may name the text that its verdict line must hold, so
# that it cannot pass by failing for another reason.
for path in cases:
    expected = None
    reason = ""
    options = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# expect:"):
                words = line.split(":", 1)[1].strip().split(None, 1)
                expected = words[0] if words else None
                reason = words[1] if len(words) > 1 else ""
            if line.startswith("# options:"):
                options = line.split(":", 1)[1].split()
    if expected not in ("pass", "fail") or expected == "pass" and reason:
        print("%-40s FAIL: no '# expect: pass' or '# expect: fail [reason]' line"
              % os.path.basename(path))
        failures += 1
        continue

    result = subprocess.run([sys.executable, checker] + options + [path], capture_output=True, text=True)
    verdict = "pass" if result.returncode == 0 else "fail"
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("TRACE CHECK")]
    last = verdicts[-1] if verdicts else "(no verdict line)"
    good = verdict == expected and result.returncode in (0, 1, 2) and bool(verdicts)
    if reason and reason not in last:
        good = False
        last += " (expected: %s)" % reason
    print("%-40s expected %s, got %s: %s" % (os.path.basename(path), expected, verdict, last))
    if not good:
        failures += 1
        print(result.stdout + result.stderr)

print("TRACE CASES %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
