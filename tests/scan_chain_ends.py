#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, bits)
        self.ranges = {}       # vector name: (msb, lsb)
        self.instances = {}    # instance token: (cell, {pin bit: net bit})
        self.aliases = []      # (net bit, net bit) from assign statements


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("module", "endmodule") and statement == []:
            yield [token]
        else:
            statement.append(token)
    if statement:
        yield statement


# EXPRESSIONS
# A connection is a net, a bit or part of a vector, a constant, or a
# concatenation of these, expanded here into bits, most significant first.
def expand(tokens, module):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, term = [], []
        for token in tokens[1:-1]:
            if token == ",":
                bits += expand(term, module)
                term = []
            else:
                term.append(token)
        return bits + expand(term, module)
    name = tokens[0]
    if "'" in name:
        return [name]
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        return bits_of(name, int(tokens[2]), int(tokens[4]))
    if name in module.ranges:
        return bits_of(name, *module.ranges[name])
    return [name]


def parse_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    module = None
    for statement in statements(text):
        head = statement[0]
        if head == "module":
            module = None
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            module = Module(statement[0])
            modules[module.name] = module
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (token for token in rest if token != ","):
                if width:
                    module.ranges[name] = width
                if head != "wire":
                    bits = bits_of(name, *width) if width else [name]
                    module.ports[name] = (head, bits)
        elif head == "assign":
            equals = statement.index("=")
            left = expand(statement[1:equals], module)
            right = expand(statement[equals + 1:], module)
            module.aliases += list(zip(left, right))
        else:
            cell, instance = statement[0], statement[1]
            connections = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth, end = 0, index + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    connections[pin] = expand(statement[index + 3:end], module)
                    index = end + 1
                else:
                    index += 1
            module.instances[instance] = (cell, connections)


def parse_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)endmodule", text, flags=re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            directions[name] = pins
    return directions


class Level:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.parent = {}

        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.driver[self.find(bit)] = ("port", bit)
                else:
                    self.loads[self.find(bit)].append(("port", bit))
        for instance, (cell, connections) in module.instances.items():
            pins = self.pin_directions(cell, instance)
            for pin, nets in connections.items():
                pin_bits = self.pin_bits(cell, pin, len(nets))
                for pin_bit, net in zip(pin_bits, nets):
                    direction = pins.get(pin_bit) or pins.get(pin)
                    if direction is None:
                        raise SystemExit(f"{module.name}: pin {pin_bit} of {instance} ({cell}) has no direction")
                    if "'" in net:
                        continue
                    if direction == "output":
                        self.driver[self.find(net)] = ("pin", instance, pin_bit)
                    else:
                        self.loads[self.find(net)].append(("pin", instance, pin_bit))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def pin_directions(self, cell, instance):
        if cell in self.modules:
            return {bit: direction for direction, bits in self.modules[cell].ports.values() for bit in bits}
        if cell not in self.cells:
            raise SystemExit(f"{self.module.name}: no model for {cell} ({instance})")
        return self.cells[cell]

    def pin_bits(self, cell, pin, count):
        if cell in self.modules and pin in self.modules[cell].ports:
            return self.modules[cell].ports[pin][1]
        return [pin] if count == 1 else bits_of(pin, count - 1, 0)

    def kind(self, instance):
        cell = self.module.instances[instance][0]
        if cell in self.modules:
            return "block"
        pins = self.cells[cell]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if {"SI", "SE", "CLK"} <= set(inputs) and len(outputs) == 1:
            return "scan flop"
        if "CLK" in inputs:
            return "sequential"
        if len(inputs) == 1 and len(outputs) == 1:
            return "buffer"
        return "gate"

    def output_net(self, instance, pin):
        cell, connections = self.module.instances[instance]
        for name, nets in connections.items():
            for pin_bit, net in zip(self.pin_bits(cell, name, len(nets)), nets):
                if pin_bit == pin:
                    return self.find(net)
        return None

    def single_output(self, instance):
        cell, connections = self.module.instances[instance]
        pins = self.pin_directions(cell, instance)
        outputs = [name for name in connections if pins.get(name) == "output"]
        return self.output_net(instance, outputs[0]) if len(outputs) == 1 else None

    # NEXT LINK
    # From a flop's output only buffers and inverters are crossed, because
    # the same net feeds the flop's function. From a port or a block's scan
    # output any gate is crossed, which takes the chain through its clamp.
    def next_link(self, net, from_flop, block_inputs):
        found, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    found.append(("port", load[1]))
                    continue
                instance, pin = load[1], load[2]
                kind = self.kind(instance)
                if kind == "scan flop" and pin == "SI":
                    found.append(("flop", instance))
                elif kind == "block" and pin in block_inputs:
                    found.append(("block", instance, pin))
                elif kind == "buffer" or (kind == "gate" and not from_flop):
                    output = self.single_output(instance)
                    if output:
                        queue.append(output)
        return found


# The flops that a link adds, and the net on which the chain goes on.
def enter(level, link, block_chains):
    if link[0] == "flop":
        instance = link[1]
        return (instance,), (instance,), 1, level.single_output(instance), True
    instance, pin = link[1], link[2]
    inner_first, inner_last, inner_length, inner_finish = block_chains[pin]
    return ((instance,) + inner_first, (instance,) + inner_last, inner_length,
            level.output_net(instance, inner_finish), False)


# A net that reaches two scan inputs is a fault of the stitching. The branch
# that reaches the chain's output port is followed, and the other is noted,
# so that the bench still runs and measures the chain.
def walk(level, net, from_flop, finish, block_chains, label, notes, last=None):
    first = None
    length = 0
    while True:
        links = level.next_link(net, from_flop, block_chains)
        if from_flop:
            links = [link for link in links if link[0] != "port" or link[1] == finish]
        if not links:
            return None
        if len(links) > 1:
            branches = []
            for link in links:
                if link[0] == "port":
                    branches.append((None, None, 0))
                    continue
                link_first, link_last, link_length, net, from_flop = enter(level, link, block_chains)
                rest = walk(level, net, from_flop, finish, block_chains, label, notes, link_last)
                if rest is None:
                    notes.append(f"{label}: fork after {reference(last)}, the branch to {reference(link_last)} ends nowhere")
                    continue
                branches.append((link_first, rest[1] or link_last, link_length + rest[2]))
            if len(branches) != 1:
                raise SystemExit(f"{label}: after {reference(last)} the chain forks to {links}")
            branch_first, branch_last, branch_length = branches[0]
            return first or branch_first, branch_last or last, length + branch_length
        link = links[0]
        if link[0] == "port":
            if link[1] != finish:
                raise SystemExit(f"{label}: the chain leaves at {link[1]}, not {finish}")
            return first, last, length
        link_first, last, link_length, net, from_flop = enter(level, link, block_chains)
        first = first or link_first
        length += link_length
        if length > 1_000_000:
            raise SystemExit(f"{label}: the chain does not end")


def trace_chain(level, start, finish, block_chains, label, notes):
    net = level.find(start)
    if level.driver.get(net) != ("port", start):
        raise SystemExit(f"{label}: {start} is not an input port of {level.module.name}")
    chain = walk(level, net, False, finish, block_chains, label, notes)
    if chain is None or chain[0] is None:
        raise SystemExit(f"{label}: no chain from {start} to {finish}")
    return chain


def reference(path):
    if path is None:
        return "the input port"
    return ".".join(name + " " if name.startswith("\\") else name for name in path)


def main():
    parser = argparse.ArgumentParser(
        description="Finds the first and last flop of each scan chain in a netlist and writes "
                    "a module that gives their scan enable and clock pins to the bench.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--instance", required=True, help="hierarchical name of the level in the bench")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--model", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--chain", nargs="+", required=True, help="IN:OUT port bits of each chain, in the bench's order")
    parser.add_argument("--block-chain", nargs="*", default=[], help="IN:OUT port bits of the chains of hardened blocks")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        parse_netlist(path, modules)
    cells = parse_models(arguments.model)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # BLOCK CHAINS
    notes = []
    blocks = {cell for cell, _ in modules[arguments.top].instances.values() if cell in modules}
    if len(blocks) > 1:
        raise SystemExit(f"more than one kind of block: {' '.join(sorted(blocks))}")
    block_chains = {}
    for block in blocks:
        level = Level(modules[block], modules, cells)
        for pair in arguments.block_chain:
            start, finish = pair.split(":")
            first, last, length = trace_chain(level, start, finish, {}, f"{block} {start}", notes)
            block_chains[start] = (first, last, length, finish)
            print(f"{block} chain {start}: {length} flops, first {reference(first)}, last {reference(last)}")

    # LEVEL CHAINS
    level = Level(modules[arguments.top], modules, cells)
    ends = []
    for number, pair in enumerate(arguments.chain):
        start, finish = pair.split(":")
        first, last, length = trace_chain(level, start, finish, block_chains, f"{arguments.top} {start}", notes)
        print(f"{arguments.top} chain {number} ({start} to {finish}): {length} flops, "
              f"first {reference(first)}, last {reference(last)}")
        ends.append((f"chain {number} first flop", first))
        ends.append((f"chain {number} last flop", last))

    for note in notes:
        print(f"note: {note}")

    width = len(ends)
    lines = ["module scan_chain_ends #(",
             "  parameter int ENDS = 0",
             ") (",
             f"  output wire [{width - 1}:0] enable,",
             f"  output wire [{width - 1}:0] clock",
             ");", "",
             "  initial begin",
             f"    if (ENDS != {width})",
             f'      $fatal(1, "the netlist has {width} chain ends, the bench expects %0d", ENDS);',
             "  end", ""]
    for index, (_, path) in enumerate(ends):
        pin = f"{arguments.instance}.{reference(path)}"
        lines.append(f"  assign enable[{index}] = {pin}.SE;")
        lines.append(f"  assign clock[{index}] = {pin}.CLK;")
    lines += ["", "  function automatic string flop_name(int index);", "    case (index)"]
    for index, (role, path) in enumerate(ends):
        name = ".".join(part.lstrip("\\") for part in path)
        lines.append(f'      {index}: return "{role} {name}";')
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "", "endmodule", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
