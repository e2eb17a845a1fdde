#!/usr/bin/env python3
"""Prints one line per CI step with its wall time and the closing count; exits 1 if any step failed or left no result."""
import pathlib
import sys

out = pathlib.Path(sys.argv[1])
passed = 0
failed = 0
for step in sys.argv[2:]:
    result = out / f"{step}.result"
    verdict = result.read_text().strip() if result.exists() else "no result"
    timing = out / f"{step}.time"
    seconds = ""
    if timing.exists():
        start, end = timing.read_text().split()
        seconds = f"{int(end) - int(start):5d} s"
    print(f"{step:28s} {verdict:9s} {seconds}".rstrip())
    if verdict == "pass":
        passed += 1
    else:
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
