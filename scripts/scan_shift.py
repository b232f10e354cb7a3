#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
OBSERVED_BITS = 256
SEED = 20251


class CheckError(Exception):
    pass


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> (direction, msb, lsb)
        self.buses = {}  # wire name -> (msb, lsb)
        self.instances = []  # (master, name, {pin: [bit nets, msb first]})
        self.assigns = {}  # left bit -> right bit
        self.header = ""
        self.declarations = []  # statements other than instances, as written
        self.statements = {}  # instance name -> statement as written

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand_constant(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


def expand(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for token in TOKEN.findall(expression[1:-1]):
            bits.extend(expand(module, token))
        return bits
    if re.match(r"\d+'", expression):
        return expand_constant(expression)
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    name = re.sub(r"\s+", "", expression)
    if "[" in name:
        return [name]
    if name in module.ports and module.ports[name][1] is not None:
        return module.port_bits(name)
    if name in module.buses:
        msb, lsb = module.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        module.header = f"module {match.group(1)} ({match.group(2)});"
        body = match.group(3)
        statements = split_statements(body)
        for statement in statements:
            head = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
            if head:
                kind = head.group(1)
                msb = int(head.group(3)) if head.group(2) else None
                lsb = int(head.group(4)) if head.group(2) else None
                for name in re.split(r"\s*,\s*", head.group(5).strip()):
                    name = name.strip()
                    if name.startswith("\\"):
                        name = name[1:]
                    if kind == "wire":
                        if msb is not None:
                            module.buses[name] = (msb, lsb)
                    else:
                        module.ports[name] = (kind, msb, lsb)
                module.declarations.append(statement)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assign:
                left = expand(module, assign.group(1))
                right = expand(module, assign.group(2))
                for l_bit, r_bit in zip(left, right):
                    module.assigns[l_bit] = r_bit
                module.declarations.append(statement)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise CheckError(f"{path}: statement not understood: {statement[:120]}")
            master, name, pins = instance.groups()
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", pins):
                start = pin.end()
                depth, end = 1, start
                while depth:
                    if pins[end] == "(":
                        depth += 1
                    elif pins[end] == ")":
                        depth -= 1
                    end += 1
                connections[pin.group(1)] = expand(module, pins[start:end - 1])
            module.instances.append((master, name, connections))
            module.statements[name] = statement
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def split_statements(body):
    # Escaped names end at white space and may hold ';', so statements are split outside them.
    statements, current, i = [], [], 0
    while i < len(body):
        char = body[i]
        if char == "\\":
            end = i
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[i:end])
            i = end
            continue
        if char == ";":
            statement = "".join(current).strip()
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(char)
        i += 1
    if "".join(current).strip():
        raise CheckError("netlist ends inside a statement")
    return statements


# CELL MODELS

def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", match.group(3)):
                names.update(n.strip() for n in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def write_models(work, flow_home):
    kit = os.path.join(flow_home, "platforms/asap7/verilog")
    files = []
    for flavour in FLAVOURS:
        for name in KIT_CELL_FILES:
            with open(os.path.join(kit, "stdcell", name)) as handle:
                text = handle.read()
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            if "SEQ" in name:
                # Flops and latches get 10 ps from clock to output, because a zero-delay clock
                # buffer or gate ahead of the capturing flop would otherwise let it see new data.
                text = re.sub(r"\bbuf\s*\((QN?),", r"buf #(0.01) (\1,", text)
            target = os.path.join(work, f"cells_{flavour}_{name}")
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
        physical = [f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n" for cell in
                    ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]]
        target = os.path.join(work, f"cells_{flavour}_physical.v")
        with open(target, "w") as handle:
            handle.write("".join(physical))
        files.append(target)

    # The timing placeholders go, since Icarus can't parse them, and writes replace the word.
    with open(os.path.join(kit, "fakeram7_256x32.v")) as handle:
        text = handle.read()
    text = re.sub(r"\n\s*specify.*?endspecify", "\n", text, flags=re.S)
    text = re.sub(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)\s*;", "<= wd_in;", text)
    text = text.replace("$display(", "if (0) $display(")
    target = os.path.join(work, "fakeram7_256x32.v")
    with open(target, "w") as handle:
        handle.write(text)
    files.append(target)
    return files


# CHAIN TRACE

class Level:
    """One module with a driver for every net."""

    def __init__(self, module, outputs, submodules):
        self.module = module
        self.drivers = {}
        self.instances = {}
        self.output_pins = {}
        for master, name, connections in module.instances:
            self.instances[name] = (master, connections)
            if master in submodules:
                out_pins = {p for p, (d, _, _) in submodules[master].module.ports.items() if d == "output"}
            elif master in outputs:
                out_pins = outputs[master]
            else:
                raise CheckError(f"{module.name}: no model for cell {master} ({name})")
            self.output_pins[name] = out_pins
            for pin, bits in connections.items():
                if pin in out_pins:
                    width = len(bits)
                    for k, bit in enumerate(bits):
                        self.drivers[bit] = (name, pin, width - 1 - k)
        self.submodules = submodules

    def pin_bit(self, instance, pin, index=0):
        master, connections = self.instances[instance]
        bits = connections.get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - index]


def trace_chain(level, port_bit, context=""):
    """Walks back from an output port bit to a scan_in port bit. Returns a dict with the elements
    in shift order, or raises CheckError naming the place where the chain breaks."""
    net = port_bit
    seen = set()
    elements = []  # from scan_out back to scan_in
    inverters = 0
    while True:
        if net in seen:
            raise CheckError(f"{context}loop at net {net}")
        seen.add(net)
        port = re.match(r"scan_in\[(\d+)\]$", net)
        if port and net not in level.drivers and net not in level.module.assigns:
            elements.reverse()
            return {"entry": int(port.group(1)), "elements": elements, "inverters": inverters}
        if net in level.module.assigns:
            net = level.module.assigns[net]
            continue
        if net.startswith("1'b"):
            raise CheckError(f"{context}tied to {net} after {count_flops(elements)} flops")
        if net not in level.drivers:
            raise CheckError(f"{context}net {net} has no driver, after {count_flops(elements)} flops")
        instance, pin, index = level.drivers[net]
        master, connections = level.instances[instance]
        if master.startswith("SDFH") and pin == "QN":
            elements.append(("flop", instance))
            net = level.pin_bit(instance, "SI")
        elif master.startswith(("DLL", "DHL")) and pin == "Q":
            elements.append(("latch", instance))
            net = level.pin_bit(instance, "D")
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            net = level.pin_bit(instance, "A")
        elif master.startswith("INV") and pin == "Y":
            inverters += 1
            net = level.pin_bit(instance, "A")
        elif master in level.submodules and pin == "scan_out":
            inner = trace_chain(level.submodules[master], f"scan_out[{index}]", f"{context}{instance} chain {index}: ")
            elements.append(("partition", instance, index, inner))
            net = level.pin_bit(instance, "scan_in", inner["entry"])
        else:
            raise CheckError(f"{context}net {net} is driven by {instance} ({master}/{pin}), "
                             f"after {count_flops(elements)} flops")
        if net is None:
            raise CheckError(f"{context}{instance} has an open scan input")


def count_flops(elements):
    total = 0
    for element in elements:
        if element[0] == "flop":
            total += 1
        elif element[0] == "partition":
            total += count_flops(element[3]["elements"])
    return total


def parity(chain):
    total = chain["inverters"]
    for element in chain["elements"]:
        if element[0] == "flop":
            total += 1
        elif element[0] == "partition":
            total += parity(element[3])
    return total % 2


def flops_on(chain):
    found = set()
    for element in chain["elements"]:
        if element[0] == "flop":
            found.add(element[1])
    return found


def stitch_report(path, level_name):
    """The flop counts that the stitching printed."""
    if not os.path.exists(path):
        raise CheckError(f"stitching log {path} is missing")
    with open(path) as handle:
        text = handle.read()
    if level_name == "brc_band":
        match = re.findall(r"scan stitch: (\d+) flops in (\d+) chains", text)
        if not match:
            raise CheckError(f"{path}: no 'scan stitch' line")
        flops, chains = map(int, match[-1])
        return {"flops": flops, "chains": chains}
    match = re.findall(r"scan stitch: (\d+) spine flops in (\d+) segments, (\d+) lockup latches", text)
    if not match:
        raise CheckError(f"{path}: no 'scan stitch' line")
    flops, segments, latches = map(int, match[-1])
    return {"flops": flops, "chains": segments, "latches": latches}


def split_lengths(total, count):
    # Lengths of the stitching's equal split of the partition's flops into its chains
    return [(k + 1) * total // count - k * total // count for k in range(count)]


# SHIFT CONES
# Only the cells that can reach a scan flop's SI, SE or CLK pin, a latch's D or CLK pin, a clock
# gate's pins or a scan output are simulated. With scan_en high no D pin of a scan flop is
# selected, so the datapath behind the D pins is left out, which makes the top's run about five
# times shorter. A flop whose SE does not follow scan_en then loads an unknown value.

SHIFT_PINS = {"SDFH": ("SI", "SE", "CLK"), "DLL": ("D", "CLK"), "DHL": ("D", "CLK"), "ICG": ("ENA", "SE", "CLK")}


def shift_pins(master):
    for prefix, pins in SHIFT_PINS.items():
        if master.startswith(prefix):
            return pins
    return None


def port_bit_net(connections, port_bit):
    match = re.match(r"(\w+)(?:\[(\d+)\])?$", port_bit)
    bits = connections.get(match.group(1), [])
    index = int(match.group(2)) if match.group(2) else 0
    return bits[len(bits) - 1 - index] if index < len(bits) else None


def cone(level, requested, sub_inputs):
    """Instances kept in one module, the input port bits that its cones reach, and the output port
    bits that they ask of each submodule."""
    kept = set()
    nets = list(requested)
    for master, name, connections in level.module.instances:
        pins = shift_pins(master)
        if pins:
            kept.add(name)
            for pin in pins:
                nets += connections.get(pin, [])
    seen, inputs, asks = set(), set(), {}
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in level.module.assigns:
            nets.append(level.module.assigns[net])
            continue
        if net not in level.drivers:
            inputs.add(net)
            continue
        name, pin, index = level.drivers[net]
        master, connections = level.instances[name]
        if master in level.submodules:
            scalar = level.submodules[master].module.ports[pin][1] is None
            asks.setdefault(master, set()).add(pin if scalar else f"{pin}[{index}]")
            if name not in kept:
                kept.add(name)
                for port_bit in sub_inputs.get(master, ()):
                    bit = port_bit_net(connections, port_bit)
                    if bit:
                        nets.append(bit)
            continue
        if name in kept:
            continue
        kept.add(name)
        for pin_name, bits in connections.items():
            if pin_name not in level.output_pins[name]:
                nets += bits
    return kept, inputs, asks


def prune(level):
    """Kept instances per module name, for a level and its submodules."""
    requested = {name: set() for name in level.submodules}
    while True:
        kept = {}
        sub_inputs = {}
        for master, sub in level.submodules.items():
            scan_outs = sub.module.port_bits("scan_out")
            kept[master], reached, _ = cone(sub, set(scan_outs) | requested[master], {})
            port_bits = {bit for port, (direction, _, _) in sub.module.ports.items() if direction == "input"
                         for bit in sub.module.port_bits(port)}
            sub_inputs[master] = reached & port_bits
        kept[level.module.name], _, asks = cone(level, set(level.module.port_bits("scan_out")), sub_inputs)
        grown = False
        for master, bits in asks.items():
            if not bits <= requested[master] | set(level.submodules[master].module.port_bits("scan_out")):
                requested[master] |= bits
                grown = True
        if not grown:
            return kept


def write_pruned(level, kept, path):
    with open(path, "w") as handle:
        for module in [sub.module for sub in level.submodules.values()] + [level.module]:
            handle.write(module.header + "\n")
            for statement in module.declarations:
                handle.write(f" {statement} ;\n")
            for master, name, _ in module.instances:
                if name in kept[module.name]:
                    handle.write(f" {module.statements[name]} ;\n")
            handle.write("endmodule\n\n")
    return sum(len(names) for names in kept.values())


# SIMULATION

def write_testbench(work, top, cycles):
    ports = top.module.ports
    width = len(top.module.port_bits("scan_in"))
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg clk = 1'b0;", "  reg scan_en = 1'b1;",
             f"  reg [{width - 1}:0] scan_in = 0;", f"  wire [{width - 1}:0] scan_out;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", "  integer samples;", ""]
    connections = []
    for name, (direction, msb, lsb) in sorted(ports.items()):
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            size = 1 if msb is None else abs(msb - lsb) + 1
            connections.append(f".{name}({size}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top.module.name} dut (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines += ["  );", "", "  always #5 clk = ~clk;", "",
              "  // A pattern bit is applied in the low phase and the output sampled just before the next",
              "  // rising edge, so a chain of n flops returns bit c at sample c + n.",
              "  initial begin",
              '    $readmemb("pattern.mem", pattern);',
              '    samples = $fopen("samples.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              "      #4.5;",
              '      $fdisplay(samples, "%b", scan_out);',
              "      #5.5;",
              "    end",
              "    $fclose(samples);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def simulate(work, files, cycles, width, timeout):
    generator = random.Random(SEED)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(b) for b in reversed(row)) + "\n")
    for stale in ("samples.txt", "scan_shift.vvp"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    start = time.time()
    with open(os.path.join(work, "compile.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2005", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + files,
                                cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {work}/compile.log")
    compiled = time.time()
    with open(os.path.join(work, "simulate.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0:
        raise CheckError(f"vvp failed, see {work}/simulate.log")
    finished = time.time()

    samples_path = os.path.join(work, "samples.txt")
    if not os.path.exists(samples_path):
        raise CheckError("the simulation wrote no samples")
    with open(samples_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise CheckError(f"samples.txt has {len(rows)} rows, {cycles} expected")
    samples = [[row[width - 1 - j] for row in rows] for j in range(width)]
    inputs = [[pattern[c][j] for c in range(cycles)] for j in range(width)]
    return inputs, samples, compiled - start, finished - compiled


def measure(sent, received):
    """The delay and inversion at which every sample after the delay repeats the input, or None."""
    cycles = len(sent)
    for delay in range(0, cycles - OBSERVED_BITS + 1):
        first = received[delay]
        if first not in "01":
            continue
        inverted = int(first) != sent[0]
        if all(received[c] in "01" and (int(received[c]) != sent[c - delay]) == inverted
               for c in range(delay, cycles)):
            return delay, int(inverted)
    return None


# MAIN

def netlist_from(source, work, name):
    if source.endswith(".v"):
        if not os.path.exists(source):
            raise CheckError(f"netlist {source} is missing")
        return os.path.abspath(source)
    if not os.path.exists(source):
        raise CheckError(f"database {source} is missing")
    target = os.path.join(work, f"{name}.v")
    script = os.path.join(work, f"write_{name}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(source)}\nwrite_verilog {os.path.abspath(target)}\n")
    with open(os.path.join(work, f"write_{name}.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not os.path.exists(target):
        raise CheckError(f"netlist from {source} failed, see {work}/write_{name}.log")
    return target


def describe(chain):
    parts = []
    run = 0
    for element in chain["elements"]:
        if element[0] == "flop":
            run += 1
            continue
        if run:
            parts.append(f"{run} flops")
            run = 0
        if element[0] == "latch":
            parts.append(f"latch {element[1]}")
        else:
            parts.append(f"{element[1]} chain {element[2]} ({count_flops(element[3]['elements'])})")
    if run:
        parts.append(f"{run} flops")
    return ", ".join(parts)


def check_level(args, level_name, work, band_netlist, top_netlist, model_files, outputs):
    os.makedirs(work, exist_ok=True)
    band_modules = parse_netlist(band_netlist)
    band = Level(band_modules["brc_band"], outputs, {})
    submodules = {}
    netlists = [band_netlist]
    if level_name == "brc_top":
        top_modules = parse_netlist(top_netlist)
        submodules = {"brc_band": band}
        level = Level(top_modules["brc_top"], outputs, submodules)
        netlists.insert(0, top_netlist)
    else:
        level = band
    report = stitch_report(args.top_stitch_log if level_name == "brc_top" else args.band_stitch_log, level_name)
    band_report = stitch_report(args.band_stitch_log, "brc_band")

    width = len(level.module.port_bits("scan_out"))
    failures = 0
    traced = {}
    for j in range(width):
        try:
            traced[j] = trace_chain(level, f"scan_out[{j}]")
        except CheckError as error:
            traced[j] = str(error)

    # Flops that no chain reaches
    all_flops = {name for master, name, _ in level.module.instances if master.startswith("SDFH")}
    chained = set()
    for chain in traced.values():
        if isinstance(chain, dict):
            chained |= flops_on(chain)
    lost = all_flops - chained

    # Enough cycles to see a chain up to 64 flops longer than the longest traced or reported
    expected_band = split_lengths(band_report["flops"], band_report["chains"])
    longest = max([count_flops(c["elements"]) for c in traced.values() if isinstance(c, dict)] + [max(expected_band)])
    if level_name == "brc_top":
        longest = max(longest, 2 * max(expected_band) + report["flops"] // report["chains"])
    cycles = OBSERVED_BITS + longest + 64

    if args.whole:
        simulated = netlists
        cells = sum(len(m.instances) for m in [level.module] + [sub.module for sub in submodules.values()])
    else:
        simulated = [os.path.join(work, "shift_netlist.v")]
        cells = write_pruned(level, prune(level), simulated[0])
    testbench = write_testbench(work, level, cycles)
    inputs, samples, compile_time, run_time = simulate(work, model_files + simulated + [testbench], cycles, width,
                                                       args.timeout)

    print(f"{level_name}: {len(all_flops)} scan flops, {width} chains, {cycles} shift cycles, "
          f"{cells} cells simulated{' (whole netlist)' if args.whole else ''}, "
          f"compile {compile_time:.0f} s, simulation {run_time:.0f} s")
    spine_total = 0
    latches = 0
    for j in range(width):
        chain = traced[j]
        # A chain that takes another chain's input returns that input's pattern
        source = j
        result = measure(inputs[j], samples[j])
        for other in range(width):
            if result is None and other != j:
                result = measure(inputs[other], samples[j])
                source = other
        if result is None:
            measured = "no pattern returned"
        else:
            measured = f"{'' if source == j else f'scan_in[{source}] '}returned after {result[0]} cycles " \
                       f"{'inverted' if result[1] else 'true'}"
        problems = []
        if not isinstance(chain, dict):
            problems.append(f"trace: {chain}")
            length, inversion, route = None, None, "broken"
        else:
            length, inversion, route = count_flops(chain["elements"]), parity(chain), describe(chain)
            if chain["entry"] != j:
                problems.append(f"starts at scan_in[{chain['entry']}]")
            if level_name == "brc_band":
                if length != expected_band[j]:
                    problems.append(f"stitching split gives {expected_band[j]} flops")
            else:
                problems += top_route_problems(chain, j, expected_band)
                spine_total += sum(1 for e in chain["elements"] if e[0] == "flop")
                latches += sum(1 for e in chain["elements"] if e[0] == "latch")
        if result is None:
            problems.append("simulation: pattern never returned")
        elif source != j:
            problems.append(f"simulation: pattern of scan_in[{source}]")
        if result is not None and length is not None:
            if result[0] != length:
                problems.append(f"simulation: length {result[0]}, trace {length}")
            if result[1] != inversion:
                problems.append(f"simulation: {'inverted' if result[1] else 'true'}, trace predicts "
                                f"{'inverted' if inversion else 'true'}")
        verdict = "PASS" if not problems else "FAIL"
        failures += bool(problems)
        shown = f"{length} flops, {'inverting' if inversion else 'true'}" if length is not None else "broken"
        print(f"  {verdict} chain {j:2d}: {shown}; {measured}; {route}" + (f"; {'; '.join(problems)}" if problems else ""))

    if lost:
        failures += 1
        print(f"  FAIL {len(lost)} scan flops on no chain, e.g. {sorted(lost)[:3]}")
    if level_name == "brc_band":
        if len(all_flops) != report["flops"] or width != report["chains"]:
            failures += 1
            print(f"  FAIL netlist has {len(all_flops)} flops in {width} chains, stitching reported "
                  f"{report['flops']} in {report['chains']}")
    else:
        if spine_total != report["flops"] or latches != report["latches"]:
            failures += 1
            print(f"  FAIL chains hold {spine_total} spine flops and {latches} latches, stitching reported "
                  f"{report['flops']} and {report['latches']}")
    return failures


def top_route_problems(chain, j, expected_band):
    """Chain j runs through a spine segment, a lockup latch and chains 2(j mod 4) and 2(j mod 4)+1
    of u_band(j div 4)."""
    problems = []
    kinds = [e[0] for e in chain["elements"]]
    partitions = [e for e in chain["elements"] if e[0] == "partition"]
    wanted = [(f"u_band{j // 4}", 2 * (j % 4)), (f"u_band{j // 4}", 2 * (j % 4) + 1)]
    if [(e[1], e[2]) for e in partitions] != wanted:
        problems.append(f"passes {[(e[1], e[2]) for e in partitions]}, specified {wanted}")
    if "partition" in kinds:
        first = kinds.index("partition")
        if first == 0 or kinds[first - 1] != "latch":
            problems.append("no lockup latch ahead of the partition")
        if "flop" in kinds[first:]:
            problems.append("spine flops after the partition")
    for element in partitions:
        if element[3]["entry"] != element[2]:
            problems.append(f"{element[1]} chain {element[2]} starts at scan_in[{element[3]['entry']}]")
        if count_flops(element[3]["elements"]) != expected_band[element[2]]:
            problems.append(f"{element[1]} chain {element[2]} differs from the stitching split")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band", required=True, help="partition database (.odb) or netlist (.v)")
    parser.add_argument("--top", help="top database (.odb) or netlist (.v)")
    parser.add_argument("--band-stitch-log", required=True)
    parser.add_argument("--top-stitch-log")
    parser.add_argument("--levels", default="brc_band,brc_top")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the shift cones")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    failures = 0
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        for tool in ("iverilog", "vvp", "openroad"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        models = os.path.join(args.work, "models")
        os.makedirs(models, exist_ok=True)
        model_files = write_models(models, flow_home)
        outputs = cell_outputs(model_files)
        band_netlist = netlist_from(args.band, args.work, "brc_band")
        top_netlist = None
        levels = args.levels.split(",")
        if "brc_top" in levels:
            if not args.top or not args.top_stitch_log:
                raise CheckError("the top needs --top and --top-stitch-log")
            top_netlist = netlist_from(args.top, args.work, "brc_top")
        for level_name in levels:
            failures += check_level(args, level_name, os.path.join(args.work, level_name), band_netlist,
                                    top_netlist, model_files, outputs)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan_shift: {error}")
        failures += 1
    print(f"scan_shift: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
