"""Scan chains of the layout netlists."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")

# Output pins of the kit cells and the macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")

faults = []


def fault(text):
    print(f"scan_shift: FAIL {text}")
    faults.append(text)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.span = None
        self.source = None


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}
        self.source = None

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("escaped", escaped, match.start(), match.end())
        elif name is not None:
            yield ("name", name, match.start(), match.end())
        elif constant is not None:
            yield ("constant", constant, match.start(), match.end())
        elif number is not None:
            yield ("number", int(number), match.start(), match.end())
        else:
            yield ("mark", mark, match.start(), match.end())


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        bits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(width) if width else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.text = re.sub(r"(?m)^\s*//.*$", " ", text)
        self.stream = list(tokens(self.text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", None, None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise SystemExit(f"scan_shift: FAIL {self.path}: expected {value or 'more'} at token {self.position}, found {token[1]}")
        self.position += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        return msb, lsb

    def reference(self, module):
        kind, value = self.take()[:2]
        if kind == "constant":
            return constant_bits(value)
        if kind == "escaped":
            return [value]
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        high = self.take()[1]
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take()[1]
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]

    def expression(self, module):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] != "{":
            return self.reference(module)
        self.take("{")
        nets = self.reference(module)
        while self.peek()[1] == ",":
            self.take(",")
            nets += self.reference(module)
        self.take("}")
        return nets

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take()[1])
            module.source = self
            while self.take()[1] != ";":
                pass
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width = self.range()
            while True:
                name = self.take()[1]
                if keyword != "wire":
                    module.directions[name] = keyword
                if width is not None:
                    module.widths[name] = width
                if self.take()[1] == ";":
                    return
        if keyword == "assign":
            self.take()
            target = self.reference(module)
            self.take("=")
            source = self.reference(module)
            self.take(";")
            for left, right in zip(target, source):
                instance = Instance("assign", f"assign {left}")
                instance.pins = {"A": [right], "Y": [left]}
                module.instances.append(instance)
            return
        start = self.peek()[2]
        cell = self.take()[1]
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        instance.span = (start, self.take(";")[3])
        instance.source = self
        module.instances.append(instance)


def connect(modules):
    """Index the loads and drivers of every net, with the pins by bit."""
    for module in modules.values():
        for name, direction in module.directions.items():
            for bit in module.bits(name):
                (module.drivers if direction == "input" else module.loads).setdefault(bit, []).append((None, bit))
        for instance in module.instances:
            block = modules.get(instance.cell)
            for pin, nets in instance.pins.items():
                if block is not None:
                    pin_bits = block.bits(pin)
                    output = block.directions.get(pin) == "output"
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                    output = pin in OUTPUT_PINS
                for pin_bit, net in zip(pin_bits, nets):
                    (module.drivers if output else module.loads).setdefault(net, []).append((instance, pin_bit))


def single(module, instance, pin):
    nets = instance.pins.get(pin, [])
    return nets[0] if len(nets) == 1 else None


def pin_net(instance, pin_bit, block):
    base = pin_bit.split("[")[0]
    nets = instance.pins.get(base, [])
    bits = block.bits(base)
    return nets[bits.index(pin_bit)] if pin_bit in bits and len(nets) == len(bits) else None


def clock_source(modules, module, net):
    """The port that clocks a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return "undriven" if not drivers else "contended"
        instance, pin = drivers[0]
        if instance is None:
            return pin
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell) or instance.cell == "assign":
            net = single(module, instance, "A")
        elif CLOCK_GATE.match(instance.cell):
            net = single(module, instance, "CLK")
        else:
            return f"{instance.cell} {instance.name}"
    return "too deep"


def next_stages(module, modules, net, out_port):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    stages = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = module.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(pin if instance is None else f"{instance.name}/{pin}" for instance, pin in drivers)
            fault(f"{module.name}: net {net} on a chain has {len(drivers)} drivers ({names})")
        for instance, pin in module.loads.get(net, []):
            if instance is None:
                if pin.startswith(f"{out_port}["):
                    stages.append(("port", pin, parity))
            elif instance.cell == "assign" or (BUFFER.match(instance.cell) and pin == "A"):
                pending.append((single(module, instance, "Y"), parity))
            elif INVERTER.match(instance.cell) and pin == "A":
                pending.append((single(module, instance, "Y"), parity ^ 1))
            elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                stages.append(("flop", instance, parity))
            elif instance.cell in modules and pin.startswith("scan_in["):
                stages.append(("block", (instance, pin), parity))
    return stages


def trace(module, modules, in_port, out_port, traced):
    """Follow every chain of a module from its scan inputs."""
    chains = {}
    chained = set()
    if module.directions.get(in_port) != "input" or in_port not in module.widths:
        fault(f"{module.name} has no {in_port} bus")
        return chains, set()
    for in_bit in module.bits(in_port):
        index = int(in_bit.split("[")[1].rstrip("]"))
        expected_out = f"{out_port}[{index}]"
        chain = {"length": 0, "inverting": 0, "blocks": [], "domains": set(), "broken": None}
        net = in_bit
        while True:
            stages = next_stages(module, modules, net, out_port)
            if len(stages) != 1:
                where = ", ".join(stage[0] if stage[0] != "flop" else stage[1].name for stage in stages)
                chain["broken"] = f"after {chain['length']} flops net {net} reaches {len(stages)} scan inputs or outputs" + (f" ({where})" if where else "")
                break
            kind, target, parity = stages[0]
            chain["inverting"] ^= parity
            if kind == "port":
                if target != expected_out:
                    chain["broken"] = f"ends on {target}, not {expected_out}"
                break
            if kind == "flop":
                if target.name in chained:
                    chain["broken"] = f"reaches {target.name} a second time"
                    break
                chained.add(target.name)
                chain["length"] += 1
                chain["inverting"] ^= 1
                chain["domains"].add(clock_source(modules, module, single(module, target, "CLK")))
                net = single(module, target, "QN")
                continue
            instance, pin = target
            block = modules[instance.cell]
            block_chain = traced[instance.cell].get(int(pin.split("[")[1].rstrip("]")))
            if block_chain is None or block_chain["broken"]:
                chain["broken"] = f"enters the broken chain {pin} of {instance.name}"
                break
            chain["length"] += block_chain["length"]
            chain["inverting"] ^= block_chain["inverting"]
            chain["blocks"].append(f"{instance.name}.{pin.split('[')[1].rstrip(']')}")
            block_clock = pin_net(instance, "clk", block)
            chain["domains"].add(clock_source(modules, module, block_clock) if block_clock else "unconnected")
            net = pin_net(instance, block_chain["out"], block)
            if net is None:
                chain["broken"] = f"{instance.name} leaves {block_chain['out']} open"
                break
        chain["out"] = expected_out
        chains[index] = chain
    flops = {instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)}
    return chains, flops - chained


def scan_cone(module, modules, needed):
    """Cells and input ports whose values reach a scan input, scan enable or clock pin."""
    kept = set()
    pending = [bit for bit in module.bits("scan_out") if module.directions.get("scan_out") == "output"]
    inputs = set()

    def enter(instance):
        kept.add(id(instance))
        block = modules.get(instance.cell)
        if block is not None:
            return [pin_net(instance, port_bit, block) for port_bit in needed[instance.cell]]
        if SCAN_FLOP.match(instance.cell):
            pins = ("SI", "SE", "CLK")
        elif CLOCK_GATE.match(instance.cell):
            pins = ("SE", "CLK")
        else:
            pins = [pin for pin in instance.pins if pin not in OUTPUT_PINS]
        return [net for pin in pins for net in instance.pins.get(pin, [])]

    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell) or CLOCK_GATE.match(instance.cell) or instance.cell in modules:
            pending += enter(instance)
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in module.drivers.get(net, []):
            if instance is None:
                inputs.add(pin)
            elif id(instance) not in kept:
                pending += enter(instance)
    return kept, inputs


def write_reduced(modules, order, directory):
    """Write each netlist without the cells that can't change a shift."""
    needed = {}
    removed = {}
    for name in order:
        module = modules[name]
        kept, needed[name] = scan_cone(module, modules, needed)
        cells = [instance for instance in module.instances if instance.cell != "assign"]
        dropped = [instance for instance in cells if id(instance) not in kept]
        removed.setdefault(module.source, []).extend(instance.span for instance in dropped)
        print(f"scan_shift: {name} keeps {len(cells) - len(dropped)} of {len(cells)} cells in the fan-in of its scan, "
              f"enable and clock pins")
    for source, spans in removed.items():
        names = [name for name in order if modules[name].source is source]
        path = f"{directory}/{'_'.join(names)}.v"
        pieces = []
        cursor = 0
        for start, end in sorted(spans):
            pieces.append(source.text[cursor:start])
            cursor = end
        pieces.append(source.text[cursor:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--expect", action="append", default=[], help="MODULE=CHAINS of its own")
    parser.add_argument("--reduced", help="folder for the netlists cut to the fan-in of the scan pins")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        print(f"scan_shift: reading {path}")
        modules.update(Parser(path).modules())
    connect(modules)
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"scan_shift: FAIL expected one top module, found {', '.join(tops) or 'none'}")
    top = tops[0]
    expected = dict(entry.split("=") for entry in arguments.expect)

    # Trace the blocks first, then the top through them
    traced = {}
    order = [name for name in modules if name != top] + [top]
    for name in order:
        module = modules[name]
        chains, unchained = trace(module, modules, "scan_in", "scan_out", traced)
        traced[name] = chains
        own = 0
        for index, chain in sorted(chains.items()):
            where = ", ".join(chain["blocks"]) or "own flops"
            if chain["broken"]:
                fault(f"{name} chain {index} {chain['broken']}")
                continue
            if len(chain["domains"]) != 1:
                fault(f"{name} chain {index} mixes clocks {', '.join(sorted(chain['domains']))} without lockup latches")
            if chain["length"] == 0:
                fault(f"{name} chain {index} holds no flop")
            if not chain["blocks"]:
                own += 1
            print(f"scan_shift: {name} chain {index} holds {chain['length']} flops ({where}), "
                  f"{'inverting' if chain['inverting'] else 'not inverting'}, on {'/'.join(sorted(chain['domains']))}")
        if unchained:
            fault(f"{name}: {len(unchained)} scan flops on no chain, first {sorted(unchained)[0]}")
        if name in expected and own != int(expected[name]):
            fault(f"{name} has {own} chains of its own flops, expected {expected[name]}")
        for instance in module.instances:
            if instance.cell in modules:
                entered = sum(1 for chain in chains.values() for block in chain["blocks"] if block.startswith(f"{instance.name}."))
                if entered != len(traced[instance.cell]):
                    fault(f"{name}: {entered} chains pass through {instance.name}, which has {len(traced[instance.cell])}")

    if arguments.reduced:
        write_reduced(modules, order, arguments.reduced)

    # Write the top's chains for the testbench
    with open(arguments.table, "w") as handle:
        for index, chain in sorted(traced[top].items()):
            if chain["broken"]:
                continue
            where = "+".join(chain["blocks"]) or "/".join(sorted(chain["domains"]))
            handle.write(f"{index} {chain['length']} {chain['inverting']} {index}:{where}\n")
    print(f"scan_shift: {len(traced[top])} chains of {top} in {arguments.table}")
    if faults:
        print(f"scan_shift: FAIL {len(faults)} faults in the netlists")
        sys.exit(1)


main()
