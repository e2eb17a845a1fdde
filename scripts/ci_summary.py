#!/usr/bin/env python3
"""Prints one line per CI step and the closing count; exits 1 if any step failed or left no result."""
import pathlib
import sys

out = pathlib.Path(sys.argv[1])
passed = 0
failed = 0
for step in sys.argv[2:]:
    result = out / f"{step}.result"
    verdict = result.read_text().strip() if result.exists() else "no result"
    print(f"{step:24s} {verdict}")
    if verdict == "pass":
        passed += 1
    else:
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
