# ============================================================================
# reset_reach.py : registers that an asynchronous reset reaches by logic
# ============================================================================

"""Lists the registers that an asynchronously asserted reset reaches
through logic without clearing them.

The input is a flattened netlist in Yosys's JSON form. Each reset is given
as NET=LEVEL, the level at which it is asserted. A register is listed when
its data, enable or reset input depends on a reset net through logic alone,
and its next value is not a constant while every given reset is asserted.
A clock gate is listed whenever its enable depends on a reset net, because
the registers behind it keep their values. A hardened block is a boundary,
so a block is checked on its own, with the inputs that the reset reaches
given as resets and --outputs, which also lists every output port that a
reset reaches through logic. The exit status is 1 when anything is listed.
"""

import json
import sys
from collections import defaultdict, deque

X = None

# ============================================================================
# Three-valued cell evaluation
# ============================================================================


def bit_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return X


def bit_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return X


def bit_not(a):
    return X if a is X else 1 - a


def bit_xor(a, b):
    return X if a is X or b is X else a ^ b


def reduce_or(bits):
    value = 0
    for bit in bits:
        value = bit_or(value, bit)
    return value


def reduce_and(bits):
    value = 1
    for bit in bits:
        value = bit_and(value, bit)
    return value


def widen(bits, width, signed):
    fill = bits[-1] if signed and bits else 0
    return (bits + [fill] * width)[:width]


def evaluate_cell(cell, inputs):
    """Output bits of a cell for three-valued input bits, or None if unknown."""
    kind = cell["type"]
    params = cell.get("parameters", {})
    width = len(cell["connections"].get("Y", []))
    signed = str(params.get("A_SIGNED", "0")).strip("0") != ""
    a = inputs.get("A", [])
    b = inputs.get("B", [])
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a, b = widen(a, width, signed), widen(b, width, signed)
        op = {"$and": bit_and, "$or": bit_or, "$xor": bit_xor,
              "$xnor": lambda p, q: bit_not(bit_xor(p, q))}[kind]
        return [op(p, q) for p, q in zip(a, b)]
    if kind == "$not":
        return [bit_not(p) for p in widen(a, width, signed)]
    if kind in ("$logic_and", "$logic_or", "$logic_not", "$reduce_or", "$reduce_bool",
                "$reduce_and", "$reduce_xor", "$eq", "$ne", "$eqx", "$nex"):
        if kind == "$logic_and":
            value = bit_and(reduce_or(a), reduce_or(b))
        elif kind == "$logic_or":
            value = bit_or(reduce_or(a), reduce_or(b))
        elif kind == "$logic_not":
            value = bit_not(reduce_or(a))
        elif kind in ("$reduce_or", "$reduce_bool"):
            value = reduce_or(a)
        elif kind == "$reduce_and":
            value = reduce_and(a)
        elif kind == "$reduce_xor":
            value = X
            if X not in a:
                value = sum(a) % 2
        else:
            size = max(len(a), len(b))
            a, b = widen(a, size, signed), widen(b, size, signed)
            equal = reduce_and([bit_not(bit_xor(p, q)) for p, q in zip(a, b)])
            value = equal if kind in ("$eq", "$eqx") else bit_not(equal)
        return [value] + [0] * (width - 1)
    if kind == "$mux":
        select = inputs["S"][0]
        if select == 0:
            return a
        if select == 1:
            return b
        return [p if p == q else X for p, q in zip(a, b)]
    if kind == "$pmux":
        selects = inputs["S"]
        if all(s == 0 for s in selects):
            return a
        if X not in selects and sum(selects) == 1:
            k = selects.index(1)
            return b[k * width:(k + 1) * width]
        return None
    return None


# ============================================================================
# Netlist
# ============================================================================


def load(path, top):
    module = json.load(open(path))["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name
    driver = {}
    readers = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (cell_name, port)
                else:
                    readers[bit].append(cell_name)
    return module, names, driver, readers


def is_register(cell):
    kind = cell["type"]
    return "dff" in kind or "dlatch" in kind or kind.startswith("$mem")


def is_clock_gate(cell):
    return cell["type"].startswith("ICG")


def is_block(cell):
    return not cell["type"].startswith("$") and not is_clock_gate(cell)


# ============================================================================
# Inputs of the netlist reader
# ============================================================================


def write_inputs(out_dir, tile_rtl, files):
    """Blackboxes for the kit's clock gate and the hardened tile, and a copy
    of the given RTL files without assertion labels, which the reader takes
    for duplicate cells inside loops."""
    import os
    import re
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "clock_gate_cell.v"), "w") as handle:
        handle.write("(* blackbox *)\n"
                     "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n"
                     "endmodule\n")
    text = open(tile_rtl).read()
    header = re.search(r"^module nbldpc_tile.*?^\);", text, re.S | re.M)
    with open(os.path.join(out_dir, "tile_box.sv"), "w") as handle:
        handle.write("(* blackbox *)\n" + header.group(0) + "\nendmodule\n")
    for name in files:
        target = os.path.join(out_dir, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        source = open(name).read()
        with open(target, "w") as handle:
            handle.write(re.sub(r"^(\s*)\w+:\s*(assert)\b", r"\1\2", source, flags=re.M))
    return 0


def main(argv):
    if len(argv) > 1 and argv[1] == "inputs":
        return write_inputs(argv[2], argv[3], argv[4:])
    outputs_count = "--outputs" in argv
    argv = [arg for arg in argv if arg != "--outputs"]
    blocks_file = None
    if "--blocks" in argv:
        index = argv.index("--blocks")
        blocks_file = argv[index + 1]
        del argv[index:index + 2]
    if len(argv) < 4:
        print("usage: reset_reach.py NETLIST.json TOP NET=LEVEL ... [--outputs]\n"
              "       reset_reach.py inputs OUT_DIR TILE_RTL FILE ...")
        return 2
    module, names, driver, readers = load(argv[1], argv[2])
    cells = module["cells"]

    resets = {}
    for item in argv[3:]:
        net, level = item.split("=")
        if net not in module["netnames"]:
            print(f"reset_reach: no net {net} in {argv[2]}")
            return 2
        for bit in module["netnames"][net]["bits"]:
            resets[bit] = X if level == "x" else int(level)

    # Bits that depend on a reset through logic alone
    reached = set(resets)
    queue = deque(resets)
    while queue:
        bit = queue.popleft()
        for cell_name in readers[bit]:
            cell = cells[cell_name]
            if is_register(cell) or is_clock_gate(cell) or is_block(cell):
                continue
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for out in bits:
                        if isinstance(out, int) and out not in reached:
                            reached.add(out)
                            queue.append(out)

    # Bit values while every reset is asserted
    values = dict(resets)
    evaluating = set()

    def value(bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return X
        if bit in values:
            return values[bit]
        if bit not in driver or bit not in reached or bit in evaluating:
            return X
        cell_name, port = driver[bit]
        cell = cells[cell_name]
        if is_register(cell) or is_clock_gate(cell) or is_block(cell):
            return X
        evaluating.add(bit)
        inputs = {p: [value(b) for b in bits] for p, bits in cell["connections"].items()
                  if cell.get("port_directions", {}).get(p) == "input"}
        evaluating.discard(bit)
        outputs = evaluate_cell(cell, inputs) or []
        for index, out in enumerate(cell["connections"][port]):
            if isinstance(out, int):
                values[out] = outputs[index] if index < len(outputs) else X
        return values.get(bit, X)

    # Registers and clock gates. A hardened block's inputs are reported, and
    # the block is checked on its own with those inputs as resets.
    listed = []
    blocks = []
    block_inputs = {}
    for cell_name, cell in sorted(cells.items()):
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [p for p in connections if directions.get(p) == "input" and p not in ("CLK", "C", "ARST", "AD")]
        touched = [p for p in inputs if any(b in reached for b in connections[p])]
        if not touched:
            continue
        if is_block(cell):
            blocks.append(f"{cell_name} ({cell['type']}): {', '.join(touched)}")
            for port in touched:
                levels = {value(b) for b in connections[port]}
                level = levels.pop() if len(levels) == 1 else X
                if port in block_inputs and block_inputs[port] != level:
                    level = X
                block_inputs[port] = level
            continue
        if is_clock_gate(cell):
            listed.append((cell_name, cell["type"], touched, "clock gate enable"))
            continue
        if not is_register(cell):
            continue
        params = cell.get("parameters", {})
        if "SRST" in connections:
            polarity = int(str(params.get("SRST_POLARITY", "1"))[-1])
            if value(connections["SRST"][0]) == polarity:
                continue
        next_bits = [value(b) for b in connections.get("D", [])]
        if "EN" in connections:
            polarity = int(str(params.get("EN_POLARITY", "1"))[-1])
            if value(connections["EN"][0]) != polarity:
                next_bits = [X]
        if next_bits and X not in next_bits:
            continue
        listed.append((cell_name, cell["type"], touched, "next value not constant in reset"))

    if outputs_count:
        for port, info in sorted(module["ports"].items()):
            if info["direction"] == "output" and any(b in reached for b in info["bits"]):
                listed.append((port, "output port", ["logic"], "a path out of the block"))
    for line in blocks:
        print(f"block inputs reached, checked with the block: {line}")
    if blocks_file:
        with open(blocks_file, "w") as handle:
            for port, level in sorted(block_inputs.items()):
                handle.write(f"{port}={'x' if level is X else level}\n")
    nets = ", ".join(argv[3:])
    for cell_name, kind, ports, why in listed:
        q = cells[cell_name]["connections"].get("Q", [None])[0] if cell_name in cells else None
        label = names.get(q, cell_name) if isinstance(q, int) else cell_name
        print(f"{label}: {kind} reached at {', '.join(ports)}, {why}")
    print(f"reset_reach: {argv[2]}, {nets}: {len(listed)} reached without being cleared")
    return 1 if listed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
