import bisect
import gzip
import heapq
import random
import re
import subprocess


class ProofError(Exception):
    pass


# structural netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
CONSTANT = re.compile(r"1'[bB]([01])")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    found = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None or name is not None:
            found.append(("name", escaped if escaped is not None else name))
        elif constant is not None:
            found.append(("constant", constant))
        elif number is not None:
            found.append(("number", number))
        else:
            found.append(("symbol", symbol))
    return found


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = []
        self.stream = tokens(path.read_text())
        position = 0
        while self.stream[position:position + 2] != [("name", "module"), ("name", top)]:
            position += 1
            if position >= len(self.stream):
                raise ProofError(f"no module {top} in {path}")
        position = self.stream.index(("symbol", ";"), position) + 1
        while self.stream[position] != ("name", "endmodule"):
            kind, word = self.stream[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(position)
            elif kind == "name" and self.stream[position + 1][0] == "name":
                position = self.instance(position)
            else:
                raise ProofError(f"cannot read {path} at '{word}'")
        del self.stream

    def declaration(self, position):
        stream = self.stream
        direction = stream[position][1]
        position += 1
        bits = [""]
        if stream[position] == ("symbol", "["):
            high, low = int(stream[position + 1][1]), int(stream[position + 3][1])
            bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            position += 5
        while True:
            if direction != "wire":
                for bit in bits:
                    self.ports[stream[position][1] + bit] = direction
            position += 1
            if stream[position] == ("symbol", ";"):
                return position + 1
            position += 1

    def expression(self, position):
        stream = self.stream
        kind, word = stream[position]
        if word == "{":
            nets = []
            position += 1
            while True:
                part, position = self.expression(position)
                nets += part
                if stream[position] == ("symbol", "}"):
                    return nets, position + 1
                position += 1
        if word == ")":
            return [], position
        if kind == "constant":
            return [word], position + 1
        if stream[position + 1] == ("symbol", "["):
            return [f"{word}[{stream[position + 2][1]}]"], position + 4
        return [word], position + 1

    def instance(self, position):
        stream = self.stream
        master, name = stream[position][1], stream[position + 1][1]
        position += 3
        pins = {}
        while stream[position] != ("symbol", ")"):
            pin = stream[position + 1][1]
            pins[pin], position = self.expression(position + 3)
            position += 1
            if stream[position] == ("symbol", ","):
                position += 1
        self.instances.append((name, master, pins))
        return position + 2


# Liberty cells
GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\n]*);")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.pins = {}
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gating = None
        stack = []
        pin = None
        for match in GROUP.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if group:
                stack.append(group)
                if len(stack) == 1 and group == "pin":
                    pin = {"name": argument.strip()}
                elif len(stack) == 1 and group == "ff":
                    self.state = [part.strip() for part in argument.split(",")]
                elif len(stack) == 1 and group in ("latch", "statetable"):
                    self.gating = self.gating or "latch"
            elif close:
                if not stack:
                    break
                if stack.pop() == "pin" and not stack:
                    self.pins[pin["name"]] = pin
                    for role in ("enable", "test", "clock", "out"):
                        if pin.get(f"clock_gate_{role}_pin") == "true":
                            pin["role"] = role
                    if pin.get("direction") == "input":
                        self.inputs.append(pin["name"])
                    elif pin.get("direction") == "output":
                        self.outputs[pin["name"]] = pin
            else:
                value = value.strip().strip('"')
                if stack == ["pin"]:
                    pin[attribute] = value
                elif stack == ["ff"] and attribute == "next_state":
                    self.next_state = value
                elif stack == ["ff"] and attribute == "clocked_on":
                    self.clocked_on = value
                elif stack == ["ff"] and attribute in ("clear", "preset"):
                    raise ProofError(f"{name} has an asynchronous {attribute}, which the proof does not model")
                elif not stack and attribute == "clock_gating_integrated_cell":
                    self.gating = value
        if self.gating is not None and self.gating != "latch_posedge_precontrol":
            raise ProofError(f"{name} is a latch or clock gate of a kind that the proof does not model")
        if self.gating is None:
            for pin, data in self.outputs.items():
                if "function" not in data:
                    raise ProofError(f"{name} has no function for {pin} in the Liberty files")


def liberty_cells(folder, masters):
    flavors = {FLAVORS[match.group(1)] for match in
               (re.search(r"_ASAP7_75t_(SL|L|R)$", master) for master in masters) if match}
    cells = {}
    for path in sorted(folder.glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        if "FAKE" in path.name or path.name.split("_")[2] not in flavors:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)\s*\{", text, re.MULTILINE)]
        for index, (start, name) in enumerate(starts):
            if name not in masters:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = Cell(name, text[text.index("{", start) + 1:end])
            if name in cells and ({pin: data.get("function") for pin, data in cell.outputs.items()} !=
                                  {pin: data.get("function") for pin, data in cells[name].outputs.items()}):
                raise ProofError(f"{name} has two different functions in the Liberty files")
            cells[name] = cell
    return cells


# Boolean functions of Liberty
def parse_expression(text):
    items = [(word, symbol) for word, symbol in re.findall(r"\s*(?:(\w+)|(\S))", text)]
    position = 0

    def peek():
        return items[position] if position < len(items) else (None, None)

    def primary():
        nonlocal position
        word, symbol = peek()
        position += 1
        if symbol == "!":
            return ("not", primary())
        if symbol == "(":
            node = alternation()
            if peek()[1] != ")":
                raise ProofError(f"cannot read the Liberty function '{text}'")
            position += 1
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif word:
            node = ("pin", word)
        else:
            raise ProofError(f"cannot read the Liberty function '{text}'")
        while peek()[1] == "'":
            position += 1
            node = ("not", node)
        return node

    def conjunction():
        nonlocal position
        node = primary()
        while True:
            word, symbol = peek()
            if symbol in ("*", "&"):
                position += 1
            elif not (word or symbol in ("!", "(")):
                return node
            node = ("and", node, primary())

    def exclusive():
        nonlocal position
        node = conjunction()
        while peek()[1] == "^":
            position += 1
            node = ("xor", node, conjunction())
        return node

    def alternation():
        nonlocal position
        node = exclusive()
        while peek()[1] in ("+", "|"):
            position += 1
            node = ("or", node, exclusive())
        return node

    tree = alternation()
    if position != len(items):
        raise ProofError(f"cannot read the Liberty function '{text}'")
    return tree


def support(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for part in tree[1:]:
        if isinstance(part, tuple):
            support(part, found)
    return found


def reduce(tree, constants):
    kind = tree[0]
    if kind == "pin":
        return ("const", constants[tree[1]]) if tree[1] in constants else tree
    if kind == "const":
        return tree
    if kind == "not":
        inner = reduce(tree[1], constants)
        return ("const", 1 - inner[1]) if inner[0] == "const" else ("not", inner)
    a, b = reduce(tree[1], constants), reduce(tree[2], constants)
    if b[0] == "const":
        a, b = b, a
    if a[0] == "const":
        if b[0] == "const":
            return ("const", {"and": a[1] & b[1], "or": a[1] | b[1], "xor": a[1] ^ b[1]}[kind])
        if kind == "and":
            return b if a[1] else a
        if kind == "or":
            return a if a[1] else b
        return ("not", b) if a[1] else b
    return (kind, a, b)


def truth(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - truth(tree[1], values)
    a, b = truth(tree[1], values), truth(tree[2], values)
    return a & b if kind == "and" else a | b if kind == "or" else a ^ b


def depends(tree, pin, pins):
    others = [other for other in pins if other != pin]
    for code in range(1 << len(others)):
        values = {other: (code >> bit) & 1 for bit, other in enumerate(others)}
        if truth(tree, {**values, pin: 0}) != truth(tree, {**values, pin: 1}):
            return True
    return False


# and-inverter graph over the unknown values
# A negative literal is an unknown value without identity. It stands for a function too large to keep and for an
# unknown SRAM output, and the proof can never decide a sample that depends on it.
OPAQUE = -2


def invert(literal):
    return literal ^ 1 if literal >= 0 else OPAQUE


class Graph:
    def __init__(self, limit):
        self.fanins = [None]
        self.labels = [None]
        self.sizes = [0]
        self.table = {}
        self.limit = limit

    def source(self, label):
        self.fanins.append(None)
        self.labels.append(label)
        self.sizes.append(1)
        return 2 * (len(self.fanins) - 1)

    def conjoin(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a < 0 or b < 0:
            return OPAQUE
        if a > b:
            a, b = b, a
        if a == 1 or a == b:
            return b
        if a ^ b == 1:
            return 0
        node = self.table.get((a, b))
        if node is None:
            size = self.sizes[a >> 1] + self.sizes[b >> 1] + 1
            if size > self.limit:
                return OPAQUE
            self.fanins.append((a, b))
            self.labels.append(None)
            self.sizes.append(size)
            node = 2 * (len(self.fanins) - 1)
            self.table[(a, b)] = node
        return node

    def disjoin(self, a, b):
        return invert(self.conjoin(invert(a), invert(b)))

    def exclusive(self, a, b):
        if a < 0 or b < 0:
            return OPAQUE
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def select(self, choose, one, zero):
        if choose < 0:
            return one if one == zero else OPAQUE
        return self.disjoin(self.conjoin(choose, one), self.conjoin(choose ^ 1, zero))

    def cone(self, literal):
        seen = set()
        stack = [literal >> 1]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.fanins[node] is not None:
                stack += [self.fanins[node][0] >> 1, self.fanins[node][1] >> 1]
        return sorted(seen)

    def simulate(self, literal, nodes, patterns, seed):
        generator = random.Random(seed)
        mask = (1 << patterns) - 1
        values = {0: 0}
        for node in nodes:
            if self.fanins[node] is None:
                values[node] = generator.getrandbits(patterns)
            else:
                a, b = self.fanins[node]
                values[node] = (values[a >> 1] ^ (mask if a & 1 else 0)) & (values[b >> 1] ^ (mask if b & 1 else 0))
        return values[literal >> 1] ^ (mask if literal & 1 else 0)

    # whether the literal can differ from value, by z3 on the Tseitin clauses of its cone
    def satisfiable(self, literal, value, nodes, path, timeout):
        variable = {node: index + 1 for index, node in enumerate(nodes)}
        clauses = []
        for node in nodes:
            if self.fanins[node] is None:
                continue
            a, b = self.fanins[node]
            out = variable[node]
            left = -variable[a >> 1] if a & 1 else variable[a >> 1]
            right = -variable[b >> 1] if b & 1 else variable[b >> 1]
            clauses += [(-out, left), (-out, right), (out, -left, -right)]
        target = -variable[literal >> 1] if literal & 1 else variable[literal >> 1]
        clauses.append((-target,) if value else (target,))
        path.write_text(f"p cnf {len(nodes)} {len(clauses)}\n" +
                        "".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
        try:
            finished = subprocess.run(["z3", "-dimacs", f"-T:{timeout}", str(path)], capture_output=True, text=True,
                                      timeout=timeout + 30)
        except (OSError, subprocess.TimeoutExpired):
            return None
        answer = finished.stdout.split("\n")[0].strip()
        return {"s SATISFIABLE": True, "s UNSATISFIABLE": False}.get(answer)


# value changes of the netlist's nets and the bench's variables, in units of the dump
class Waves:
    def __init__(self, path, scopes):
        self.times = {}
        self.values = {}
        names = {}
        scope = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("$scope"):
                    scope.append(line.split()[2])
                elif line.startswith("$upscope"):
                    scope.pop()
                elif line.startswith("$var") and ".".join(scope) in scopes:
                    parts = line.split()
                    width, code = int(parts[2]), parts[3]
                    name = scopes[".".join(scope)] + parts[4].lstrip("\\")
                    if width == 1:
                        bits = [name]
                    else:
                        high, low = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", parts[5]).groups())
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    names.setdefault(code, []).extend(bits)
                elif line.startswith("$enddefinitions"):
                    break
            for bits in names.values():
                for bit in bits:
                    self.times[bit] = []
                    self.values[bit] = []
            time = 0
            for line in handle:
                first = line[:1]
                if first == "#":
                    time = int(line[1:])
                elif first in ("0", "1", "x", "z", "X", "Z"):
                    bits = names.get(line[1:].strip())
                    if bits:
                        self.change(bits[0], time, first.lower())
                elif first in ("b", "B"):
                    digits, code = line[1:].split()
                    bits = names.get(code)
                    if bits:
                        digits = digits.lower()
                        digits = digits.rjust(len(bits), "0" if digits[0] == "1" else digits[0])
                        for bit, digit in zip(bits, digits):
                            self.change(bit, time, digit)

    def change(self, bit, time, value):
        times = self.times[bit]
        if times and times[-1] == time:
            self.values[bit][-1] = value
        elif not times or self.values[bit][-1] != value:
            times.append(time)
            self.values[bit].append(value)

    def before(self, bit, time):
        index = bisect.bisect_left(self.times[bit], time) - 1
        return self.values[bit][index] if index >= 0 else "x"

    def rising(self, bit):
        return [time for time, previous, value in zip(self.times[bit][1:], self.values[bit], self.values[bit][1:])
                if previous == "0" and value == "1"]


class Function:
    def __init__(self, tree):
        self.tree = tree
        self.pins = sorted(support(tree))
        self.compiled = {}

    # inputs are 0, 1 or literals; inputs that the known ones make irrelevant are left out before the graph sees them
    def __call__(self, inputs, graph):
        pattern = tuple(value if value == 0 or value == 1 else 2 for value in inputs)
        compiled = self.compiled.get(pattern)
        if compiled is None:
            constants = {pin: value for pin, value in zip(self.pins, pattern) if value < 2}
            reduced = reduce(self.tree, constants)
            unknown = sorted(support(reduced))
            for pin in unknown:
                if not depends(reduced, pin, unknown):
                    constants[pin] = 0
            compiled = eval(f"lambda v, g: {self.code(reduce(self.tree, constants))}", {"invert": invert})
            self.compiled[pattern] = compiled
        return compiled(inputs, graph)

    def code(self, node):
        kind = node[0]
        if kind == "pin":
            return f"v[{self.pins.index(node[1])}]"
        if kind == "const":
            return str(node[1])
        if kind == "not":
            return f"invert({self.code(node[1])})"
        method = {"and": "conjoin", "or": "disjoin", "xor": "exclusive"}[kind]
        return f"g.{method}({self.code(node[1])}, {self.code(node[2])})"


# The SRAM models in tests/models skip a write whose enable or address is unknown and keep the old word, where the
# macro would store an unknown one. Their later reads can then be known but wrong, so every such write is checked.
MACRO_PINS = {"clock": "clk", "enable": "ce_in", "write": "we_in", "address": "addr_in", "output": "rd_out"}


class Resimulation:
    def __init__(self, netlist, cells, waves, frames, limit):
        self.waves = waves
        self.frames = frames
        self.graph = Graph(limit)
        self.names = sorted(waves.times)
        self.index = {name: number for number, name in enumerate(self.names)}
        count = len(self.names)
        self.kind = ["undriven"] * count
        self.gate = [None] * count
        self.fanout = [[] for _ in range(count)]
        self.readers = [[] for _ in range(count)]
        self.flops = []
        self.macros = []
        self.register = {}
        functions = {}

        def number(net):
            constant = CONSTANT.fullmatch(net)
            if constant:
                return -1 - int(constant.group(1))
            if net not in self.index:
                raise ProofError(f"net {net} is not in the dump")
            return self.index[net]

        def single(pins, pin, name):
            if len(pins.get(pin, [])) != 1:
                raise ProofError(f"pin {pin} of {name} has {len(pins.get(pin, []))} nets")
            return number(pins[pin][0])

        for port, direction in netlist.ports.items():
            if direction == "input":
                self.kind[number(port)] = "port"
        gates = []
        for name, master, pins in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                if not all(pin in pins for pin in MACRO_PINS.values()):
                    raise ProofError(f"no function for {master} ({name})")
                for net in pins[MACRO_PINS["output"]]:
                    self.kind[number(net)] = "macro"
                self.macros.append({"name": name, "clock": single(pins, MACRO_PINS["clock"], name),
                                    "enable": single(pins, MACRO_PINS["enable"], name),
                                    "write": single(pins, MACRO_PINS["write"], name),
                                    "address": [number(net) for net in pins[MACRO_PINS["address"]]]})
                continue
            if cell.gating is not None:
                roles = {data.get("role"): pin for pin, data in cell.pins.items()}
                if not {"out", "clock", "enable", "test"} <= set(roles):
                    raise ProofError(f"{master} does not name its clock gate pins")
                output = single(pins, roles["out"], name)
                self.kind[output] = "clock gate"
                self.gate[output] = (single(pins, roles["clock"], name), single(pins, roles["enable"], name),
                                     single(pins, roles["test"], name))
                continue
            for pin, data in cell.outputs.items():
                if not pins.get(pin):
                    continue
                if (master, pin) not in functions:
                    functions[(master, pin)] = Function(parse_expression(data["function"]))
                function = functions[(master, pin)]
                output = single(pins, pin, name)
                if self.kind[output] != "undriven":
                    raise ProofError(f"net {pins[pin][0]} has two drivers")
                if cell.state is None:
                    self.kind[output] = "comb"
                    self.gate[output] = (function, [single(pins, item, name) for item in function.pins])
                    gates.append(output)
                    continue
                first, second = cell.state
                if function.tree in (("pin", first), ("not", ("pin", second))):
                    inverse = 0
                elif function.tree in (("pin", second), ("not", ("pin", first))):
                    inverse = 1
                else:
                    raise ProofError(f"{master}: {pin} is not the flop's state")
                if not re.fullmatch(r"\w+", cell.clocked_on or ""):
                    raise ProofError(f"{master} is clocked on '{cell.clocked_on}', which the proof does not model")
                if (master, None) not in functions:
                    functions[(master, None)] = Function(parse_expression(cell.next_state))
                following = functions[(master, None)]
                self.kind[output] = "flop"
                self.register[output] = name
                self.flops.append({"output": output, "inverse": inverse, "next": following,
                                   "inputs": [single(pins, item, name) for item in following.pins],
                                   "clock": single(pins, cell.clocked_on, name)})
        self.levels = self.levelize(gates)
        for output in gates:
            for net in self.gate[output][1]:
                if net >= 0:
                    self.fanout[net].append(output)

        # each flop's clock: a port and the clock gates on the way
        domains = {domain for time, domain in frames}
        self.domains = {domain: [] for domain in domains}
        for position, flop in enumerate(self.flops):
            flop["domain"], flop["enables"] = self.clock_root(flop["clock"])
            if flop["domain"] not in domains:
                self.kind[flop["output"]] = "untraced"
                continue
            self.domains[flop["domain"]].append(position)
            for net in set(flop["inputs"]) | {net for pair in flop["enables"] for net in pair} | {flop["output"]}:
                if net >= 0:
                    self.readers[net].append(position)
        for macro in self.macros:
            macro["domain"], macro["enables"] = self.clock_root(macro["clock"])
            if macro["domain"] not in domains:
                raise ProofError(f"the clock of {macro['name']} does not come from {' or '.join(sorted(domains))}")

    def levelize(self, gates):
        level = {}
        for start in gates:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                inputs = [item for item in self.gate[net][1] if item >= 0 and self.kind[item] == "comb"]
                if done:
                    level[net] = 1 + max((level[item] for item in inputs), default=0)
                    continue
                if net in level:
                    continue
                level[net] = None
                stack.append((net, True))
                for item in inputs:
                    if item in level and level[item] is None:
                        raise ProofError(f"combinational loop through {self.names[item]}")
                    if item not in level:
                        stack.append((item, False))
        return level

    def clock_root(self, net):
        enables = []
        inverted = False
        for step in range(1000):
            if self.kind[net] == "port":
                return (None if inverted else self.names[net]), tuple(enables)
            if self.kind[net] == "clock gate":
                clock, enable, test = self.gate[net]
                enables.append((enable, test))
                net = clock
                continue
            if self.kind[net] != "comb" or len(self.gate[net][1]) != 1:
                break
            function, inputs = self.gate[net]
            if function.tree == ("not", ("pin", function.pins[0])):
                inverted = not inverted
            elif function.tree != ("pin", function.pins[0]):
                break
            net = inputs[0]
        return None, ()

    def label(self, source):
        net, frame, kind = source
        name = self.register.get(self.index.get(net), net)
        return {"start": f"register {name} at the first sample", "port": f"input {net}",
                "undriven": f"undriven net {net}", "untraced": f"register {name} on an untraced clock",
                "unexplained": f"register {name}"}[kind]

    # Walk the dump sample by sample and give every unknown net a literal over the unknown sources: the state of
    # each unknown register at the first sample, and unknown inputs and undriven nets anew at each sample. Flops
    # take the literal of their next state at each edge of their clock.
    def run(self, observed):
        graph = self.graph
        frames = self.frames
        names = self.names
        kind = self.kind
        flops = self.flops
        count = len(names)
        times = [time for time, domain in frames]
        value = ["x"] * count
        literal = [OPAQUE] * count
        buckets = [[] for _ in range(len(frames) + 1)]
        for net, name in enumerate(names):
            for time, digit in zip(self.waves.times[name], self.waves.values[name]):
                buckets[bisect.bisect_right(times, time)].append((net, digit))
        for net, digit in buckets[0]:
            value[net] = digit
        floating = [net for net in range(count) if kind[net] in ("port", "undriven", "untraced")]
        watched = [(name, self.index[name]) for name in observed]
        dirty = {domain: set() for domain in self.domains}
        pending = {}
        samples = []
        hazards = self.macro_history(frames[0][0])

        def known(net):
            return value[net] == "0" or value[net] == "1"

        def inputs(nets):
            return [(1 if value[net] == "1" else 0 if value[net] == "0" else literal[net]) if net >= 0 else -1 - net
                    for net in nets]

        def enabled(pairs):
            enable = 1
            for pair in pairs:
                term = 0
                for item in inputs(pair):
                    term = graph.disjoin(term, item)
                enable = graph.conjoin(enable, term)
            return enable

        for frame, (time, domain) in enumerate(frames):
            changed = set()
            if frame == 0:
                for net in range(count):
                    if not known(net) and kind[net] == "flop":
                        literal[net] = graph.source((names[net], frame, "start"))
                    elif not known(net) and kind[net] == "comb":
                        changed.add(net)
                for positions in self.domains.values():
                    for position in positions:
                        dirty[flops[position]["domain"]].add(position)
            else:
                for net, digit in buckets[frame]:
                    if value[net] != digit:
                        value[net] = digit
                        changed.add(net)
                for net in changed:
                    if kind[net] == "flop" and not known(net) and net not in pending:
                        literal[net] = graph.source((names[net], frame, "unexplained"))
                for net, new in pending.items():
                    if not known(net) and literal[net] != new:
                        literal[net] = new
                        changed.add(net)
            pending = {}
            for net in floating:
                if not known(net):
                    literal[net] = graph.source((names[net], frame, kind[net]))
                    changed.add(net)

            # unknown nets in level order
            heap = []
            queued = set()
            for net in changed:
                for item in [net] + self.fanout[net]:
                    if item not in queued and kind[item] == "comb" and not known(item):
                        heapq.heappush(heap, (self.levels[item], item))
                        queued.add(item)
            while heap:
                level, net = heapq.heappop(heap)
                function, nets = self.gate[net]
                new = function(inputs(nets), graph)
                new = OPAQUE if new < 0 else new
                if new != literal[net]:
                    literal[net] = new
                    changed.add(net)
                    for item in self.fanout[net]:
                        if item not in queued and not known(item):
                            heapq.heappush(heap, (self.levels[item], item))
                            queued.add(item)
            for net in changed:
                for reader in self.readers[net]:
                    dirty[flops[reader]["domain"]].add(reader)

            for name, net in watched:
                if not known(net):
                    samples.append((frame, name, literal[net]))

            # SRAM writes at this edge
            for macro in self.macros:
                if macro["domain"] != domain:
                    continue
                write = graph.conjoin(enabled(macro["enables"]),
                                      graph.conjoin(*inputs([macro["enable"], macro["write"]])))
                address = inputs(macro["address"])
                hazard = self.macro_write(macro, write, address, [value[net] for net in macro["address"]],
                                          [value[net] for net in (macro["enable"], macro["write"])] +
                                          [value[net] for pair in macro["enables"] for net in pair])
                if hazard:
                    hazards.append((frame, hazard))

            # flops at this edge
            if frame + 1 == len(frames):
                break
            following_time = frames[frame + 1][0]
            for position in dirty[domain]:
                flop = flops[position]
                net = flop["output"]
                if self.waves.before(names[net], following_time) in ("0", "1"):
                    continue
                enable = enabled(flop["enables"])
                current = inputs([net])[0]
                if enable == 0:
                    new = current
                else:
                    following = flop["next"](inputs(flop["inputs"]), graph)
                    following = invert(following) if flop["inverse"] else following
                    new = following if enable == 1 else graph.select(enable, following, current)
                pending[net] = OPAQUE if new < 0 else new
            dirty[domain].clear()
        return samples, hazards

    def macro_history(self, first):
        hazards = []
        for macro in self.macros:
            macro["stored"] = set()
            names = [self.names[net] for net in (macro["enable"], macro["write"])]
            gates = [self.names[net] for pair in macro["enables"] for net in pair]
            for time in self.waves.rising(macro["domain"]):
                if time >= first:
                    break
                plain = [self.waves.before(name, time) for name in names + gates]
                address = [self.waves.before(self.names[net], time) for net in macro["address"]]
                hazard = self.macro_write(macro, None, None, address, plain)
                if hazard:
                    hazards.append((None, hazard))
        return hazards

    # plain holds the enable and write pins and the clock gate pins, as in the dump
    def macro_write(self, macro, write, address, plain_address, plain):
        enable, write_pin = plain[0], plain[1]
        gates = [plain[2 + 2 * index:4 + 2 * index] for index in range(len(macro["enables"]))]
        if enable == "0" or write_pin == "0" or any(pair == ["0", "0"] for pair in gates):
            return None
        certain = enable == "1" and write_pin == "1" and all("1" in pair for pair in gates)
        if certain and all(digit in "01" for digit in plain_address):
            macro["stored"].add("".join(plain_address))
            return None
        if write == 0:
            return None
        if address is None or not all(bit in (0, 1) for bit in address):
            address = [int(digit) if digit in "01" else None for digit in plain_address]
        if all(bit is not None for bit in address):
            word = "".join(str(bit) for bit in address)
            if word not in macro["stored"]:
                return None
            return f"{macro['name']} may write word {int(word, 2)}, which holds data, with an unknown enable"
        if not macro["stored"]:
            return None
        return f"{macro['name']} may write an unknown address after {len(macro['stored'])} words were written"
