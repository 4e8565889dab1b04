#!/usr/bin/env python3
# ======================================================================
# check_resets.py
# Reset-domain crossings of a flat Yosys netlist
# ======================================================================
import argparse
import json
import sys
from collections import defaultdict, deque

sys.setrecursionlimit(100000)

# ----------------------------------------------------------------------
# Cell types
# ----------------------------------------------------------------------
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
WHOLE_WORD = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex",
    "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$bmux", "$demux", "$lut", "$sop", "$alu", "$lcu", "$fa", "$macc", "$macc_v2", "$tribuf",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}
COMBINATIONAL = BITWISE | WHOLE_WORD | {"$mux", "$pmux", "$bwmux"}

REGISTERS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}
ASYNC_REGISTERS = {"$adff", "$adffe", "$adlatch", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatchsr", "$sr"}
ASYNC_PINS = ("ARST", "SET", "CLR", "ALOAD")
RESET_PINS = ("SRST",) + ASYNC_PINS

MEMORIES = {"$mem", "$mem_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
READ_PORTS = {"$memrd", "$memrd_v2"}
IGNORED = {"$scopeinfo"}
KNOWN = COMBINATIONAL | REGISTERS | MEMORIES | READ_PORTS | IGNORED

# The clock gate wrapper is kept as a black box
CLOCK_GATE = "wla_clock_gate"
GATE_ENABLE = "enable"
GATE_OUTPUT = "gated_clk"

CLASSES = ("reset pin", "cleared", "re-timing", "clock gate", "output", "failing")

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Reset-domain crossings of a flat Yosys JSON netlist")
parser.add_argument("netlist")
parser.add_argument("--top", default="wla_top")
parser.add_argument("--list", action="store_true", help="print every endpoint, not only the failing ones")
args = parser.parse_args()


def stop(message):
    print(f"RESET CHECK FAIL: {message}")
    sys.exit(1)


def number(text):
    if isinstance(text, int):
        return text
    if not text or any(digit not in "01" for digit in text):
        stop(f"parameter value {text!r} is not binary")
    return int(text, 2)


def bits_of(text, width):
    """LSB-first digits of a binary parameter."""
    digits = text.rjust(width, "0")[-width:]
    return list(reversed(digits))


try:
    with open(args.netlist) as handle:
        netlist = json.load(handle)
except (OSError, ValueError) as error:
    stop(f"cannot read {args.netlist}: {error}")

modules = netlist.get("modules", {})
if args.top not in modules:
    stop(f"no module {args.top} in {args.netlist}")
top = modules[args.top]
blackboxes = {name for name, module in modules.items()
              if number(module.get("attributes", {}).get("blackbox", "0")) == 1}
others = [name for name in modules if name != args.top and name not in blackboxes]
if others:
    stop(f"the netlist is not flat, it still holds {', '.join(sorted(others))}")

cells = top.get("cells", {})
if not cells:
    stop(f"{args.top} holds no cells")

# Net names, with public names first and the shortest hierarchy ahead
names = defaultdict(list)
for name, net in top.get("netnames", {}).items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names[bit].append((name.startswith("$"), name.count("."), len(name), name, index, len(net["bits"])))
for bit in names:
    names[bit].sort()


def bit_name(bit):
    if not isinstance(bit, int):
        return f"constant {bit}"
    if bit not in names:
        return f"net {bit}"
    _, _, _, name, index, width = names[bit][0]
    return name if width == 1 else f"{name}[{index}]"


def register_name(cell):
    """Name of a register's output, preferring a name that ends in _q."""
    output = cells[cell]["connections"]["Q"]
    candidates = [entry for entry in names.get(output[0], []) if not entry[0]]
    if not candidates:
        return cell
    candidates.sort(key=lambda entry: (not entry[3].endswith("_q"), entry[1], entry[2]))
    name = candidates[0][3]
    width = candidates[0][5]
    indices = []
    for bit in output:
        match = [entry[4] for entry in names.get(bit, []) if entry[3] == name]
        indices.append(match[0] if match else None)
    if width == len(output) and indices == list(range(width)):
        return name
    if None not in indices and indices == list(range(indices[0], indices[0] + len(indices))):
        return f"{name}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{name}[{indices[0]}]"
    return f"{name} ({cell})"


def cell_name(cell):
    kind = cells[cell]["type"]
    if kind in REGISTERS:
        return register_name(cell)
    if kind in MEMORIES | READ_PORTS:
        memory = cells[cell]["parameters"].get("MEMID", cell).lstrip("\\")
        return f"memory {memory} ({kind})"
    return cell


# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
drivers = {}
loads = defaultdict(list)
for cell, data in cells.items():
    kind = data["type"]
    if kind not in KNOWN and kind not in blackboxes:
        stop(f"unknown cell type {kind} ({cell})")
    directions = data.get("port_directions", {})
    for port, connection in data.get("connections", {}).items():
        direction = directions.get(port)
        if direction == "output":
            for index, bit in enumerate(connection):
                if isinstance(bit, int):
                    if bit in drivers:
                        stop(f"{bit_name(bit)} has two drivers")
                    drivers[bit] = (cell, port, index)
        elif direction == "input":
            for index, bit in enumerate(connection):
                if isinstance(bit, int):
                    loads[bit].append((cell, port, index))
        else:
            stop(f"pin {port} of {cell} ({kind}) has no known direction")

outputs = defaultdict(list)
inputs = set()
for port, data in top.get("ports", {}).items():
    for bit in data["bits"]:
        if not isinstance(bit, int):
            continue
        if data["direction"] == "output":
            outputs[bit].append(port)
        elif data["direction"] == "input":
            inputs.add(bit)
        else:
            stop(f"port {port} is {data['direction']}")


def parameter(cell, name, default=None):
    value = cells[cell]["parameters"].get(name)
    if value is None:
        if default is None:
            stop(f"{cell} has no parameter {name}")
        return default
    return number(value)


def combinational(cell):
    data = cells[cell]
    if data["type"] in READ_PORTS:
        return parameter(cell, "CLK_ENABLE") == 0
    return data["type"] in COMBINATIONAL


def output_bits(cell):
    data = cells[cell]
    return [bit for port, direction in data["port_directions"].items() if direction == "output"
            for bit in data["connections"].get(port, [])]


def reached_outputs(cell, port, index):
    """Output bits of a combinational cell that an input bit can change."""
    data = cells[cell]
    kind = data["type"]
    connections = data["connections"]
    if kind not in BITWISE | {"$mux", "$pmux", "$bwmux"}:
        return output_bits(cell)
    output = connections["Y"]
    if kind in BITWISE:
        signed = parameter(cell, f"{port}_SIGNED", 0)
        width = len(connections[port])
        if index < width - 1 or not signed:
            return [output[index]] if index < len(output) else []
        return output[index:]
    if kind == "$mux":
        return list(output) if port == "S" else [output[index]]
    if kind == "$pmux":
        if port == "S":
            return list(output)
        return [output[index % len(output)]]
    return [output[index]]


# ----------------------------------------------------------------------
# Three-valued evaluation
# ----------------------------------------------------------------------
EVALUATED = {
    "$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$pmux", "$bwmux",
    "$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor",
    "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_",
}


def logic_and(values):
    if "0" in values:
        return "0"
    return "1" if all(value == "1" for value in values) else "x"


def logic_or(values):
    if "1" in values:
        return "1"
    return "0" if all(value == "0" for value in values) else "x"


def logic_not(value):
    return {"0": "1", "1": "0"}.get(value, "x")


def logic_xor(values):
    if any(value not in "01" for value in values):
        return "x"
    return str(values.count("1") % 2)


def merge(first, second):
    return first if first == second else "x"


class Evaluator:
    """Values under an asserted reset, with every other input unknown."""

    def __init__(self, assigned, reached):
        self.values = dict(assigned)
        self.reached = reached

    def bit(self, bit):
        if not isinstance(bit, int):
            return bit if bit in ("0", "1") else "x"
        if bit in self.values:
            return self.values[bit]
        if (self.reached is not None and bit not in self.reached) or bit not in drivers:
            return "x"
        cell = drivers[bit][0]
        self.values[bit] = "x"
        if cells[cell]["type"] not in EVALUATED:
            return "x"
        for output, value in zip(cells[cell]["connections"]["Y"], self.cell(cell)):
            self.values[output] = value
        return self.values[bit]

    def word(self, cell, port, width=None):
        values = [self.bit(bit) for bit in cells[cell]["connections"][port]]
        if width is None:
            return values
        signed = parameter(cell, f"{port}_SIGNED", 0)
        fill = values[-1] if signed and values else "0"
        return (values + [fill] * width)[:width]

    def cell(self, cell):
        kind = cells[cell]["type"]
        width = len(cells[cell]["connections"]["Y"])
        padding = ["0"] * (width - 1)
        if kind in ("$not", "$_NOT_"):
            return [logic_not(value) for value in self.word(cell, "A", width)]
        if kind in ("$pos", "$buf", "$_BUF_"):
            return self.word(cell, "A", width)
        if kind in ("$and", "$or", "$xor", "$xnor"):
            first = self.word(cell, "A", width)
            second = self.word(cell, "B", width)
            operation = {"$and": logic_and, "$or": logic_or}.get(kind, logic_xor)
            result = [operation([a, b]) for a, b in zip(first, second)]
            return [logic_not(value) for value in result] if kind == "$xnor" else result
        if kind in ("$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_"):
            a = self.bit(cells[cell]["connections"]["A"][0])
            b = self.bit(cells[cell]["connections"]["B"][0])
            if kind in ("$_ANDNOT_", "$_ORNOT_"):
                b = logic_not(b)
            operation = {"AND": logic_and, "NAND": logic_and, "ANDNOT": logic_and,
                         "OR": logic_or, "NOR": logic_or, "ORNOT": logic_or}.get(kind.strip("$_"), logic_xor)
            value = operation([a, b])
            return [logic_not(value)] if kind in ("$_NAND_", "$_NOR_", "$_XNOR_") else [value]
        if kind in ("$reduce_and", "$reduce_or", "$reduce_bool", "$reduce_xor", "$reduce_xnor", "$logic_not"):
            values = self.word(cell, "A")
            value = {"$reduce_and": logic_and, "$reduce_xor": logic_xor,
                     "$reduce_xnor": logic_xor}.get(kind, logic_or)(values)
            if kind in ("$reduce_xnor", "$logic_not"):
                value = logic_not(value)
            return [value] + padding
        if kind in ("$logic_and", "$logic_or"):
            a = logic_or(self.word(cell, "A"))
            b = logic_or(self.word(cell, "B"))
            return [(logic_and if kind == "$logic_and" else logic_or)([a, b])] + padding
        if kind in ("$eq", "$ne"):
            size = max(len(cells[cell]["connections"]["A"]), len(cells[cell]["connections"]["B"]))
            pairs = list(zip(self.word(cell, "A", size), self.word(cell, "B", size)))
            if any(a in "01" and b in "01" and a != b for a, b in pairs):
                equal = "0"
            elif all(a in "01" and b in "01" for a, b in pairs):
                equal = "1"
            else:
                equal = "x"
            return [equal if kind == "$eq" else logic_not(equal)] + padding
        if kind in ("$mux", "$_MUX_"):
            select = self.bit(cells[cell]["connections"]["S"][0])
            first = self.word(cell, "A")
            second = self.word(cell, "B")
            if select == "0":
                return first
            if select == "1":
                return second
            return [merge(a, b) for a, b in zip(first, second)]
        if kind == "$pmux":
            select = self.word(cell, "S")
            if "x" in select or select.count("1") > 1:
                return ["x"] * width
            if "1" not in select:
                return self.word(cell, "A")
            chosen = select.index("1")
            return self.word(cell, "B")[chosen * width:(chosen + 1) * width]

        # $bwmux
        select = self.word(cell, "S")
        first = self.word(cell, "A")
        second = self.word(cell, "B")
        return [a if s == "0" else b if s == "1" else merge(a, b)
                for s, a, b in zip(select, first, second)]


def active(value, polarity):
    return value == ("1" if polarity else "0")


def cleared(cell, evaluator):
    """True when the asserted reset forces every bit of a register to its reset value."""
    kind = cells[cell]["type"]
    connections = cells[cell]["connections"]
    if kind in ("$sdff", "$sdffe", "$sdffce"):
        forced = active(evaluator.bit(connections["SRST"][0]), parameter(cell, "SRST_POLARITY"))
        if kind == "$sdffce":
            forced = forced and active(evaluator.bit(connections["EN"][0]), parameter(cell, "EN_POLARITY"))
        return forced
    if kind in ("$adff", "$adffe", "$adlatch"):
        return active(evaluator.bit(connections["ARST"][0]), parameter(cell, "ARST_POLARITY"))
    if kind in ("$dffsr", "$dffsre", "$dlatchsr", "$sr"):
        return all(active(evaluator.bit(set_bit), parameter(cell, "SET_POLARITY"))
                   or active(evaluator.bit(clear_bit), parameter(cell, "CLR_POLARITY"))
                   for set_bit, clear_bit in zip(connections["SET"], connections["CLR"]))
    if kind in ("$aldff", "$aldffe"):
        return active(evaluator.bit(connections["ALOAD"][0]), parameter(cell, "ALOAD_POLARITY")) \
            and all(not isinstance(bit, int) for bit in connections["AD"])
    return False


# ----------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------
# Each output bit of a register with an asynchronous reset is a reset net,
# with its reset value as the asserted value. Ports that reach an
# asynchronous reset pin are traced too, and may reach nothing else.
def asserted_values(cell):
    kind = cells[cell]["type"]
    connections = cells[cell]["connections"]
    width = len(connections["Q"])
    if kind in ("$adff", "$adffe", "$adlatch"):
        return bits_of(cells[cell]["parameters"]["ARST_VALUE"], width)
    if kind in ("$aldff", "$aldffe"):
        return [bit if bit in ("0", "1") else "x" for bit in connections["AD"]]
    values = []
    for set_bit, clear_bit in zip(connections["SET"], connections["CLR"]):
        values.append("0" if isinstance(clear_bit, int) else "1" if isinstance(set_bit, int) else None)
    return values


def backward_inputs(bit, seen):
    """Top-level input bits whose logic drives a bit."""
    found = set()
    pending = [bit]
    while pending:
        current = pending.pop()
        if not isinstance(current, int) or current in seen:
            continue
        seen.add(current)
        if current in inputs:
            found.add(current)
        if current in drivers and combinational(drivers[current][0]):
            cell = drivers[current][0]
            for port, direction in cells[cell]["port_directions"].items():
                if direction == "input":
                    pending.extend(cells[cell]["connections"][port])
    return found


sources = []
async_cells = sorted(cell for cell, data in cells.items() if data["type"] in ASYNC_REGISTERS)
raw_inputs = {}
for cell in async_cells:
    connections = cells[cell]["connections"]
    for bit, value in zip(connections["Q"], asserted_values(cell)):
        if isinstance(bit, int) and value is not None:
            sources.append({"name": bit_name(bit), "bits": {bit: value}, "raw": False})
    for pin in ASYNC_PINS:
        if pin not in connections:
            continue
        polarity = parameter(cell, f"{pin}_POLARITY")
        for bit in connections[pin]:
            for port_bit in backward_inputs(bit, set()):
                values = [value for value in "01" if active(Evaluator({port_bit: value}, None).bit(bit), polarity)]
                if len(values) != 1:
                    stop(f"no single asserted value of {bit_name(port_bit)} at {pin} of {cell_name(cell)}")
                raw_inputs.setdefault(port_bit, values[0])
for bit, value in sorted(raw_inputs.items()):
    sources.append({"name": bit_name(bit), "bits": {bit: value}, "raw": True})

if not sources:
    stop("no register with an asynchronous reset, so no reset net to trace")

# ----------------------------------------------------------------------
# Trace and classify
# ----------------------------------------------------------------------
def path_names(bit, parents):
    """Public names along a traced path, from the reset net on."""
    chain = []
    while bit is not None:
        name = bit_name(bit)
        if not name.startswith(("$", "net ")) and (not chain or chain[-1] != name):
            chain.append(name)
        bit = parents[bit]
    return list(reversed(chain))


def endpoint(source, evaluator, cell, port, bit):
    """Class of one reached register, memory or black-box pin, with the reason for a failure."""
    kind = cells[cell]["type"]
    connections = cells[cell]["connections"]
    if kind in REGISTERS:
        if port == "D" and bit in source["bits"]:
            return "re-timing", None
        if source["raw"]:
            if port in ASYNC_PINS:
                return "reset pin", None
            return "failing", "synchronous input reached by a reset that is not synchronized"
        if cleared(cell, evaluator):
            return ("reset pin" if port in RESET_PINS else "cleared"), None
        if port in RESET_PINS:
            return "failing", "reset pin that this reset does not force"
        own = [pin for pin in RESET_PINS if pin in connections]
        if own:
            return "failing", f"register cleared by another reset ({own[0]} {bit_name(connections[own[0]][0])})"
        return "failing", "register without a reset"
    if kind in MEMORIES or kind in READ_PORTS:
        return "failing", "memory"
    if kind == CLOCK_GATE:
        if port != GATE_ENABLE or source["raw"]:
            return "failing", "clock gate pin"
        clocked = loads.get(connections.get(GATE_OUTPUT, ["x"])[0], [])
        if not clocked:
            return "failing", "clock gate that clocks nothing"
        for load_cell, load_port, _ in clocked:
            if cells[load_cell]["type"] not in REGISTERS or load_port != "CLK":
                return "failing", f"clock gate driving {load_port} of {cell_name(load_cell)}"
            if not cleared(load_cell, evaluator):
                return "failing", f"clock gate of {cell_name(load_cell)}, which this reset does not clear"
        return "clock gate", None
    return "failing", f"pin of black box {kind}"


failures = []
table = []
for source in sources:
    parents = {bit: None for bit in source["bits"]}
    pending = deque(source["bits"])
    reached = []
    while pending:
        bit = pending.popleft()
        for port in outputs.get(bit, []):
            reached.append((None, port, bit))
        for cell, port, index in loads.get(bit, []):
            if combinational(cell):
                for output in reached_outputs(cell, port, index):
                    if isinstance(output, int) and output not in parents:
                        parents[output] = bit
                        pending.append(output)
            else:
                reached.append((cell, port, bit))

    evaluator = Evaluator(source["bits"], set(parents))
    counts = dict.fromkeys(CLASSES, 0)
    grouped = {}
    for cell, port, bit in reached:
        if cell is None:
            kind, reason = "output", None
        else:
            kind, reason = endpoint(source, evaluator, cell, port, bit)
        key = (cell, port, kind)
        if key not in grouped:
            grouped[key] = (reason, bit)
            counts[kind] += 1
    table.append((source["name"] + (" (port)" if source["raw"] else ""), counts))
    for (cell, port, kind), (reason, bit) in sorted(grouped.items(), key=lambda item: str(item[0])):
        if args.list and kind not in ("output", "failing"):
            print(f"{kind.upper()} {source['name']} -> {cell_name(cell)} pin {port}")
        if kind == "output":
            print(f"NOTE {source['name']} reaches output port {port}")
        elif kind == "failing":
            via = " > ".join(path_names(bit, parents))
            failures.append(f"FAIL {source['name']} -> {cell_name(cell)} pin {port}: {reason} (via {via})")

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
width = max(len(name) for name, _ in table + [("reset net", None)])
print("reset net".ljust(width) + "".join(f"{name:>12}" for name in CLASSES))
for name, counts in table:
    print(name.ljust(width) + "".join(f"{counts[kind]:>12}" for kind in CLASSES))
for line in failures:
    print(line)
if failures:
    print(f"RESET CHECK FAIL: {len(failures)} endpoints")
    sys.exit(1)
print("RESET CHECK PASS")
