import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
from netlist import complement, read_cells  # noqa: E402


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.match(r"^[A-Za-z_][\w$]*$", name) else name + " "
    match = re.search(rf"^\s*\w+\s+{re.escape(escaped)}\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"ERROR no instance {name}")
    return match.start(), match.end()


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\((.*?)\)\s*[,)]", text[start:end], re.S)
    if not match:
        raise SystemExit(f"ERROR {name} has no pin {pin}")
    return start + match.start(1), start + match.end(1)


def replace_pins(text, changes):
    spans = sorted(((pin_text(text, name, pin), value) for name, pin, value in changes), reverse=True)
    for (start, end), value in spans:
        text = text[:start] + value + text[end:]
    return text


def chains_of(order):
    chains = {}
    gates = {}
    with open(order) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3:
                gates.setdefault(int(words[0]), []).append(words[1])
            else:
                chains.setdefault(int(words[0]), []).append(words[1])
    return chains, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True, help="the chains of the good netlist, from chains.py")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="leave the scan input of a register open")
    parser.add_argument("--swap", nargs=2, type=int, metavar="CHAIN",
                        help="exchange the places of two registers in these chains")
    parser.add_argument("--clamp", type=int, metavar="CHAIN",
                        help="give the clamp of a chain the complementary function")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()
    chains, gates = chains_of(arguments.order)
    with open(arguments.netlist) as stream:
        text = stream.read()

    if arguments.cut is not None:
        register = chains[arguments.cut][len(chains[arguments.cut]) // 2]
        text = replace_pins(text, [(register, "SI", "")])
        print(f"chain {arguments.cut}: scan input of {register} left open")
    elif arguments.clamp is not None:
        if not gates.get(arguments.clamp):
            raise SystemExit(f"ERROR chain {arguments.clamp} passes no gate")
        gate = gates[arguments.clamp][0]
        start, end = instance_span(text, gate)
        master = text[start:end].split()[0]
        replacement = complement(master, read_cells(None))
        if replacement is None:
            raise SystemExit(f"ERROR no complement of {master}")
        declaration = text[start:end].replace(master, replacement, 1)
        text = text[:start] + declaration + text[end:]
        print(f"chain {arguments.clamp}: clamp {gate} changed from {master} to {replacement}")
    else:
        first, second = arguments.swap
        a_chain = chains[first]
        b_chain = chains[second]
        a = len(a_chain) // 3
        b = len(b_chain) // 2
        registers = [a_chain[a], b_chain[b]]
        successors = [a_chain[a + 1], b_chain[b + 1]]
        scan_inputs = [text[slice(*pin_text(text, r, "SI"))] for r in registers]
        next_inputs = [text[slice(*pin_text(text, r, "SI"))] for r in successors]
        text = replace_pins(text, [
            (registers[0], "SI", scan_inputs[1]), (registers[1], "SI", scan_inputs[0]),
            (successors[0], "SI", next_inputs[1]), (successors[1], "SI", next_inputs[0])])
        print(f"{registers[0]} (chain {first}, place {a}) and {registers[1]} (chain {second}, place {b}) exchanged")

    with open(arguments.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    sys.exit(main())
