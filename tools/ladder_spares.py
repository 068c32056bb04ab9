# ----------------------------------------------------------------------------
# ladder_spares.py : spare flops of a metal-only change in gatesyn's ladder
# ----------------------------------------------------------------------------
import sys

if len(sys.argv) != 4:
    sys.exit("usage: ladder_spares.py SPARE_REGISTERS LADDER NETLIST")
table_file, ladder_file, netlist_file = sys.argv[1:]

# Registers on spare flops
spares = {}
for line in open(table_file):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 4:
        sys.exit(f"ladder_spares: FAIL (unreadable row in {table_file}: {line.strip()})")
    register, flop, pin, sense = fields
    spares[register] = (flop, pin, sense)

netlist = open(netlist_file).read()
for register, (flop, pin, sense) in spares.items():
    if f" {flop} (" not in netlist:
        sys.exit(f"ladder_spares: FAIL ({flop} of {register} is not in {netlist_file})")

# Register rows: source, fate, instance, pin, polarity, detail
rows = []
found = set()
for line in open(ladder_file):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 6 and fields[0] in spares:
        fields[2:5] = spares[fields[0]]
        found.add(fields[0])
        line = "\t".join(fields) + "\n"
    rows.append(line)

missing = sorted(set(spares) - found)
if missing:
    sys.exit(f"ladder_spares: FAIL ({', '.join(missing)} not in {ladder_file})")

with open(ladder_file, "w") as out:
    out.writelines(rows)
for register, (flop, pin, sense) in spares.items():
    print(f"ladder_spares: {register} on {flop}")
