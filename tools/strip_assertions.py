#!/usr/bin/env python3
# Poppy refuses $past in a disable condition that has no clock of its own, even
# with --no-assert, so its runs read copies of the RTL without the assertions.
#
#   tools/strip_assertions.py FOLDER FILE...
#
# Writes each FILE into FOLDER and prints the copies' paths in the same order.
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name in sys.argv[2:]:
    source = pathlib.Path(name)
    text = re.sub(r'^\s*assert property \(.*?\);\s*$', '', source.read_text(), flags=re.S | re.M)
    copy = folder / source.name
    copy.write_text(text)
    print(copy)
