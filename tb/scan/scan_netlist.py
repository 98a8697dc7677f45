#!/usr/bin/env python3
# Scan chain tracing and testbench tables
import argparse
import os
import random
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL scan_netlist: {message}")
    sys.exit(1)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "line_comment", "block_comment", "attribute"):
            tokens.append(match.group(kind))
        position = match.end()
    return tokens


def constant_bits(token):
    width, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits:
            if digit in "xXzZ?":
                value += digit.lower() * bits_per_digit
            else:
                value += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(bits_per_digit)
    width = int(width) if width else len(value)
    value = value.zfill(width)[-width:]
    return [f"1'b{bit}" for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = {}
        self.drivers = None

    def bits(self, base):
        if base in self.ranges:
            msb, lsb = self.ranges[base]
            step = -1 if msb >= lsb else 1
            return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
        return [base]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near '{' '.join(self.tokens[self.index:self.index + 8])}'")
        self.index += 1
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                declared = None
                if self.peek() == "[":
                    declared = self.range_()
                while True:
                    name = self.take()
                    if declared is not None:
                        module.ranges[name] = declared
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    if token in ("supply0", "supply1"):
                        module.assigns[name] = "1'b0" if token == "supply0" else "1'b1"
                    separator = self.take()
                    if separator == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.update(zip(left, right))
            else:
                self.instance(module, token)

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()
                if separator == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlist(path, case_edits=()):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for old, new in case_edits:
        if text.count(old) != 1:
            fail(f"case edit '{old.strip()}' matches {text.count(old)} times in {path}, not once")
        text = text.replace(old, new)
    try:
        return Parser(tokenize(text, path), path).modules(), text
    except NetlistError as error:
        fail(str(error))


def read_kit_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", match.group(3), re.M):
                names.update(part.strip() for part in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_R", cell)


class Tracer:
    def __init__(self, modules, kit_outputs):
        self.modules = modules
        self.kit_outputs = kit_outputs
        self.cache = {}

    def output_pins(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name for name, direction in module.ports.items() if direction == "output"}
        return self.kit_outputs.get(base_cell(cell), OUTPUT_PINS) | ({"rd_out"} if "fakeram" in cell else set())

    def drivers(self, module):
        if module.drivers is None:
            module.drivers = {}
            for number, (cell, name, pins) in enumerate(module.instances):
                outputs = self.output_pins(cell)
                for pin, bits in pins.items():
                    if pin in outputs:
                        for offset, bit in enumerate(bits):
                            module.drivers.setdefault(bit, []).append((number, pin, offset, len(bits)))
        return module.drivers

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        start = f"scan_in[{chain}]"
        bit = f"scan_out[{chain}]"
        steps = []
        for _ in range(200000):
            if bit == start:
                break
            if bit in module.assigns:
                bit = module.assigns[bit]
                continue
            if module.ports.get(bit.split("[")[0]) == "input":
                raise NetlistError(f"{module_name} chain {chain} reaches input {bit}, not {start}")
            found = drivers.get(bit, [])
            if len(found) != 1:
                raise NetlistError(f"{module_name} chain {chain}: net {bit} has {len(found)} drivers")
            number, pin, offset, width = found[0]
            cell, name, pins = module.instances[number]
            kind = base_cell(cell)
            if cell in self.modules:
                port_bit = self.modules[cell].bits(pin)[offset]
                match = re.fullmatch(r"scan_out\[(\d+)\]", port_bit)
                if not match:
                    raise NetlistError(f"{module_name} chain {chain}: net {bit} comes from {name} pin {port_bit}")
                index = int(match.group(1))
                inner = self.trace(cell, index)
                steps.append(("block", name, inner))
                port_bits = self.modules[cell].bits("scan_in")
                position = port_bits.index(f"scan_in[{index}]")
                bit = pins["scan_in"][position]
            elif kind.startswith(("SDFH", "SDFL")) and pin == "QN":
                steps.append(("flop", name, 1))
                bit = pins["SI"][0]
            elif kind.startswith(("DLL", "DHL")) and pin == "Q":
                steps.append(("latch", name, 0))
                bit = pins["D"][0]
            elif kind.startswith(("BUF", "HB")) and pin == "Y":
                bit = pins["A"][0]
            elif kind.startswith("INV") and pin == "Y":
                steps.append(("invert", name, 1))
                bit = pins["A"][0]
            else:
                raise NetlistError(f"{module_name} chain {chain}: unexpected cell {name} ({cell}) drives {bit}")
        else:
            raise NetlistError(f"{module_name} chain {chain}: no end after 200000 steps")

        # Flatten from scan_in to scan_out with the inversion count after each stage
        stages = []
        parity = 0
        for kind, name, value in reversed(steps):
            if kind == "block":
                for inner_kind, inner_path, inner_parity in value["stages"]:
                    stages.append((inner_kind, (name,) + inner_path, parity ^ inner_parity))
                parity ^= value["inverts"]
            elif kind == "invert":
                parity ^= 1
            else:
                parity ^= value
                stages.append((kind, (name,), parity))
        result = {"stages": stages, "inverts": parity}
        self.cache[key] = result
        return result


def read_chains(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (own|[0-3]) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (yes|no)", line)
        lockup = re.fullmatch(r"  lockup (\S+)", line)
        flop = re.fullmatch(r"  (\S+)", line)
        if header:
            index = int(header.group(1))
            if header.group(4) != header.group(1) or header.group(5) != header.group(1):
                fail(f"{path}:{number}: chain {index} names ports of another chain")
            if index in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            current = chains[index] = {
                "slot": header.group(2), "length": int(header.group(3)),
                "inverts": header.group(6) == "yes", "stages": []}
        elif current is not None and lockup:
            current["stages"].append(("latch", lockup.group(1)))
        elif current is not None and flop:
            current["stages"].append(("flop", flop.group(1)))
        else:
            fail(f"{path}:{number}: cannot read line '{line}'")
    for index, chain in chains.items():
        flops = sum(kind == "flop" for kind, _ in chain["stages"])
        if flops != chain["length"]:
            fail(f"{path}: chain {index} lists {flops} flops, its header says {chain['length']}")
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_case(path):
    case = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "bypass" and len(words) == 3:
            case["bypass"] = (int(words[1]), int(words[2]))
        elif words[0] == "share_limit" and len(words) == 2:
            case["share_limit"] = float(words[1])
        else:
            fail(f"{path}:{number}: cannot read line '{line}'")
    if not case:
        fail(f"{path} holds no change")
    return case


def net_text(key):
    return key + " " if key.startswith("\\") else key


def bypass_edit(text, modules, top, chains, chain, position):
    # Feed the next flop from this flop's scan input, so the chain loses one flop
    if chain not in chains or position + 1 >= chains[chain]["length"]:
        fail(f"case: chain {chain} has no flop after position {position}")
    flops = [name for kind, name in chains[chain]["stages"] if kind == "flop"]
    skipped, following = plain(flops[position]), plain(flops[position + 1])
    pins = {plain(name): pins for _, name, pins in modules[top].instances}
    if skipped not in pins or following not in pins:
        fail(f"case: flops {skipped} and {following} are not both in {top}")
    source = pins[skipped]["SI"][0]
    pattern = re.compile(r"(" + re.escape(verilog_name(following)) + r"\s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        fail(f"case: no SI pin found on {following}")
    print(f"scan_netlist: case bypasses chain {chain} position {position} ({skipped}): "
          f"{following} takes its scan input from {source}")
    return match.group(0), match.group(1) + net_text(source) + match.group(3)


def prepare(args):
    kit_outputs = read_kit_outputs(args.kit)
    case = read_case(args.case) if args.case else {}

    # Read the netlists
    modules = {}
    texts = []
    for number, path in enumerate(args.netlist):
        found, text = read_netlist(path)
        if number == 0 and "bypass" in case:
            if args.top != "fls_part":
                fail("case: a bypass applies to the partition level only")
            chains = read_chains(args.chains[0])
            edit = bypass_edit(text, found, args.top, chains, *case["bypass"])
            found, text = read_netlist(path, [edit])
        print(f"scan_netlist: {path}: modules {', '.join(found)}")
        modules.update(found)
        texts.append(text)
    top = args.top
    if top not in modules:
        fail(f"no module {top} in the netlists")

    # Map cells onto the kit's RVT models
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                used.add(cell)
    missing = sorted(cell for cell in used if base_cell(cell) not in kit_outputs and not cell.startswith("fakeram"))
    if missing:
        fail(f"no kit model for {', '.join(missing[:10])}")

    # Read the chain descriptions
    descriptions = {}
    block_chains = None
    for path in args.chains:
        chains = read_chains(path)
        if all(chain["slot"] == "own" for chain in chains.values()):
            if top == "fls_part":
                descriptions.update(chains)
            else:
                block_chains = chains
        else:
            descriptions.update(chains)
    # Number each partition copy's chains after the top's own, partition p in slot p
    blocks = [(cell, name) for cell, name, _ in modules[top].instances if cell in modules]
    if blocks and block_chains is not None:
        for cell, name in blocks:
            match = re.fullmatch(r"u_part(\d)", name)
            if not match:
                fail(f"block instance {name} is not a partition u_partN")
            part = int(match.group(1))
            for index, chain in block_chains.items():
                top_index = part * len(block_chains) + index
                if top_index in descriptions:
                    continue
                descriptions[top_index] = {
                    "slot": str(part), "length": chain["length"], "inverts": chain["inverts"],
                    "stages": [(kind, f"{name}/{stage}") for kind, stage in chain["stages"]]}
    ports = modules[top].bits("scan_out")
    count = len(ports)
    if sorted(descriptions) != list(range(count)):
        absent = sorted(set(range(count)) - set(descriptions))
        fail(f"{top} has {count} scan outputs, the descriptions lack chains {absent[:10]}")

    # Trace every chain in the netlist and hold it to its description
    tracer = Tracer(modules, kit_outputs)
    problems = 0
    table = []
    for index in range(count):
        description = descriptions[index]
        try:
            traced = tracer.trace(top, index)
        except NetlistError as error:
            print(f"FAIL trace: {error}")
            problems += 1
            traced = None
        listed = [(kind, plain(name)) for kind, name in description["stages"]]
        if traced is not None:
            found = [(kind, "/".join(plain(part) for part in path)) for kind, path, _ in traced["stages"]]
            if found != listed:
                difference = next((position for position, pair in enumerate(zip(found, listed)) if pair[0] != pair[1]),
                                  min(len(found), len(listed)))
                got = found[difference] if difference < len(found) else ("end", "")
                want = listed[difference] if difference < len(listed) else ("end", "")
                print(f"FAIL trace: chain {index} stage {difference}: netlist has {got[0]} {got[1]}, "
                      f"description lists {want[0]} {want[1]} ({len(found)} stages traced, {len(listed)} listed)")
                problems += 1
            if traced["inverts"] != description["inverts"]:
                print(f"FAIL trace: chain {index} inverts {'yes' if traced['inverts'] else 'no'} in the netlist, "
                      f"description says {'yes' if description['inverts'] else 'no'}")
                problems += 1

        # Take each flop's parity from the trace, or count the flops ahead of it where the trace missed it
        parities = {}
        if traced is not None:
            for kind, path, parity in traced["stages"]:
                parities["/".join(plain(part) for part in path)] = parity
        flops = []
        parity = 0
        for kind, name in listed:
            parity ^= 1 if kind == "flop" else 0
            if kind == "flop":
                flops.append((name, parities.get(name, parity)))
        slot = 0 if description["slot"] == "own" else int(description["slot"])
        table.append({"index": index, "slot": slot, "length": description["length"],
                      "inverts": int(description["inverts"]), "flops": flops})
        print(f"scan_netlist: chain {index} slot {description['slot']} length {description['length']} "
              f"inverts {'yes' if description['inverts'] else 'no'}"
              f"{'' if traced is None else ', traced'}")

    # Count the scan flops off the chains
    on_chains = {name for chain in table for name, _ in chain["flops"]}
    def scan_flops(module_name, prefix):
        names = []
        for cell, name, _ in modules[module_name].instances:
            if cell in modules:
                names += scan_flops(cell, prefix + plain(name) + "/")
            elif base_cell(cell).startswith(("SDFH", "SDFL")):
                names.append(prefix + plain(name))
        return names
    netlist_flops = scan_flops(top, "")
    off_chain = sorted(set(netlist_flops) - on_chains)
    if off_chain:
        print(f"FAIL trace: {len(off_chain)} scan flops lie on no chain, first {off_chain[0]}")
        problems += 1
    print(f"scan_netlist: {len(netlist_flops)} scan flops in the netlist, {len(on_chains)} on {count} chains")

    write_tables(args, modules, texts, top, table, used)
    if problems:
        print(f"FAIL trace: {problems} problems between the netlist and the chain descriptions")
        sys.exit(2)
    print("PASS trace: every chain traces from scan_out to scan_in as described")


def reference(name):
    parts = name.split("/")
    return "dut." + ".".join(verilog_name(part) for part in parts)


def write_tables(args, modules, texts, top, table, used):
    out = args.out
    flops = [(chain["index"], position, name, parity)
             for chain in table for position, (name, parity) in enumerate(chain["flops"])]
    first = {}
    for number, (chain, position, _, _) in enumerate(flops):
        first.setdefault(chain, number)

    # Write the testbench tables
    with open(os.path.join(out, "chains.mem"), "w") as handle:
        for chain in table:
            handle.write(f"{chain['slot']:x} {chain['inverts']:x} {chain['length']:x} {first.get(chain['index'], 0):x}\n")
    with open(os.path.join(out, "flops.mem"), "w") as handle:
        for chain, position, _, parity in flops:
            handle.write(f"{chain:x} {position:x} {parity:x}\n")
    with open(os.path.join(out, "flops.txt"), "w") as handle:
        for number, (chain, position, name, parity) in enumerate(flops):
            handle.write(f"{number} {chain} {position} {name}\n")

    # Find the capture count register and the slot ring
    count_flops = [None, None]
    for number, (_, _, name, _) in enumerate(flops):
        match = re.fullmatch(r"capture_count\[(\d)\]\$\S*", name)
        if match:
            count_flops[int(match.group(1))] = number
    ring = []
    memories = []
    for cell, name, _ in modules[top].instances:
        match = re.fullmatch(r"u_clocks\.ring\[(\d)\]\$\S*", plain(name))
        if match:
            ring.append((int(match.group(1)), plain(name)))
    def find_memories(module_name, prefix):
        for cell, name, pins in modules[module_name].instances:
            if cell in modules:
                find_memories(cell, prefix + plain(name) + "/")
            elif cell.startswith("fakeram"):
                memories.append((prefix + plain(name), len(pins.get("rd_out", []))))
    find_memories(top, "")
    if top == "fls":
        if None in count_flops:
            fail("the top's chains hold no capture_count[0] and capture_count[1] flops")
        if sorted(index for index, _ in ring) != [0, 1, 2, 3]:
            fail(f"the top netlist has ring flops {sorted(index for index, _ in ring)}, not 0 to 3")

    # Write the generated part of the testbench
    module = modules[top]
    generator = random.Random(args.seed)
    lines = [f"// Generated by tb/scan/scan_netlist.py from {', '.join(args.netlist)}", ""]
    lines.append(f"localparam int CHAINS = {len(table)};")
    lines.append(f"localparam int FLOPS = {len(flops)};")
    lines.append(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in table)};")
    lines.append(f"localparam bit LEVEL_TOP = {int(top == 'fls')};")
    lines.append(f"localparam int COUNT_FLOP_0 = {count_flops[0] if count_flops[0] is not None else -1};")
    lines.append(f"localparam int COUNT_FLOP_1 = {count_flops[1] if count_flops[1] is not None else -1};")
    lines.append("")
    lines.append(f"logic [{len(table) - 1}:0] scan_in = '0;")
    lines.append(f"wire [{len(table) - 1}:0] scan_out;")
    lines.append("")
    if top == "fls_part":
        # The partition takes the slot clock that the top's clock control would give it
        lines.append("wire [3:0] slot_clock;")
        lines.append("wire ls_slot_clock;")
        lines.append("fls_clock_control u_clocks (.clk(clk), .ls_clk(ls_clk), .test_clk(test_clk), "
                     ".scan_en(scan_en), .test_mode(test_mode), .capture_count(capture_count), "
                     ".slot_clock(slot_clock), .ls_slot_clock(ls_slot_clock));")
        lines.append("")
    controlled = {"clk": "slot_clock[0]" if top == "fls_part" else "clk", "ls_clk": "ls_clk", "test_clk": "test_clk", "scan_en": "scan_en",
                  "test_mode": "test_mode", "scan_in": "scan_in", "scan_out": "scan_out",
                  "rst_n": "1'b1", "ls_rst_n": "1'b1", "rst_sync_n": "1'b1"}
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        width = len(module.bits(port))
        if port in controlled:
            connections.append(f"    .{port}({controlled[port]})")
        elif direction == "input":
            value = "".join(generator.choice("01") for _ in range(width))
            connections.append(f"    .{port}({width}'b{value})")
        else:
            lines.append(f"wire [{width - 1}:0] unused_{port};")
            connections.append(f"    .{port}(unused_{port})")
    lines.append(f"{top} dut (\n" + ",\n".join(connections) + "\n);")
    lines.append("")

    # Hold the memory outputs
    lines.append("task automatic force_memories;")
    for number, (name, width) in enumerate(memories):
        value = "".join(generator.choice("01") for _ in range(width))
        lines.append(f"  force {reference(name)}.rd_out = {width}'b{value};")
    lines.append("endtask")
    lines.append("")

    # Set the slot ring
    lines.append("task automatic force_ring;")
    if top == "fls":
        for index, name in sorted(ring):
            lines.append(f"  force {reference(name)}.QN = {int(index != 0)};")
    else:
        lines.append("  force u_clocks.ring = 4'b0001;")
    lines.append("endtask")
    lines.append("task automatic release_ring;")
    if top == "fls":
        for index, name in sorted(ring):
            lines.append(f"  release {reference(name)}.QN;")
    else:
        lines.append("  release u_clocks.ring;")
    lines.append("endtask")
    lines.append("")

    # Dump the nets and cell pins of each netlist scope, but not the insides of the kit's models
    # The partitions go first, because a scope that the top's dump has taken is not scanned again.
    scopes = ["scan_shift_tb.dut"] + [f"scan_shift_tb.dut.{plain(name)}"
                                      for cell, name, _ in module.instances if cell in modules]
    lines.append("task automatic dump_design;")
    for scope in scopes[1:] + scopes[:1]:
        lines.append(f"  $dumpvars(2, {scope});")
    lines.append("endtask")
    with open(os.path.join(out, "scan_probes.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "scopes.txt"), "w") as handle:
        handle.write("\n".join(scope.replace(".", "/") for scope in scopes) + "\n")

    write_netlist(args, modules, texts, top, flops, used)
    print(f"scan_netlist: {len(flops)} scan flops probed, {len(memories)} memories held")


def write_netlist(args, modules, texts, top, flops, used):
    # Number the flops of each netlist module
    # A partition copy's flops are numbered from its own base, so that one module serves all four.
    blocks = [plain(name) for cell, name, _ in modules[top].instances if cell in modules]
    block_cells = {cell for cell, _, _ in modules[top].instances if cell in modules}
    local = {top: {}}
    bases = {}
    for number, (_, _, name, _) in enumerate(flops):
        parts = name.split("/")
        if len(parts) == 1:
            local[top][name] = number
        else:
            bases.setdefault(parts[0], number)
    for block in blocks:
        if block not in bases:
            fail(f"no chain runs through {block}")
    for cell, name, _ in modules[top].instances:
        if cell in modules:
            block = plain(name)
            numbers = {stage.split("/", 1)[1]: number - bases[block] for number, (_, _, stage, _) in enumerate(flops)
                       if stage.startswith(block + "/")}
            if cell in local and local[cell] != numbers:
                fail(f"{block} does not number its flops as the other copies of {cell}")
            local[cell] = numbers

    # Give every flop a clock-to-output delay
    # Without it, a flop behind fewer clock buffers passes its new value to a flop behind more of
    # them in the same time step, because the kit's models have no delay.
    def edit_module(match):
        name, body = match.group(1), match.group(0)
        body = re.sub(r"(\b[A-Za-z0-9]+_ASAP7_75t_)(SL|L)\b", r"\1R", body)
        body = re.sub(r"\b((?:SDFH|DFFHQN)x\d+_ASAP7_75t_R)\b", r"\1_delayed", body)
        numbers = local.get(name, {})
        def probe(flop):
            number = numbers.get(plain(flop.group(2)))
            if number is None:
                return flop.group(0)
            return f"{flop.group(1)} #(.PROBE(PROBE_BASE + {number})) {flop.group(2)}{flop.group(3)}("
        body = re.sub(r"\b(SDFHx\d+_ASAP7_75t_R_delayed)\s+(\\\S+|[A-Za-z_][\w$]*)(\s*)\(", probe, body)
        def base(instance):
            block = plain(instance.group(2))
            return f"{instance.group(1)} #(.PROBE_BASE({bases[block]})) {instance.group(2)}{instance.group(3)}("
        for cell in block_cells:
            if cell != name:
                body = re.sub(r"\b(" + cell + r")\s+(\\\S+|[A-Za-z_][\w$]*)(\s*)\(", base, body)
        return re.sub(r"^module\s+" + name + r"\s*\(", f"module {name} #(parameter integer PROBE_BASE = 0) (", body)
    with open(os.path.join(args.out, "netlist.v"), "w") as handle:
        for text in texts:
            handle.write(re.sub(r"^module\s+(\w+)\b.*?^endmodule", edit_module, text, flags=re.M | re.S) + "\n")

    # Report each scan flop's clock and output to the testbench
    # One reference a flop, because each upward reference costs iverilog several milliseconds.
    flop_cells = sorted({base_cell(cell) for cell in used if base_cell(cell).startswith(("SDFH", "DFFHQN"))})
    with open(os.path.join(args.out, "flop_delay.v"), "w") as handle:
        handle.write("// Generated by tb/scan/scan_netlist.py\n`timescale 1ns/1ps\n")
        for cell in flop_cells:
            scan = cell.startswith("SDFH")
            inputs = ["D", "SE", "SI", "CLK"] if scan else ["D", "CLK"]
            handle.write(f"module {cell}_delayed {'#(parameter integer PROBE = -1) ' if scan else ''}"
                         f"(QN, {', '.join(inputs)});\n"
                         f"  output QN;\n  input {', '.join(inputs)};\n  wire flop_qn;\n"
                         f"  {cell} u_flop (.QN(flop_qn), {', '.join(f'.{pin}({pin})' for pin in inputs)});\n"
                         f"  assign #({args.clock_to_output / 1000.0}) QN = flop_qn;\n")
            if scan:
                handle.write("  if (PROBE >= 0) begin : gen_probe\n"
                             "    always @(CLK or QN) scan_shift_tb.flop_event(PROBE, CLK, QN);\n"
                             "  end\n")
            handle.write("endmodule\n")
    print(f"scan_netlist: {', '.join(flop_cells)} get {args.clock_to_output} ps from clock to output")


def compare(args):
    names = {}
    for line in open(args.flops):
        number, chain, position, name = line.split()
        names[int(number)] = (int(chain), int(position), name)
    captures = []
    for path in (args.controller, args.reference):
        values = {}
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) != 3:
                fail(f"{path}: cannot read line '{line}'")
            values[int(words[0])] = words[2]
            if len(words[2]) != len(names):
                fail(f"{path}: pattern {words[0]} holds {len(words[2])} flops, not {len(names)}")
        captures.append(values)
    controller, reference = captures
    if sorted(controller) != sorted(reference) or not controller:
        fail(f"patterns {sorted(controller)} captured with the controller, {sorted(reference)} in the reference")
    failures = 0
    for pattern in sorted(controller):
        differ = [number for number, (a, b) in enumerate(zip(controller[pattern], reference[pattern])) if a != b]
        unknown = controller[pattern].count("x") + controller[pattern].count("z")
        if differ:
            failures += 1
            print(f"FAIL capture_compare: pattern {pattern}: {len(differ)} of {len(names)} flops differ "
                  f"from the reference capture")
            for number in differ[:5]:
                chain, position, name = names[number]
                print(f"    chain {chain} position {position} {name}: controller {controller[pattern][number]}, "
                      f"reference {reference[pattern][number]}")
        else:
            print(f"capture_compare: pattern {pattern}: all {len(names)} flops equal the reference capture "
                  f"({unknown} unknown)")
    if failures:
        sys.exit(1)
    print(f"PASS capture_compare: {len(controller)} patterns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--chains", action="append", required=True)
    setup.add_argument("--kit", action="append", required=True)
    setup.add_argument("--case")
    setup.add_argument("--out", required=True)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--clock-to-output", type=int, default=50)
    check = commands.add_parser("compare")
    check.add_argument("--flops", required=True)
    check.add_argument("--controller", required=True)
    check.add_argument("--reference", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
