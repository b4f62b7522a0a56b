#!/usr/bin/env python3
"""Finds what a functional change adds to a routed netlist.

Both synthesized netlists of the top are read: the base one, which the layout started from, and
the one synthesized from the changed RTL. Synthesis restructures logic far from the change, so
nets are compared by function: each register, clock gate, macro and port output takes the same
random words in both netlists, and every gate's value follows from its Liberty function. A sink
(a register, clock gate or macro input, or an output port) whose value differs between the two
is changed. Its new fan-in cone is copied, except where a net of equal value exists in the base
netlist and in the layout, which is then reused. Equal values are only likely to be equal
functions: sign-off's equivalence check of the result is the proof. The result is a Tcl file
for the layout's ECO stage."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEGMENT_BITS = 1024
SEGMENTS = [(1, "and"), (1, "and"), (3, "and"), (3, "or"), (6, "and"), (6, "or"), (8, "and"), (8, "or")]
SHARED_FLIPS = [4, 6, 8]               # noise density 1/16, 1/64 and 1/256
WORD_BITS = SEGMENT_BITS * (len(SEGMENTS) + len(SHARED_FLIPS))
MASK = (1 << WORD_BITS) - 1
FUNCTIONS = {}
COMPILED = {}

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = {"TIEHIx1_ASAP7_75t_R": "1", "TIEHIx1_ASAP7_75t_L": "1", "TIEHIx1_ASAP7_75t_SL": "1",
       "TIELOx1_ASAP7_75t_R": "0", "TIELOx1_ASAP7_75t_L": "0", "TIELOx1_ASAP7_75t_SL": "0"}


# LIBRARY

def read_liberty_functions(paths):
    """Output functions of every cell, as Liberty gives them."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    if not functions:
        sys.exit("eco_cones: no cell functions read from the Liberty files")
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over the dict v and the all-ones word M."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = "(M ^ %s)" % factor()
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(M ^ %s)" % result
        return result

    def xor_term():
        result = factor()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, factor())
        return result

    def product():
        result = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, xor_term())
        return result

    def expression():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, product())
        return result

    result = expression()
    if position[0] != len(tokens):
        raise ValueError("unparsed Liberty function %s" % text)
    return result


# LIBRARY PINS

def read_lef_pins(paths):
    """Direction of every pin of every macro, with bus bits as NAME[INDEX]."""
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        sys.exit("eco_cones: no pins read from the LEF files")
    return directions


# NETLIST

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # bit -> direction
        self.cells = {}          # name -> (type, {pin: net})
        self.aliases = {}        # net -> net, from assign statements
        self.read(path)

    @staticmethod
    def bits(expression, widths):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
            result = []
            for part in parts:
                result.extend(Netlist.bits(part, widths))
            return result
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression):
            width, value = expression.split("'")
            base = 2 if value[0] in "bB" else 16
            number = int(value[1:], base)
            return ["const:%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = expression
        if name.startswith("\\"):
            name = name[1:]
        if name in widths and widths[name] > 1:
            return ["%s[%d]" % (name, bit) for bit in reversed(range(widths[name]))]
        return [name]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = [statement.strip() for statement in text.split(";")]
        widths = {}
        for statement in statements:
            match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if match:
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                for name in match.group(5).split(","):
                    name = name.strip().lstrip("\\").strip()
                    widths[name] = width
                    if match.group(1) in ("input", "output"):
                        for bit in Netlist.bits(name, widths):
                            self.ports[bit] = match.group(1)
        for statement in statements:
            if statement.startswith(("module", "endmodule", "input", "output", "wire", "inout")):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(Netlist.bits(left, widths), Netlist.bits(right, widths)):
                    self.aliases[target] = source
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                if statement:
                    sys.exit("eco_cones: unparsed statement in %s: %s" % (path, statement[:120]))
                continue
            cell_type, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                pins[pin] = Netlist.bits(expression, widths) if expression.strip() else []
            self.cells[name] = (cell_type, pins)

    def bit_pins(self, directions):
        """Connections per pin bit, with each bit's direction."""
        result = {}
        for name, (cell_type, pins) in self.cells.items():
            if cell_type not in directions:
                sys.exit("eco_cones: no LEF pins for %s (%s)" % (cell_type, name))
            connections = []
            for pin, nets in pins.items():
                if len(nets) == 1 and pin in directions[cell_type]:
                    connections.append((pin, nets[0], directions[cell_type][pin]))
                    continue
                for index, net in enumerate(reversed(nets)):
                    bit = "%s[%d]" % (pin, index)
                    if bit not in directions[cell_type]:
                        sys.exit("eco_cones: %s has no pin %s" % (cell_type, bit))
                    connections.append((bit, net, directions[cell_type][bit]))
            result[name] = connections
        return result


class Structure:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.connections = netlist.bit_pins(directions)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, connections in self.connections.items():
            for pin, net, direction in connections:
                net = self.resolve(net)
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit("eco_cones: %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def cell_type(self, name):
        return self.netlist.cells[name][0]

    def is_leaf_cell(self, name):
        cell_type = self.cell_type(name)
        return REGISTER.match(cell_type) or not cell_type.endswith(("_R", "_L", "_SL"))

    def inputs(self, name):
        return [(pin, self.resolve(net)) for pin, net, direction in self.connections[name]
                if direction != "OUTPUT"]

    def value(self, net):
        """The net's word over the random leaf values."""
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if net.startswith("const:"):
            result = MASK if net.endswith("1") else 0
        elif net in self.netlist.ports and self.netlist.ports[net] == "input":
            result = leaf_word("port:" + net)
        elif net not in self.driver:
            sys.exit("eco_cones: undriven net %s in %s" % (net, self.netlist.path))
        else:
            name, pin = self.driver[net]
            cell_type = self.cell_type(name)
            if cell_type in TIE:
                result = MASK if TIE[cell_type] == "1" else 0
            elif self.is_leaf_cell(name):
                result = leaf_word("%s/%s" % (name, pin))
            else:
                if cell_type not in FUNCTIONS or pin not in FUNCTIONS[cell_type]:
                    sys.exit("eco_cones: no function for %s/%s" % (cell_type, pin))
                values = {input_pin: self.value(input_net) for input_pin, input_net in self.inputs(name)}
                result = eval(COMPILED[(cell_type, pin)], {"M": MASK}, {"v": values})
        self.memo[net] = result
        return result

    def leaf(self, net):
        """The leaf that drives a net, or None behind a gate."""
        net = self.resolve(net)
        if net.startswith("const:"):
            return None
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return "port:" + net
        name, pin = self.driver[net]
        if self.is_leaf_cell(name) and self.cell_type(name) not in TIE:
            return "%s/%s" % (name, pin)
        return None

    def sinks(self):
        """Register and macro inputs, and output ports, with the net that each reads."""
        result = {}
        for name in self.netlist.cells:
            if self.is_leaf_cell(name) and self.cell_type(name) not in TIE:
                for pin, net in self.inputs(name):
                    result["%s/%s" % (name, pin)] = net
        for bit, direction in self.netlist.ports.items():
            if direction == "output":
                result["port:" + bit] = self.resolve(bit)
        return result


# PATCH

def tcl_list(items):
    """A Tcl list in braces. Items are names without braces, or lists made here."""
    words = []
    for item in items:
        if item.startswith("{") and item.endswith("}"):
            words.append(item)
        elif " " in item or not item:
            words.append("{%s}" % item)
        else:
            words.append(item)
    return "{" + " ".join(words) + "}"


def leaf_word(name):
    """Random word of a leaf, the same for one name in both netlists. Its segments are drawn at
    densities from 1/256 to 255/256, so that wide ANDs, ORs and compares also see both values.
    In the last segments every leaf takes one shared word, a few bits of it flipped, so that
    compares between registers also match."""
    generator = random.Random(int.from_bytes(hashlib.sha256(name.encode()).digest(), "big"))
    word = 0
    for segment, (depth, combine) in enumerate(SEGMENTS):
        bits = generator.getrandbits(SEGMENT_BITS)
        for _ in range(depth - 1):
            other = generator.getrandbits(SEGMENT_BITS)
            bits = bits & other if combine == "and" else bits | other
        word |= bits << (segment * SEGMENT_BITS)
    for segment, flips in enumerate(SHARED_FLIPS):
        shared = random.Random(segment).getrandbits(SEGMENT_BITS)
        noise = generator.getrandbits(SEGMENT_BITS)
        for _ in range(flips - 1):
            noise &= generator.getrandbits(SEGMENT_BITS)
        word |= (shared ^ noise) << ((len(SEGMENTS) + segment) * SEGMENT_BITS)
    return word


def main():
    global FUNCTIONS, COMPILED
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist that the layout started from")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout-nets", required=True, help="names of the layout's nets, one a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    FUNCTIONS = read_liberty_functions(arguments.liberty)
    COMPILED = {(cell, pin): compile(compile_function(text), cell, "eval")
                for cell, pins in FUNCTIONS.items() for pin, text in pins.items()}
    base = Structure(Netlist(arguments.base), directions)
    changed = Structure(Netlist(arguments.changed), directions)
    layout_nets = set(line.strip() for line in open(arguments.layout_nets) if line.strip())

    base_sinks = base.sinks()
    changed_sinks = changed.sinks()
    added_registers = sorted(name for name in changed.netlist.cells
                             if REGISTER.match(changed.cell_type(name)) and name not in base.netlist.cells)
    lost = sorted(sink for sink in base_sinks if sink not in changed_sinks)
    if lost:
        sys.exit("eco_cones: %d sinks of the base are gone, first %s" % (len(lost), lost[:5]))
    if any(not REGISTER.match(changed.cell_type(name)) and changed.is_leaf_cell(name)
           and name not in base.netlist.cells for name in changed.netlist.cells):
        sys.exit("eco_cones: the change adds a macro or block")

    # Base nets by value, those that the layout still has
    reusable = {}
    for net in sorted(base.driver):
        if net in layout_nets and base.leaf(net) is None:
            value = base.value(net)
            if value not in (0, MASK):
                reusable.setdefault(value, net)

    changed_sink_list = []
    for sink, net in sorted(changed_sinks.items()):
        if sink.split("/")[0] in added_registers:
            continue
        if base.value(base_sinks[sink]) == changed.value(net):
            continue
        if sink.endswith(("/CLK", "/clk")):
            sys.exit("eco_cones: the clock of %s changed" % sink)
        if sink.startswith("port:"):
            sys.exit("eco_cones: the change reaches output port %s" % sink[5:])
        changed_sink_list.append((sink, net))

    # Copy of the cones, reusing what the layout has
    new_cells = []
    copied = {}
    reused = set()

    def reference(net):
        net = changed.resolve(net)
        leaf = changed.leaf(net)
        if leaf is not None:
            if leaf.startswith("port:"):
                return leaf
            name, pin = leaf.rsplit("/", 1)
            if name in added_registers:
                return "new:%sq_%d" % (arguments.prefix, added_registers.index(name))
            return "pin:" + leaf
        value = changed.value(net)
        if value in reusable:
            reused.add(reusable[value])
            return "net:" + reusable[value]
        if value in (0, MASK):
            sys.exit("eco_cones: a constant reaches the change at %s" % net)
        if net in copied:
            return copied[net]
        name, pin = changed.driver[net]
        output = "new:%snet_%d" % (arguments.prefix, len(copied) + 1)
        copied[net] = output
        connections = [(input_pin, reference(input_net)) for input_pin, input_net in changed.inputs(name)]
        new_cells.append(("%scell_%d" % (arguments.prefix, len(new_cells) + 1), changed.cell_type(name), pin,
                          output, connections, name))
        return output

    rewires = []
    for sink, net in changed_sink_list:
        rewires.append((sink, reference(net)))

    flops = []
    changed_registers = set(sink.split("/")[0] for sink, _ in changed_sink_list)
    for index, name in enumerate(added_registers):
        cell_type = changed.cell_type(name)
        inputs = changed.inputs(name)
        clock = [net for pin, net in inputs if pin == "CLK"]
        if len(clock) != 1:
            sys.exit("eco_cones: register %s has no single clock pin" % name)
        clock_value = changed.value(clock[0])
        peers = sorted(peer for peer in base.netlist.cells
                       if REGISTER.match(base.cell_type(peer)) and not base.cell_type(peer).startswith("ICG")
                       and peer not in changed_registers
                       and any(pin == "CLK" and base.value(net) == clock_value for pin, net in base.inputs(peer)))
        if not peers:
            sys.exit("eco_cones: no base register shares the clock of %s" % name)
        data = [(pin, reference(net)) for pin, net in inputs if pin != "CLK"]
        outputs = [pin for pin, net, direction in changed.connections[name] if direction == "OUTPUT"]
        flops.append((name, cell_type, outputs[0], "new:%sq_%d" % (arguments.prefix, index), data, peers))

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s and %s\n" % (arguments.base, arguments.changed))
        out.write("set eco_flops {\n")
        for name, cell_type, output_pin, output, data, peers in flops:
            out.write("  %s\n" % tcl_list([name, cell_type, output_pin, output,
                                            tcl_list([item for pair in data for item in pair]), tcl_list(peers)]))
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, cell_type, output_pin, output, connections, source in new_cells:
            out.write("  %s\n" % tcl_list([name, cell_type, output_pin, output,
                                            tcl_list([item for pair in connections for item in pair]), source]))
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for sink, source in rewires:
            out.write("  %s\n" % tcl_list([sink, source]))
        out.write("}\n")

    print("eco_cones: %d changed sinks, %d new registers, %d new gates, %d layout nets reused"
          % (len(rewires), len(flops), len(new_cells), len(reused)))
    for sink, source in rewires:
        print("eco_cones: rewire %s <- %s" % (sink, source))
    for name, cell_type, output_pin, output, data, peers in flops:
        print("eco_cones: register %s (%s), %d registers share its clock" % (name, cell_type, len(peers)))


if __name__ == "__main__":
    main()
