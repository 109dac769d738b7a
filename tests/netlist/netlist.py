import argparse
import glob
import gzip
import itertools
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*"
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MACRO_MODELS = [os.path.join(ROOT, "macros", "fakeregfile_128x64.v"),
                os.path.join(ROOT, "macros", "fakeram7_256x34.v")]
PHYSICAL = r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$"


class NetlistError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.ff = None
        self.latch = None
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def liberty_files():
    files = sorted(glob.glob(os.path.join(FLOW_HOME, LIBERTY_GLOB)))
    files = [path for path in files if re.search(r"_(LVT|RVT|SLVT)_TT_", path)]
    if not files:
        raise NetlistError(f"no Liberty files under {FLOW_HOME}")
    return files


def read_liberty(path, wanted=None):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    group = None
    group_name = None
    depth = 0
    with opener(path, "rt") as stream:
        for line in stream:
            stripped = line.strip()
            if depth == 1 and stripped.startswith("cell ("):
                name = re.match(r"cell \(\s*\"?([^\")]+)\"?\s*\)", stripped).group(1)
                cell = Cell(name) if wanted is None or name in wanted else None
                if cell:
                    cells[name] = cell
            elif cell and depth == 2:
                match = re.match(r"(pin|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
                if match:
                    group, group_name = match.groups()
                    if group == "ff":
                        cell.ff = {"state": [s.strip() for s in group_name.split(",")]}
                    elif group == "latch":
                        cell.latch = {"state": [s.strip() for s in group_name.split(",")]}
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
            elif cell and depth == 3 and group:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match:
                    key, value = match.groups()
                    if group == "pin" and key == "direction":
                        cell.pins[group_name] = value.strip()
                    elif group == "pin" and key in ("function", "state_function"):
                        cell.functions[group_name] = value.strip()
                    elif group in ("ff", "latch"):
                        getattr(cell, group)[key] = value.strip()
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                group = None
    return cells


def read_cells(wanted):
    cells = {}
    for path in liberty_files():
        cells.update(read_liberty(path, wanted))
    return cells


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() in ("0", "1"):
        expression = "1'b" + expression.strip()
    return expression


def python_function(function):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                        lambda m: m.group(1) if m.group(1) in ("not", "and", "or") else f"v['{m.group(1)}']",
                        expression)
    code = compile(expression, function, "eval")

    def evaluate(values):
        return bool(eval(code, {}, {"v": values}))
    return evaluate


def pin_polarity(cell, output, pin):
    """+1 or -1 when the output is unate in the pin, 0 when binate or independent."""
    evaluate = python_function(cell.functions[output])
    others = [p for p in cell.inputs() if p != pin]
    seen = set()
    for combination in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, combination))
        values[pin] = False
        low = evaluate(values)
        values[pin] = True
        high = evaluate(values)
        if low != high:
            seen.add(1 if high else -1)
    return seen.pop() if len(seen) == 1 else 0


# cell models

def write_models(cells, masters, macros, path):
    lines = []
    for master in sorted(masters):
        if master in macros or master == "ICGx1_ASAP7_75t_R":
            continue
        cell = cells.get(master)
        if cell is None and re.match(PHYSICAL, master):
            lines.append(f"module {master};")
            lines.append("endmodule")
            lines.append("")
            continue
        if cell is None:
            raise NetlistError(f"no Liberty cell and no model for {master}")
        ports = ", ".join(cell.inputs() + cell.outputs())
        lines.append(f"module {master} ({ports});")
        for pin in cell.inputs():
            lines.append(f"  input {pin};")
        for pin in cell.outputs():
            lines.append(f"  output {pin};")
        if cell.clock_gate:
            enable = [p for p in cell.inputs() if p != "CLK"]
            lines.append("  reg enable_latched;")
            lines.append(f"  always_latch if (!CLK) enable_latched = {' | '.join(enable)};")
            lines.append("  assign GCLK = CLK & enable_latched;")
        elif cell.ff:
            if "clear" in cell.ff or "preset" in cell.ff:
                raise NetlistError(f"{master}: flip-flops with clear or preset are not modelled")
            state, inverted = cell.ff["state"]
            clock = cell.ff["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.append(f"  reg {state};")
            lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= "
                         f"{verilog_expression(cell.ff['next_state'])};")
            lines.append(f"  wire {inverted} = ~{state};")
        elif cell.latch:
            if "clear" in cell.latch or "preset" in cell.latch:
                raise NetlistError(f"{master}: latches with clear or preset are not modelled")
            state, inverted = cell.latch["state"]
            lines.append(f"  reg {state};")
            lines.append(f"  always_latch if ({verilog_expression(cell.latch['enable'])}) "
                         f"{state} <= {verilog_expression(cell.latch['data_in'])};")
            lines.append(f"  wire {inverted} = ~{state};")
        for pin in cell.outputs():
            if cell.clock_gate:
                continue
            if pin not in cell.functions:
                raise NetlistError(f"{master}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin])};")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        return [bit for port in self.ports for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path):
    with open(path) as stream:
        tokens = TOKEN.findall(strip_comments(stream.read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        token = take()
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = name_of(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        take("module")
        module = Module(name_of(take()))
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(name_of(token))
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    name = name_of(take())
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(keyword, name_of(take()))
                take("(")
                while peek() != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    bits = [] if peek() == ")" else expression(module)
                    take(")")
                    instance.pins[pin] = bits
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)
        take("endmodule")
    return modules


def read_model_ports(path):
    """Port names, directions and widths of a behavioural model with an ANSI header."""
    with open(path) as stream:
        text = strip_comments(stream.read())
    models = {}
    for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
        ports = {}
        for declaration in match.group(2).split(","):
            found = re.match(r"\s*(input|output)\s+(?:reg|wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             declaration)
            if found:
                direction, high, low, name = found.groups()
                ports[name] = (direction, (int(high), int(low)) if high else None)
        models[match.group(1)] = ports
    return models


# flat connectivity

class Design:
    """The flat design: instances of cells and macros, with nets named by hierarchical path."""

    def __init__(self, top, modules, cells, macros):
        self.top = top
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.parent = {}
        self.instances = {}
        self.hierarchy = {}
        self.bindings = {}
        self.owner = {}
        self.ports = {bit: top.directions[re.sub(r"\[\d+\]$", "", bit)] for bit in top.port_bits()}
        self._expand(top, "", {})
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                if self.direction(master, pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if a.startswith("1'b") or (a in self.ports and not b.startswith("1'b")):
                self.parent[b] = a
            else:
                self.parent[a] = b

    def _expand(self, module, prefix, binding):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)
        for left, right in module.assigns:
            self.union(net(left), net(right))
        for instance in module.instances:
            path = prefix + instance.name
            child = self.modules.get(instance.master)
            if child is not None:
                self.hierarchy[path] = instance.master
                inner = {}
                self.bindings[path] = inner
                for pin, bits in instance.pins.items():
                    formal = child.bits(pin)
                    if len(bits) != len(formal):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits, {len(formal)} declared")
                    for formal_bit, actual in zip(formal, bits):
                        inner[formal_bit] = net(actual)
                self._expand(child, path + "/", inner)
                continue
            self.owner[path] = prefix[:-1]
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1 and instance.master not in self.macros:
                    pins[pin] = net(bits[0])
                elif len(bits) == 0:
                    pins[pin] = None
                else:
                    pins.update({f"{pin}[{len(bits) - 1 - i}]": net(bit) for i, bit in enumerate(bits)})
            self.instances[path] = (instance.master, pins)

    def direction(self, master, pin):
        if master in self.macros:
            ports = self.macros[master]
            direction = ports.get(re.sub(r"\[\d+\]$", "", pin), ("input", None))[0]
            return direction
        cell = self.cells.get(master)
        if cell is None:
            raise NetlistError(f"no Liberty cell or model for {master}")
        if pin not in cell.pins:
            raise NetlistError(f"{master} has no pin {pin}")
        return cell.pins[pin]

    def net_of(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def port_net(self, bit):
        return self.find(bit)


def load_design(paths, top_name):
    modules = {}
    for path in paths:
        for name, module in read_verilog(path).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    if top_name not in modules:
        raise NetlistError(f"no module {top_name} in {' '.join(paths)}")
    macros = {}
    for path in MACRO_MODELS:
        macros.update(read_model_ports(path))
    masters = {instance.master for module in modules.values() for instance in module.instances}
    masters -= set(modules) | set(macros)
    cells = read_cells(masters)
    return Design(modules[top_name], modules, cells, macros), masters


# a cell of another function, for the bad netlist

COMPLEMENTS = [("NAND", "AND"), ("NOR", "OR"), ("AOI", "AO"), ("OAI", "OA"), ("XNOR", "XOR"), ("INV", "BUF")]


def complement(master, cells):
    match = re.match(r"([A-Z]+)(\d*)(x\w+?)_(ASAP7_75t_\w+)$", master)
    if not match:
        return None
    kind, inputs, drive, suffix = match.groups()
    for first, second in COMPLEMENTS:
        for this, other in ((first, second), (second, first)):
            if kind == this:
                for candidate in sorted(cells):
                    found = re.match(rf"{other}{inputs}(x\w+?)_{suffix}$", candidate)
                    if found and set(cells[candidate].pins) == set(cells[master].pins):
                        return candidate
    return None


def swap_cell(design, source, destination, port):
    """Copy a netlist with the cell that feeds the register behind an output port swapped."""
    net = design.port_net(port)
    register = None
    for _ in range(16):
        instance, pin = design.drivers[net][0]
        master = design.instances[instance][0]
        cell = design.cells[master]
        if cell.ff:
            register = instance
            break
        net = design.net_of(instance, cell.inputs()[0])
    if register is None:
        raise NetlistError(f"no register drives {port}")
    data = design.net_of(register, "D")
    instance = design.drivers[data][0][0]
    master = design.instances[instance][0]
    replacement = complement(master, read_cells(None))
    if replacement is None:
        raise NetlistError(f"no cell of the complementary function for {master}")
    if instance not in {i.name for i in design.top.instances}:
        raise NetlistError(f"{instance} is not an instance of {design.top.name}")
    local = instance
    with open(source) as stream:
        text = stream.read()
    escaped = "\\" + local + " " if not re.match(r"^[A-Za-z_][\w$]*$", local) else local + " "
    pattern = re.compile(rf"^(\s*){re.escape(master)}(\s+){re.escape(escaped)}", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{replacement}{m.group(2)}{escaped}", text)
    if count != 1:
        raise NetlistError(f"{instance} ({master}) not found once in {source}")
    with open(destination, "w") as stream:
        stream.write(text)
    return instance, master, replacement


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--out", required=True)
    models.add_argument("netlists", nargs="+")
    swap = commands.add_parser("swap")
    swap.add_argument("--top", required=True)
    swap.add_argument("--port", required=True)
    swap.add_argument("--out", required=True)
    swap.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            masters = set()
            modules = {}
            for path in arguments.netlists:
                modules.update(read_verilog(path))
            for module in modules.values():
                masters |= {instance.master for instance in module.instances}
            macros = {}
            for path in MACRO_MODELS:
                macros.update(read_model_ports(path))
            masters -= set(modules)
            cells = read_cells(masters - set(macros))
            write_models(cells, masters, macros, arguments.out)
            print(f"{len(masters)} cell and macro masters, models in {arguments.out}")
        else:
            design, _ = load_design(arguments.netlists, arguments.top)
            instance, master, replacement = swap_cell(design, arguments.netlists[0], arguments.out, arguments.port)
            print(f"{instance}: {master} replaced by {replacement} in {arguments.out}")
    except NetlistError as error:
        print(f"ERROR {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
