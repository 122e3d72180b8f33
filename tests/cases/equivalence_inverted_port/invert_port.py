#!/usr/bin/env python3
import re
import sys

# Turns the buffer that drives one output port into an inverter, in a copy of the netlist.
source, target, port = sys.argv[1:4]
text = open(source).read()
pin = text.find(f".X({port})")
cell = text.rfind("sg13g2_buf_", 0, pin)
name = re.match(r"sg13g2_buf_\d+", text[cell:]) if cell >= 0 else None
if pin < 0 or not name or ";" in text[cell:pin]:
    sys.exit(f"invert_port.py: no buffer drives {port} in {source}")
text = text[:cell] + "sg13g2_inv_1" + text[cell + name.end():pin] + f".Y({port})" + text[pin + len(f".X({port})"):]
open(target, "w").write(text)
