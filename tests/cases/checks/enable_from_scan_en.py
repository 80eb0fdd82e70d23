#!/usr/bin/env python3
"""Writes a copy of the top's final DEF whose first scan output enable buffer
takes scan_en instead of test_mode, for the chain check's bad case."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
head, nets = text[:start], text[start:]

pin = "( scan_out_enable_buf_0 A )"
count = nets.count(pin)
if count != 1:
    sys.exit(f"{source}: {pin} found {count} times")
nets = nets.replace(" " + pin, "", 1)
nets, joined = re.subn(r"^(    - scan_en \( PIN scan_en \))", r"\1 " + pin, nets, count=1, flags=re.M)
if joined != 1:
    sys.exit(f"{source}: net scan_en not found")
open(target, "w").write(head + nets)
