# ===========================================================================
# scan_chains.py : scan chains traced through the routed netlists
# ===========================================================================
# python3 checks/scan_chains.py --liberty "LIB ..." --block BLOCK.v trace
#         --top TOP.v --through 0-11 --balanced 12-14 --clock clk=0-14
#         --clock lite_clk=15 --arguments ARGS
# python3 checks/scan_chains.py --liberty "LIB ..." --block BLOCK.v plant
#         --top TOP.v --cross 12 13 --cut 14 --copy COPY.v
# A trace prints each chain and a FAIL line for each fault, and writes the
# simulation's plusargs (+lengthK, +invertedK, +flops).
import argparse
import gzip
import re
import sys

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------
class Expression:
    """Boolean function of a Liberty pin or flop, evaluated on 0 and 1."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!*&+|^()'])")

    def __init__(self, text):
        self.text = text
        self.tokens = self.TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"function '{text}' not parsed")

    def value(self, inputs):
        self.position = 0
        self.inputs = inputs
        result = self.disjunction()
        if self.position != len(self.tokens):
            raise ValueError(f"function '{self.text}' not parsed")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def disjunction(self):
        result = self.conjunction()
        while self.peek() in ("+", "|"):
            self.take()
            result = self.conjunction() | result
        return result

    def conjunction(self):
        result = self.factor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            operator = self.peek()
            if operator in ("*", "&", "^"):
                self.take()
            if operator == "^":
                result ^= self.factor()
            else:
                result &= self.factor()
        return result

    def factor(self):
        token = self.take()
        if token == "!":
            result = 1 - self.factor()
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError(f"function '{self.text}' not parsed")
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = self.inputs.get(token, 0)
        while self.peek() == "'":
            self.take()
            result = 1 - result
        return result


class Cell:
    """Pins of a library cell and its role on a scan path."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock = None
        self.state = None
        self.next_state = None
        self.gate = False
        self.kind = "logic"
        self.inverting = False

    def classify(self):
        if self.gate:
            self.kind = "gate"
        elif self.state and "SI" in self.inputs and "SE" in self.inputs and len(self.outputs) == 1:
            (self.output, function), = self.outputs.items()
            stored = {}
            for bit in (0, 1):
                state = Expression(self.next_state).value({"SE": 1, "SI": bit})
                stored[bit] = Expression(function).value({self.state[0]: state, self.state[1]: 1 - state})
            if stored[0] == stored[1]:
                raise ValueError(f"{self.name}: output does not follow SI in shift")
            self.kind = "scan"
            self.inverting = stored[1] == 0
        elif self.state:
            self.kind = "flop"
        elif len(self.inputs) == 1 and len(self.outputs) == 1:
            (self.output, function), = self.outputs.items()
            if function:
                values = [Expression(function).value({self.inputs[0]: bit}) for bit in (0, 1)]
                if values == [0, 1]:
                    self.kind = "buffer"
                elif values == [1, 0]:
                    self.kind = "buffer"
                    self.inverting = True


def read_liberty(paths):
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    state_pattern = re.compile(r'^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
    next_pattern = re.compile(r'^\s*next_state\s*:\s*"([^"]*)"')
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                if match := cell_pattern.match(line):
                    cell = cells.setdefault(match[1], Cell(match[1]))
                    pin = None
                elif cell is None:
                    continue
                elif match := pin_pattern.match(line):
                    pin = match[1]
                elif "clock_gating_integrated_cell" in line:
                    cell.gate = True
                elif match := state_pattern.match(line):
                    cell.state = (match[1], match[2])
                elif match := next_pattern.match(line):
                    cell.next_state = match[1]
                elif pin is None:
                    continue
                elif match := direction_pattern.match(line):
                    if match[1] == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match[1] == "output":
                        cell.outputs.setdefault(pin, None)
                elif match := function_pattern.match(line):
                    cell.outputs[pin] = match[1]
                elif re.match(r"^\s*clock\s*:\s*true", line):
                    cell.clock = pin
    for cell in cells.values():
        cell.classify()
    return cells


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
class Module:
    """One module of a structural netlist, with the loads and driver of each net."""

    TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},]|\S")

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        with open(path) as netlist:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
        if text.count("endmodule") != 1:
            raise ValueError(f"{path}: one module expected")
        text = text.replace("endmodule", "")
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] == "module":
                self.name = words[1].split("(")[0].strip()
            elif words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                raise ValueError(f"{path}: assign statement not handled: {statement.strip()[:80]}")
            else:
                self.instance(statement)

    def declare(self, direction, text):
        match = re.fullmatch(r"\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*", text)
        if not match:
            raise ValueError(f"{self.path}: port declaration '{text.strip()}' not parsed")
        if match[1] is None:
            self.ports[match[3]] = direction
            self.widths[match[3]] = 1
        elif int(match[2]) != 0:
            raise ValueError(f"{self.path}: port {match[3]} does not count from bit 0")
        else:
            for bit in range(int(match[1]) + 1):
                self.ports[f"{match[3]}[{bit}]"] = direction
            self.widths[match[3]] = int(match[1]) + 1

    def instance(self, statement):
        tokens = self.TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise ValueError(f"{self.path}: statement '{statement.strip()[:80]}' not parsed")
        cell, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError(f"{self.path}: connection of {name} not parsed")
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        nets.append(tokens[position])
                    position += 1
                position += 1
            elif tokens[position] != ")":
                nets.append(tokens[position])
                position += 1
            if tokens[position] != ")":
                raise ValueError(f"{self.path}: connection {name}.{pin} not parsed")
            position += 1
            pins[pin] = nets
        self.instances[name] = (cell, pins)

    def connect(self, cells, modules):
        """Loads and driver of every net, by pin bit."""
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if not nets:
                    continue
                if cell in modules:
                    if modules[cell].widths.get(pin) != len(nets):
                        raise ValueError(f"{self.path}: {name}.{pin} does not match {cell}")
                    bits = [pin] if pin in modules[cell].ports else \
                           [f"{pin}[{len(nets) - 1 - k}]" for k in range(len(nets))]
                    directions = [modules[cell].ports.get(bit) for bit in bits]
                elif cell in cells:
                    bits = [pin]
                    directions = ["input" if pin in cells[cell].inputs else
                                  "output" if pin in cells[cell].outputs else None]
                else:
                    continue
                if len(bits) != len(nets) or None in directions:
                    raise ValueError(f"{self.path}: {name}.{pin} does not match {cell}")
                for bit, net, direction in zip(bits, nets, directions):
                    if "'" in net:
                        continue
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, bit))
                    else:
                        self.driver[net] = (name, bit)

    def net(self, name, pin):
        """The net on one pin bit of an instance."""
        cell, pins = self.instances[name]
        if pin in pins:
            return pins[pin][0] if pins[pin] else None
        base, bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin).groups()
        nets = pins.get(base, [])
        return nets[len(nets) - 1 - int(bit)] if int(bit) < len(nets) else None


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, liberty, paths):
        self.cells = read_liberty(liberty)
        self.modules = {}
        for path in paths:
            module = Module(path)
            self.modules[module.name] = module
        for module in self.modules.values():
            module.connect(self.cells, self.modules)
        self.segments = {}
        self.roots = {}

    def stages(self, module, net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if module.ports.get(net) == "output" and net.startswith(SCAN_OUT + "["):
                found.append(("out", None, net, inverted))
            for name, pin in module.loads.get(net, []):
                cell = module.instances[name][0]
                if cell in self.modules:
                    if pin.startswith(SCAN_IN + "["):
                        found.append(("block", name, pin, inverted))
                    continue
                kind = self.cells[cell].kind
                if kind == "scan" and pin == "SI":
                    found.append(("flop", name, pin, inverted))
                elif kind == "buffer":
                    output = module.net(name, self.cells[cell].output)
                    pending.append((output, inverted ^ self.cells[cell].inverting))
        return found

    def follow(self, module, net):
        """One chain from a net to a scan output of its module."""
        flops = []
        blocks = []
        inverted = False
        visited = set()
        while True:
            found = self.stages(module, net)
            if len(found) != 1:
                problem = "stops"
                if found:
                    problem = "forks into " + ", ".join(f"{stage[1] or ''} {stage[2]}".strip() for stage in found[:4])
                return {"flops": flops, "blocks": blocks, "inverted": inverted, "end": None,
                        "problem": f"{problem} after {len(flops)} flops at net {net} of {module.name}"}
            kind, name, pin, through = found[0]
            inverted ^= through
            if kind == "out":
                return {"flops": flops, "blocks": blocks, "inverted": inverted, "end": pin, "problem": None}
            if kind == "flop":
                if name in visited:
                    return {"flops": flops, "blocks": blocks, "inverted": inverted, "end": None,
                            "problem": f"loops back to {name} after {len(flops)} flops"}
                visited.add(name)
                cell = self.cells[module.instances[name][0]]
                flops.append(((), name))
                inverted ^= cell.inverting
                net = module.net(name, cell.output)
                continue
            block = self.modules[module.instances[name][0]]
            inner = self.segment(block, pin)
            flops.extend(((name,) + path, flop) for path, flop in inner["flops"])
            blocks.append((name, pin, inner["end"]))
            inverted ^= inner["inverted"]
            if inner["problem"]:
                return {"flops": flops, "blocks": blocks, "inverted": inverted, "end": None,
                        "problem": f"{inner['problem']} in {name}"}
            net = module.net(name, inner["end"])

    def segment(self, module, port):
        key = (module.name, port)
        if key not in self.segments:
            self.segments[key] = self.follow(module, port)
        return self.segments[key]

    def scan_flops(self, module, path):
        """Every scan flop below a module, by instance path."""
        flops = []
        for name, (cell, pins) in module.instances.items():
            if cell in self.modules:
                flops.extend(self.scan_flops(self.modules[cell], path + (name,)))
            elif cell in self.cells and self.cells[cell].kind == "scan":
                flops.append((path, name))
        return flops

    def local_root(self, module, net):
        """Port or cell of a module that drives a net through buffers and gates."""
        key = (module.name, net)
        if key not in self.roots:
            result = None
            for _ in range(1000):
                if net not in module.driver:
                    break
                name, pin = module.driver[net]
                cell = self.cells[module.instances[name][0]]
                if cell.kind not in ("buffer", "gate"):
                    result = (f"logic {name}", False)
                    break
                net = module.net(name, cell.clock if cell.kind == "gate" else cell.inputs[0])
            if result is None:
                result = (net, True) if module.ports.get(net) == "input" else (f"undriven net {net}", False)
            self.roots[key] = result
        return self.roots[key]

    def root(self, path, flop):
        """Clock port of the top that clocks a flop."""
        modules = [self.top]
        for name in path:
            modules.append(self.modules[modules[-1].instances[name][0]])
        net = modules[-1].net(flop, self.cells[modules[-1].instances[flop][0]].clock)
        for level in range(len(path), -1, -1):
            result, port = self.local_root(modules[level], net)
            if not port or level == 0:
                return result
            net = modules[level - 1].net(path[level - 1], result)


def chain_numbers(text):
    numbers = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        numbers.update(range(int(first), int(last or first) + 1))
    return numbers


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def trace(design, arguments):
    top = design.top
    chains = sorted(int(port[len(SCAN_IN) + 1:-1]) for port, direction in top.ports.items()
                    if direction == "input" and port.startswith(SCAN_IN + "["))
    through = chain_numbers(arguments.through) if arguments.through else set()
    clocks = {}
    for entry in arguments.clock:
        name, _, numbers = entry.partition("=")
        for chain in chain_numbers(numbers):
            clocks[chain] = name
    blocks = sorted((name for name, (cell, pins) in top.instances.items() if cell in design.modules), key=natural)

    failed = 0
    results = {}
    for chain in chains:
        result = design.segment(top, f"{SCAN_IN}[{chain}]")
        results[chain] = result
        problems = []
        if result["problem"]:
            problems.append(result["problem"])
        elif result["end"] != f"{SCAN_OUT}[{chain}]":
            problems.append(f"ends at {result['end']}, so it crosses another chain")
        route = result["blocks"]
        if chain in through:
            wanted = [(name, f"{SCAN_IN}[{chain}]", f"{SCAN_OUT}[{chain}]") for name in blocks]
            if route != wanted:
                steps = ", ".join(f"{name} {entry}->{leave}" for name, entry, leave in route)
                problems.append(f"runs through {steps or 'no block'} instead of every block in order at chain {chain}")
        elif route:
            problems.append("runs through " + ", ".join(name for name, _, _ in route) + ", which it should not")
        roots = sorted({design.root(path, flop) for path, flop in result["flops"]})
        if chain in clocks and roots != [clocks[chain]]:
            problems.append(f"clocked by {', '.join(roots) or 'nothing'} instead of {clocks[chain]} alone")
        in_top = sum(1 for path, _ in result["flops"] if not path)
        polarity = "no end"
        if result["end"]:
            polarity = "scan_out inverted" if result["inverted"] else "scan_out not inverted"
        print(f"chain {chain}: {len(result['flops'])} flops ({in_top} in the top, {len(route)} blocks), "
              f"{polarity}, clock {', '.join(roots) or 'none'}")
        for problem in problems:
            print(f"FAIL chain {chain}: {problem}")
            failed += 1

    # chains dealt out evenly
    balanced = sorted(chain_numbers(arguments.balanced)) if arguments.balanced else []
    lengths = [len(results[chain]["flops"]) if chain in results and results[chain]["end"] else None
               for chain in balanced]
    if balanced and (None in lengths or max(lengths) - min(lengths) > 1):
        print(f"FAIL chains {arguments.balanced}: uneven lengths ("
              + ", ".join("no end" if length is None else str(length) for length in lengths) + ")")
        failed += 1

    # every scan flop on exactly one chain
    owners = {}
    for chain, result in results.items():
        for path, flop in result["flops"]:
            owners.setdefault((path, flop), []).append(chain)
    shared = [key for key, owner in owners.items() if len(owner) > 1]
    if shared:
        print(f"FAIL {len(shared)} scan flops on more than one chain, first {'.'.join(shared[0][0] + (shared[0][1],))}")
        failed += 1
    flops = design.scan_flops(top, ())
    missed = [key for key in flops if key not in owners]
    print(f"scan flops {len(flops)}, on chains {len(owners)}")
    if missed:
        print(f"FAIL {len(missed)} scan flops on no chain, first {'.'.join(missed[0][0] + (missed[0][1],))}")
        failed += 1

    # the simulation's expectation for each chain
    with open(arguments.arguments, "w") as plusargs:
        for chain, result in results.items():
            length = len(result["flops"]) if result["end"] else 0
            plusargs.write(f"+length{chain}={length} +inverted{chain}={int(result['inverted'])}\n")
        plusargs.write(f"+flops={len(flops)}\n")
    print("TRACE FAIL" if failed else "TRACE PASS")
    return 1 if failed else 0


def plant(design, arguments):
    """A copy of the top netlist with two chains crossed and one cut."""
    middle = {}
    for chain, share in zip(arguments.cross + [arguments.cut], (2, 3, 2)):
        result = design.segment(design.top, f"{SCAN_IN}[{chain}]")
        own = [flop for path, flop in result["flops"] if not path]
        if result["problem"] or len(own) < 3:
            print(f"chain {chain} cannot be planted: {result['problem'] or 'too few flops in the top'}")
            return 1
        middle[chain] = own[len(own) // share]
    first, second = (middle[chain] for chain in arguments.cross)
    cut = middle[arguments.cut]
    inputs = {first: design.top.net(second, "SI"), second: design.top.net(first, "SI"), cut: ""}

    with open(design.top.path) as netlist:
        text = netlist.read()
    for flop, net in inputs.items():
        cell = design.top.instances[flop][0]
        start = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(flop) + r"\s*\(", text, re.M).start()
        end = text.index(";", start)
        statement, count = re.subn(r"\.SI\([^)]*\)", lambda _: f".SI({net})", text[start:end])
        if count != 1:
            raise ValueError(f"scan input of {flop} not found")
        text = text[:start] + statement + text[end:]
    with open(arguments.copy, "w") as copy:
        copy.write(text)
    print(f"chains {arguments.cross[0]} and {arguments.cross[1]} crossed: scan inputs of {first} and {second} swapped")
    print(f"chain {arguments.cut} cut: scan input of {cut} left open")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("trace", "plant"))
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--through")
    parser.add_argument("--balanced")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--arguments")
    parser.add_argument("--cross", type=int, nargs=2)
    parser.add_argument("--cut", type=int)
    parser.add_argument("--copy")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.liberty.split(), [arguments.top] + arguments.block)
        design.top = next(module for module in design.modules.values() if module.path == arguments.top)
        if arguments.action == "trace":
            return trace(design, arguments)
        return plant(design, arguments)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"TRACE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
