#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Leaves every load of the scan_en port unconnected in a copy of the top's
# netlist, so that the switch mode finds nothing to time.
source, target = map(Path, sys.argv[1:3])
text, cut = re.subn(r"\.(\w+)\(scan_en\)", r".\1()", source.read_text())
if cut == 0:
    sys.exit(f"no load of scan_en in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"{cut} loads of scan_en left unconnected in {target}")
