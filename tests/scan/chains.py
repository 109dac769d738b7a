import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
from netlist import NetlistError, load_design, pin_polarity, python_function  # noqa: E402

EXCLUDED = ["*isolation_hold*", "*first_stage*"]
CLAMP_VALUE = 0


def scan_chains_setting(config):
    with open(config) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+SCAN_CHAINS\s*=\s*(.*)", line)
            if match:
                return {int(index): clock for clock, index in
                        (entry.split(":") for entry in match.group(1).split())}
    raise NetlistError(f"no SCAN_CHAINS in {config}")


class Tracer:
    def __init__(self, design):
        self.design = design
        self.cells = design.cells

    def master(self, instance):
        return self.design.instances[instance][0]

    def cell(self, instance):
        return self.cells.get(self.master(instance))

    def is_scan_flop(self, instance):
        cell = self.cell(instance)
        return bool(cell and cell.ff and "SI" in cell.pins and "SE" in cell.pins)

    def is_register(self, instance):
        cell = self.cell(instance)
        return bool(cell and (cell.ff or cell.latch) and not cell.clock_gate)

    def single_input(self, instance):
        cell = self.cell(instance)
        if not cell or cell.ff or cell.latch or cell.clock_gate:
            return None
        inputs = cell.inputs()
        outputs = cell.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], pin_polarity(cell, outputs[0], inputs[0])

    def driver(self, net):
        drivers = self.design.drivers.get(net, [])
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def scan_parity(self, instance):
        cell = self.cell(instance)
        state, inverted = cell.ff["state"]
        next_state = python_function(cell.ff["next_state"])
        follows = set()
        for data in (False, True):
            for shifted in (False, True):
                values = {pin: False for pin in cell.inputs()}
                values.update({"SE": True, "SI": shifted, "D": data})
                follows.add(next_state(values) == shifted)
        if len(follows) != 1:
            raise NetlistError(f"{self.master(instance)}: the state does not follow SI alone with SE high")
        output = cell.outputs()[0]
        function = cell.functions[output].strip()
        if function not in (state, inverted):
            raise NetlistError(f"{self.master(instance)}: output {output} is '{function}'")
        return int((not follows.pop()) ^ (function == inverted))

    # The root port of a net through buffers and inverters, with the parity on the way.
    def back_to_port(self, net, through_clock_gates=False):
        parity = 0
        for _ in range(64):
            if net is None:
                return None, parity
            if net in self.design.ports and self.design.ports[net] == "input":
                return net, parity
            if net.startswith("1'b"):
                return net, parity
            driver = self.driver(net)
            if driver is None:
                return None, parity
            instance, pin = driver
            cell = self.cell(instance)
            if through_clock_gates and cell and cell.clock_gate:
                net = self.design.net_of(instance, "CLK")
                continue
            single = self.single_input(instance)
            if single is None or single[1] == 0:
                return instance, parity
            parity ^= single[1] < 0
            net = self.design.net_of(instance, single[0])
        return None, parity

    def clock_root(self, instance):
        root, parity = self.back_to_port(self.design.net_of(instance, "CLK"), through_clock_gates=True)
        if root is None or root not in self.design.ports:
            return None
        return root if parity == 0 else "~" + root

    def reaches_chain(self, net):
        root, _ = self.back_to_port(net)
        if root is None:
            return False
        if root in self.design.ports:
            return root.startswith("scan_in[")
        return root in self.design.instances and self.is_scan_flop(root)

    def trace(self, index):
        """Walk back from scan_out[index]: the registers from scan_in first, the parity and the gates."""
        net = self.design.port_net(f"scan_out[{index}]")
        registers = []
        gates = []
        parity = 0
        visited = set()
        place = f"scan_out[{index}]"
        while True:
            if net is None:
                raise NetlistError(f"chain {index} is cut: {place} is not connected")
            if net.startswith("1'b"):
                raise NetlistError(f"chain {index} is cut: {place} is tied to {net}")
            if net in self.design.ports and self.design.ports[net] == "input":
                if net != f"scan_in[{index}]":
                    raise NetlistError(f"chain {index} starts at {net}, not at scan_in[{index}]")
                break
            driver = self.driver(net)
            if driver is None:
                raise NetlistError(f"chain {index} is cut: net {net} at {place} has no driver")
            instance, pin = driver
            if instance in visited:
                raise NetlistError(f"chain {index} loops at {instance}")
            visited.add(instance)
            master = self.master(instance)
            cell = self.cell(instance)
            if cell is None:
                raise NetlistError(f"chain {index} passes through the macro {instance} ({master})")
            if self.is_scan_flop(instance):
                registers.append(instance)
                parity ^= self.scan_parity(instance)
                net = self.design.net_of(instance, "SI")
                place = f"the scan input of {instance}"
                continue
            if cell.ff or cell.latch or cell.clock_gate:
                raise NetlistError(f"chain {index} passes through {instance} ({master}), not a scan register")
            if not cell.inputs():
                raise NetlistError(f"chain {index} is cut: {instance} ({master}) is a tie cell")
            single = self.single_input(instance)
            if single is not None:
                if single[1] == 0:
                    raise NetlistError(f"chain {index}: {instance} ({master}) does not pass data")
                parity ^= single[1] < 0
                net = self.design.net_of(instance, single[0])
                place = f"input {single[0]} of {instance}"
                continue
            candidates = [p for p in cell.inputs() if self.reaches_chain(self.design.net_of(instance, p))]
            if len(candidates) != 1:
                raise NetlistError(f"chain {index}: {instance} ({master}) has {len(candidates)} inputs from scan paths")
            polarity = pin_polarity(cell, pin, candidates[0])
            if polarity == 0:
                raise NetlistError(f"chain {index}: {instance} ({master}) is binate in {candidates[0]}")
            gates.append(instance)
            parity ^= polarity < 0
            net = self.design.net_of(instance, candidates[0])
            place = f"input {candidates[0]} of {instance}"
        registers.reverse()
        return registers, parity, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="flow configuration with SCAN_CHAINS of this level")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE=CONFIG of a hardened block whose chains pass through this level")
    parser.add_argument("--plusargs", help="file for the chain lengths and parities that the bench reads")
    parser.add_argument("--order", help="file listing each chain's registers from scan_in, and its gates")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    failures = 0

    def report(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        design, _ = load_design(arguments.netlists, arguments.top)
        tracer = Tracer(design)
        expected_clocks = scan_chains_setting(arguments.config)
        blocks = {}
        for entry in arguments.partition:
            instance, config = entry.split("=")
            if instance not in design.bindings:
                raise NetlistError(f"no instance {instance} of a netlist module in {arguments.top}")
            for block_index, clock in scan_chains_setting(config).items():
                root, _ = tracer.back_to_port(design.find(design.bindings[instance][clock]), True)
                blocks[(instance, block_index)] = root
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        return 1

    outputs = sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in design.ports
                     if bit.startswith("scan_out["))
    inputs = sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in design.ports
                    if bit.startswith("scan_in["))
    report(outputs == inputs and outputs == list(range(len(outputs))),
           f"ports: scan_in and scan_out of {len(outputs)} chains")

    chains = {}
    for index in outputs:
        try:
            registers, parity, gates = tracer.trace(index)
        except NetlistError as error:
            report(False, f"chain {index}: {error}")
            continue
        chains[index] = (registers, parity, gates)
        clocks = {tracer.clock_root(register) for register in registers}
        if index in expected_clocks:
            expected = {expected_clocks[index]}
            source = f"{arguments.config}"
        else:
            owners = {design.owner[register] for register in registers}
            block = [key for key in blocks if key[0] in owners]
            expected = {blocks[key] for key in block}
            source = f"the chains of {', '.join(sorted(owners))}"
        gate_text = f", through {' '.join(f'{g} ({tracer.master(g)})' for g in gates)}" if gates else ""
        report(len(registers) > 0 and clocks == expected and len(expected) == 1,
               f"chain {index}: {len(registers)} registers from scan_in[{index}] to scan_out[{index}], "
               f"{'inverting' if parity else 'non-inverting'}, clock {' '.join(sorted(map(str, clocks)))} "
               f"(expected {' '.join(sorted(map(str, expected)))} from {source}){gate_text}")

    # every scan register in one chain, and every register outside the chains excluded by name
    chained = [register for registers, _, _ in chains.values() for register in registers]
    scan_registers = [name for name in design.instances if tracer.is_scan_flop(name)]
    others = [name for name in design.instances if tracer.is_register(name) and not tracer.is_scan_flop(name)]
    report(len(chained) == len(set(chained)) == len(scan_registers) and len(chains) == len(outputs),
           f"scan registers: {len(scan_registers)}, {len(set(chained))} of them in the chains")
    unexcluded = [name for name in others if not any(fnmatch.fnmatch(name, p) for p in EXCLUDED)]
    report(not unexcluded,
           f"registers outside the chains: {len(others)}, all matching {' '.join(EXCLUDED)}"
           + (f"; not excluded: {' '.join(unexcluded[:5])}" if unexcluded else ""))
    isolation = [name for name in design.instances if fnmatch.fnmatch(name, "*isolation_hold*")
                 and tracer.is_register(name)]
    isolation_scanned = [name for name in isolation if tracer.is_scan_flop(name)]
    if arguments.partition:
        report(len(isolation) > 0 and not isolation_scanned,
               f"isolation registers: {len(isolation)}, none a scan register"
               + (f"; scanned: {' '.join(isolation_scanned)}" if isolation_scanned else ""))

    # synchronizer first stages
    first_stages = [name for name in design.instances if "first_stage" in name and tracer.is_register(name)]
    chain_ends = [registers[-1] for registers, _, _ in chains.values() if registers]
    ends_on_first = [name for name in chain_ends if "first_stage" in name]
    first_in_chain = [name for name in chained if "first_stage" in name]
    report(not ends_on_first and not first_in_chain,
           f"synchronizer first stages: {len(first_stages)}, none in a chain, no chain ends on one "
           f"(chain ends: {' '.join(chain_ends)})")

    # scan enables
    wrong_enable = []
    gates = [name for name in design.instances if tracer.cell(name) and tracer.cell(name).clock_gate]
    for name in scan_registers + gates:
        root, parity = tracer.back_to_port(design.net_of(name, "SE"))
        if root != "scan_en" or parity:
            wrong_enable.append(f"{name}.SE from {root}")
    report(not wrong_enable,
           f"scan enable: SE of {len(scan_registers)} scan registers and {len(gates)} clock gates from scan_en"
           + (f"; wrong: {' '.join(wrong_enable[:5])}" if wrong_enable else ""))

    if arguments.plusargs:
        words = [f"+chains={len(outputs)}"]
        for index in outputs:
            registers, parity, gates = chains.get(index, ([], 0, []))
            words.append(f"+length{index}={len(registers)} +parity{index}={parity} +clamped{index}={int(bool(gates))}")
        words.append(f"+clamp_value={CLAMP_VALUE}")
        with open(arguments.plusargs, "w") as stream:
            stream.write(" ".join(words) + "\n")
    if arguments.order:
        with open(arguments.order, "w") as stream:
            for index in outputs:
                registers, _, gates = chains.get(index, ([], 0, []))
                for register in registers:
                    stream.write(f"{index} {register}\n")
                for gate in gates:
                    stream.write(f"{index} {gate} gate\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
