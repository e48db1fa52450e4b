#!/usr/bin/env python3
# Scan chain trace

import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
SKIPPED = {"always", "initial", "reg", "logic", "integer", "genvar", "parameter", "localparam",
           "specify", "function", "task", "generate", "if", "else", "case", "begin", "end",
           "supply0", "supply1", "tri", "real", "time", "specparam", "defparam", "primitive"}
BLOCKS = {"function": "endfunction", "task": "endtask", "specify": "endspecify",
          "generate": "endgenerate", "primitive": "endprimitive", "case": "endcase"}


def is_buffer(master):
    return re.match(r"(BUF|HB[0-9]|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_lockup(master):
    return master.startswith("DLL")


def is_clock_gate(master):
    return master.startswith("ICG")


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    # An attribute (* ... *), but not the event control @(*), which would
    # otherwise open one that runs to the next *), across modules
    text = re.sub(r"\(\*(?!\)).*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.*)", token)
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = bin(int(digits))[2:] if digits.isdigit() else "x" * width
    else:
        bits_per = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += digit * bits_per
            else:
                value += format(int(digit, 16), "0%db" % bits_per)
    value = value.rjust(width, "0")[-width:]
    return ["const" + bit for bit in value]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SyntaxError("expected %s, found %s near token %d" % (token, found, self.position))

    def skip_statement(self):
        depth = 0
        while True:
            token = self.next()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth <= 0:
                return

    def range(self):
        self.expect("[")
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def expression(self, module):
        token = self.next()
        if token == "{":
            if self.peek(1) == "{":
                count = int(self.next())
                self.expect("{")
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.next()
                bits += self.expression(module)
            self.expect("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits("32'd" + token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
            self.expect("]")
            return ["%s[%d]" % (token, high)]
        return module.bits(token)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.next()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.next()
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise SyntaxError("bad declaration of %s in %s" % (name, module.name))

    def ansi_ports(self, module):
        kind = None
        span = None
        while True:
            token = self.next()
            if token == ")":
                return
            if token == ",":
                continue
            if token in ("input", "output", "inout"):
                kind = token
                span = None
                continue
            if token in ("wire", "reg", "logic", "signed"):
                continue
            if token == "[":
                self.position -= 1
                span = self.range()
                continue
            module.ports.append(token)
            if kind is not None:
                module.direction[token] = kind
                if span is not None:
                    module.ranges[token] = span

    def instance(self, module, master):
        if self.peek() == "#":
            self.next()
            self.expect("(")
            depth = 1
            while depth:
                token = self.next()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.next()
        if name.startswith("\\"):
            name = name[1:]
        self.expect("(")
        pins = {}
        order = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.next()
                continue
            if self.peek() == ".":
                self.next()
                pin = self.next()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.expect(")")
            else:
                pin = order
                bits = self.expression(module)
            pins[pin] = bits
            order += 1
        self.expect(")")
        self.expect(";")
        module.instances[name] = (master, pins)

    def modules(self, library):
        while self.position < len(self.tokens):
            token = self.next()
            if token not in ("module", "macromodule"):
                continue
            module = Module(self.next())
            if self.peek() == "#":
                self.next()
                self.expect("(")
                depth = 1
                while depth:
                    depth += {"(": 1, ")": -1}.get(self.next(), 0)
            if self.peek() == "(":
                self.next()
                self.ansi_ports(module)
            self.expect(";")
            while True:
                token = self.peek()
                if token == "endmodule":
                    self.next()
                    break
                if token in BLOCKS:
                    end = BLOCKS[token]
                    while self.next() != end:
                        pass
                elif token in ("input", "output", "inout", "wire"):
                    self.next()
                    self.declaration(module, token)
                elif token == "assign":
                    self.next()
                    left = self.expression(module)
                    self.expect("=")
                    right = self.expression(module)
                    if self.peek() == ";":
                        self.next()
                        module.assigns.append((left, right))
                    else:
                        self.skip_statement()
                elif token in SKIPPED or token in ("begin", "end") or not re.match(r"\\|[A-Za-z_]", token):
                    self.skip_statement()
                elif self.peek(1) == "#" or (self.peek(2) == "(" and self.peek(1) not in ("=", "<=")):
                    self.next()
                    self.instance(module, token)
                else:
                    self.skip_statement()
            library[module.name] = module


class Netlist:
    """One module with its nets resolved: aliases, loads and drivers."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.ports_on = defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        for name, (master, pins) in module.instances.items():
            directions = self.pin_directions(master)
            for pin, bits in pins.items():
                definition = library.get(master)
                pin_bits = definition.bits(pin) if definition is not None and isinstance(pin, str) else [pin]
                width = min(len(pin_bits), len(bits))
                for pin_bit, net in zip(pin_bits[len(pin_bits) - width:], bits[len(bits) - width:]):
                    root = self.find(net)
                    direction = directions.get(pin if isinstance(pin, str) else "", "unknown")
                    if direction == "input":
                        self.loads[root].append((name, pin_bit))
                        self.inputs[(name, pin_bit)] = root
                    elif direction == "output":
                        self.drivers[root].append((name, pin_bit))
                        self.outputs[(name, pin_bit)] = root
        for port in module.ports:
            for bit in module.bits(port):
                self.ports_on[self.find(bit)].append((bit, module.direction.get(port)))

    def pin_directions(self, master):
        definition = self.library.get(master)
        return definition.direction if definition is not None else {}

    def find(self, net):
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if a.startswith("const"):
                a, b = b, a
            self.parent[a] = b

    def master(self, instance):
        return self.module.instances[instance][0]

    def output_net(self, instance, pin):
        return self.outputs.get((instance, pin))

    def input_net(self, instance, pin):
        return self.inputs.get((instance, pin))


class Segment:
    """Scan path from one input bit of a module to where it leaves the module."""

    def __init__(self):
        self.elements = []
        self.flops = 0
        self.lockups = 0
        self.parity = 0
        self.domains = []
        self.end = None
        self.problem = None


class Tracer:
    def __init__(self, library):
        self.library = library
        self.netlists = {}
        self.segments = {}
        self.clock_roots = {}

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.library[name], self.library)
        return self.netlists[name]

    def is_module(self, master):
        return master in self.library and self.library[master].instances

    def clock_root(self, name, net):
        """Input port of module name that a clock net comes from."""
        key = (name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        netlist = self.netlist(name)
        root = None
        for _ in range(256):
            for bit, direction in netlist.ports_on[net]:
                if direction == "input":
                    root = bit
            if root is not None or not netlist.drivers[net]:
                break
            instance, pin = netlist.drivers[net][0]
            master = netlist.master(instance)
            if is_buffer(master) or is_inverter(master):
                net = netlist.input_net(instance, "A")
            elif is_clock_gate(master):
                net = netlist.input_net(instance, "CLK")
            else:
                break
            if net is None:
                break
        self.clock_roots[key] = root or "unknown"
        return self.clock_roots[key]

    def terminals(self, name, net, exclude):
        """Chain elements that a net reaches through buffers and inverters."""
        netlist = self.netlist(name)
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen or net.startswith("const"):
                continue
            seen.add(net)
            for bit, direction in netlist.ports_on[net]:
                if direction == "output":
                    found.append(("port", bit, parity))
            for instance, pin in netlist.loads[net]:
                master = netlist.master(instance)
                if is_buffer(master) or is_inverter(master):
                    output = netlist.output_net(instance, "Y")
                    if output is not None:
                        pending.append((output, parity ^ int(is_inverter(master))))
                elif is_scan_flop(master) and pin == "SI" and instance != exclude:
                    found.append(("flop", instance, parity))
                elif is_lockup(master) and pin == "D":
                    found.append(("lockup", instance, parity))
                elif self.is_module(master) and self.segment(master, pin).elements:
                    found.append(("module", (instance, pin), parity))
        return found

    def segment(self, name, start_bit):
        key = (name, start_bit)
        if key in self.segments:
            return self.segments[key]
        segment = Segment()
        self.segments[key] = segment
        netlist = self.netlist(name)
        net = netlist.find(start_bit)
        exclude = None
        limit = 10 * max(1, len(netlist.module.instances))
        while len(segment.elements) < limit:
            found = self.terminals(name, net, exclude)
            inside = [item for item in found if item[0] != "port"]
            if inside:
                found = inside
            elif len(found) > 1:
                found = [item for item in found if item[1].startswith("scan_out")]
            if len(found) != 1:
                where = exclude or start_bit
                if found:
                    segment.problem = "forks after %s to %s" % (where, ", ".join(str(item[1]) for item in found[:4]))
                else:
                    segment.problem = "breaks after %s (net %s reaches no scan input)" % (where, net)
                break
            kind, item, parity = found[0]
            segment.parity ^= parity
            if kind == "port":
                segment.end = item
                break
            if kind == "flop":
                clock = netlist.input_net(item, "CLK")
                segment.elements.append(("flop", item, self.clock_root(name, clock) if clock else "unknown"))
                segment.flops += 1
                segment.parity ^= 1
                net = netlist.output_net(item, "QN")
                exclude = item
            elif kind == "lockup":
                clock = netlist.input_net(item, "CLK")
                segment.elements.append(("lockup", item, self.clock_root(name, clock) if clock else "unknown"))
                segment.lockups += 1
                net = netlist.output_net(item, "Q")
                exclude = item
            else:
                instance, pin = item
                master = netlist.master(instance)
                inner = self.segment(master, pin)
                mapping = self.port_map(name, instance)
                for element_kind, element, domain in inner.elements:
                    outer = mapping.get(domain)
                    outer_domain = self.clock_root(name, outer) if outer else "unknown"
                    segment.elements.append((element_kind, instance + "/" + element, outer_domain))
                segment.flops += inner.flops
                segment.lockups += inner.lockups
                segment.parity ^= inner.parity
                if inner.end is None:
                    segment.problem = "%s/%s" % (instance, inner.problem)
                    break
                net = netlist.output_net(instance, inner.end)
                exclude = instance
            if net is None:
                segment.problem = "breaks at %s, whose output is unconnected" % exclude
                break
        for _, _, domain in segment.elements:
            if domain not in segment.domains:
                segment.domains.append(domain)
        return segment

    def port_map(self, name, instance):
        netlist = self.netlist(name)
        master, pins = netlist.module.instances[instance]
        definition = self.library[master]
        mapping = {}
        for pin, bits in pins.items():
            for pin_bit, net in zip(definition.bits(pin), bits):
                mapping[pin_bit] = netlist.find(net)
        return mapping

    def backward(self, name, net):
        """Flip-flops met walking back from a net, and the input port reached."""
        netlist = self.netlist(name)
        count = 0
        for _ in range(10 * max(1, len(netlist.module.instances))):
            for bit, direction in netlist.ports_on[net]:
                if direction == "input":
                    return count, bit
            if not netlist.drivers[net]:
                break
            instance, pin = netlist.drivers[net][0]
            master = netlist.master(instance)
            if is_buffer(master) or is_inverter(master):
                net = netlist.input_net(instance, "A")
            elif is_scan_flop(master):
                count += 1
                net = netlist.input_net(instance, "SI")
            elif is_lockup(master):
                net = netlist.input_net(instance, "D")
            elif self.is_module(master):
                inner_count, inner_start = self.backward(master, self.netlist(master).find(pin))
                count += inner_count
                if inner_start is None:
                    break
                net = netlist.input_net(instance, inner_start)
            else:
                break
            if net is None:
                break
        return count, None

    def count_flops(self, name):
        total = 0
        for master, _ in self.library[name].instances.values():
            if is_scan_flop(master):
                total += 1
            elif self.is_module(master):
                total += self.count_flops(master)
        return total


def read(paths, library):
    for path in paths:
        with open(path) as handle:
            Parser(handle.read()).modules(library)


def read_models(paths, library):
    """Ports and directions of cell and macro models, whatever their bodies hold."""
    for path in paths:
        with open(path) as handle:
            tokens = TOKEN.findall(strip(handle.read()))
        module = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "module":
                module = Module(tokens[index])
                library.setdefault(module.name, module)
            elif token == "endmodule":
                module = None
            elif token in ("input", "output", "inout") and module is not None:
                span = None
                while index < len(tokens) and tokens[index] not in (";", ")"):
                    item = tokens[index]
                    index += 1
                    if item in ("input", "output", "inout"):
                        token = item
                        span = None
                    elif item == "[":
                        high, low = tokens[index], tokens[index + 2]
                        span = (int(high), int(low)) if high.isdigit() and low.isdigit() else None
                        index += 4
                    elif re.match(r"[A-Za-z_]", item) and item not in ("wire", "reg", "logic", "signed"):
                        module.direction[item] = token
                        if item not in module.ports:
                            module.ports.append(item)
                        if span is not None:
                            module.ranges[item] = span


def physical_cells(library, top):
    """Masters whose instances connect no pin, such as tap cells."""
    connected = set()
    every = set()
    for module in library.values():
        for master, pins in module.instances.values():
            every.add(master)
            if any(bits for bits in pins.values()):
                connected.add(master)
    return sorted(cell for cell in every - connected if cell in used_cells(library, top))


def used_cells(library, top):
    cells = set()
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for master, _ in library[name].instances.values():
            if master in library and library[master].instances:
                pending.append(master)
            else:
                cells.add(master)
    return sorted(cells)


def chain_index(bit):
    match = re.match(r"scan_in\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def write_wrapper(path, top, clocks, chains):
    lines = ["// Scan shift wrapper of %s, written by tb/scan/scan_trace.py" % top.name, "",
             "module scan_dut (",
             "  input  logic [%d:0] clocks," % (len(clocks) - 1),
             "  input  logic scan_en,",
             "  input  logic scan_mode,",
             "  input  logic [%d:0] scan_in," % (chains - 1),
             "  output logic [%d:0] scan_out" % (chains - 1),
             ");", "", "  %s u_dut (" % top.name]
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        width = len(top.bits(port))
        if port in clocks:
            value = "clocks[%d]" % clocks.index(port)
        elif port in ("scan_en", "scan_mode"):
            value = port
        elif port == "scan_in":
            value = "scan_in[%d:0]" % (width - 1) if port in top.ranges else "scan_in[0]"
        elif port == "scan_out":
            value = "scan_out[%d:0]" % (width - 1) if port in top.ranges else "scan_out[0]"
        elif direction == "input":
            value = "%d'b0" % width
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_header(path, chains, clocks):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    lines = ["// Scan chains traced in the netlist, written by tb/scan/scan_trace.py", "",
             "localparam int CHAINS = %d;" % len(chains),
             "localparam int CLOCKS = %d;" % len(clocks),
             "localparam string CLOCK_NAMES [CLOCKS] = %s;" % array('"%s"' % clock for clock in clocks),
             "localparam int LENGTH [CHAINS] = %s;" % array(chain["length"] for chain in chains),
             "localparam bit INVERT [CHAINS] = %s;" % array(chain["parity"] for chain in chains),
             "localparam int DOMAIN [CHAINS] = %s;" % array(chain["clock"] for chain in chains), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--cells", help="write the cell masters that the netlist uses to this file")
    parser.add_argument("--physical", help="write empty models of the cells without pins to this file")
    parser.add_argument("--out", help="folder for the wrapper, the header and the chain list")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Read the netlists
    library = {}
    read(arguments.netlists, library)
    if arguments.top not in library:
        sys.exit("scan_trace: no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
    if arguments.cells:
        physical = physical_cells(library, arguments.top)
        cells = [cell for cell in used_cells(library, arguments.top) if cell not in physical]
        with open(arguments.cells, "w") as handle:
            handle.write("\n".join(cells) + "\n")
        if arguments.physical:
            with open(arguments.physical, "w") as handle:
                handle.write("// Empty models of cells without pins, written by tb/scan/scan_trace.py\n")
                handle.writelines("\nmodule %s;\nendmodule\n" % cell for cell in physical)
        print("scan_trace: %d cell masters in %s, %d of them without pins" %
              (len(cells) + len(physical), arguments.top, len(physical)))
        return 0

    # Read the pin directions of cells and macros
    models = {}
    read_models(arguments.models, models)
    for name, module in models.items():
        library.setdefault(name, module)
    missing = [cell for cell in used_cells(library, arguments.top) if cell not in models]
    if missing:
        print("scan_trace: FAIL, no model of %s" % ", ".join(missing[:8]))
        return 1

    # Trace each chain from its scan input
    tracer = Tracer(library)
    top = library[arguments.top]
    starts = sorted((bit for bit in top.port_bits("input") if bit.startswith("scan_in")), key=chain_index)
    if not starts:
        print("scan_trace: FAIL, %s has no scan_in port" % top.name)
        return 1
    problems = []
    clocks = []
    chains = []
    listing = []
    for start in starts:
        index = chain_index(start)
        segment = tracer.segment(top.name, start)
        expected_end = "scan_out[%d]" % index if "scan_in" in top.ranges else "scan_out"
        length = segment.flops
        if segment.problem:
            problems.append("chain %d %s" % (index, segment.problem))
            netlist = tracer.netlist(top.name)
            tail, _ = tracer.backward(top.name, netlist.find(expected_end))
            length += tail
            print("scan_trace: chain %d is broken: %d flip-flops from scan_in, %d before scan_out" %
                  (index, segment.flops, tail))
        elif segment.end != expected_end:
            problems.append("chain %d ends at %s, not %s" % (index, segment.end, expected_end))
        domains = [domain for domain in segment.domains] or ["unknown"]
        flop_domains = [d for kind, _, d in segment.elements if kind == "flop"]
        if len(set(flop_domains)) > 1:
            problems.append("chain %d mixes the clocks %s" % (index, ", ".join(sorted(set(flop_domains)))))
        clock = flop_domains[0] if flop_domains else domains[0]
        if clock not in clocks:
            clocks.append(clock)
        parity = segment.parity
        chains.append({"index": index, "length": length, "parity": parity, "clock": clocks.index(clock)})
        print("scan_trace: chain %d on %s: %d flip-flops, %d lockup latches, %s" %
              (index, clock, length, segment.lockups, "inverting" if parity else "not inverting"))
        listing.append("chain %d on %s: %d flip-flops, %d lockup latches, parity %d" %
                       (index, clock, length, segment.lockups, parity))
        listing.extend("  %s %s %s" % element for element in segment.elements)

    # Compare the chained flip-flops with all scan flip-flops
    total = tracer.count_flops(top.name)
    chained = sum(chain["length"] for chain in chains)
    print("scan_trace: %d scan flip-flops in %s, %d on the %d chains" % (total, top.name, chained, len(chains)))
    if total != chained:
        problems.append("%d scan flip-flops are on no chain" % (total - chained))
    if "unknown" in clocks:
        problems.append("a chain's clock reaches no clock port")

    # Write the wrapper, the header and the list for the bench
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        write_wrapper("%s/scan_dut.sv" % arguments.out, top, clocks, len(chains))
        write_header("%s/scan_chains.svh" % arguments.out, chains, clocks)
        with open("%s/chains.txt" % arguments.out, "w") as handle:
            handle.write("\n".join(listing) + "\n")

    for problem in problems:
        print("scan_trace: FAIL, %s" % problem)
    if problems:
        return 1
    print("scan_trace: PASS, %d chains traced" % len(chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
