#!/usr/bin/env python3
"""Registers whose next state changed between two synthesized netlists, and their cones.

We pair the endpoints of both netlists by name (register and clock-gate data pins, macro inputs,
output ports) and hash each one's fan-in cone down to register outputs, input ports, macro
outputs and ties. Synthesis restructures logic far from the change, so an endpoint whose hash
differs is simulated and, if the simulation finds no difference, proved equal with ABC. The
changed cones are then cut wherever a net is proved equal to a net of the routed netlist, and
the rest is written as a Tcl patch that flow/rru_bank/eco.tcl applies to the database.
"""

import argparse
import hashlib
import re
import sys

OUTPUT_PINS_FALLBACK = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def cell_function(master):
    """AO32x1_ASAP7_75t_R and AO32x2_ASAP7_75t_L are the same function."""
    match = re.match(r"^(.*?)x\d+(p\d+)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def read_lef_pins(paths):
    """Pin directions and bus widths of every macro in the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


class Netlist:
    """A flat gate-level module as synthesis writes it: named connections, no assigns."""

    def __init__(self, path, lef_pins):
        self.inputs = []
        self.outputs = []
        self.cells = {}  # name -> (master, {pin: net})
        self.driver = {}  # net -> (cell, pin)
        self.loads = {}  # net -> [(cell, pin)]
        self.lef_pins = lef_pins
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] == "wire":
                continue
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        """Split on semicolons outside escaped names."""
        statement = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[index:end + 1])
                index = end + 1
                continue
            if char == ";":
                text = "".join(statement).strip()
                if text:
                    yield text
                statement = []
            else:
                statement.append(char)
            index += 1

    def declare(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        names = match.group(3) if match else text
        for name in [name.strip() for name in names.split(",")]:
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("", bit)
                else:
                    self.loads.setdefault(bit, []).append(("", bit))

    @staticmethod
    def identifier(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return text

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = []
            for part in self.split_concatenation(expression[1:-1]):
                parts.extend(self.expand(part))
            return parts
        constant = re.match(r"^(\d+)'b([01]+)$", expression)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
        return [self.identifier(expression)]

    @staticmethod
    def split_concatenation(text):
        parts, depth, current, index = [], 0, [], 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end + 1])
                index = end + 1
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        if "".join(current).strip():
            parts.append("".join(current))
        return parts

    def instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), self.identifier(match.group(2)), match.group(3)
        pins = {}
        for connection in self.split_concatenation(connections):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, flags=re.S)
            if not pin_match:
                raise ValueError(f"unparsed connection in {name}: {connection[:80]}")
            pin, expression = pin_match.group(1), pin_match.group(2).strip()
            if not expression:
                continue
            bits = self.expand(expression)
            if len(bits) == 1 and not self.is_bus(master, pin):
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.is_output(master, pin):
                if net in self.driver:
                    raise ValueError(f"net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def is_bus(self, master, pin):
        return any(name.startswith(pin + "[") for name in self.lef_pins.get(master, {}))

    def is_output(self, master, pin):
        directions = self.lef_pins.get(master)
        if directions is not None:
            direction = directions.get(pin)
            if direction is None:
                raise ValueError(f"{master} has no pin {pin} in the LEF files")
            return direction == "OUTPUT"
        return pin in OUTPUT_PINS_FALLBACK

    def kind(self, cell):
        master = self.cells[cell][0]
        if master not in self.lef_pins or self.lef_pins[master] is None:
            return "gate"
        if REGISTER.match(master):
            return "register"
        if not re.search(r"_ASAP7_", master):
            return "macro"
        return "gate"

    def clock_nets(self):
        """Nets that reach a register's or clock gate's clock pin, and clock-gate outputs."""
        nets = set()
        for name, (master, pins) in self.cells.items():
            if REGISTER.match(master):
                for pin in ("CLK",):
                    if pin in pins:
                        nets.add(pins[pin])
                if CLOCK_GATE.match(master) and "GCLK" in pins:
                    nets.add(pins["GCLK"])
        return nets

    def endpoints(self):
        """Data inputs of registers, clock gates and macros, and output ports, by name."""
        clocks = self.clock_nets()
        found = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind == "register":
                for pin in ("D", "ENA"):
                    if pin in pins:
                        found[("register", register_key(name), pin)] = (name, pins[pin])
            elif kind == "macro":
                for pin, net in pins.items():
                    if not self.is_output(master, pin) and net not in clocks:
                        found[("macro", name, pin)] = (name, net)
        for port in self.outputs:
            if not port.startswith("scan_out"):
                found[("port", port, "")] = ("", port)
        return found

    def leaf(self, net):
        """The cone boundary that drives a net, or None inside the cone."""
        if net.startswith("1'b"):
            return ("constant", net[-1], "")
        if net not in self.driver:
            return ("undriven", net, "")
        cell, pin = self.driver[net]
        if cell == "":
            return ("port", net, "")
        kind = self.kind(cell)
        if kind == "register":
            return ("register", register_key(cell), pin)
        if kind == "macro":
            return ("macro", cell, pin)
        return None

    def hashes(self):
        """A digest of each net's fan-in cone; buffers are transparent."""
        digest = {}

        def inputs_of(cell):
            master, pins = self.cells[cell]
            return [(pin, net) for pin, net in sorted(pins.items()) if not self.is_output(master, pin)]

        def compute(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in digest:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    digest[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                    stack.pop()
                    continue
                cell, pin = self.driver[current]
                pending = [net for _, net in inputs_of(cell) if net not in digest]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.cells[cell][0]
                function = cell_function(master)
                if BUFFER.match(function):
                    digest[current] = digest[inputs_of(cell)[0][1]]
                else:
                    parts = [function, pin] + [f"{name}={digest[net]}" for name, net in inputs_of(cell)]
                    digest[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
                stack.pop()
            return digest[net]

        return compute

    def write_cones(self, nets, outputs, leaves, functions):
        """The fan-in cones of the given nets as assignments: leaves become inputs named by their
        index in leaves, a dict that grows, and the nets drive the named outputs."""
        cells = set()
        for net in nets:
            self.cone(net, cells)
        names = {}

        def wire(net):
            if net.startswith("1'b"):
                return net
            leaf = self.leaf(net)
            if leaf is not None:
                if leaf not in leaves:
                    leaves[leaf] = len(leaves)
                return f"l{leaves[leaf]}"
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        body = []
        for cell in sorted(cells):
            master, pins = self.cells[cell]
            inputs = {pin: wire(net) for pin, net in pins.items() if not self.is_output(master, pin)}
            for pin, net in sorted(pins.items()):
                if not self.is_output(master, pin):
                    continue
                if pin not in functions.get(master, {}):
                    raise SystemExit(f"eco_cones: no function for {master}/{pin}")
                expression = re.sub(r"\b[A-Za-z]\w*\b", lambda name: inputs[name.group(0)],
                                    functions[master][pin])
                body.append(f"  assign {wire(net)} = {expression};")
        for output, net in zip(outputs, nets):
            body.append(f"  assign {output} = {wire(net)};")
        return body, names

    def cone(self, net, cells, cuts=()):
        """Gates of a net's fan-in cone, added to cells; the cone stops at the nets in cuts."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None or current in cuts:
                continue
            seen.add(current)
            cell, _ = self.driver[current]
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = self.cells[cell]
            stack.extend(net for pin, net in pins.items() if not self.is_output(master, pin))


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def simulate(netlist, nets, functions, leaf_values, mask):
    """Values of nets, one bit a pattern, with the leaves drawn by leaf_values."""
    values = {}
    stack = list(nets)
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        if net.startswith("1'b"):
            values[net] = mask if net.endswith("1") else 0
            stack.pop()
            continue
        leaf = netlist.leaf(net)
        if leaf is not None:
            values[net] = leaf_values(leaf)
            stack.pop()
            continue
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        inputs = {name: driver for name, driver in pins.items() if not netlist.is_output(master, name)}
        pending = [driver for driver in inputs.values() if driver not in values]
        if pending:
            stack.extend(pending)
            continue
        if master not in functions or pin not in functions[master]:
            raise SystemExit(f"eco_cones: no function for {master}/{pin}")
        scope = {name: values[driver] for name, driver in inputs.items()}
        values[net] = eval(functions[master][pin], {"__builtins__": {}}, scope) & mask
        stack.pop()
    return values


class Patterns:
    """Random leaf values shared by every netlist. Half the patterns draw each leaf at one half,
    the other half at a skewed share of ones, so that wide compares of rarely set fields are
    reached too."""

    def __init__(self, patterns=8192, seed=1):
        import random
        self.generator = random.Random(seed)
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.leaves = {}

    def __call__(self, leaf):
        generator, patterns, leaves = self.generator, self.patterns, self.leaves
        if leaf not in leaves:
            half = patterns // 2
            even = generator.getrandbits(half)
            skew = generator.choice((1, 2, 3))
            sparse = generator.getrandbits(half)
            for _ in range(skew):
                sparse &= generator.getrandbits(half)
            if generator.random() < 0.5:
                sparse = ~sparse & ((1 << half) - 1)
            leaves[leaf] = even | (sparse << half)
        return leaves[leaf]


def compare_by_simulation(base, patched, pairs, functions, patterns):
    """Indexes of the (base net, patched net) pairs whose values differ on the patterns."""
    base_values = simulate(base, [pair[0] for pair in pairs], functions, patterns, patterns.mask)
    patched_values = simulate(patched, [pair[1] for pair in pairs], functions, patterns, patterns.mask)
    return {index for index, (left, right) in enumerate(pairs) if base_values[left] != patched_values[right]}


def prove_equal(base, patched, pairs, functions, work):
    """Indexes of the pairs that ABC's combinational check finds different, the cones of both
    netlists cut at the same leaves. One failing output is reported at a time, so the check runs
    again without it until the rest is proved; after 40 checks the rest counts as different,
    which only costs a larger patch."""
    import os
    import subprocess
    os.makedirs(work, exist_ok=True)
    different = set()
    for attempt in range(40):
        indexes = [index for index in range(len(pairs)) if index not in different]
        if not indexes:
            return different
        leaves = {}
        sides = []
        for netlist, side in ((base, 0), (patched, 1)):
            sides.append(netlist.write_cones([pairs[index][side] for index in indexes],
                                             [f"e{index}" for index in indexes], leaves, functions))
        for (body, names), module in zip(sides, ("gold", "gate")):
            with open(f"{work}/{module}.v", "w") as out:
                ports = [f"l{index}" for index in range(len(leaves))] + [f"e{index}" for index in indexes]
                out.write(f"module cones({', '.join(ports)});\n")
                out.writelines(f"  input l{index};\n" for index in range(len(leaves)))
                out.writelines(f"  output e{index};\n" for index in indexes)
                out.writelines(f"  wire {name};\n" for name in names.values())
                out.write("\n".join(body) + "\nendmodule\n")
        script = ""
        for module in ("gold", "gate"):
            script += (f"read_verilog {work}/{module}.v\nhierarchy -top cones\n"
                       f"techmap\nopt_clean -purge\nwrite_blif {work}/{module}.blif\ndelete cones\n")
        with open(f"{work}/cones.ys", "w") as out:
            out.write(script)
        with open(f"{work}/yosys.log", "w") as log:
            if subprocess.run(["yosys", "-q", "-s", f"{work}/cones.ys"], stdout=log, stderr=subprocess.STDOUT).returncode:
                raise SystemExit(f"eco_cones: the cones were not written, see {work}/yosys.log")
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 {work}/gold.blif {work}/gate.blif"],
                                capture_output=True, text=True)
        with open(f"{work}/cec_{attempt}.log", "w") as log:
            log.write(result.stdout + result.stderr)
        if "Networks are equivalent" in result.stdout:
            return different
        failing = {int(index) for index in re.findall(r"^Output e(\d+):", result.stdout, flags=re.M)}
        if "NOT EQUIVALENT" not in result.stdout.upper() or not failing:
            raise SystemExit(f"eco_cones: the combinational check gave no verdict, see {work}/cec_{attempt}.log")
        different |= failing
    print(f"eco_cones: {len(pairs) - len(different)} outputs left unproved after {attempt + 1} checks", file=sys.stderr)
    return set(range(len(pairs)))


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word in braces")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="Liberty files of the combinational cells, for the proof")
    parser.add_argument("--work", required=True, help="folder of the proof")
    parser.add_argument("--final", required=True,
                        help="netlist of the routed database, whose nets the new cones may reuse")
    parser.add_argument("--prefix", default="eco1", help="name prefix of new gates and nets")
    parser.add_argument("--tcl", required=True, help="patch for the layout, written as Tcl lists")
    parser.add_argument("--report", required=True, help="changed endpoints and cone sizes")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    base = Netlist(args.base, lef_pins)
    patched = Netlist(args.patched, lef_pins)
    base_hash = base.hashes()
    patched_hash = patched.hashes()
    base_endpoints = base.endpoints()
    patched_endpoints = patched.endpoints()

    # Endpoints whose cones differ in structure are proved equal or found changed
    changed = []
    restructured = []
    for key, (_, net) in sorted(patched_endpoints.items()):
        if key not in base_endpoints:
            changed.append((key, "new"))
        elif base_hash(base_endpoints[key][1]) != patched_hash(net):
            restructured.append(key)
    pairs = [(base_endpoints[key][1], patched_endpoints[key][1]) for key in restructured]
    functions = read_functions(args.liberty)
    patterns = Patterns()
    simulated = compare_by_simulation(base, patched, pairs, functions, patterns)
    equal = [index for index in range(len(pairs)) if index not in simulated]
    different = {equal[index] for index in prove_equal(base, patched, [pairs[index] for index in equal],
                                                      functions, args.work)} if equal else set()
    changed.extend((key, "changed") for index, key in enumerate(restructured)
                   if index in simulated or index in different)
    changed.sort()
    removed = sorted(key for key in base_endpoints if key not in patched_endpoints)

    base_registers = {register_key(name): name for name in base.cells if base.kind(name) == "register"}
    new_registers = sorted(name for name in patched.cells
                           if patched.kind(name) == "register" and register_key(name) not in base_registers)
    for name in new_registers:
        if CLOCK_GATE.match(patched.cells[name][0]):
            raise SystemExit(f"eco_cones: new clock gate {name} is not handled")

    # Reuse of the layout's logic
    # A net of the new cones whose values match a net of the routed netlist, and is proved equal to
    # it, is taken from the layout, and the cone stops there.
    full = set()
    for key, _ in changed:
        patched.cone(patched_endpoints[key][1], full)
    cone_nets = sorted({net for cell in full for pin, net in patched.cells[cell][1].items()
                        if patched.is_output(patched.cells[cell][0], pin)})
    final = Netlist(args.final, lef_pins)
    final_nets = sorted(net for net, (cell, pin) in final.driver.items()
                        if cell and final.kind(cell) == "gate" and not BUFFER.match(cell_function(final.cells[cell][0]))
                        and not net.startswith("clknet"))
    final_values = simulate(final, final_nets, functions, patterns, patterns.mask)
    by_value = {}
    for net in final_nets:
        if final_values[net] not in (0, patterns.mask):
            by_value.setdefault(final_values[net], net)
    patched_values = simulate(patched, cone_nets, functions, patterns, patterns.mask)
    candidates = [(by_value[patched_values[net]], net) for net in cone_nets if patched_values[net] in by_value]
    refuted = prove_equal(final, patched, candidates, functions, f"{args.work}/reuse") if candidates else set()
    cuts = {net: name for index, (name, net) in enumerate(candidates) if index not in refuted}

    gates = set()
    for key, _ in changed:
        patched.cone(patched_endpoints[key][1], gates, cuts)

    # Net references: a new net inside the cones, or an existing one at their boundary
    def reference(net):
        if net in cuts:
            return ["net", cuts[net], ""]
        leaf = patched.leaf(net)
        if leaf is None:
            return ["new", f"{args.prefix}_n{net.strip('_')}"]
        kind, name, pin = leaf
        if kind == "register":
            if name not in base_registers:
                return ["new", f"{args.prefix}_n{net.strip('_')}"]
            return ["register", base_registers[name], pin]
        if kind == "undriven":
            raise SystemExit(f"eco_cones: net {net} in a changed cone has no driver")
        return [kind, name, pin]

    gate_names = {cell: f"{args.prefix}_g{cell.strip('_')}" for cell in gates}
    lines = [f"# {len(changed)} changed endpoints, {len(gates)} gates, {len(new_registers)} new registers"]
    lines.append("set eco_cells {")
    for cell in sorted(gates):
        lines.append(f"  {{{tcl_word(gate_names[cell])} {patched.cells[cell][0]} gate}}")
    for cell in new_registers:
        lines.append(f"  {{{tcl_word(cell)} {patched.cells[cell][0]} register}}")
    lines.append("}")

    lines.append("set eco_pins {")
    clocks = patched.clock_nets()
    for cell in sorted(gates) + new_registers:
        master, pins = patched.cells[cell]
        name = gate_names.get(cell, cell)
        for pin, net in sorted(pins.items()):
            if net in clocks:
                continue
            words = " ".join(tcl_word(word) for word in reference(net))
            lines.append(f"  {{{tcl_word(name)} {pin} {{{words}}}}}")
    lines.append("}")

    # Every new register takes its clock from a register of the same clock net, the one whose
    # name shares the longest prefix with it
    lines.append("set eco_clocks {")
    for cell in new_registers:
        clock = patched.cells[cell][1]["CLK"]
        peers = [other for other, (master, pins) in patched.cells.items()
                 if pins.get("CLK") == clock and register_key(other) in base_registers]
        if not peers:
            raise SystemExit(f"eco_cones: no existing register shares the clock of {cell}")

        def shared(other):
            length = 0
            for left, right in zip(cell, other):
                if left != right:
                    break
                length += 1
            return length
        peer = max(sorted(peers), key=shared)
        lines.append(f"  {{{tcl_word(cell)} {tcl_word(base_registers[register_key(peer)])}}}")
    lines.append("}")

    lines.append("set eco_endpoints {")
    for (kind, name, pin), status in changed:
        if kind == "register" and name not in base_registers:
            continue
        target = base_registers[name] if kind == "register" else name
        net = patched_endpoints[(kind, name, pin)][1]
        words = " ".join(tcl_word(word) for word in reference(net))
        lines.append(f"  {{{kind} {tcl_word(target)} {{{pin}}} {{{words}}}}}")
    lines.append("}")

    lines.append("set eco_removed {")
    for kind, name, pin in removed:
        if kind == "register":
            lines.append(f"  {{{kind} {tcl_word(base_registers[name])} {{{pin}}}}}")
        else:
            lines.append(f"  {{{kind} {tcl_word(name)} {{{pin}}}}}")
    lines.append("}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.report, "w") as out:
        out.write(f"endpoints: {len(base_endpoints)} in the release, {len(patched_endpoints)} patched\n")
        out.write(f"restructured: {len(restructured)}, different in simulation: {len(simulated)}, "
                  f"proved equal: {len(equal) - len(different)}, different in the proof: {len(different)}\n")
        out.write(f"changed: {sum(1 for _, status in changed if status == 'changed')}, "
                  f"new: {sum(1 for _, status in changed if status == 'new')}, removed: {len(removed)}\n")
        out.write(f"gates copied: {len(gates)} of {len(full)} in the cones, nets taken from the layout: "
                  f"{len(cuts)} ({len(refuted)} candidates refuted), new registers: {len(new_registers)}\n")
        for (kind, name, pin), status in changed:
            out.write(f"{status:8} {kind:9} {name} {pin}\n")
        for kind, name, pin in removed:
            out.write(f"removed  {kind:9} {name} {pin}\n")
    print("\n".join(open(args.report).read().splitlines()[:4]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
