# ============================================================================
# formal_model.py: clock gates to enables, wrapper outputs to checks
# ============================================================================

import json
import sys

source, target, top = sys.argv[1:4]
design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]
next_bit = 1 + max(bit for net in module["netnames"].values()
                   for bit in net["bits"] if isinstance(bit, int))


def add_cell(kind, a, b=None):
    global next_bit
    y = next_bit
    next_bit += 1
    ports = {"A": [a], "Y": [y]}
    parameters = {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"}
    if b is not None:
        ports["B"] = [b]
        parameters.update({"B_SIGNED": "0", "B_WIDTH": "1"})
    cells["formal_%d" % y] = {
        "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
        "port_directions": {port: ("output" if port == "Y" else "input") for port in ports},
        "connections": ports}
    return y


def add_check(kind, port, invert):
    bit = module["ports"][port]["bits"][0]
    cells["formal_" + port] = {
        "hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [add_cell("$not", bit) if invert else bit], "EN": ["1"]}}


# Clock gates
# The proofs step every register on one clock. A register behind the kit's
# clock gate loads only when the gate's enable was high at the edge, so it
# becomes a register with that enable on the gate's own clock.
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] == "ICGx1_ASAP7_75t_L":
        pins = cell["connections"]
        enable = pins["ENA"][0]
        if pins["SE"][0] != "0":
            enable = add_cell("$or", enable, pins["SE"][0])
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]

# Buffered copies of a gated clock
found = True
while found:
    found = False
    for cell in cells.values():
        if cell["type"] != "$buf":
            continue
        pins = cell["connections"]
        for index, bit in enumerate(pins["A"]):
            if bit in gates:
                gates[pins["Y"][index]] = gates[bit]
                pins["A"][index] = "0"
                found = True

# Registers behind them
changed = 0
for name, cell in list(cells.items()):
    pins = cell.get("connections", {})
    if "CLK" not in pins or pins["CLK"][0] not in gates:
        continue
    clock, enable = gates[pins["CLK"][0]]
    while clock in gates:
        clock, outer = gates[clock]
        enable = add_cell("$and", enable, outer)
    if cell["type"] not in ("$dff", "$adff"):
        sys.exit("%s: gated clock on a %s cell" % (name, cell["type"]))
    cell["type"] += "e"
    cell["parameters"]["EN_POLARITY"] = "1"
    cell["port_directions"]["EN"] = "input"
    pins["EN"] = [enable]
    pins["CLK"] = [clock]
    changed += 1

# A gated clock must reach nothing else
for name, cell in cells.items():
    for port, bits in cell.get("connections", {}).items():
        if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
            sys.exit("%s: gated clock reaches pin %s" % (name, port))

# Checks
add_check("$assert", "bad", True)
add_check("$assume", "allowed", False)

json.dump(design, open(target, "w"))
print("%d clock gates, %d registers given enables" % (len(gates), changed))
