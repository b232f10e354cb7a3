#!/usr/bin/env python3
"""Map the full adders that Yosys's extract_fa found onto the library's full-adder cell.

The cell gives both outputs inverted: CON = ~MAJ(A, B, CI) and SN = ~XOR(A, B, CI). A full adder is
self-dual, so the cell fed with inverted inputs gives both outputs true. Each adder is placed in one
of two modes:

  P  the cell takes the adder's inputs as they are, and its outputs are the inverted sum and carry
  N  the cell takes the inverted inputs, and its outputs are the sum and carry

An adder in mode P that feeds one in mode N, or the reverse, needs no inverter between them. The
modes are chosen so that the carry-save trees alternate level by level and inverters stand only
at the trees' edges: the first mode comes from each adder's depth in the tree, and single adders
then change mode wherever that removes inverters. Inverters that are left stay generic gates, so
that ABC can fold those at the trees' edges into the logic beside them. Adders outside the trees,
and optionally those on paths that a coarse timing finds too slow, go back to ABC as gates.

Reads and writes Yosys JSON of one flattened module. Prints the counts, which the synthesis log
keeps.
"""

import argparse
import json
import sys
from collections import defaultdict

# Costs in inverters. An inverter on an input that comes from other logic can often be folded into
# that logic (an AND becomes a NAND), so it costs less than one between two adders.
COST_ADDER = 1.0
COST_EDGE = 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--cell", required=True, help="full-adder cell, pins A B CI CON SN")
    parser.add_argument("--passes", type=int, default=20)
    parser.add_argument("--min-tree", type=int, default=1,
                        help="adders in a tree of fewer adders stay with ABC")
    parser.add_argument("--required", type=float, default=0.0,
                        help="ps by which a register's input must settle; 0 maps every adder")
    args = parser.parse_args()

    with open(args.input) as handle:
        design = json.load(handle)
    module = design["modules"][args.module]
    cells = module["cells"]

    # NETS
    next_bit = 2
    for cell in cells.values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    next_bit = max(next_bit, bit + 1)
    for port in module["ports"].values():
        for bit in port["bits"]:
            if isinstance(bit, int):
                next_bit = max(next_bit, bit + 1)
    for net in module["netnames"].values():
        for bit in net["bits"]:
            if isinstance(bit, int):
                next_bit = max(next_bit, bit + 1)

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    inverter_of = {}  # bit -> the generic inverter's input bit
    for name, cell in cells.items():
        if cell["type"] == "$_NOT_":
            inverter_of[cell["connections"]["Y"][0]] = cell["connections"]["A"][0]

    def resolve(bit):
        """The root of an inverter chain and its parity."""
        parity = 0
        seen = 0
        while isinstance(bit, int) and bit in inverter_of:
            bit = inverter_of[bit]
            parity ^= 1
            seen += 1
            if seen > 1000:
                sys.exit("fa_map: inverter loop")
        return bit, parity

    adders = [name for name, cell in cells.items() if cell["type"] == "$fa"]
    for name in adders:
        width = int(str(cells[name]["parameters"]["WIDTH"]), 2)
        if width != 1:
            sys.exit(f"fa_map: {name} has width {width}")
    index = {name: i for i, name in enumerate(adders)}

    # TREES
    # Adders that extract_fa finds outside the carry-save trees, alone or in pairs inside a
    # carry-propagate adder, cut ABC's view of that adder. In the spine, 96 of the 473 adders lie in
    # groups of one or two, and leaving them to ABC took the spine from 20,561 cells to 19,970. Only
    # adders in a tree of at least --min-tree adders, joined by their sums and carries, go onto the
    # cell.
    small = small_trees(cells, adders, resolve, args.min_tree)

    # TIMING
    # The cell's sum is slower than two XOR gates are from their later input, so an adder whose late
    # input decides the path is left to ABC where the cell would miss the clock. A coarse static
    # timing of the generic netlist, in ps at the slow corner, finds them: each adder on a path that
    # would miss the required time with the cell is given to ABC instead where that makes its
    # outputs settle sooner, and the timing is then run again.
    slow = []
    if args.required > 0:
        slow = choose_cells(module, cells, [a for a in adders if a not in small], args.required, args.passes)

    # ABC gets each adder left to it as two XOR, two AND and one OR gate, and orders the XOR gates
    # by arrival.
    for name in sorted(small) + slow:
        old = cells.pop(name)["connections"]
        a, b, c = old["A"][0], old["B"][0], old["C"][0]
        half, both, late = new_bit(), new_bit(), new_bit()
        for gate, kind, pins in (("sum0", "$_XOR_", {"A": [a], "B": [b], "Y": [half]}),
                                 ("sum1", "$_XOR_", {"A": [half], "B": [c], "Y": old["Y"]}),
                                 ("and0", "$_AND_", {"A": [a], "B": [b], "Y": [both]}),
                                 ("and1", "$_AND_", {"A": [half], "B": [c], "Y": [late]}),
                                 ("or", "$_OR_", {"A": [both], "B": [late], "Y": old["X"]})):
            cells[f"{name}$fa_map${gate}"] = {
                "hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"}, "connections": pins}
    found = len(adders)
    adders = [name for name in adders if name in cells]
    index = {name: i for i, name in enumerate(adders)}

    output_of = {}  # bit -> (adder, port)
    for name in adders:
        for port in ("X", "Y"):
            output_of[cells[name]["connections"][port][0]] = (index[name], port)

    # Inputs of each adder: (root, parity, driving adder or None)
    inputs = []
    for name in adders:
        entry = []
        for port in ("A", "B", "C"):
            root, parity = resolve(cells[name]["connections"][port][0])
            source = output_of.get(root)
            entry.append((root, parity, source[0] if source else None))
        inputs.append(entry)

    # Outputs read by anything but an adder's input: other cells, module ports, or an inverter that
    # reaches anything but adders.
    loads = defaultdict(list)  # bit -> [(cell, port)]
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads[bit].append((name, port))
    port_bits = set()
    for port in module["ports"].values():
        if port["direction"] != "input":
            port_bits.update(b for b in port["bits"] if isinstance(b, int))

    def read_outside(bit, depth=0):
        if bit in port_bits:
            return True
        for name, port in loads[bit]:
            kind = cells[name]["type"]
            if kind == "$fa":
                continue
            if kind == "$_NOT_" and depth < 1000:
                if read_outside(cells[name]["connections"]["Y"][0], depth + 1):
                    return True
                continue
            return True
        return False

    outside = [any(read_outside(cells[name]["connections"][p][0]) for p in ("X", "Y")) for name in adders]

    fanout = defaultdict(list)  # adder -> [(adder, parity)]
    for i, entry in enumerate(inputs):
        for root, parity, source in entry:
            if source is not None:
                fanout[source].append((i, parity))

    # MODES: True for N
    depth = [0] * len(adders)
    order = topological(inputs)
    for i in order:
        depth[i] = 1 + max([depth[s] for _, _, s in inputs[i] if s is not None] + [-1])
    mode = [d % 2 == 1 for d in depth]

    def cost(i, m):
        total = 0.0
        for root, parity, source in inputs[i]:
            if source is None:
                if isinstance(root, int) and (parity ^ m):
                    total += COST_EDGE
            elif mismatch(mode[source], parity, m):
                total += 1.0
        for load, parity in fanout[i]:
            if mismatch(m, parity, mode[load]):
                total += 1.0
        if outside[i] and not m:
            total += COST_ADDER
        return total

    def total_cost():
        return sum(cost(i, mode[i]) for i in range(len(adders)))

    start = total_cost()
    for _ in range(args.passes):
        changed = 0
        for i in order:
            if cost(i, not mode[i]) < cost(i, mode[i]):
                mode[i] = not mode[i]
                changed += 1
        if not changed:
            break

    # NETLIST
    # Each adder's outputs: the cell's physical output bits and whether they are inverted.
    physical = {}
    for i, name in enumerate(adders):
        physical[i] = {"X": new_bit(), "Y": new_bit(), "inverted": not mode[i]}

    added = [0]
    inverted_copy = {}

    def inverter(bit):
        if isinstance(bit, str):
            return {"0": "1", "1": "0"}.get(bit, bit)
        if bit not in inverted_copy:
            out = new_bit()
            cells[f"$fa_map$inv${bit}"] = {
                "hide_name": 1, "type": "$_NOT_", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": [bit], "Y": [out]}}
            inverted_copy[bit] = out
            added[0] += 1
        return inverted_copy[bit]

    def source_bit(root, parity, want_inverted):
        """A bit that carries (root ^ parity) ^ want_inverted."""
        source = output_of.get(root) if isinstance(root, int) else None
        if source is not None:
            adder, port = source
            bit = physical[adder][port]
            have = physical[adder]["inverted"]
        else:
            bit = root
            have = False
        if have ^ parity ^ want_inverted:
            return inverter(bit)
        return bit

    new_cells = {}
    for i, name in enumerate(adders):
        old = cells[name]
        pins = {}
        for pin, (root, parity, _) in zip(("A", "B", "CI"), inputs[i]):
            pins[pin] = [source_bit(root, parity, mode[i])]
        pins["CON"] = [physical[i]["X"]]
        pins["SN"] = [physical[i]["Y"]]
        new_cells[name] = {
            "hide_name": old.get("hide_name", 1), "type": args.cell, "parameters": {},
            "attributes": {"fa_mode": "N" if mode[i] else "P"},
            "port_directions": {"A": "input", "B": "input", "CI": "input", "CON": "output", "SN": "output"},
            "connections": pins}
    # The adders' logical outputs stay for every other reader: the physical output, or its inverse.
    for i, name in enumerate(adders):
        for port in ("X", "Y"):
            logical = cells[name]["connections"][port][0]
            bit = physical[i][port]
            cells[f"$fa_map$out${logical}"] = {
                "hide_name": 1, "type": "$_NOT_" if physical[i]["inverted"] else "$_BUF_",
                "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": [bit], "Y": [logical]}}
    cells.update(new_cells)

    with open(args.output, "w") as handle:
        json.dump(design, handle)

    modes_n = sum(mode)
    print(f"fa_map: {found} full adders, {len(small)} left to ABC outside trees of {args.min_tree} or more, "
          f"{len(slow)} for timing")
    print(f"fa_map: {len(adders)} full adders onto {args.cell}: {len(adders) - modes_n} in mode P, "
          f"{modes_n} in mode N, deepest level {max(depth, default=-1) + 1}; estimated inverters "
          f"{start:.0f} from depth alone, {total_cost():.0f} after changing modes; "
          f"{added[0]} inverters added between and into adders")


def small_trees(cells, adders, resolve, minimum):
    """Adders whose tree, the adders joined by sums and carries, holds fewer than `minimum`."""
    output_of = {}
    for name in adders:
        for port in ("X", "Y"):
            output_of[cells[name]["connections"][port][0]] = name
    parent = {name: name for name in adders}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in adders:
        for port in ("A", "B", "C"):
            root, _ = resolve(cells[name]["connections"][port][0])
            if root in output_of:
                parent[find(name)] = find(output_of[root])
    size = defaultdict(int)
    for name in adders:
        size[find(name)] += 1
    return {name for name in adders if size[find(name)] < minimum}


# Delays in ps at the slow corner, for the coarse timing that decides which adders stay with ABC.
GATE_DELAY = {"$_NOT_": 15, "$_BUF_": 0, "$_AND_": 30, "$_OR_": 30, "$_NAND_": 30, "$_NOR_": 30,
              "$_ANDNOT_": 30, "$_ORNOT_": 30, "$_XOR_": 45, "$_XNOR_": 45, "$_MUX_": 40,
              "$_NMUX_": 40, "$_AOI3_": 35, "$_OAI3_": 35, "$_AOI4_": 35, "$_OAI4_": 35}
CELL_CARRY = 50   # the cell's carry and sum, with a share of the inverters between cells
CELL_SUM = 76
GATE_XOR = 45
GATE_MAJ = 48
REGISTER_OUTPUT = 80
MACRO_OUTPUT = 250
PORT_INPUT = 150


def choose_cells(module, cells, adders, required, passes):
    """Names of the adders that ABC keeps so that no path misses `required`."""
    on_cell = {name: True for name in adders}
    directions = {}
    drivers = {}
    readers = defaultdict(list)
    for name, cell in cells.items():
        dirs = cell.get("port_directions", {})
        directions[name] = dirs
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if dirs.get(port) == "output":
                    drivers[bit] = name
                else:
                    readers[bit].append((name, port))
    combinational = [name for name, cell in cells.items() if cell["type"].startswith("$")]
    unknown = {cells[n]["type"] for n in combinational} - set(GATE_DELAY) - {"$fa"}
    if unknown:
        sys.exit(f"fa_map: no delay for {sorted(unknown)}")
    pending = {}
    fan = defaultdict(list)
    for name in combinational:
        count = 0
        for port, bits in cells[name]["connections"].items():
            if directions[name].get(port) == "output":
                continue
            for bit in bits:
                source = drivers.get(bit) if isinstance(bit, int) else None
                if source is not None and cells[source]["type"].startswith("$"):
                    fan[source].append(name)
                    count += 1
        pending[name] = count
    ready = [n for n in combinational if pending[n] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for load in fan[name]:
            pending[load] -= 1
            if pending[load] == 0:
                ready.append(load)
    if len(order) != len(combinational):
        sys.exit("fa_map: combinational loop")
    input_bits = set()
    output_bits = set()
    for port in module["ports"].values():
        target = input_bits if port["direction"] == "input" else output_bits
        target.update(b for b in port["bits"] if isinstance(b, int))

    def source_arrival(bit):
        if not isinstance(bit, int):
            return 0.0
        if bit in input_bits:
            return PORT_INPUT
        driver = drivers.get(bit)
        if driver is None:
            return 0.0
        return MACRO_OUTPUT if cells[driver]["type"].startswith("fakeram") else REGISTER_OUTPUT

    def ins(name):
        conns = cells[name]["connections"]
        return [conns[p][0] for p in conns if directions[name].get(p) != "output"]

    def adder_delays(name, times):
        """Arrival of X and Y from the arrivals of A, B and C."""
        if on_cell[name]:
            latest = max(times)
            return latest + CELL_CARRY, latest + CELL_SUM
        first, second, third = sorted(times)
        return third + GATE_MAJ, max(second + 2 * GATE_XOR, third + GATE_XOR)

    reverted = []
    for _ in range(passes):
        arrival = {}

        def at(bit):
            if isinstance(bit, int) and bit in arrival:
                return arrival[bit]
            return source_arrival(bit)

        for name in order:
            cell = cells[name]
            if cell["type"] == "$fa":
                conns = cell["connections"]
                times = [at(conns[p][0]) for p in ("A", "B", "C")]
                arrival[conns["X"][0]], arrival[conns["Y"][0]] = adder_delays(name, times)
            else:
                arrival[cell["connections"]["Y"][0]] = max([at(b) for b in ins(name)] + [0.0]) + \
                    GATE_DELAY[cell["type"]]
        need = {}
        for bit, loads in readers.items():
            for load, _ in loads:
                if not cells[load]["type"].startswith("$"):
                    need[bit] = min(need.get(bit, 1e9), required)
        for bit in output_bits:
            need[bit] = min(need.get(bit, 1e9), required)
        for name in reversed(order):
            cell = cells[name]
            conns = cell["connections"]
            if cell["type"] == "$fa":
                rx, ry = need.get(conns["X"][0], 1e9), need.get(conns["Y"][0], 1e9)
                times = [at(conns[p][0]) for p in ("A", "B", "C")]
                latest = max(range(3), key=lambda k: times[k])
                for k, port in enumerate(("A", "B", "C")):
                    if on_cell[name]:
                        r = min(rx - CELL_CARRY, ry - CELL_SUM)
                    else:
                        r = min(rx - GATE_MAJ, ry - (GATE_XOR if k == latest else 2 * GATE_XOR))
                    bit = conns[port][0]
                    if isinstance(bit, int):
                        need[bit] = min(need.get(bit, 1e9), r)
            else:
                r = need.get(conns["Y"][0], 1e9) - GATE_DELAY[cell["type"]]
                for bit in ins(name):
                    if isinstance(bit, int):
                        need[bit] = min(need.get(bit, 1e9), r)
        changed = 0
        for name in order:
            if cells[name]["type"] != "$fa" or not on_cell[name]:
                continue
            conns = cell_conns = cells[name]["connections"]
            rx, ry = need.get(conns["X"][0], 1e9), need.get(conns["Y"][0], 1e9)
            ax, ay = arrival[conns["X"][0]], arrival[conns["Y"][0]]
            worst_cell = max(ax - rx, ay - ry)
            if worst_cell <= 0:
                continue
            times = [at(conns[p][0]) for p in ("A", "B", "C")]
            on_cell[name] = False
            gx, gy = adder_delays(name, times)
            if max(gx - rx, gy - ry) < worst_cell - 1:
                reverted.append(name)
                changed += 1
            else:
                on_cell[name] = True
        worst = min([need.get(b, 1e9) - t for b, t in arrival.items()] + [1e9])
        print(f"fa_map: timing pass, worst slack {worst:.0f} ps, {changed} adders more left to ABC",
              file=sys.stderr)
        if not changed:
            break
    return reverted


def mismatch(source_n, parity, load_n):
    """An inverter is needed between a source in mode source_n and a load in mode load_n."""
    have_inverted = not source_n
    return have_inverted ^ bool(parity) ^ bool(load_n)


def topological(inputs):
    count = len(inputs)
    pending = [sum(1 for _, _, s in entry if s is not None) for entry in inputs]
    fan = defaultdict(list)
    for i, entry in enumerate(inputs):
        for _, _, s in entry:
            if s is not None:
                fan[s].append(i)
    ready = [i for i in range(count) if pending[i] == 0]
    order = []
    while ready:
        i = ready.pop()
        order.append(i)
        for j in fan[i]:
            pending[j] -= 1
            if pending[j] == 0:
                ready.append(j)
    if len(order) != count:
        sys.exit("fa_map: adders form a loop")
    return order


if __name__ == "__main__":
    main()
