#!/usr/bin/env python3
import sys

# The synchronized mbist_mode is held low again in function, as release 1.0's
# constraints hold it, which leaves its fan-out untimed.
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
anchor = "set_case_analysis 0 [get_ports scan_en]\n"
if text.count(anchor) != 1:
    sys.exit(f"hold_mode_sync: no single scan_en hold in {path}")
text = text.replace(anchor, anchor + "set_case_analysis 0 [get_pins u_mbist_mode_sync.stable*/Q]\n")
with open(path, "w") as handle:
    handle.write(text)
print(f"planted: u_mbist_mode_sync held low in {path}")
