#!/usr/bin/env python3
# Functional patch from a new netlist to a routed database

import argparse
import collections
import fnmatch
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1


def set_width(width):
    """Random states per signature; a difference that only rarer states show is missed."""
    global WIDTH, MASK
    WIDTH = width
    MASK = (1 << width) - 1


def log(text):
    print(f"eco patch: {text}", flush=True)


# Liberty cells: pin directions, functions and clock pins
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "sequential": bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                clock = re.search(r'\bclock\s*:\s*true', pin_body)
                cell["pins"][pin.group(2)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            cells.setdefault(name, cell)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = re.sub(r'(?<![\w"])1(?![\w"])', "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# Old netlist: the database's own dump
def read_dump(path):
    cells = collections.OrderedDict()
    ports = {}
    current = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            ports[fields[1]] = (fields[2].lower(), fields[3])
        elif fields[0] == "cell":
            current = {"master": fields[1 + 1], "pins": {}, "x": int(fields[3]), "y": int(fields[4])}
            cells[fields[1]] = current
        elif fields[0] == "pin":
            current["pins"][fields[1]] = fields[2]
        else:
            raise ValueError(f"{path}: unread line {line!r}")
    return cells, ports


# New netlist: Yosys structural Verilog, names written as the database writes them
def database_name(name):
    if name.startswith("\\"):
        return re.sub(r'([\[\]])', r'\\\1', name[1:])
    return name


def read_verilog(path):
    text = open(path).read()
    widths = {}
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;', text, re.M):
        kind, _, high, low, name = match.groups()
        name = database_name(name)
        if high is not None:
            widths[name] = (int(high), int(low))
        if kind != "wire":
            if high is None:
                ports[name] = (kind, name)
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = (kind, f"{name}[{bit}]")
    cells = collections.OrderedDict()
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)', body, re.S):
            pin_name, value = pin.groups()
            bits = expand(value, widths)
            if len(bits) == 1:
                pins[pin_name] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin_name}[{index}]"] = bit
        cells[database_name(name)] = {"master": master, "pins": pins}
    if re.search(r'^\s*assign\b', text, re.M):
        raise ValueError(f"{path}: assign statements are not read")
    return cells, ports


def expand(value, widths):
    value = value.strip()
    if value.startswith("{"):
        bits = []
        for item in re.findall(r"\\\S+|[\w$]+\[\d+\]|[\w$]+|\d+'b[01]+", value[1:-1]):
            bits.extend(expand(item, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01]+)", value)
    if constant:
        return [f"const{bit}" for bit in constant.group(2)]
    if value == "":
        return [None]
    name = database_name(value)
    if name in widths and not re.search(r'\[\d+\]$', value):
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


# Signatures of every net under random values at the registers, macros, pads and ports
class Netlist:
    def __init__(self, cells, ports, liberty, seeds):
        self.cells = cells
        self.ports = ports
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                if net is None:
                    continue
                if self.direction(cell["master"], pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (kind, net) in ports.items():
            if kind == "output":
                self.loads[net].append(("port", port))
        self.seeds = seeds
        self.alias = {}
        self.known = None
        self.signature = {}
        self.functions = {}

    def direction(self, master, pin):
        lib = self.liberty.get(master)
        if lib is None:
            raise ValueError(f"cell {master} has no Liberty view")
        entry = lib["pins"].get(pin) or lib["pins"].get(re.sub(r'\[\d+\]$', '', pin))
        if entry is None:
            raise ValueError(f"pin {master}/{pin} is not in its Liberty view")
        return entry["direction"]

    def pin_entry(self, master, pin):
        pins = self.liberty[master]["pins"]
        return pins.get(pin) or pins[re.sub(r'\[\d+\]$', '', pin)]

    def is_leaf_driver(self, name):
        master = self.cells[name]["master"]
        return self.liberty[master]["sequential"] or master.startswith(("RM_", "sg13g2_IOPad"))

    def is_register(self, name):
        return self.liberty[self.cells[name]["master"]]["sequential"]

    def seed(self, key):
        if key not in self.seeds:
            self.seeds[key] = random.getrandbits(WIDTH)
        return self.seeds[key]

    def support(self, net):
        """The leaves (registers, macros, pads, ports) that a net depends on."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.supports:
                stack.pop()
                continue
            if top in ("const0", "const1"):
                self.supports[top] = frozenset()
            elif top not in self.driver:
                self.supports[top] = frozenset([("input", top)])
            else:
                name, pin = self.driver[top]
                cell = self.cells[name]
                if self.is_leaf_driver(name):
                    self.supports[top] = frozenset([(self.alias.get(name, name), pin)])
                else:
                    inputs = [n for p, n in cell["pins"].items() if p != pin and n is not None]
                    missing = [n for n in inputs if n not in self.supports]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.supports[top] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def leaf_value(self, name, pin, override):
        if (name, pin) in override:
            return override[(name, pin)]
        if self.known is not None and self.is_register(name) and name not in self.known:
            return None
        return self.seed((self.alias.get(name, name), pin))

    def net_signature(self, net, cache=None, override=None):
        """Signature of a net; None where it depends on a register not yet matched."""
        cache = self.signature if cache is None else cache
        override = override or {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in cache:
                stack.pop()
                continue
            if top in ("const0", "const1"):
                cache[top] = 0 if top == "const0" else MASK
            elif top not in self.driver:
                port = self.ports.get(top)
                key = ("port", top) if port and port[0] == "input" else ("undriven", top)
                cache[top] = self.seed(key)
            else:
                name, pin = self.driver[top]
                cell = self.cells[name]
                if self.is_leaf_driver(name):
                    cache[top] = self.leaf_value(name, pin, override)
                else:
                    entry = self.pin_entry(cell["master"], pin)
                    if entry["function"] is None:
                        raise ValueError(f"{name} ({cell['master']}) pin {pin} has no function")
                    inputs = [n for p, n in cell["pins"].items() if p != pin and n is not None]
                    missing = [n for n in inputs if n not in cache]
                    if missing:
                        stack.extend(missing)
                        continue
                    values = {p: cache[n] for p, n in cell["pins"].items() if n is not None and p != pin}
                    if any(v is None for v in values.values()):
                        cache[top] = None
                    else:
                        key = (cell["master"], pin)
                        if key not in self.functions:
                            self.functions[key] = compile_function(entry["function"])
                        cache[top] = self.functions[key](values)
            stack.pop()
        return cache[net]


# Scan pins that the flow adds to each register
SCAN_PINS = ("SCD", "SCE")


def register_key(netlist, name, pins, self_seeds):
    """Signatures of a register's data, reset and clock pins, with its own outputs fixed."""
    cell = netlist.cells[name]
    override = {}
    for pin, net in cell["pins"].items():
        if net is not None and netlist.direction(cell["master"], pin) == "output":
            override[(name, pin)] = self_seeds.setdefault(pin, random.getrandbits(WIDTH))
    cache = {}
    key = []
    for pin in pins:
        net = cell["pins"].get(pin)
        value = None if net is None else netlist.net_signature(net, cache, override)
        if value is None:
            return None
        key.append((pin, value))
    return tuple(key)


def functional_pins(netlist, name):
    cell = netlist.cells[name]
    return sorted(p for p, n in cell["pins"].items()
                  if n is not None and p not in SCAN_PINS and netlist.direction(cell["master"], p) == "input")


def base_name(name):
    """A register's name without the type suffix that synthesis appends ($_DFFE_PN0P_ and the like)."""
    return re.sub(r'\$_[A-Z0-9_]+$', '', name)


def match_registers(old, new, by_base=False):
    """Pair the new netlist's registers with the database's, by name, then by their inputs."""
    old_registers = {n for n in old.cells if old.is_register(n)}
    new_registers = [n for n in new.cells if new.is_register(n)]
    known = {n for n in new_registers if n in old_registers}
    new.alias = {n: n for n in known}
    log(f"{len(known)} of {len(new_registers)} registers matched by name")
    if by_base:
        # A register whose type changed keeps its name but not its suffix
        old_bases = collections.defaultdict(list)
        for name in old_registers - set(new.alias.values()):
            old_bases[base_name(name)].append(name)
        new_bases = collections.defaultdict(list)
        for name in new_registers:
            if name not in known:
                new_bases[base_name(name)].append(name)
        for base, names in sorted(new_bases.items()):
            if len(names) == 1 and len(old_bases.get(base, [])) == 1:
                new.alias[names[0]] = old_bases[base][0]
                known.add(names[0])
                log(f"register {names[0]} matched by name to {old_bases[base][0]}")
    new.known = known
    self_seeds = {}
    old_keys = {}
    for rounds in range(1, 200):
        unmatched_new = [n for n in new_registers if n not in known]
        unmatched_old = old_registers - set(new.alias.values())
        buckets = collections.defaultdict(list)
        for name in sorted(unmatched_old):
            if name not in old_keys:
                old_keys[name] = register_key(old, name, functional_pins(old, name), self_seeds)
            buckets[old_keys[name]].append(name)
        found = 0
        new_buckets = collections.defaultdict(list)
        for name in unmatched_new:
            key = register_key(new, name, functional_pins(new, name), self_seeds)
            if key is not None:
                new_buckets[key].append(name)
        for key, names in new_buckets.items():
            candidates = buckets.get(key, [])
            if candidates and len(candidates) == len(names):
                for name, candidate in zip(sorted(names), sorted(candidates)):
                    new.alias[name] = candidate
                    known.add(name)
                    found += 1
        log(f"register round {rounds}: {found} matched by their inputs")
        if not found:
            break
    new.known = None
    new.signature = {}
    added = [n for n in new_registers if n not in known]
    left = sorted(old_registers - set(new.alias.values()))
    return added, left


def main():
    parser = argparse.ArgumentParser(description="Derives a functional patch for a routed database.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--dump", required=True, help="connections of the database (flow/eco_dump.tcl)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="patch file for the database")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=WIDTH, help="random states per signature")
    parser.add_argument("--match-support", action="store_true",
                        help="take a database net for a new one only if both depend on the same leaves")
    parser.add_argument("--match-base", action="store_true",
                        help="also pair registers whose names differ only in the type suffix of synthesis")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="database cells that the new netlist leaves out and the patch must not touch, as glob patterns")
    options = parser.parse_args()

    set_width(options.width)
    random.seed(options.seed)
    liberty = read_liberty(options.liberty)
    log(f"read {len(liberty)} Liberty cells")
    old_cells, old_ports = read_dump(options.dump)
    physical = [n for n, c in old_cells.items() if c["master"] not in liberty and not c["pins"]]
    for name in physical:
        del old_cells[name]

    # Leave out cells that stand apart from the logic, such as spare cells
    ignored = [n for n in old_cells if any(fnmatch.fnmatchcase(n, pattern) for pattern in options.ignore)]
    for name in ignored:
        del old_cells[name]
    if options.ignore:
        log(f"{len(ignored)} database cells left out ({' '.join(options.ignore)})")
        if not ignored:
            raise ValueError(f"no database cell matches {' '.join(options.ignore)}")
    new_cells, new_ports = read_verilog(options.new)
    log(f"database {len(old_cells)} cells ({len(physical)} physical cells aside), new netlist {len(new_cells)} cells")
    seeds = {}
    old = Netlist(old_cells, old_ports, liberty, seeds)
    new = Netlist(new_cells, new_ports, liberty, seeds)

    # Registers of the new netlist against the database's
    added, left = match_registers(old, new, options.match_base)
    log(f"{len(added)} registers not in the database: {' '.join(added)}")
    if left:
        raise ValueError(f"{len(left)} database registers have no match: {' '.join(left[:20])}")
    scan_master = collections.Counter()
    changed = []
    for name in new_cells:
        if not new.is_register(name):
            continue
        cell = new_cells[name]
        if name not in added:
            scan_master[(cell["master"], old_cells[new.alias[name]]["master"])] += 1
        for pin, net in cell["pins"].items():
            entry = new.pin_entry(cell["master"], pin)
            if entry["direction"] != "input" or entry["clock"] or net is None:
                continue
            if name in added:
                changed.append((name, pin, net))
                continue
            old_net = old_cells[new.alias[name]]["pins"].get(pin)
            if old_net is None or old.net_signature(old_net) != new.net_signature(net) or \
                    (options.match_support and old.support(old_net) != new.support(net)):
                changed.append((new.alias[name], pin, net))
    log(f"{len(changed)} register inputs changed: " + " ".join(f"{n}/{p}" for n, p, _ in changed))

    # Database nets by signature; a net with a fanout below the limit is taken first
    by_signature = collections.defaultdict(list)
    for net in list(old.driver) + [n for n in old_ports]:
        try:
            by_signature[old.net_signature(net)].append(net)
        except ValueError:
            continue
    copies = {}
    new_nets = []
    patch_cells = []
    connections = []

    def fanout(net):
        return sum(1 for cell, pin in old.loads.get(net, []) if cell == "port" or "antenna" not in old_cells[cell]["master"])

    def nearest(nets, x, y):
        def cost(net):
            driver = old.driver.get(net)
            distance = 0
            if driver:
                cell = old_cells[driver[0]]
                distance = abs(cell["x"] - x) + abs(cell["y"] - y)
            return (fanout(net) >= 8, distance)
        return min(nets, key=cost)

    inverted = {}
    building = set()

    # A function that differs only in rare states can share a signature with another,
    # but not its leaves as well
    def alike(nets, net):
        if not options.match_support:
            return nets
        return [n for n in nets if old.support(n) == new.support(net)]

    def resolve(net, x, y):
        signature = new.net_signature(net)
        if alike(by_signature.get(signature, []), net):
            return nearest(alike(by_signature[signature], net), x, y)
        # A copy still being built is an ancestor of this net, so taking it would close a
        # loop: the net's own cone is copied instead
        if signature in copies and signature not in building:
            return copies[signature]
        # Invert a database net of the opposite value rather than copy its cone
        if alike(by_signature.get(signature ^ MASK, []), net):
            source = nearest(alike(by_signature[signature ^ MASK], net), x, y)
            if source not in inverted:
                index = len(patch_cells)
                inverted[source] = f"{options.prefix}_net_{index}"
                new_nets.append(inverted[source])
                patch_cells.append((f"{options.prefix}_{index}", "sg13g2_inv_1"))
                connections.append((f"{options.prefix}_{index}", "Y", inverted[source]))
                connections.append((f"{options.prefix}_{index}", "A", source))
            if signature not in building:
                copies[signature] = inverted[source]
            return inverted[source]
        name, pin = new.driver[net]
        cell = new_cells[name]
        lib = liberty[cell["master"]]
        if name in added:
            copies[signature] = register_nets[net]
            return register_nets[net]
        if lib["sequential"]:
            raise ValueError(f"register {name} output {pin} does not match the database")
        inputs = [(p, n) for p, n in cell["pins"].items() if lib["pins"][p]["direction"] == "input"]
        if cell["master"].startswith("sg13g2_buf_") and len(inputs) == 1:
            source = resolve(inputs[0][1], x, y)
            if signature not in building:
                copies[signature] = source
            return source
        index = len(patch_cells)
        copy_name = f"{options.prefix}_{index}"
        copy_net = f"{options.prefix}_net_{index}"
        outermost = signature not in building
        if outermost:
            copies[signature] = copy_net
            building.add(signature)
        new_nets.append(copy_net)
        patch_cells.append((copy_name, cell["master"]))
        connections.append((copy_name, pin, copy_net))
        for input_pin, input_net in inputs:
            connections.append((copy_name, input_pin, resolve(input_net, x, y)))
        if outermost:
            building.discard(signature)
        return copy_net

    # Copy each changed input's cone down to the nets that the database already has
    # A new register whose output net is named like a database net, as when synthesis
    # had merged it with another register, drives a net of its own.
    old_net_names = set(old_ports) | {n for c in old_cells.values() for n in c["pins"].values() if n is not None}
    register_nets = {}
    flops = []
    for name in added:
        masters = [old_master for (new_master, old_master), count in scan_master.most_common() if new_master == new_cells[name]["master"]]
        if not masters:
            raise ValueError(f"no database register is made from {new_cells[name]['master']}")
        flops.append((name, masters[0]))
        for pin, net in new_cells[name]["pins"].items():
            if liberty[new_cells[name]["master"]]["pins"][pin]["direction"] == "output":
                register_nets[net] = net
                if net in old_net_names:
                    register_nets[net] = f"{options.prefix}_net_q{len(register_nets)}"
                    log(f"register {name} drives {register_nets[net]}, since the database has a net {net}")
                new_nets.append(register_nets[net])
                connections.append((name, pin, register_nets[net]))
    reconnect = []
    for name, pin, net in changed:
        anchor = old_cells.get(name)
        if anchor is None:
            x, y = reference_location(new_cells[name], new, old_cells)
        else:
            x, y = anchor["x"], anchor["y"]
        target = resolve(net, x, y)
        if name in added:
            connections.append((name, pin, target))
        else:
            reconnect.append((name, pin, old_cells[name]["pins"].get(pin), target))

    # Sweep the database gates that nothing reads once the inputs are reconnected
    loads = {net: [l for l in old.loads.get(net, []) if l[0] == "port" or "antenna" not in old_cells[l[0]]["master"]] for net in old.loads}
    for name, pin, old_net, target in reconnect:
        loads[old_net] = [l for l in loads.get(old_net, []) if l != (name, pin)]
    for cell, pin, net in connections:
        if net in old.driver or net in old_ports:
            loads.setdefault(net, []).append((cell, pin))
    removed = []
    queue = [old_net for _, _, old_net, _ in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in old.driver or net in old_ports:
            continue
        name, _ = old.driver[net]
        if name in removed or old.is_leaf_driver(name):
            continue
        outputs = [n for p, n in old_cells[name]["pins"].items() if old.direction(old_cells[name]["master"], p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(name)
        for p, n in old_cells[name]["pins"].items():
            if old.direction(old_cells[name]["master"], p) == "input":
                loads[n] = [l for l in loads.get(n, []) if l[0] != name]
                queue.append(n)
    diodes = [cell for net in set(n for name in removed for n in old_cells[name]["pins"].values())
              for cell, pin in old.loads.get(net, []) if cell != "port" and "antenna" in old_cells[cell]["master"]
              and not loads.get(net)]
    removed.extend(sorted(set(diodes)))

    # Write the patch
    with open(options.out, "w") as out:
        for name, master in flops:
            out.write(f"register\t{name}\t{master}\n")
        for name, master in patch_cells:
            out.write(f"cell\t{name}\t{master}\n")
        for net in new_nets:
            out.write(f"net\t{net}\n")
        for cell, pin, net in connections:
            out.write(f"connect\t{cell}\t{pin}\t{net}\n")
        for name, pin, old_net, target in reconnect:
            out.write(f"reconnect\t{name}\t{pin}\t{target}\n")
        for name in removed:
            out.write(f"remove\t{name}\t{old_cells[name]['master']}\n")
    log(f"{len(flops)} registers, {len(patch_cells)} gates and {len(new_nets)} nets added, "
        f"{len(reconnect)} inputs reconnected, {len(removed)} cells removed "
        f"({len(diodes)} of them antenna diodes): {options.out}")
    log("added gates: " + " ".join(f"{m}:{c}" for m, c in collections.Counter(m for _, m in patch_cells).most_common()))


def reference_location(cell, new, old_cells):
    xs, ys = [], []
    for pin, net in cell["pins"].items():
        for other, _ in new.loads.get(net, []) + ([new.driver[net]] if net in new.driver else []):
            if other in old_cells:
                xs.append(old_cells[other]["x"])
                ys.append(old_cells[other]["y"])
    if not xs:
        return 0, 0
    return sum(xs) // len(xs), sum(ys) // len(ys)


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"eco patch: FAIL, {error}")
