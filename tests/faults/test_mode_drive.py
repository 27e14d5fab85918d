#!/usr/bin/env python3
"""Deliberate test bug: the sram_dq pads take the drive register's enable
straight, without the test-mode block, as release 1.0 did.

Every sram_dq pad's c2p_en is rewired, in the given netlist, to the output
net of the enable register u_core.u_xsram_if.sram_dq_oe. In shift that
register takes scan data, so the pads drive against the tester.
"""
import re
import sys

path = sys.argv[1]
text = open(path).read()

# Find the enable register's output net
match = re.search(r"\\u_core\.u_xsram_if\.sram_dq_oe\S*\s*\(\s*\.Q\((\\\S+\s|\S+)\)", text)
if not match:
    sys.exit("test_mode_drive: no sram_dq_oe register in " + path)
enable = match.group(1).strip()

# Rewire each data pad's enable
pattern = re.compile(r"(u_pad_sram_dq_\d+\s*\([^;]*?\.c2p_en\()([^)]*)(\))", re.S)
text, count = pattern.subn(lambda m: m.group(1) + enable + " " + m.group(3), text)
if count != 16:
    sys.exit(f"test_mode_drive: {count} sram_dq pads rewired, not 16")
open(path, "w").write(text)
print(f"test_mode_drive: 16 sram_dq pad enables now on {enable}")
