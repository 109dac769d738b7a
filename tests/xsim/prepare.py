import argparse
import pathlib
import re
import sys

DECODER_OUTPUTS = ["dout_data", "dout_valid", "dout_first", "dout_last", "dout_marker",
                   "dout_codeword", "evt_valid", "evt_codeword", "evt_count",
                   "evt_uncorrectable", "bist_done", "bist_fail", "scan_out"]

ISOLATION_REGISTERS = ["isolation_hold_enable", "isolation_hold_rail", "isolation_hold_clamp",
                       "reset_port", "decoder_reset_n", "decoder_active"]

TESTBENCH_TOP = "xsim_tb.dut"


def fail(message):
    print(f"prepare: {message}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"expected exactly one '{old.strip()}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


# Icarus rewrites
# Icarus 13 refuses an enum assigned from a conditional expression and parameters with
# unpacked or packed dimensions. Enums become plain vectors with one localparam per
# name, and a parameter array becomes one flat vector indexed by part-select. Both keep
# the encoding, so the simulation is unchanged.

ENUM = re.compile(r"typedef\s+enum\s+(logic\s*\[[^\]]*\])\s*\{([^}]*)\}\s*(\w+)\s*;")
ARRAY_PARAMETER = re.compile(
    r"localparam\s+logic\s*\[(\d+):0\]\s+(\w+)\s*\[(\d+)\]\s*=\s*'\{([^}]*)\}\s*;")


def plain_enum(match):
    vector, body, name = match.group(1), match.group(2), match.group(3)
    members = [m.strip() for m in body.split(",") if m.strip()]
    if any("=" in m for m in members):
        fail(f"enum {name} has explicit values, which the rewrite does not take")
    values = ", ".join(f"{member} = {value}" for value, member in enumerate(members))
    return f"typedef {vector} {name};\n  localparam {name} {values};"


def flat_parameter(match):
    width = int(match.group(1)) + 1
    name = match.group(2)
    count = int(match.group(3))
    values = [v.strip() for v in match.group(4).split(",") if v.strip()]
    if len(values) != count:
        fail(f"parameter {name} has {len(values)} values for {count} entries")
    declaration = (f"localparam logic [{width * count - 1}:0] {name} = "
                   f"{{{', '.join(reversed(values))}}};")
    return declaration, re.compile(rf"\b{name}\[([^\]]+)\]"), width


def icarus_source(text):
    text = ENUM.sub(plain_enum, text)
    while True:
        match = ARRAY_PARAMETER.search(text)
        if not match:
            return text
        declaration, use, width = flat_parameter(match)
        text = text[:match.start()] + declaration + text[match.end():]
        text = use.sub(lambda m: f"{match.group(2)}[{width}*({m.group(1)}) +: {width}]", text)


def rtl(arguments):
    root = pathlib.Path(arguments.root)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.sv"):
        old.unlink()
    sources = sorted(root.glob("rtl/common/*.sv")) + sorted(root.glob("rtl/dec/*.sv")) + \
        sorted(root.glob("rtl/top/*.sv"))
    if not sources:
        fail(f"no RTL under {root}/rtl")
    texts = {path.name: icarus_source(path.read_text()) for path in sources}

    # one register's reset removed: the trigger's FEC count holds its power-up value
    if arguments.drop_reset:
        texts["trigger.sv"] = replace_once(
            texts["trigger.sv"], "      trig_fec_count <= 5'd0;\n", "", "trigger.sv")

    # one decoder output wired past its clamp
    if arguments.unclamp:
        signal = arguments.unclamp
        texts["iso_clamp.sv"] = replace_once(
            texts["iso_clamp.sv"], f"assign clamped_{signal} = {signal} & pass;",
            f"assign clamped_{signal} = {signal};", "iso_clamp.sv")

    for name, text in texts.items():
        (out / name).write_text(text)

    scope = f"{TESTBENCH_TOP}.u_isolation"
    (out / "isolation.names").write_text("".join(f"{scope} {n}\n" for n in ISOLATION_REGISTERS))
    scope = f"{TESTBENCH_TOP}.u_clamp"
    (out / "clamps.names").write_text("".join(f"{scope} clamped_{n}\n" for n in DECODER_OUTPUTS))


# gate-level netlists as OpenROAD writes them

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, text):
        self.text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
        self.text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), self.text)
        self.instances = []
        self.assigns = []
        tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(self.text)]
        position = 0
        while position < len(tokens):
            start = position
            while position < len(tokens) and tokens[position][0] != ";":
                position += 1
            self.statement(tokens[start:position])
            position += 1

    def statement(self, tokens):
        words = [t[0] for t in tokens]
        if not words:
            return
        if words[0] in ("endmodule",):
            words = words[1:]
            tokens = tokens[1:]
            if not words:
                return
        if words[0] in ("module", "input", "output", "inout", "wire"):
            return
        if words[0] == "assign":
            equal = words.index("=")
            self.assigns.append((self.expression(words[1:equal]), self.expression(words[equal + 1:])))
            return
        if len(words) < 3 or words[2] != "(":
            fail(f"cannot read statement '{' '.join(words[:6])}'")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                fail(f"cannot read the pins of {words[1]}")
            pin = words[index + 1]
            depth = 0
            end = index + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = (self.expression(words[index + 3:end]), tokens[index][1], tokens[end][2])
            index = end + 1
        self.instances.append({"cell": words[0], "name": net_name(words[1]), "pins": pins,
                               "start": tokens[0][1], "end": tokens[-1][2]})

    @staticmethod
    def expression(words):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                bits.append(None)
                index += 1
                continue
            name = net_name(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                name = f"{name}[{words[index + 2]}]"
                index += 4
            else:
                index += 1
            bits.append(name)
        return bits


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+(?:\s*,\s*\w+)*)",
                                           module.group(2)):
                names.update(n.strip() for n in declaration.group(1).split(","))
            names -= {"input", "output", "inout"}
            outputs[module.group(1)] = names
    return outputs


REPEATERS = ("BUF", "INV", "HB")

VT = re.compile(r"\b(\w+?)_ASAP7_75t_(SL|L)\b")


def netlist(arguments):
    text = pathlib.Path(arguments.netlist).read_text()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # The kit's Verilog models exist for RVT only. The threshold flavours share their
    # function, so every cell takes its RVT model.
    if not arguments.top:
        (out / "netlist.v").write_text(VT.sub(r"\1_ASAP7_75t_R", text))
        return

    design = Netlist(text)
    outputs = cell_outputs(arguments.models)
    outputs["rs_decoder"] = set(DECODER_OUTPUTS)
    for instance in design.instances:
        cell = VT.sub(r"\1_ASAP7_75t_R", instance["cell"])
        if cell not in outputs:
            fail(f"no model for {instance['cell']} ({instance['name']})")
        instance["outputs"] = outputs[cell]

    decoders = [i for i in design.instances if i["cell"] == "rs_decoder"]
    if len(decoders) != 1 or decoders[0]["name"] != "u_dec":
        fail("the netlist has no single rs_decoder instance u_dec")
    decoder = decoders[0]
    missing = [p for p in DECODER_OUTPUTS if p not in decoder["pins"]]
    if missing:
        fail(f"u_dec lacks {', '.join(missing)}")
    decoder_nets = {}
    for pin in DECODER_OUTPUTS:
        for bit in decoder["pins"][pin][0]:
            if bit:
                decoder_nets[bit] = pin

    loads = {}
    drivers = {}
    for instance in design.instances:
        for pin, (bits, _, _) in instance["pins"].items():
            for bit in bits:
                if not bit:
                    continue
                if pin in instance["outputs"]:
                    drivers[bit] = instance
                else:
                    loads.setdefault(bit, []).append((instance, pin))
    for left, right in design.assigns:
        for target, source in zip(left, right):
            assign = {"cell": "assign", "name": f"assign {target}", "outputs": {"Y"},
                      "pins": {"A": ([source], 0, 0), "Y": ([target], 0, 0)}}
            if source:
                loads.setdefault(source, []).append((assign, "A"))
            drivers[target] = assign

    # isolation registers: every register of isolation_control
    isolation = []
    for instance in design.instances:
        if re.match(r"u_isolation[./]", instance["name"]):
            for pin in sorted(instance["outputs"]):
                isolation += [b for b in instance["pins"].get(pin, ([], 0, 0))[0] if b]
    held = [i for i in design.instances if "isolation_hold" in i["name"]]
    if len(held) < 3 or not isolation:
        fail("the netlist has no isolation_hold registers in u_isolation")

    # Buffers and inverters that placement puts on a decoder output still carry it.
    frontier = list(decoder_nets)
    while frontier:
        net = frontier.pop()
        for instance, _ in loads.get(net, []):
            if instance["cell"].startswith(REPEATERS):
                for output in instance["outputs"]:
                    for bit in instance["pins"][output][0]:
                        if bit and bit not in decoder_nets:
                            decoder_nets[bit] = decoder_nets[net]
                            frontier.append(bit)

    # clamps: the first other cell on every decoder output, whatever synthesis merged into it
    clamps = []
    clamp_cells = {}
    for bit, pin in decoder_nets.items():
        for instance, load_pin in loads.get(bit, []):
            if instance is decoder or instance["cell"].startswith(REPEATERS):
                continue
            clamp_cells.setdefault(id(instance), (instance, pin))
    for instance, pin in clamp_cells.values():
        for output in sorted(instance["outputs"]):
            clamps += [b for b in instance["pins"].get(output, ([], 0, 0))[0] if b]
    unloaded = sorted({pin for bit, pin in decoder_nets.items() if not loads.get(bit)})
    if not clamps:
        fail("no cell loads the outputs of u_dec")

    edited = text
    if arguments.unclamp:
        edited = unclamp(design, text, drivers, loads, decoder_nets, arguments.unclamp)

    (out / "netlist.v").write_text(VT.sub(r"\1_ASAP7_75t_R", edited))
    (out / "isolation.names").write_text("".join(f"{TESTBENCH_TOP} {n}\n" for n in sorted(set(isolation))))
    (out / "clamps.names").write_text("".join(f"{TESTBENCH_TOP} {n}\n" for n in sorted(set(clamps))))
    print(f"{len(held)} isolation_hold registers, {len(set(isolation))} isolation nets, "
          f"{len(clamp_cells)} clamp cells on {len(decoder_nets)} decoder output nets"
          + (f", no load on {', '.join(unloaded)}" if unloaded else ""))


# one decoder output wired past its clamp
# The pass level is the output of the isolation_hold_clamp register (an inverting
# flip-flop, so high while the clamps are open) after buffers and inverters. The clamp
# cell on the chosen output has that pin tied to its open level instead.
def unclamp(design, text, drivers, loads, decoder_nets, signal):
    roots = [i for i in design.instances if "isolation_hold_clamp" in i["name"]]
    if len(roots) != 1 or "QN" not in roots[0]["pins"]:
        fail("no single inverting isolation_hold_clamp register")
    level = {roots[0]["pins"]["QN"][0][0]: 1}
    frontier = list(level)
    while frontier:
        net = frontier.pop()
        for instance, _ in loads.get(net, []):
            cell = instance["cell"]
            if cell.startswith(REPEATERS):
                for output in instance["outputs"]:
                    for bit in instance["pins"][output][0]:
                        if bit and bit not in level:
                            level[bit] = level[net] ^ (1 if cell.startswith("INV") else 0)
                            frontier.append(bit)
    bits = [b for b, p in decoder_nets.items() if p == signal]
    if not bits:
        fail(f"{signal} is not a decoder output")
    for instance, _ in [load for bit in bits for load in loads.get(bit, [])]:
        if instance["cell"].startswith(REPEATERS):
            continue
        for pin, (pin_bits, start, end) in instance["pins"].items():
            if pin_bits and pin_bits[0] in level and pin not in instance["outputs"]:
                statement = text[instance["start"]:instance["end"]]
                connection = text[start:end]
                tied = f".{pin}(1'b{level[pin_bits[0]]})"
                print(f"unclamped {signal}: {instance['cell']} {instance['name']} {connection} becomes {tied}")
                return text[:start] + tied + text[end:]
    fail(f"no clamp with a pass level found on {signal}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rtl")
    command.add_argument("--root", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--drop-reset", action="store_true")
    command.add_argument("--unclamp")
    command.set_defaults(run=rtl)

    command = commands.add_parser("netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--top", action="store_true")
    command.add_argument("--models", nargs="*", default=[])
    command.add_argument("--unclamp")
    command.set_defaults(run=netlist)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
