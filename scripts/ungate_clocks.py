# -----------------------------------------------------------------------------
# ungate_clocks.py  Clock gates as enables and register seeds for proofs
# -----------------------------------------------------------------------------

import os
import sys

from pyosys import libyosys as ys


def name(text):
    return ys.IdString(text)


def key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


count = 0


def fresh():
    global count
    count += 1
    return name(f"$ungate${count}")


design = ys.yosys_get_design()
module = design.top_module()

# Nets joined by plain connections
parent = {}


def find(item):
    while parent.get(item, item) != item:
        item = parent[item]
    return item


def net(signal):
    bits = signal.to_sigbit_vector()
    if len(bits) != 1:
        sys.exit("ungate_clocks: clock of more than one bit")
    return find(key(bits[0]))


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        root_a, root_b = find(key(a)), find(key(b))
        if root_a != root_b:
            parent[root_a] = root_b

gates = [cell for cell in module.cells_.values() if cell.type.str() == "\\rsdec_clock_gate"]
with_enable = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe"}
registers = [cell for cell in module.cells_.values() if cell.type.str() in with_enable]
others = [cell for cell in module.cells_.values() if cell.is_builtin_ff() and cell not in registers]
if others:
    sys.exit("ungate_clocks: unexpected storage cells " + " ".join(cell.name.str() for cell in others))

# Gated clock net to its clock and enable
gated = {}
for gate in gates:
    enable = module.Or(fresh(), gate.getPort(name("\\enable")), gate.getPort(name("\\test_enable")))
    gated[net(gate.getPort(name("\\gated_clk")))] = (gate.getPort(name("\\clk")), enable)

moved = 0
for register in registers:
    clock = net(register.getPort(name("\\CLK")))
    if clock not in gated:
        continue
    source, enable = gated[clock]
    if net(source) in gated:
        sys.exit("ungate_clocks: gate in series with gate at " + register.name.str())
    kind = register.type.str()
    if kind.endswith("e"):
        own = register.getPort(name("\\EN"))
        if register.getParam(name("\\EN_POLARITY")).as_int() == 0:
            own = module.Not(fresh(), own)
        enable = module.And(fresh(), enable, own)
    register.setPort(name("\\CLK"), source)
    register.setPort(name("\\EN"), enable)
    register.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
    register.type = name(with_enable[kind])
    moved += 1

# Every register must now run on the clock port, as the proof takes one edge a step
clock_port = module.wire(name("\\clk"))
if clock_port is None or not clock_port.port_input:
    sys.exit("ungate_clocks: no clock port clk")
clock_net = find((clock_port.name.str(), 0))
for register in registers:
    if net(register.getPort(name("\\CLK"))) != clock_net:
        sys.exit("ungate_clocks: register off the clock port at " + register.name.str())
    if register.getParam(name("\\CLK_POLARITY")).as_int() != 1:
        sys.exit("ungate_clocks: falling edge register at " + register.name.str())
memories = [cell.name.str() for cell in module.cells_.values() if cell.type.str().startswith("$mem")]
if memories:
    sys.exit("ungate_clocks: memories left in the design " + " ".join(memories))

print(f"ungate_clocks: {len(gates)} gates, {moved} registers moved to their clock with an enable")

# Register seeds, so that two designs can start from one arbitrary state. In
# the cycle that seeding is set, each register loads its seed port instead of
# its next value.
storage = [cell for cell in module.cells_.values() if cell.type.str() in with_enable]
seeding = module.addWire(name("\\seeding"), 1)
seeding.port_input = True
seeds = {}
for cell in storage:
    output = cell.getPort(name("\\Q")).to_sigbit_vector()
    seed = ys.SigSpec()
    for bit in output:
        if bit.wire is None or bit.wire.name.str().startswith("$"):
            sys.exit("ungate_clocks: register bit without a name at " + cell.name.str())
        wire = bit.wire
        if wire.name.str() not in seeds:
            port = module.addWire(name("\\seed." + wire.name.str()[1:]), wire.width)
            port.port_input = True
            seeds[wire.name.str()] = port
        seed.append(ys.SigSpec(seeds[wire.name.str()], bit.offset, 1))
    data = cell.getPort(name("\\D"))
    cell.setPort(name("\\D"), module.Mux(fresh(), data, seed, ys.SigSpec(seeding)))
    if cell.hasPort(name("\\EN")):
        enable = cell.getPort(name("\\EN"))
        if cell.getParam(name("\\EN_POLARITY")).as_int() == 0:
            enable = module.Not(fresh(), enable)
        cell.setPort(name("\\EN"), module.Or(fresh(), enable, ys.SigSpec(seeding)))
        cell.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
module.fixup_ports()
print(f"ungate_clocks: {len(seeds)} registers given seeds")

# The gates go by a command, and the process ends without the interpreter's
# teardown, which crashes in this build of the Python binding.
for command in os.environ.get("UNGATE_COMMANDS", "").split(";"):
    if command.strip():
        ys.run_pass(command.strip(), design)
sys.stdout.flush()
os._exit(0)
