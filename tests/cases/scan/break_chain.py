#!/usr/bin/env python3
"""Writes a copy of a scan-stitched netlist with one chain broken, for the shift check's own test."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--between-blocks", action="store_true",
                    help="swap two scan_in bits of a block that is fed by another block's scan_out")
arguments = parser.parse_args()
text = open(arguments.source).read()

# TWO FLOPS TRADE THEIR SI NETS
if not arguments.between_blocks:
    pins = list(re.finditer(r"\.SI\(([^)]+)\)", text))
    if len(pins) < 2:
        sys.exit("break_chain: fewer than two SI pins in the netlist")
    first, second = pins[len(pins) // 2], pins[len(pins) // 2 + 1]
    text = (text[:first.start()] + f".SI({second.group(1)})" + text[first.end():second.start()] +
            f".SI({first.group(1)})" + text[second.end():])
    open(arguments.target, "w").write(text)
    print(f"break_chain: swapped the SI nets {first.group(1).strip()} and {second.group(1).strip()}")
    sys.exit(0)

# TWO CHAINS CROSS BETWEEN BLOCKS
# The first block whose scan inputs all come from another block's scan outputs takes its two leading bits in
# the other order, so both chains leave through the wrong port.
def bits(match):
    return [bit.strip() for bit in match.group(1).split(",")]


driven = set()
for match in re.finditer(r"\.scan_out\(\{([^}]*)\}\)", text):
    driven.update(bits(match))
for match in re.finditer(r"\.scan_in\(\{([^}]*)\}\)", text):
    nets = bits(match)
    if len(nets) >= 2 and all(net in driven for net in nets):
        break
else:
    sys.exit("break_chain: no block takes its scan inputs from another block")
instance = re.findall(r"^\s*\w+\s+(\S+)\s*\(", text[:match.start()], re.MULTILINE)[-1]
nets[0], nets[1] = nets[1], nets[0]
# An escaped name ends at white space, so a space goes before each comma and the brace.
swapped = " ,\n    ".join(nets)
text = text[:match.start()] + f".scan_in({{{swapped} }})" + text[match.end():]
open(arguments.target, "w").write(text)
print(f"break_chain: swapped the leading scan_in nets {nets[1]} and {nets[0]} of {instance}")
