# ----------------------------------------------------------------------------
# netlist_gate_swap.py : one XOR2 of a netlist made an XNOR2
# ----------------------------------------------------------------------------
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: netlist_gate_swap.py NETLIST_IN NETLIST_OUT")
source, target = sys.argv[1:]

# First XOR2 that is no spare cell
cell = re.compile(r"^(\s*)XOR2(x\d+_ASAP7_75t_[A-Z]+)(\s+)(\S+)(\s*\()", re.M)
text = open(source).read()
match = next((m for m in cell.finditer(text) if not m.group(4).startswith("spare")), None)
if match is None:
    sys.exit(f"netlist_gate_swap: no XOR2 cell in {source}")

swapped = (match.group(1) + "XNOR2" + match.group(2) + match.group(3)
           + match.group(4) + match.group(5))
with open(target, "w") as out:
    out.write(text[:match.start()] + swapped + text[match.end():])
print(f"netlist_gate_swap: {match.group(4)} XOR2{match.group(2)} made XNOR2{match.group(2)}")
