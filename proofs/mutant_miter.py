# ----------------------------------------------------------------------------
# mutant_miter.py : miter of a proof scope against its mutant copy
# ----------------------------------------------------------------------------
import os
import sys
from pyosys import libyosys as ys

top = os.environ["PROOF_TOP"]
gold_files = os.environ["PROOF_GOLD"].split()
gate_files = os.environ["PROOF_GATE"].split()
output = os.environ["PROOF_OUT"]
reset_cycles = int(os.environ.get("PROOF_RESET_CYCLES", "64"))
shared_types = os.environ.get("PROOF_SHARED", "").split()

design = ys.Design()
serial = [0]


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


def signal(sig):
    return tuple((bit.wire.name.str(), bit.offset) if bit.wire else str(bit.data) for bit in sig.to_sigbit_vector())


def fresh(label):
    serial[0] += 1
    return ys.IdString(f"$proof${label}${serial[0]}")


# ----------------------------------------------------------------------------
# One copy, flattened, clock gates turned into register enables
# ----------------------------------------------------------------------------
# An ICG cell passes the rising edge of CLK when ENA or SE was high before it,
# so a register on its output is a register on CLK enabled by ENA | SE.
def load(files, copy):
    run("design -reset")
    boxes = "".join(f" --blackboxed-module {shared}" for shared in shared_types) if copy == "gate" else ""
    run(f"read_slang --top {top}{boxes} " + " ".join(files))
    run(f"hierarchy -top {top}")
    run("proc")
    run("flatten")
    run("opt_clean")
    gates_total = 0
    converted_total = 0
    for module in design.modules_.values():
        if module.get_bool_attribute(name("\\blackbox")):
            continue
        gates, converted = enable_registers(module)
        gates_total += gates
        converted_total += converted
    print(f"proof: {copy}, {gates_total} clock gates, {converted_total} registers enabled")
    run(f"rename {top} {copy}")
    run(f"write_rtlil {output}.{copy}.il")


def enable_registers(module):
    gates = {}
    converted = 0
    for cell in list(module.cells_.values()):
        if cell.type.str().startswith("\\ICG"):
            enable = module.Or(fresh("enable"), cell.getPort(name("\\ENA")), cell.getPort(name("\\SE")))
            gates[signal(cell.getPort(name("\\GCLK")))] = (cell.getPort(name("\\CLK")), enable)
            module.remove(cell)

    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff():
            continue
        clock = signal(cell.getPort(name("\\CLK")))
        if clock not in gates:
            continue
        if cell.type.str() != "$dff":
            sys.exit(f"proof: register {cell.name.str()} of type {cell.type.str()} on a gated clock")
        source, enable = gates[clock]
        converted += 1
        cell.type = name("$dffe")
        cell.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(name("\\CLK"), source)
        cell.setPort(name("\\EN"), enable)

    for cell in module.cells_.values():
        if cell.is_builtin_ff() and signal(cell.getPort(name("\\CLK"))) in gates:
            sys.exit("proof: gated clock left after the enables")
    return len(gates), converted


load(gold_files, "gold")
load(gate_files, "gate")
run("design -reset")
run(f"read_rtlil {output}.gold.il")
run(f"read_rtlil {output}.gate.il")
run("miter -equiv gold gate proof")
run("hierarchy -top proof")
run("flatten")
module = design.module(name("\\proof"))

# ----------------------------------------------------------------------------
# Reset held for the first cycles, scan_en at 0
# ----------------------------------------------------------------------------
clock = module.wire(name("\\in_clk"))
rst_port = module.wire(name("\\in_rst"))
scan_port = module.wire(name("\\in_scan_en"))
for wire in (rst_port, scan_port):
    wire.port_input = False
module.fixup_ports()

# Every reset, the first at the start and any later one, lasts at least
# reset_cycles, the block's minimum. held counts the reset cycles so far.
start = module.Initstate(fresh("start"))
zero = ys.SigSpec(ys.Const(0, 8))
held_q = module.addWire(fresh("held"), 8)
held = module.Mux(fresh("held"), ys.SigSpec(held_q), zero, start)
full = module.Eq(fresh("full"), held, ys.SigSpec(ys.Const(reset_cycles, 8)))
busy = module.And(fresh("busy"), module.ReduceBool(fresh("any"), held), module.Not(fresh("n"), full))
free_reset = module.Anyseq(fresh("free_reset"), 1)
reset = module.Or(fresh("rst"), module.Or(fresh("rst"), start, busy), free_reset)
counted = module.Mux(fresh("count"), module.Add(fresh("add"), held, ys.SigSpec(ys.Const(1, 8))), held, full)
module.addDff(fresh("held"), ys.SigSpec(clock), module.Mux(fresh("next"), zero, counted, reset), ys.SigSpec(held_q))
module.connect(ys.SigSpec(rst_port), reset)
module.connect(ys.SigSpec(scan_port), ys.SigSpec(ys.Const(0, 1)))

# The claim starts when the first reset has run its minimum length.
after_q = module.addWire(fresh("after"), 1)
after = module.Or(fresh("after"), module.Mux(fresh("after"), ys.SigSpec(after_q), ys.SigSpec(ys.Const(0, 1)), start), full)
module.addDff(fresh("after"), ys.SigSpec(clock), after, ys.SigSpec(after_q))
in_reset = module.Not(fresh("in_reset"), after)

one = ys.SigSpec(ys.Const(1, 1))

# ----------------------------------------------------------------------------
# SRAM macros: one black box seen by both copies
# ----------------------------------------------------------------------------
# Both copies read the same free word. The pins are asserted equal where the
# macro samples them: the chip enable always, the write enable and address
# with the chip enable, and the write data with a write.
macros = {}
pin_claims = []
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\dpd_sram":
        copy, _, path = cell.name.str().lstrip("\\").partition(".")
        macros.setdefault(path, {})[copy] = cell

for path, pair in sorted(macros.items()):
    if set(pair) != {"gold", "gate"}:
        sys.exit(f"proof: macro {path} only in one copy")
    gold, gate = pair["gold"], pair["gate"]
    word = module.Anyseq(fresh("read_data"), 64)
    module.connect(gold.getPort(name("\\read_data")), word)
    module.connect(gate.getPort(name("\\read_data")), word)

    def pin(cell, port):
        return cell.getPort(name("\\" + port))

    enable = pin(gold, "chip_enable")
    write = module.And(fresh("write"), enable, pin(gold, "write_enable"))
    same_enable = module.Eq(fresh("eq"), enable, pin(gate, "chip_enable"))
    same_access = module.Eq(fresh("eq"), pin(gold, "write_enable"), pin(gate, "write_enable"))
    same_address = module.Eq(fresh("eq"), pin(gold, "address"), pin(gate, "address"))
    same_data = module.Eq(fresh("eq"), pin(gold, "write_data"), pin(gate, "write_data"))
    access_ok = module.Or(fresh("ok"), module.Not(fresh("n"), enable), module.And(fresh("a"), same_access, same_address))
    data_ok = module.Or(fresh("ok"), module.Not(fresh("n"), write), same_data)
    pins_ok = module.And(fresh("a"), same_enable, module.And(fresh("a"), access_ok, data_ok))
    label = path.replace("[", "_").replace("]", "").replace(".", "_")
    pin_claims.append((f"pins_{label}", module.Or(fresh("ok"), in_reset, pins_ok)))
    module.remove(gold)
    module.remove(gate)

# ----------------------------------------------------------------------------
# Datapath units that the mutant does not touch: one copy for both
# ----------------------------------------------------------------------------
# The mutant's copy of such a unit is taken out. Its inputs are asserted
# equal to those of the reference's copy, and its outputs are the reference's.
# While the inputs are equal both copies of the unit hold the same state, so
# the claim is that of a miter with two copies.
def reference_bits(sig):
    bits = ys.SigSpec()
    for bit in sig.to_sigbit_vector():
        if bit.wire is None:
            bits.append(ys.SigSpec(bit, 1))
            continue
        copy, _, path = bit.wire.name.str().lstrip("\\").partition(".")
        wire = module.wire(name(f"\\gold.{path}"))
        if copy != "gate" or wire is None:
            sys.exit(f"proof: no reference wire for {bit.wire.name.str()}")
        bits.append(ys.SigSpec(wire, bit.offset, 1))
    return bits


for cell in list(module.cells_.values()):
    if cell.type.str().lstrip("\\") not in shared_types:
        continue
    path = cell.name.str().lstrip("\\").partition(".")[2]
    same_inputs = []
    for port, sig in cell.connections_.items():
        if cell.output(port):
            module.connect(sig, reference_bits(sig))
        else:
            same_inputs.append(module.Eq(fresh("eq"), reference_bits(sig), sig))
    every = same_inputs[0]
    for same in same_inputs[1:]:
        every = module.And(fresh("a"), every, same)
    pin_claims.append((f"shared_{path}", module.Or(fresh("ok"), in_reset, every)))
    module.remove(cell)
    print(f"proof: {path} shared, {len(same_inputs)} inputs asserted equal")


# ----------------------------------------------------------------------------
# Both copies start from one arbitrary state
# ----------------------------------------------------------------------------
registers = {}
for cell in module.cells_.values():
    if not cell.is_builtin_ff():
        continue
    for bit in cell.getPort(name("\\Q")).to_sigbit_vector():
        if bit.wire is None:
            continue
        copy, _, path = bit.wire.name.str().lstrip("\\").partition(".")
        registers[(copy, path, bit.offset)] = bit

gold_bits = ys.SigSpec()
gate_bits = ys.SigSpec()
for (copy, path, offset), bit in sorted(registers.items()):
    if copy == "gold" and ("gate", path, offset) in registers:
        gold_bits.append(ys.SigSpec(bit, 1))
        gate_bits.append(ys.SigSpec(registers[("gate", path, offset)], 1))

same_start = module.Eq(fresh("eq"), gold_bits, gate_bits)
module.addAssume(name("\\same_start"), module.Or(fresh("ok"), module.Not(fresh("n"), start), same_start), one)
print(f"proof: {len(macros)} macro pairs, {gold_bits.size()} register bits paired at the start")

# ----------------------------------------------------------------------------
# Hand-written invariant, if the mutant has one
# ----------------------------------------------------------------------------
# Paired registers are asserted equal, except those that the invariant
# relates itself. The invariant module's ports name their registers, with
# gold__ or gate__ for the copy and __ for each level of hierarchy. The first
# file of PROOF_INVARIANT holds the invariant module, named as the file.
# reset_active and reset_held, if present, take the reset and the number of
# its cycles before the current one.
invariant_files = os.environ.get("PROOF_INVARIANT", "").split()
trigger = ys.SigSpec(module.wire(name("\\trigger")))
claims = [("outputs_equal", module.Or(fresh("ok"), in_reset, module.Not(fresh("n"), trigger)))]
claims += pin_claims
if invariant_files:
    invariant_name = os.path.splitext(os.path.basename(invariant_files[0]))[0]
    run(f"read_slang --top {invariant_name} " + " ".join(invariant_files))
    invariant = design.module(name("\\" + invariant_name))
    cell = module.addCell(name("\\invariant"), name("\\" + invariant_name))
    related = set()
    for port in invariant.ports:
        port_wire = invariant.wire(port)
        label = port.str().lstrip("\\")
        if label == "holds":
            holds = module.addWire(fresh("holds"), 1)
            cell.setPort(port, ys.SigSpec(holds))
            continue
        if label == "reset_active":
            cell.setPort(port, reset)
            continue
        if label == "reset_held":
            cell.setPort(port, held)
            continue
        copy, _, path = label.partition("__")
        path = path.replace("__", ".")
        target = module.wire(name(f"\\{copy}.{path}"))
        if target is None or target.width != port_wire.width:
            sys.exit(f"proof: invariant port {label} has no register of its width")
        cell.setPort(port, ys.SigSpec(target))
        if copy == "gate":
            related.add(path)
    differ_gold = ys.SigSpec()
    differ_gate = ys.SigSpec()
    for (copy, path, offset), bit in sorted(registers.items()):
        if copy == "gold" and path not in related and ("gate", path, offset) in registers:
            differ_gold.append(ys.SigSpec(bit, 1))
            differ_gate.append(ys.SigSpec(registers[("gate", path, offset)], 1))
    print(f"proof: invariant {invariant_name} on {len(related)} registers, {differ_gold.size()} register bits asserted equal")
    same_state = module.Eq(fresh("eq"), differ_gold, differ_gate)
    # Both claims hold from the first reset edge on, as both copies start
    # alike, so that an induction step never starts inside the first reset
    # with the copies apart.
    claims.append(("registers_equal", module.Or(fresh("ok"), start, same_state)))
    claims.append(("invariant_holds", module.Or(fresh("ok"), start, ys.SigSpec(holds))))

# One assertion holds every claim, so that PDR and the induction work on their
# conjunction and each claim strengthens the others. PROOF_SPLIT gives each
# its own assertion, which names the failing one in a trace.
if os.environ.get("PROOF_SPLIT", "0") == "1":
    for label, claim in claims:
        module.addAssert(name("\\" + label), claim, one)
else:
    every = claims[0][1]
    for label, claim in claims[1:]:
        every = module.And(fresh("every"), every, claim)
    module.addAssert(name("\\claim"), every, one)
run("flatten")
run("check -assert")
run(f"write_rtlil {output}")
