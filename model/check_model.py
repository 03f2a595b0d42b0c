#!/usr/bin/env python3
# =============================================================================
# check_model.py
# Self-checks of every reference model unit
# =============================================================================

import sys

import codec_8b10b
import crc32
import lane
import oob
import primitives
import scrambler

UNITS = [
    ("8b/10b codec", codec_8b10b),
    ("CRC-32", crc32),
    ("scrambler", scrambler),
    ("primitives", primitives),
    ("OOB timing", oob),
    ("lane", lane),
]


def main():
    failed = 0
    for label, unit in UNITS:
        problems = unit.self_check()
        for problem in problems:
            print("FAIL %s: %s" % (label, problem))
        print("%-14s %s" % (label, "FAIL" if problems else "PASS"))
        failed += bool(problems)
    print("model self-check:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
