# ----------------------------------------------------------------------------
# retiming_miter.py : miter of a unit against its retimed version
# ----------------------------------------------------------------------------
import fnmatch
import os
import sys
from pyosys import libyosys as ys

top = os.environ["PROOF_TOP"]
parameters = os.environ.get("PROOF_PARAMETERS", "").split()
gold_files = os.environ["PROOF_GOLD"].split()
gate_files = os.environ["PROOF_GATE"].split()
output = os.environ["PROOF_OUT"]
clock_port = os.environ.get("PROOF_CLOCK", "clk")
reset_port = os.environ.get("PROOF_RESET", "")
scan_port = os.environ.get("PROOF_SCAN", "")
reset_cycles = int(os.environ.get("PROOF_RESET_CYCLES", "64"))
boxes = os.environ.get("PROOF_BOXES", "").split()
enabled_clocks = os.environ.get("PROOF_ENABLED_CLOCKS", "").split()

# Resets as PORT:CYCLES, or PORT:CYCLES:low for an active-low port. PROOF_RESET
# gives one active-high reset of PROOF_RESET_CYCLES.
resets = []
if reset_port:
    resets.append((reset_port, reset_cycles, False))
for item in os.environ.get("PROOF_RESETS", "").split():
    port, cycles, *polarity = item.split(":")
    resets.append((port, int(cycles), polarity == ["low"]))
warmup_cycles = int(os.environ.get("PROOF_WARMUP", "16"))
moved = os.environ.get("PROOF_MOVED", "").split()
alignment_files = os.environ.get("PROOF_ALIGNMENT", "").split()
aligned_ports = os.environ.get("PROOF_ALIGNED", "").split()
kept_from_start = os.environ.get("PROOF_KEPT_FROM_START", "0") == "1"
sram_model = os.environ.get("PROOF_SRAM_MODEL", "free")
if sram_model not in ("free", "holding"):
    sys.exit(f"proof: unknown SRAM model {sram_model}")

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


def const(value, width):
    return ys.SigSpec(ys.Const(value, width))


def every(module, label, terms):
    result = terms[0]
    for term in terms[1:]:
        result = module.And(fresh(label), result, term)
    return result


# ----------------------------------------------------------------------------
# One copy, flattened, clock gates turned into register enables
# ----------------------------------------------------------------------------
# Tables become logic: as memories their contents would be free state in the
# induction step. An ICG cell passes the rising edge of CLK when ENA or SE was high before it,
# so a register on its output is a register on CLK enabled by ENA | SE.
def load(files, copy):
    run("design -reset")
    overrides = "".join(f" -G {parameter}" for parameter in parameters)
    boxed = "".join(f" --blackboxed-module {box}" for box in boxes)
    run(f"read_slang --top {top}{overrides}{boxed} " + " ".join(files))
    run("hierarchy -check")
    run("proc")
    run("flatten")
    run("memory_map -rom-only")
    run("opt_clean")
    tops = [module for module in design.modules_.values() if not module.get_bool_attribute(name("\\blackbox"))]
    if len(tops) != 1:
        sys.exit(f"proof: {copy} has {len(tops)} modules after flattening")
    gates, converted = enable_registers(tops[0])
    print(f"proof: {copy}, {gates} clock gates, {converted} registers enabled")
    for clock_name in enabled_clocks:
        count = enable_clock(tops[0], clock_name)
        print(f"proof: {copy}, {count} registers on {clock_name} enabled on {clock_port}")
    run(f"rename {tops[0].name.str()} {copy}")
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
    return len(gates), converted


# A clock that rises with every other edge of the main clock becomes an
# enable of the main clock, an input named proof_edge_CLOCK that the miter
# drives.
def enable_clock(module, clock_name):
    clock_wire = module.wire(name("\\" + clock_name))
    main_wire = module.wire(name("\\" + clock_port))
    if clock_wire is None or main_wire is None:
        sys.exit(f"proof: no clock {clock_name} or {clock_port}")
    edge = module.addWire(name(f"\\proof_edge_{clock_name}"), 1)
    edge.port_input = True
    module.fixup_ports()
    clock_bit = signal(ys.SigSpec(clock_wire))
    count = 0
    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff() or signal(cell.getPort(name("\\CLK"))) != clock_bit:
            continue
        if cell.type.str() == "$dff":
            cell.type = name("$dffe")
            cell.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
            cell.setPort(name("\\EN"), ys.SigSpec(edge))
        elif cell.type.str() == "$dffe":
            enable = cell.getPort(name("\\EN"))
            if cell.getParam(name("\\EN_POLARITY")).as_bool() is False:
                enable = module.Not(fresh("n"), enable)
            cell.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
            cell.setPort(name("\\EN"), module.And(fresh("enable"), enable, ys.SigSpec(edge)))
        else:
            sys.exit(f"proof: register {cell.name.str()} of type {cell.type.str()} on {clock_name}")
        cell.setPort(name("\\CLK"), ys.SigSpec(main_wire))
        count += 1
    for cell in module.cells_.values():
        for port, value in cell.connections_.items():
            if clock_bit[0] in signal(value) and not cell.is_builtin_ff():
                sys.exit(f"proof: {clock_name} reaches {cell.name.str()} other than as a register clock")
    return count


load(gold_files, "gold")
load(gate_files, "gate")
run("design -reset")
run(f"read_rtlil {output}.gold.il")
run(f"read_rtlil {output}.gate.il")

# ----------------------------------------------------------------------------
# Both copies on the same inputs
# ----------------------------------------------------------------------------
gold_module = design.module(name("\\gold"))
gate_module = design.module(name("\\gate"))
gold_ports = {port.str(): gold_module.wire(port) for port in gold_module.ports}
gate_ports = {port.str(): gate_module.wire(port) for port in gate_module.ports}
if set(gold_ports) != set(gate_ports):
    sys.exit(f"proof: ports differ: {sorted(set(gold_ports) ^ set(gate_ports))}")

module = design.addModule(name("\\proof"))
gold_cell = module.addCell(name("\\gold"), name("\\gold"))
gate_cell = module.addCell(name("\\gate"), name("\\gate"))
inputs = {}
outputs = {}
for port, wire in sorted(gold_ports.items()):
    if wire.width != gate_ports[port].width:
        sys.exit(f"proof: port {port} differs in width")
    label = port.lstrip("\\")
    if wire.port_input:
        source = module.addWire(name(f"\\in_{label}"), wire.width)
        source.port_input = True
        gold_cell.setPort(name(port), ys.SigSpec(source))
        gate_cell.setPort(name(port), ys.SigSpec(source))
        inputs[label] = source
    else:
        pair = []
        for copy, cell in (("gold", gold_cell), ("gate", gate_cell)):
            sink = module.addWire(name(f"\\{copy}_{label}"), wire.width)
            cell.setPort(name(port), ys.SigSpec(sink))
            pair.append(sink)
        outputs[label] = pair
module.fixup_ports()
run("hierarchy -top proof")
run("flatten")
module = design.module(name("\\proof"))
clock = ys.SigSpec(module.wire(name(f"\\in_{clock_port}")))
one = const(1, 1)


def take_input(label, value):
    wire = module.wire(name(f"\\in_{label}"))
    if wire is None:
        sys.exit(f"proof: no input {label}")
    wire.port_input = False
    module.fixup_ports()
    module.connect(ys.SigSpec(wire), value)


def register(label, value, width=1):
    state = module.addWire(fresh(label), width)
    module.addDff(fresh(label), clock, value, ys.SigSpec(state))
    return ys.SigSpec(state)


start = module.Initstate(fresh("start"))

# ----------------------------------------------------------------------------
# Start of the claim
# ----------------------------------------------------------------------------
# settled rises warmup_cycles after the start, more than the unit's depth,
# so that every register fed by retimed logic has been loaded since. Every
# reset lasts at least its minimum, and the claim on the outputs starts when
# the first run of each has lasted that long. held counts the cycles of a
# reset so far. Without a reset, the claim starts when settled rises.
if scan_port:
    take_input(scan_port, const(0, 1))

count_q = module.addWire(fresh("warmup"), 8)
count = module.Mux(fresh("warmup"), ys.SigSpec(count_q), const(0, 8), start)
settled = module.Eq(fresh("settled"), count, const(warmup_cycles, 8))
module.addDff(fresh("warmup"), clock,
              module.Mux(fresh("next"), module.Add(fresh("add"), count, const(1, 8)), count, settled),
              ys.SigSpec(count_q))

# An enabled clock rises with every other main clock edge, in either phase.
for clock_name in enabled_clocks:
    phase_q = module.addWire(fresh("phase"), 1)
    module.addDff(fresh("phase"), clock, module.Not(fresh("n"), ys.SigSpec(phase_q)), ys.SigSpec(phase_q))
    take_input(f"proof_edge_{clock_name}", ys.SigSpec(phase_q))

reset_runs = []
for port, cycles, active_low in resets:
    held_q = module.addWire(fresh("held"), 8)
    held = module.Mux(fresh("held"), ys.SigSpec(held_q), const(0, 8), start)
    full = module.Eq(fresh("full"), held, const(cycles, 8))
    busy = module.And(fresh("busy"), module.ReduceBool(fresh("any"), held), module.Not(fresh("n"), full))
    free_reset = module.Anyseq(fresh("free_reset"), 1)
    asserted = module.Or(fresh("rst"), module.Or(fresh("rst"), start, busy), free_reset)
    counted = module.Mux(fresh("count"), module.Add(fresh("add"), held, const(1, 8)), held, full)
    module.addDff(fresh("held"), clock, module.Mux(fresh("next"), const(0, 8), counted, asserted), ys.SigSpec(held_q))
    take_input(port, module.Not(fresh("n"), asserted) if active_low else asserted)
    first_q = module.addWire(fresh("first"), 1)
    first = module.Or(fresh("first"), module.Mux(fresh("first"), ys.SigSpec(first_q), const(0, 1), start), full)
    module.addDff(fresh("first"), clock, first, ys.SigSpec(first_q))
    reset_runs.append((port, cycles, asserted, held, first))

if reset_runs:
    reset = reset_runs[0][2]
    done = every(module, "done", [first for *_, first in reset_runs])
else:
    reset = const(0, 1)
    done = settled

after_q = module.addWire(fresh("after"), 1)
after = module.Or(fresh("after"), module.Mux(fresh("after"), ys.SigSpec(after_q), const(0, 1), start), done)
module.addDff(fresh("after"), clock, after, ys.SigSpec(after_q))
in_reset = module.Not(fresh("in_reset"), after)

# ----------------------------------------------------------------------------
# Outputs equal in every cycle after the start of the claim
# ----------------------------------------------------------------------------
# Until its first run has lasted its minimum a reset is held, which the
# induction needs to be told.
claims = []
for port, cycles, asserted, held, first in reset_runs:
    counted_ok = module.Le(fresh("le"), held, const(cycles, 8))
    claims.append((f"first_reset_{port}", module.And(fresh("a"), module.Or(fresh("ok"), first, asserted), counted_ok)))
for label, (gold, gate) in sorted(outputs.items()):
    if label in aligned_ports:
        continue
    same = module.Eq(fresh("eq"), ys.SigSpec(gold), ys.SigSpec(gate))
    claims.append((f"output_{label}", module.Or(fresh("ok"), in_reset, same)))
print(f"proof: {len(outputs) - len(aligned_ports)} outputs compared in every cycle, {len(aligned_ports)} by alignment")

# ----------------------------------------------------------------------------
# SRAM macros: one black box seen by both copies
# ----------------------------------------------------------------------------
# Both copies read the same word. The pins are asserted equal where the
# macro samples them: the chip enable always, the write enable and address
# with the chip enable, and the write data with a write.
#
# The free model gives a new word in every cycle. The holding model gives a
# new word only in the cycle after an edge with the chip enable high, a
# read or a write, and holds it otherwise. It is the proof's assumption on
# the macro: rd_out holds between accesses, which the multicycle capture
# read rests on, since no capture macro is accessed while a read is in
# flight (reads are taken only while the capture is stopped).
macros = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\dpd_sram":
        copy, _, path = cell.name.str().lstrip("\\").partition(".")
        macros.setdefault(path, {})[copy] = cell

for path, pair in sorted(macros.items()):
    if set(pair) != {"gold", "gate"}:
        sys.exit(f"proof: macro {path} only in one copy")
    gold, gate = pair["gold"], pair["gate"]
    def pin(cell, port):
        return cell.getPort(name("\\" + port))

    enable = pin(gold, "chip_enable")
    word = module.Anyseq(fresh("read_data"), 64)
    if sram_model == "holding":
        held = ys.SigSpec(module.addWire(fresh("read_data"), 64))
        module.addDffe(fresh("read_data"), clock, enable, word, held)
        word = held
    module.connect(gold.getPort(name("\\read_data")), word)
    module.connect(gate.getPort(name("\\read_data")), word)
    write = module.And(fresh("write"), enable, pin(gold, "write_enable"))
    same_enable = module.Eq(fresh("eq"), enable, pin(gate, "chip_enable"))
    same_access = module.Eq(fresh("eq"), pin(gold, "write_enable"), pin(gate, "write_enable"))
    same_address = module.Eq(fresh("eq"), pin(gold, "address"), pin(gate, "address"))
    same_data = module.Eq(fresh("eq"), pin(gold, "write_data"), pin(gate, "write_data"))
    access_ok = module.Or(fresh("ok"), module.Not(fresh("n"), enable), module.And(fresh("a"), same_access, same_address))
    data_ok = module.Or(fresh("ok"), module.Not(fresh("n"), write), same_data)
    pins_ok = module.And(fresh("a"), same_enable, module.And(fresh("a"), access_ok, data_ok))
    label = path.replace("[", "_").replace("]", "").replace(".", "_")
    claims.append((f"pins_{label}", module.Or(fresh("ok"), in_reset, pins_ok)))
    module.remove(gold)
    module.remove(gate)
print(f"proof: {len(macros)} SRAM macros, {sram_model} read word")

# ----------------------------------------------------------------------------
# Units of PROOF_BOXES: one black box seen by both copies
# ----------------------------------------------------------------------------
# A unit whose source is the same in both copies is taken out. Both copies
# see the same outputs, a free value in every cycle, and its inputs are
# asserted equal in every cycle from the start, so that the two instances
# would stay equal from the same state.
box_cells = {}
for cell in list(module.cells_.values()):
    if cell.type.str().lstrip("\\") in boxes:
        copy, _, path = cell.name.str().lstrip("\\").partition(".")
        box_cells.setdefault(path, {})[copy] = cell

for path, pair in sorted(box_cells.items()):
    if set(pair) != {"gold", "gate"}:
        sys.exit(f"proof: unit {path} only in one copy")
    gold, gate = pair["gold"], pair["gate"]
    if gold.type != gate.type:
        sys.exit(f"proof: unit {path} is {gold.type.str()} and {gate.type.str()}")
    definition = design.module(gold.type)
    label = path.replace("[", "_").replace("]", "").replace(".", "_")
    same_inputs = []
    for port in definition.ports:
        wire = definition.wire(port)
        if wire.port_output:
            shared = module.Anyseq(fresh("box"), wire.width)
            module.connect(gold.getPort(port), shared)
            module.connect(gate.getPort(port), shared)
        elif gold.getPort(port).size():
            same_inputs.append(module.Eq(fresh("eq"), gold.getPort(port), gate.getPort(port)))
    if same_inputs:
        claims.append((f"box_{label}", every(module, "box", same_inputs)))
    module.remove(gold)
    module.remove(gate)
if boxes:
    print(f"proof: {len(box_cells)} units shared as black boxes: {' '.join(sorted(box_cells))}")

# ----------------------------------------------------------------------------
# Registers kept by the retiming
# ----------------------------------------------------------------------------
# A register of the same name and width in both copies starts with the same
# value, and is asserted equal once settled has risen, through any reset,
# which helps the induction. In a unit where no such register is fed by
# retimed logic, PROOF_KEPT_FROM_START asserts them equal from the start, so
# that an induction step never starts with the copies apart. PROOF_MOVED names registers that keep their name but not their
# timing: they start equal and are not asserted equal.
registers = {}
widths = {}
for cell in module.cells_.values():
    if not cell.is_builtin_ff():
        continue
    for bit in cell.getPort(name("\\Q")).to_sigbit_vector():
        if bit.wire is None:
            continue
        copy, dot, path = bit.wire.name.str().lstrip("\\").partition(".")
        if not dot:
            continue
        registers[(copy, path, bit.offset)] = bit
        widths[(copy, path)] = bit.wire.width

start_gold = ys.SigSpec()
start_gate = ys.SigSpec()
kept_gold = ys.SigSpec()
kept_gate = ys.SigSpec()
paired = set()
for (copy, path, offset), bit in sorted(registers.items()):
    if copy != "gold" or ("gate", path, offset) not in registers:
        continue
    if widths[("gold", path)] != widths[("gate", path)]:
        continue
    other = registers[("gate", path, offset)]
    start_gold.append(ys.SigSpec(bit, 1))
    start_gate.append(ys.SigSpec(other, 1))
    paired.add(path)
    if not any(fnmatch.fnmatchcase(path, pattern) for pattern in moved):
        kept_gold.append(ys.SigSpec(bit, 1))
        kept_gate.append(ys.SigSpec(other, 1))

gold_only = sorted({path for copy, path, _ in registers if copy == "gold"} - paired)
gate_only = sorted({path for copy, path, _ in registers if copy == "gate"} - paired)
print(f"proof: {start_gold.size()} register bits paired in {len(paired)} registers, {kept_gold.size()} asserted equal")
print(f"proof: reference only: {' '.join(gold_only) or 'none'}")
print(f"proof: retimed only: {' '.join(gate_only) or 'none'}")

if start_gold.size():
    same_start = module.Eq(fresh("eq"), start_gold, start_gate)
    module.addAssume(name("\\same_start"), module.Or(fresh("ok"), module.Not(fresh("n"), start), same_start), one)
if kept_gold.size():
    same_state = module.Eq(fresh("eq"), kept_gold, kept_gate)
    kept_from = start if kept_from_start else module.Not(fresh("n"), settled)
    claims.append(("registers_equal", module.Or(fresh("ok"), kept_from, same_state)))

# ----------------------------------------------------------------------------
# Alignment of outputs that the retiming moves
# ----------------------------------------------------------------------------
# The first file of PROOF_ALIGNMENT holds the alignment module, named as the
# file. Its ports name signals of either copy (gold__ or gate__, with __ for
# each level of hierarchy), or in__PORT for an input. holds is its claim
# from the start of the claim on, holds_always, if present, one from the
# first cycle, and allowed, if present, the inputs that the unit's environment can give.
# reset_active and claim_active take the first reset and the start of the
# claim, held__PORT the cycles that the reset on PORT has been held so far
# and first__PORT that its first run has lasted its minimum.
if alignment_files:
    alignment_name = os.path.splitext(os.path.basename(alignment_files[0]))[0]
    run(f"read_slang --top {alignment_name} " + " ".join(alignment_files))
    alignment = design.module(name("\\" + alignment_name))
    cell = module.addCell(name("\\alignment"), name("\\" + alignment_name))
    results = {}
    for port in alignment.ports:
        port_wire = alignment.wire(port)
        label = port.str().lstrip("\\")
        if label in ("holds", "holds_always", "allowed"):
            results[label] = module.addWire(fresh(label), 1)
            cell.setPort(port, ys.SigSpec(results[label]))
            continue
        if label == "reset_active":
            cell.setPort(port, reset)
            continue
        if label == "claim_active":
            cell.setPort(port, after)
            continue
        kind, _, reset_name = label.partition("__")
        if kind in ("held", "first"):
            runs = [run for run in reset_runs if run[0] == reset_name]
            if not runs or port_wire.width != (8 if kind == "held" else 1):
                sys.exit(f"proof: alignment port {label} names no reset of the proof")
            cell.setPort(port, runs[0][3] if kind == "held" else runs[0][4])
            continue
        copy, _, path = label.partition("__")
        if copy == "in":
            target = module.wire(name(f"\\in_{path}"))
        else:
            target = module.wire(name(f"\\{copy}_{path}")) or module.wire(name(f"\\{copy}.{path.replace('__', '.')}"))
        if target is None or target.width != port_wire.width:
            sys.exit(f"proof: alignment port {label} has no signal of its width")
        cell.setPort(port, ys.SigSpec(target))
    if "allowed" in results:
        module.addAssume(name("\\environment"), ys.SigSpec(results["allowed"]), one)
    claims.append(("alignment", module.Or(fresh("ok"), in_reset, ys.SigSpec(results["holds"]))))
    if "holds_always" in results:
        claims.append(("alignment_always", ys.SigSpec(results["holds_always"])))
    print(f"proof: alignment {alignment_name} for {' '.join(aligned_ports)}")

# One assertion holds every claim, so that the induction works on their
# conjunction. PROOF_SPLIT gives each its own, which names it in a trace.
if os.environ.get("PROOF_SPLIT", "0") == "1":
    for label, claim in claims:
        module.addAssert(name("\\claim_" + label), claim, one)
else:
    module.addAssert(name("\\claim"), every(module, "every", [claim for _, claim in claims]), one)
run("flatten")
run("opt_clean")
run("check -assert")
run(f"write_rtlil {output}")
