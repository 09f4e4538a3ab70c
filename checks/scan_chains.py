"""Order, position and polarity of every flop on the unit's scan chains, traced through the routed netlists."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import gatelevel

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")
DECLARATIONS = {"input", "output", "inout", "wire"}
PRIMITIVE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.aliases = []


def display(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = parse_module(tokens, position + 1, path)
            modules[module.name] = module
    return modules


def parse_module(tokens, position, path):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == "(":
        while tokens[position] != ";":
            position += 1
    position += 1
    while True:
        if position >= len(tokens):
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
        word = tokens[position]
        if word == "endmodule":
            return module, position + 1
        end = position
        while tokens[end] != ";":
            end += 1
        statement = tokens[position:end]
        position = end + 1
        if word in DECLARATIONS:
            declare(module, statement)
        elif word == "assign":
            alias(module, statement, path)
        else:
            module.instances.append(instance(module, statement, path))


def declare(module, statement):
    kind = statement[0]
    rest = statement[1:]
    if rest and rest[0] == "wire":
        rest = rest[1:]
    bits = None
    if rest and rest[0] == "[":
        high, low = int(rest[1]), int(rest[3])
        bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        rest = rest[5:]
    for name in [token for token in rest if token != ","]:
        if bits is not None:
            module.vectors[name] = bits
        if kind != "wire":
            module.ports[name] = kind
            module.port_order.append(name)


def expression(module, tokens, path):
    """Bits of a connection, most significant first, as net names of the module."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        term = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression(module, term, path)
                term = []
                continue
            depth += {"[": 1, "]": -1}.get(token, 0)
            term.append(token)
        return bits + expression(module, term, path)
    name = tokens[0]
    if "'" in name:
        raise NetlistError(f"{path}: module {module.name} connects the constant {name}")
    if len(tokens) == 1:
        if name in module.vectors:
            return [f"{name}[{bit}]" for bit in module.vectors[name]]
        return [name]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    raise NetlistError(f"{path}: module {module.name}: cannot read the connection {' '.join(tokens)}")


def alias(module, statement, path):
    equal = statement.index("=")
    left = expression(module, statement[1:equal], path)
    right = expression(module, statement[equal + 1:], path)
    if len(left) != len(right):
        raise NetlistError(f"{path}: module {module.name}: assign of {len(right)} bits to {len(left)}")
    module.aliases += list(zip(left, right))


def instance(module, statement, path):
    master, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: module {module.name}: cannot read the statement {' '.join(statement[:6])}")
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise NetlistError(f"{path}: instance {name}: connections by position are not read")
        pin = statement[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(statement[end], 0)
            end += 1
        pins[pin] = expression(module, statement[position + 3:end - 1], path)
        position = end
    return master, name, pins


class Cell:
    def __init__(self, name, ports, link):
        self.name = name
        self.ports = ports
        self.link = link


def read_cells(paths):
    """Pin directions of every cell and macro model; a cell whose whole function is one buf or not
    primitive is a link that a chain may pass through."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.groups()
            ports = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b(.*?)(?=;|\)|\b(?:input|output|inout)\b)", body, re.S):
                for port in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", names)):
                    if port not in ("wire", "logic", "reg", "signed"):
                        ports[port] = kind
            function = body.split("specify")[0]
            primitives = PRIMITIVE.findall(function)
            link = None
            if len(primitives) == 1 and len(ports) == 2:
                kind, out, inp = primitives[0]
                if ports.get(out) == "output" and ports.get(inp) == "input":
                    link = (inp, out, kind == "not")
            cells[name] = Cell(name, ports, link)
    return cells


def flavour(master, cells):
    if master in cells:
        return cells[master]
    base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
    return cells.get(base)


class Design:
    """The top and its partitions as one flat graph of leaf instances and nets."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.cells = cells
        self.net_ids = {}
        self.parent = []
        self.leaves = []
        self.top = modules[top]
        self.flatten(modules, self.top, "", {})
        self.drivers = {}
        self.loads = {}
        for index, (path, master, cell, pins) in enumerate(self.leaves):
            for pin, nets in pins.items():
                for net in nets:
                    root = self.find(net)
                    if cell.ports[pin] == "output":
                        if root in self.drivers:
                            other = self.leaves[self.drivers[root][0]][0] if self.drivers[root][0] >= 0 else "a port"
                            raise NetlistError(f"net of {path}.{pin} is driven also by {other}")
                        self.drivers[root] = (index, pin)
                    else:
                        self.loads.setdefault(root, []).append((index, pin))
        self.port_nets = {}
        for name, kind in self.top.ports.items():
            bits = [f"{name}[{bit}]" for bit in self.top.vectors[name]] if name in self.top.vectors else [name]
            for bit in bits:
                root = self.find(self.net(bit))
                self.port_nets[bit] = root
                if kind == "input":
                    self.drivers[root] = (-1, bit)

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.net_ids[name]

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, modules, module, prefix, bindings):
        def local(name):
            return bindings[name] if name in bindings else self.net(prefix + name)

        for left, right in module.aliases:
            self.union(local(left), local(right))
        for master, name, pins in module.instances:
            path = prefix + display(name)
            if master in modules:
                child = modules[master]
                inner = {}
                for port, nets in pins.items():
                    if port not in child.ports:
                        raise NetlistError(f"{path}: {master} has no port {port}")
                    bits = [f"{port}[{bit}]" for bit in child.vectors[port]] if port in child.vectors else [port]
                    if nets and len(nets) != len(bits):
                        raise NetlistError(f"{path}.{port}: {len(nets)} bits connected to {len(bits)}")
                    for bit, net in zip(bits, nets):
                        inner[bit] = local(net)
                self.flatten(modules, child, path + "/", inner)
                continue
            cell = flavour(master, self.cells)
            if cell is None:
                raise NetlistError(f"{path}: no model of {master}")
            for pin in pins:
                if pin not in cell.ports:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
            self.leaves.append((path, master, cell, {pin: [local(net) for net in nets] for pin, nets in pins.items()}))

    def pin_net(self, index, pin):
        nets = self.leaves[index][3].get(pin)
        if not nets:
            raise NetlistError(f"{self.leaves[index][0]}: pin {pin} is not connected")
        return self.find(nets[0])


class ChainEntry:
    def __init__(self, chain, position, register, inverted):
        self.chain = chain
        self.position = position
        self.register = register
        self.inverted = inverted


def trace_chains(design, scan_flop, spare_flops=""):
    """Walk every chain back from its scan_out bit to a scan_in bit, through links and scan flops."""
    chains = []
    count = len(design.top.vectors.get("scan_out", []))
    if count == 0 or len(design.top.vectors.get("scan_in", [])) != count:
        raise NetlistError("the top has no scan_in and scan_out of equal width")
    seen = set()
    for chain in range(count):
        steps = []
        net = design.port_nets[f"scan_out[{chain}]"]
        while True:
            if net not in design.drivers:
                raise NetlistError(f"chain {chain}: a net on the chain has no driver (after {len(steps)} steps back)")
            index, pin = design.drivers[net]
            if index < 0:
                if pin != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain}: scan_out[{chain}] comes from the port {pin}")
                break
            path, master, cell, _ = design.leaves[index]
            if fnmatch.fnmatch(master, scan_flop) and pin == "QN":
                if index in seen:
                    raise NetlistError(f"chain {chain}: {path} is on more than one chain")
                seen.add(index)
                steps.append(("flop", index))
                net = design.pin_net(index, "SI")
            elif cell.link and pin == cell.link[1]:
                steps.append(("link", cell.link[2]))
                net = design.pin_net(index, cell.link[0])
            else:
                raise NetlistError(f"chain {chain}: {path} ({master}, pin {pin}) drives the chain and is "
                                   f"neither a scan flop nor a buffer, inverter or delay cell")
            if len(steps) > 100000:
                raise NetlistError(f"chain {chain}: no scan_in after {len(steps)} steps")
        entries = []
        inverted = False
        for kind, value in reversed(steps):
            if kind == "link":
                inverted ^= value
            else:
                entries.append(ChainEntry(chain, len(entries) + 1, design.leaves[value][0], inverted))
                inverted = not inverted
        chains.append((entries, inverted))
    flops = [path for path, master, _, _ in design.leaves if fnmatch.fnmatch(master, scan_flop)
             and not gatelevel.name_matches(path, spare_flops)]
    if len(seen) != len(flops):
        off = sorted(set(flops) - {design.leaves[index][0] for index in seen})
        raise NetlistError(f"{len(off)} scan flops are on no chain, the first {', '.join(off[:5])}")
    return chains


def spans(numbers):
    groups = []
    for number in numbers:
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in groups)


def read_shift_log(path):
    found = {}
    for chain, length, polarity in re.findall(r"chain (\d+): (\d+) flops, (inverted|not inverted)", Path(path).read_text()):
        found[int(chain)] = (int(length), polarity == "inverted")
    return found


def write_map(chains, path):
    lines = ["chain\tposition\tpolarity\tregister"]
    for entries, _ in chains:
        for entry in entries:
            lines.append(f"{entry.chain}\t{entry.position}\t{'inverted' if entry.inverted else 'true'}\t{entry.register}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_map(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "chain\tposition\tpolarity\tregister":
        raise NetlistError(f"{path} is not a chain map")
    for line in lines[1:]:
        chain, position, polarity, register = line.split("\t")
        chains.setdefault(int(chain), []).append(ChainEntry(int(chain), int(position), register, polarity == "inverted"))
    return [chains[chain] for chain in sorted(chains)]


def load_design(netlists, cell_models, macro_models, top):
    modules = read_modules(netlists)
    cells = read_cells(list(cell_models) + list(macro_models))
    return Design(modules, top, cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rvq_top")
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist and its partitions'")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--spare-flops", default="", help="instance names of spare flops, which are on no chain; a word with a leading ! takes names out")
    parser.add_argument("--shift-log", required=True, help="output of the scan shift simulation of the same level")
    parser.add_argument("--show", nargs="*", default=[], help="register patterns whose places are printed")
    parser.add_argument("--map", required=True)
    options = parser.parse_args()

    missing = [path for path in options.netlists + options.cell_models + options.macro_models + [options.shift_log]
               if not Path(path).is_file()]
    for path in missing:
        print(f"FAIL  input: no file {path}")
    if missing:
        print("scan chain map: FAIL (inputs missing)")
        return 1
    for path in options.netlists:
        print(f"  netlist {path}")

    try:
        design = load_design(options.netlists, options.cell_models, options.macro_models, options.top)
        chains = trace_chains(design, options.scan_flop, options.spare_flops)
    except NetlistError as error:
        print(f"FAIL  {error}")
        print("scan chain map: FAIL")
        return 1
    write_map(chains, options.map)

    shifted = read_shift_log(options.shift_log)
    failures = 0
    if len(shifted) != len(chains):
        print(f"FAIL  the scan shift output {options.shift_log} lists {len(shifted)} chains, the netlists have {len(chains)}")
        failures += 1
    lengths = {}
    for chain, (entries, inverted) in enumerate(chains):
        parts = sorted({entry.register.split("/")[0] if "/" in entry.register else "top" for entry in entries})
        lengths.setdefault((len(entries), inverted, ", ".join(parts)), []).append(chain)
        if chain in shifted and shifted[chain] != (len(entries), inverted):
            length, polarity = shifted[chain]
            print(f"FAIL  chain {chain}: {len(entries)} flops, {'inverted' if inverted else 'not inverted'} at scan_out, "
                  f"the scan shift found {length}, {'inverted' if polarity else 'not inverted'}")
            failures += 1
    total = sum(len(entries) for entries, _ in chains)
    print(f"  {len(chains)} chains, {total} scan flops, longest {max(len(entries) for entries, _ in chains)}")
    for (length, inverted, parts), members in sorted(lengths.items(), key=lambda item: item[1][0]):
        print(f"  {length} flops, {'inverted' if inverted else 'not inverted'} at scan_out: "
              f"chain{'s' if len(members) > 1 else ''} {spans(members)} ({parts})")

    for pattern in options.show:
        matches = [entry for entries, _ in chains for entry in entries if fnmatch.fnmatchcase(entry.register, pattern)]
        if not matches:
            print(f"FAIL  no register matches {pattern}")
            failures += 1
        for entry in matches:
            print(f"  {entry.register}: chain {entry.chain}, position {entry.position} of {len(chains[entry.chain][0])}, "
                  f"{'inverted' if entry.inverted else 'true'}")

    print(f"  map {options.map}")
    print(f"scan chain map: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
