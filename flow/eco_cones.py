#!/usr/bin/env python3
# Logic of a changed netlist that a routed database lacks, as cells to add

import argparse
import collections
import fnmatch
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIES = {"TIEHI": "const:1", "TIELO": "const:0"}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
PATTERNS = 4096


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# Pin directions and macro flags from the LEF views
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"pins": {}, "block": False})
                elif master is not None and words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Output functions of the combinational cells, as Python expressions on
# pattern words, where M is the mask of all patterns
def read_functions(paths):
    functions = {}
    for path in paths:
        text = gzip.open(path, "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = python_expression(function.group(1))
    return functions


def python_expression(function):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"(M ^ {primary()})"
        if item == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced function {function}")
            result = inner
        elif item in ("0", "1"):
            result = "0" if item == "0" else "M"
        else:
            result = f"v[{item!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    result = either()
    if position != len(items):
        fail(f"cannot read function {function}")
    return compile(result, function, "eval")


# Structural Verilog as Yosys and OpenROAD write it
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.cells = []
        self.aliases = {}
        self.parse(list(tokens(open(path).read())))
        self.port_bits = {}
        for name, direction in self.ports.items():
            if name in self.vectors:
                high, low = self.vectors[name]
                for bit in range(min(high, low), max(high, low) + 1):
                    self.port_bits[f"{name}[{bit}]"] = direction
            else:
                self.port_bits[name] = direction

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def parse(self, stream):
        position = 0

        def take(kind=None, value=None):
            nonlocal position
            token = stream[position]
            if (kind and token[0] != kind) or (value and token[1] != value):
                fail(f"{self.path}: expected {value or kind}, found {token[1]}")
            position += 1
            return token[1]

        def peek():
            return stream[position]

        def signal():
            token = peek()
            if token == ("symbol", "{"):
                take()
                bits = []
                while True:
                    bits += signal()
                    if peek() == ("symbol", ","):
                        take()
                        continue
                    take("symbol", "}")
                    return bits
            if token[0] == "const":
                take()
                width, value = token[1].split("'")
                if value[0] != "b":
                    fail(f"{self.path}: constant {token[1]} is not binary")
                return [f"const:{digit}" for digit in value[1:].replace("_", "").rjust(int(width), "0")]
            name = take("name")
            if peek() == ("symbol", "["):
                take()
                high = int(take("number"))
                low = high
                if peek() == ("symbol", ":"):
                    take()
                    low = int(take("number"))
                take("symbol", "]")
            elif name in self.vectors:
                high, low = self.vectors[name]
            else:
                return [name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        take("name", "module")
        self.name = take("name")
        while take() != ";":
            pass
        while peek() != ("name", "endmodule"):
            keyword = take("name")
            if keyword in ("input", "output", "inout", "wire"):
                if peek() == ("symbol", "["):
                    take()
                    high = int(take("number"))
                    take("symbol", ":")
                    low = int(take("number"))
                    take("symbol", "]")
                    name = take("name")
                    self.vectors[name] = (high, low)
                else:
                    name = take("name")
                take("symbol", ";")
                if keyword != "wire":
                    self.ports[name] = keyword
            elif keyword == "assign":
                left = signal()
                take("symbol", "=")
                right = signal()
                take("symbol", ";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                name = take("name")
                take("symbol", "(")
                pins = {}
                while peek() != ("symbol", ")"):
                    take("symbol", ".")
                    pin = take("name")
                    take("symbol", "(")
                    pins[pin] = signal() if peek() != ("symbol", ")") else []
                    take("symbol", ")")
                    if peek() == ("symbol", ","):
                        take()
                take("symbol", ")")
                take("symbol", ";")
                self.cells.append((name, keyword, pins))


def base_name(name):
    return name.split("$_")[0]


# Cut model: registers, clock gates and macros are cut out, so that their
# outputs are inputs of the logic and their data pins are its endpoints, and
# each register's next state is a function of the cut points alone
class CutModel:
    def __init__(self, path, masters, functions):
        netlist = Netlist(path)
        self.path = path
        self.drivers = {}
        self.logic = {}
        self.cuts = {}
        self.constants = {}
        self.endpoints = {}
        self.clocks = {}
        self.sequential = {}
        self.ports = set()
        root = netlist.root

        for bit, direction in netlist.port_bits.items():
            self.ports.add(root(bit))
            if direction == "input":
                self.cuts[root(bit)] = f"pi:{bit}"
            else:
                self.endpoints[f"po:{bit}"] = root(bit)

        for name, master, pins in netlist.cells:
            if master not in masters:
                fail(f"{path}: no LEF view of {master}")
            view = masters[master]
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = root(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = root(bit)
            if not connections:
                continue
            tie = TIES.get(master.split("x")[0])
            sequential = view["block"] or bool(SEQUENTIAL.match(master))
            key = base_name(name) if SEQUENTIAL.match(master) else name
            if sequential:
                self.sequential[key] = (name, master)
            for pin, net in connections.items():
                direction = view["pins"].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.drivers or net in self.cuts or net in self.constants:
                        fail(f"{path}: net {net} has two drivers")
                    if tie:
                        self.constants[net] = tie
                    elif sequential:
                        self.cuts[net] = f"so:{key}/{pin}"
                    else:
                        self.drivers[net] = (name, pin)
                elif sequential:
                    if pin in CLOCK_PINS:
                        self.clocks[key] = net
                    elif not (master.startswith("SDF") and pin in SCAN_PINS):
                        self.endpoints[f"si:{key}/{pin}"] = net
            if not sequential and not tie:
                if master not in functions:
                    fail(f"{path}: no function of {master}")
                self.logic[name] = (master, connections)
        self.functions = functions

    def token(self, net):
        if net.startswith("const:"):
            return net
        return self.constants.get(net) or self.cuts.get(net)

    # The source of a clock net, through buffers and inverters
    def clock_source(self, net):
        for _ in range(64):
            if self.token(net):
                return self.token(net)
            if net not in self.drivers:
                break
            cell = self.drivers[net][0]
            inputs = [source for pin, source in self.logic[cell][1].items() if pin != self.drivers[net][1]]
            if len(inputs) != 1:
                break
            net = inputs[0]
        fail(f"{self.path}: clock net {net} comes from logic")

    # Pattern words of every net: random patterns, the same for a cut point
    # of the same name in both models, and after them the counterexamples
    # of the proofs
    def simulate(self, seed, examples):
        values = {}
        MASK = (1 << (PATTERNS + len(examples))) - 1

        def cut_value(token):
            if token == "const:0":
                return 0
            if token == "const:1":
                return MASK
            word = random.Random(f"{seed}:{token}").getrandbits(PATTERNS + len(examples))
            for index, example in enumerate(examples):
                if token in example:
                    bit = 1 << (PATTERNS + index)
                    word = (word | bit) if example[token] else (word & ~bit)
            return word

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                token = self.token(current)
                if token:
                    values[current] = cut_value(token)
                    stack.pop()
                    continue
                if current not in self.drivers:
                    fail(f"{self.path}: net {current} has no driver")
                cell, out_pin = self.drivers[current]
                master, connections = self.logic[cell]
                missing = [source for pin, source in connections.items() if pin != out_pin and source not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {pin: values[source] for pin, source in connections.items() if pin != out_pin}
                for pin, net_out in connections.items():
                    if self.drivers.get(net_out) == (cell, pin):
                        values[net_out] = eval(self.functions[master][pin], {"M": MASK}, {"v": inputs, "M": MASK})
                stack.pop()
            return values[net]

        for net in list(self.drivers) + list(self.cuts) + list(self.constants) + list(self.endpoints.values()):
            value(net)
        return values, MASK

    # Verilog of the cut model with the given points as outputs: each is a
    # net, or the complement of one. Inner names carry the module's name, so
    # that equiv_make pairs ports only, and a cut point that the other model
    # lacks is an undriven wire, which the proof takes as free. Each output
    # comes through a gate of its own: equiv_make hands the readers of a
    # paired net the $equiv cell's output, which equiv_simple then takes as
    # a free input, and the proofs behind it fail where the logic reconverges.
    def write(self, path, module, inputs, points):
        def ident(text):
            return "\\" + text + " "

        def net_name(net):
            if net.startswith("const:"):
                return "1'b" + net[6:]
            if net in self.constants:
                return "1'b" + self.constants[net][6:]
            if net in self.cuts and self.cuts[net] in inputs:
                return ident(self.cuts[net])
            return ident(f"{module}.{net}")

        wires = set(net for net in list(self.drivers) + list(self.cuts) if not (net in self.cuts and self.cuts[net] in inputs))
        lines = []
        for name, (master, connections) in sorted(self.logic.items()):
            pins = [f".{ident(pin) if '[' in pin else pin}({net_name(net)})" for pin, net in sorted(connections.items())]
            wires.update(net for net in connections.values() if net not in self.cuts and not net.startswith("const:") and net not in self.constants)
            lines.append(f"  {master} {ident(module + '.' + name)}({', '.join(pins)});")
        for point, (net, inverted) in sorted(points.items()):
            if inverted:
                lines.append(f"  assign {ident(point)} = ~{net_name(net)};")
            else:
                lines.append(f"  assign {ident(point)} = {net_name(net)} & {net_name(net)};")
        inputs = sorted(inputs)
        outputs = sorted(points)
        with open(path, "w") as sink:
            sink.write(f"module {module}({', '.join(ident(port) for port in inputs + outputs)});\n")
            for port in inputs:
                sink.write(f"  input {ident(port)};\n")
            for port in outputs:
                sink.write(f"  output {ident(port)};\n")
            for net in sorted(wires):
                sink.write(f"  wire {net_name(net)};\n")
            sink.write("\n".join(lines) + "\n")
            sink.write("endmodule\n")


YOSYS_READ = "read_verilog {out}/database_cut.v\nread_verilog {out}/patched_cut.v\nhierarchy -check\nflatten database patched\nopt_clean\n"


# Points of the two models that the proof leaves unproven, and input values
# that tell some of them apart
def prove(out, libs, database, patched, inputs, pairs, round_number, examples_wanted):
    names = {point: f"p{index}" for index, point in enumerate(sorted(pairs))}
    database.write(os.path.join(out, "database_cut.v"), "database", inputs,
                   {names[point]: (db_net, False) for point, (db_net, _, _) in pairs.items()})
    patched.write(os.path.join(out, "patched_cut.v"), "patched", inputs,
                  {names[point]: (net, inverted) for point, (_, net, inverted) in pairs.items()})
    reads = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs) + YOSYS_READ.format(out=out)
    script = os.path.join(out, "prove.ys")
    result = os.path.join(out, "unproven.json")
    with open(script, "w") as sink:
        sink.write(reads)
        sink.write("equiv_make database patched equiv\nhierarchy -top equiv\n")
        sink.write("equiv_simple\nequiv_status\nequiv_remove\n")
        sink.write(f"write_json {result}\n")
    log = os.path.join(out, f"prove_{round_number}.log")
    run = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"yosys stopped, see {log}")
    summary = re.search(r"Found (\d+) \$equiv cells", open(log).read())
    if not summary or int(summary.group(1)) != len(pairs):
        fail(f"{log} does not give one $equiv cell for each of the {len(pairs)} points")
    design = json.load(open(result))["modules"]["equiv"]
    points = {name: point for point, name in names.items()}
    bit_names = collections.defaultdict(set)
    for name, net in design["netnames"].items():
        for bit in net["bits"]:
            bit_names[bit].add(name)
    unproven = set()
    for cell in design["cells"].values():
        if cell["type"] != "$equiv":
            continue
        for bit in cell["connections"]["Y"]:
            found = [points[name] for name in bit_names[bit] if name in points]
            if not found:
                fail(f"unproven $equiv on {sorted(bit_names[bit])}, which is no point of the proof")
            unproven.update(found)

    # Counterexamples from the SAT solver on a miter of the two models
    examples = []
    chosen = sorted(unproven, key=lambda point: (not point.startswith("e:"), point))[:examples_wanted]
    if chosen:
        script = os.path.join(out, "examples.ys")
        with open(script, "w") as sink:
            sink.write(reads)
            sink.write("miter -equiv -make_outcmp database patched miter\nhierarchy -top miter\nflatten\n")
            for point in chosen:
                sink.write(f"log EXAMPLE {names[point]}\n")
                sink.write(f"sat -prove cmp_{names[point]} 1 -show-inputs -set-def-inputs w:cmp_{names[point]} %ci*\n")
        log = os.path.join(out, f"examples_{round_number}.log")
        run = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"yosys stopped, see {log}")
        example = None
        for line in open(log):
            if line.startswith("EXAMPLE "):
                example = {}
                examples.append((points[line.split()[1]], example))
                continue
            match = re.match(r"\s+\\in_(\S+)\s+\S+\s+\S+\s+([01])\s*$", line)
            if match and example is not None:
                example[match.group(1)] = int(match.group(2))
        if len(examples) != len(chosen):
            fail(f"{log} holds {len(examples)} of {len(chosen)} proofs")
    return unproven, examples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="netlist written from the routed database")
    parser.add_argument("patched", help="synthesized netlist of the changed RTL")
    parser.add_argument("out", help="folder for the cut models, the proofs and the change list")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports whose logic the flow adds, such as scan outputs, left out of the comparison")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    vts = os.environ.get("VT", "LVT RVT SLVT").split()
    tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef" for vt in vts]
    lefs += [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_256x34.lef"]
    libs = []
    for vt in vts:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz")
            if len(found) != 1:
                fail(f"no single {group} {vt} Liberty at SS in {platform}/lib/NLDM")
            libs += found
    for path in lefs + libs:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(arguments.out, exist_ok=True)

    masters = read_lefs(lefs)
    functions = read_functions(libs)
    database = CutModel(arguments.database, masters, functions)
    patched = CutModel(arguments.patched, masters, functions)
    for model in (database, patched):
        for port in list(model.endpoints):
            if any(fnmatch.fnmatchcase(port[3:], pattern) for pattern in arguments.inserted):
                del model.endpoints[port]

    # Registers, macros and their clocks
    removed = sorted(set(database.sequential) - set(patched.sequential))
    if removed:
        fail(f"registers or macros of the database are gone: {' '.join(removed[:10])}")
    for key in sorted(set(database.clocks) & set(patched.clocks)):
        old = database.clock_source(database.clocks[key])
        new = patched.clock_source(patched.clocks[key])
        if old != new:
            fail(f"{key} changes its clock from {old} to {new}")
    added = sorted(set(patched.sequential) - set(database.sequential))
    for key in added:
        master = patched.sequential[key][1]
        if not master.startswith("DFFHQN"):
            fail(f"new {key} is a {master}, which the change stage cannot add")
    gone = sorted(set(database.endpoints) - set(patched.endpoints))
    if gone:
        fail(f"endpoints of the database are gone: {' '.join(gone[:10])}")

    # Candidates by simulation: endpoints whose words differ have changed,
    # and nets of the database whose word equals that of a patched net, or
    # its complement, may stand in for it
    common = sorted(set(database.endpoints) & set(patched.endpoints))
    inputs = set(database.cuts.values()) & set(patched.cuts.values())

    def preference(net):
        driver = database.drivers.get(net)
        master = database.logic[driver[0]][0] if driver else ""
        return (net in database.ports, master.startswith("HB"), net)

    # Rounds of simulation, cone extraction and proof, until every point
    # used is proven. Each round's counterexamples join the patterns.
    examples = []
    refused = set()
    proven = set()
    changed = set()
    round_number = 0
    while True:
        round_number += 1
        database_values, MASK = database.simulate(1, examples)
        patched_values, _ = patched.simulate(1, examples)
        changed |= set(port for port in patched.endpoints if port not in database.endpoints)
        for port in common:
            if database_values[database.endpoints[port]] != patched_values[patched.endpoints[port]]:
                changed.add(port)
        by_value = collections.defaultdict(list)
        for net, word in database_values.items():
            if word not in (0, MASK) and not net.startswith("const:"):
                by_value[word].append(net)
        for nets in by_value.values():
            nets.sort(key=preference)

        stand_ins = {}
        copied = set()
        stack = [patched.endpoints[port] for port in sorted(changed)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("const:") or net in patched.constants:
                continue
            seen.add(net)
            word = patched_values[net]
            found = None
            for candidate, inverted in [(n, False) for n in by_value.get(word, [])] + [(n, True) for n in by_value.get(MASK ^ word, [])]:
                if (net, candidate, inverted) not in refused:
                    found = (candidate, inverted)
                    break
            if found:
                stand_ins[net] = found
                continue
            if net in patched.cuts:
                token = patched.cuts[net]
                if not token.startswith("so:") or token[3:].split("/")[0] not in added:
                    fail(f"cut point {token} has no net of the database")
                continue
            cell = patched.drivers[net][0]
            if cell in copied:
                continue
            copied.add(cell)
            master, connections = patched.logic[cell]
            stack.extend(source for pin, source in connections.items() if patched.drivers.get(source) != (cell, pin))

        pairs = {}
        for port in common:
            if port not in changed:
                pairs[f"e:{port}"] = (database.endpoints[port], patched.endpoints[port], False)
        for index, (net, (db_net, inverted)) in enumerate(sorted(stand_ins.items())):
            pairs[f"m:{index}"] = (db_net, net, inverted)
        # A pair once proven stays proven, since no proof takes a point as free
        pairs = {point: pair for point, pair in pairs.items() if pair not in proven}
        unproven, found = set(), []
        if pairs:
            unproven, found = prove(arguments.out, libs, database, patched, inputs, pairs, round_number, 200)
        proven.update(pair for point, pair in pairs.items() if point not in unproven)
        print(f"round {round_number}: {len(changed)} changed endpoints, {len(copied)} cells to copy, "
              f"{len(stand_ins)} nets of the database used, {len(pairs)} points to prove, {len(unproven)} unproven, "
              f"{sum(1 for _, example in found if example)} counterexamples", flush=True)
        if not unproven:
            break

        # A point that the solver separates, or that neither proof settles,
        # is no longer used: its endpoint changed, or its net of the
        # database stands in no more
        settled = [point for point, example in found if example] if found else list(unproven)
        settled += [point for point, example in found if not example]
        for point in settled:
            db_net, net, inverted = pairs[point]
            if point.startswith("e:"):
                changed.add(point[2:])
            else:
                refused.add((net, db_net, inverted))
        examples += [example for _, example in found if example]
        if round_number >= 20:
            fail("points still unproven after 20 rounds")

    # The change list: new registers, cells and their nets, and endpoints
    def token(net):
        if net.startswith("const:") or net in patched.constants:
            return patched.constants.get(net, net)
        if net in stand_ins:
            db_net, inverted = stand_ins[net]
            return f"{'inverse' if inverted else 'database'}:{db_net}"
        return f"net:{net}"

    with open(os.path.join(arguments.out, "change.txt"), "w") as sink:
        for key in added:
            name, master = patched.sequential[key]
            clock = patched.clock_source(patched.clocks[key])
            outputs = [net for net, cut in patched.cuts.items() if cut.startswith(f"so:{key}/")]
            sink.write(f"flop\t{name}\t{master}\t{clock}\tQN={token(outputs[0]) if outputs else ''}\n")
        for name in sorted(copied):
            master, connections = patched.logic[name]
            pins = "\t".join(f"{pin}={token(net)}" for pin, net in sorted(connections.items()))
            sink.write(f"cell\t{name}\t{master}\t{pins}\n")
        for port in sorted(changed):
            sink.write(f"endpoint\t{port}\t{token(patched.endpoints[port])}\n")

    inverted = sum(1 for _, flag in stand_ins.values() if flag)
    with open(os.path.join(arguments.out, "cones.txt"), "w") as sink:
        sink.write(f"endpoints {len(patched.endpoints)}, changed {len(changed)}, new registers {len(added)}\n")
        sink.write(f"cells to copy {len(copied)}, nets of the database used {len(stand_ins)} ({inverted} inverted), "
                   f"rounds of proof {round_number}, points proven {len(proven)}\n")
        for key in added:
            sink.write(f"new {patched.sequential[key][0]}\n")
        for port in sorted(changed):
            sink.write(f"changed {port}\n")
    print(f"eco_cones: {len(changed)} changed endpoints, {len(added)} new registers, {len(copied)} cells to copy, "
          f"{len(stand_ins)} nets of the database used ({inverted} inverted)")


if __name__ == "__main__":
    main()
