#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Release 2.0's copy takes the scan_en port that release 2.1's gated modules have, unread, and
# irl_pipe passes it on, so that both releases' modules and boxes have the same pins.
folder = Path(sys.argv[1])
edits = 0
for module in ("irl_sketch_row", "irl_bucket_table"):
    path = folder / f"{module}.sv"
    text = path.read_text()
    text, count = re.subn(r"(?m)^(  input  logic\s+)rst_n,\n", lambda m: m.group(0) + m.group(1) + "scan_en,\n", text, count=1)
    if count != 1 or "scan_en" not in text:
        sys.exit(f"rtl_equiv_ports: no rst_n port found in {path}")
    path.write_text(text)
    edits += 1
path = folder / "irl_pipe.sv"
text = path.read_text()
pattern = r"(?m)^(\s*)(irl_sketch_row|irl_bucket_table) (u_\w+) \(\n(\s*)\.clk(\s*)\(clk\),\n"
text, count = re.subn(pattern, lambda m: m.group(0) + f"{m.group(4)}.scan_en{' ' * (len(m.group(5)) - 4)}(scan_en),\n", text)
if count != 3:
    sys.exit(f"rtl_equiv_ports: {count} instances of the gated modules found in {path}, not 3")
path.write_text(text)
print(f"rtl_equiv_ports: scan_en added to {edits} modules and {count} instances")
