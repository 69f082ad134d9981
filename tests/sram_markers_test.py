#!/usr/bin/env python3
"""Checks scripts/check_sram_markers.py on the small case in tests/cases/sram_markers/.

One macro 'ram' placed FN, with a signal pin 24 nm from its supply bar on M4.
The two edge markers of that gap must pass; a third marker away from the macro
and a failing drc item that is not a deck rule must each fail the check.
"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "sram_markers")
SCRIPT = os.path.join(ROOT, "scripts", "check_sram_markers.py")

failures = []


def run(report, violations):
    files = [os.path.join(CASES, name) for name in (report, violations, "top.def", "macro.lef")]
    result = subprocess.run([sys.executable, SCRIPT, *files, "ram"], capture_output=True, text=True)
    print(result.stdout.strip())
    return result.returncode


def expect(condition, what):
    print(("PASS " if condition else "FAIL ") + what)
    if not condition:
        failures.append(what)


expect(run("report.json", "violations.txt") == 0, "markers of the gap inside the macro pass")
expect(run("report.json", "violations_outside.txt") != 0, "a marker outside the macro fails")
expect(run("report_gds.json", "violations.txt") != 0, "a failing drc item that is not a rule fails")

if failures:
    sys.exit(1)
