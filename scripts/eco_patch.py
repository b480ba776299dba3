#!/usr/bin/env python3
"""Functional patch from a routed netlist to a resynthesized one.

Both netlists are simulated on the same random values of their common points
(input ports, register outputs, macro outputs). Every new or changed register,
macro input and output port of the new netlist is then rebuilt in the routed
netlist from the gates of its fan-in cone that have no equal there. Gates that
the patch leaves without a load are removed.

Where the changed RTL names terms for a register, as the kept nets
REGISTER_eco_set and REGISTER_eco_clear (bit by bit for a vector), the
register keeps its release 1.0 cone instead: its D pin takes
(old D and not clear) or set, with the cones of the two terms rebuilt as
above. The solver proves each such register's next state equal to that of the
new netlist, and a register whose proof fails is rebuilt whole.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# Inputs held in functional mode.
HELD = {"scan_en": 0, "test_mode": 0}


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(2)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text or None
        self.kind = "logic"    # logic, flop, gate (clock gate), macro, tie, other


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            if name in cells:
                continue
            cell = Cell(name)
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif re.search(r"\n\s*ff\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\n\s*(latch|statetable)\s*\(", body):
                cell.kind = "other"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                pin_body = re.sub(r"\n\s*(timing|internal_power)\s*\(.*", "", pin_body, flags=re.S)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                else:
                    cell.inputs.append(pin.group(1))
            if cell.kind == "logic":
                functions = list(cell.outputs.values())
                if not functions or any(f is None for f in functions):
                    cell.kind = "macro" if cell.name.startswith("fake") else "other"
                elif all(f.strip() in ("0", "1") for f in functions) and not cell.inputs:
                    cell.kind = "tie"
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail("unbalanced braces in a Liberty file")


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in inputs:
            fail(f"function '{text}' names an unknown pin {token}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}                    # bit name -> direction
        self.instances = {}                # name -> (cell, {pin: net})
        self.order = []
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        modules = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(value):
            token = take()
            if token != value:
                fail(f"{path}: expected '{value}', found '{token}' at token {position}")

        def net_reference():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(net_reference())
                    token = take()
                    if token == "}":
                        return bits
                    if token != ",":
                        fail(f"{path}: bad concatenation near token {position}")
            if re.match(r"\d+'[bB]", token):
                digits = token.split("'")[1][1:].replace("_", "")
                return [f"1'b{digit}" for digit in digits]
            name = token.lstrip("\\")
            if position < len(tokens) and tokens[position] == "[":
                take()
                high = take()
                token = take()
                if token == ":":
                    low = take()
                    expect("]")
                    step = -1 if int(high) >= int(low) else 1
                    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                if token != "]":
                    fail(f"{path}: bad bit select near token {position}")
                return [f"{name}[{high}]"]
            return [name]

        while position < len(tokens):
            token = take()
            if token == "module":
                modules += 1
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                bits = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    step = -1 if high >= low else 1
                    bits = list(range(high, low + step, step))
                while True:
                    name = take().lstrip("\\")
                    if token != "wire":
                        for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                            self.ports[bit] = token
                    separator = take()
                    if separator == ";":
                        break
            elif token == "endmodule":
                pass
            elif token == "assign":
                fail(f"{path}: assign statements are not expected in a mapped netlist")
            else:
                cell = token
                name = take().lstrip("\\")
                expect("(")
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        fail(f"{path}: bad pin list of {name}")
                    pin = take()
                    expect("(")
                    if tokens[position] == ")":
                        take()
                        continue
                    bits = net_reference()
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                expect(";")
                self.instances[name] = (cell, pins)
                self.order.append(name)
        if modules != 1:
            fail(f"{path}: expected one module, found {modules}")


def base_pin(pin):
    return pin.split("[")[0]


class Model:
    """One netlist with drivers, loads and signatures."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}                   # net -> (instance, pin) or ("<port>", name)
        self.loads = defaultdict(list)     # net -> [(instance, pin)]
        self.kind = {}
        for name in netlist.order:
            cell_name, pins = netlist.instances[name]
            if cell_name not in cells and not pins:
                self.kind[name] = "physical"
                continue
            if cell_name not in cells:
                fail(f"{netlist.path}: cell {cell_name} of {name} is in no Liberty file")
            cell = cells[cell_name]
            self.kind[name] = cell.kind
            for pin, net in pins.items():
                if base_pin(pin) in cell.outputs:
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            elif direction == "output":
                self.loads[port].append(("<port>", port))
        self.value = {}
        self.support = {}

    # Signatures of every net from the common points.
    def simulate(self, point_value, point_support):
        value = self.value
        support = self.support
        for net, (instance, pin) in self.driver.items():
            key = None
            if instance == "<port>":
                key = ("port", pin)
            elif self.kind[instance] in ("flop", "macro"):
                key = ("pin", instance, pin)
            elif self.kind[instance] == "gate":
                value[net] = 0
                support[net] = frozenset()
                continue
            if key is not None:
                value[net], support[net] = point_value(key, self, instance, pin)
        value["1'b0"] = 0
        value["1'b1"] = MASK
        support["1'b0"] = support["1'b1"] = frozenset()
        sys.setrecursionlimit(100000)
        for net in list(self.driver):
            self.evaluate(net)

    def evaluate(self, start):
        if start in self.value:
            return
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            if net not in self.driver:
                self.value[net] = 0
                self.support[net] = frozenset()
                stack.pop()
                continue
            instance, pin = self.driver[net]
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            if cell.kind == "tie":
                self.value[net] = MASK if cell.outputs[pin].strip() == "1" else 0
                self.support[net] = frozenset()
                stack.pop()
                continue
            if cell.kind != "logic":
                fail(f"{self.netlist.path}: net {net} is driven by {cell_name} {instance}, which has no function")
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.value.get(pins.get(p), 0) for p in cell.inputs}
            for other_pin, other_net in pins.items():
                if base_pin(other_pin) in cell.outputs:
                    function = compiled(cell, other_pin)
                    self.value[other_net] = function(inputs)
                    self.support[other_net] = frozenset().union(*(self.support.get(pins.get(p), frozenset()) for p in cell.inputs))
            stack.pop()


COMPILED = {}


def compiled(cell, pin):
    key = (cell.name, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(cell.outputs[pin], cell.inputs)
    return COMPILED[key]


# Random values of the common points, shared by both netlists.
class Points:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def variable(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(WIDTH)
        return self.values[key]

    def __call__(self, key, model, instance, pin):
        if key[0] == "port":
            name = key[1]
            held = HELD.get(name)
            if held is not None:
                return (MASK if held else 0), frozenset()
            return self.variable(key), frozenset([key])
        cell = model.cells[model.netlist.instances[instance][0]]
        if cell.kind == "flop":
            # A register is named after its instance, and its state is the value
            # taken from D. The kit's flops all drive QN.
            state_key = ("reg", instance)
            state = self.variable(state_key)
            function = cell.outputs[base_pin(pin)] or ""
            inverted = "QN" in pin or function.strip().startswith("!") or function.strip() == "IQN"
            return ((~state) & MASK if inverted else state), frozenset([state_key])
        return self.variable(key), frozenset([key])


# CLOCK ENABLES
def clock_enable(model, instance, clock_pin="CLK"):
    """Signature of the clock gates' enables in front of a register, and the gates."""
    cell_name, pins = model.netlist.instances[instance]
    net = pins.get(clock_pin)
    enable = MASK
    gates = []
    for _ in range(200):
        if net is None or net not in model.driver:
            break
        driver, pin = model.driver[net]
        if driver == "<port>":
            break
        cell = model.cells[model.netlist.instances[driver][0]]
        driver_pins = model.netlist.instances[driver][1]
        if cell.kind == "gate":
            enable &= model.value.get(driver_pins.get("ENA"), 0)
            gates.append(driver)
            net = driver_pins.get("CLK")
        elif cell.kind == "logic" and len(cell.inputs) == 1:
            net = driver_pins.get(cell.inputs[0])
        else:
            break
    return enable, gates


# PROOF OF REUSED NETS
# Equal random values do not prove two nets equal, where a term is rarely
# active. Every net of the routed netlist that the patch reuses is proved
# equal to the new net by Z3, from the same common points.
def parse_function(text, operand):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^&|()]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced function '{text}'")
            return value
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operand(token)

    def both():
        terms = [unary()]
        while peek() in ("*", "&"):
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    value = either()
    if peek() is not None:
        fail(f"cannot read function '{text}'")
    return value


def symbol(text):
    if "|" in text or "\\" in text:
        fail(f"name {text} cannot be written for the solver")
    return f"|{text}|"


class Cones:
    """Solver definitions of nets, shared by every query."""

    def __init__(self):
        self.lines = []
        self.defined = set()

    def leaf(self, key):
        name = symbol("point " + " ".join(str(part) for part in key))
        if name not in self.defined:
            self.defined.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def define(self, model, prefix, start):
        stack = [start]
        while stack:
            net = stack[-1]
            name = symbol(prefix + net)
            if name in self.defined:
                stack.pop()
                continue
            expression = None
            if net == "1'b0":
                expression = "false"
            elif net == "1'b1":
                expression = "true"
            elif net not in model.driver:
                expression = "false"
            else:
                instance, pin = model.driver[net]
                if instance == "<port>":
                    held = HELD.get(pin)
                    expression = ("true" if held else "false") if held is not None else self.leaf(("port", pin))
                else:
                    cell_name, pins = model.netlist.instances[instance]
                    cell = model.cells[cell_name]
                    if cell.kind == "flop":
                        state = self.leaf(("reg", instance))
                        function = (cell.outputs[base_pin(pin)] or "").strip()
                        inverted = "QN" in pin or function.startswith("!") or function == "IQN"
                        expression = f"(not {state})" if inverted else state
                    elif cell.kind == "macro":
                        expression = self.leaf(("pin", instance, pin))
                    elif cell.kind == "gate":
                        expression = "false"
                    elif cell.kind == "tie":
                        expression = "true" if cell.outputs[pin].strip() == "1" else "false"
                    elif cell.kind == "logic":
                        missing = [pins[p] for p in cell.inputs if p in pins and symbol(prefix + pins[p]) not in self.defined]
                        if missing:
                            stack.extend(missing)
                            continue
                        expression = parse_function(cell.outputs[pin], lambda p: symbol(prefix + pins[p]) if p in pins else "false")
                    else:
                        fail(f"net {net} is driven by {cell_name}, which has no function")
            self.defined.add(name)
            self.lines.append(f"(define-fun {name} () Bool {expression})")
            stack.pop()
        return symbol(prefix + start)


def prove(pairs, old, new, work):
    """Pairs (new net, old net, inverted) that are not equal."""
    cones = Cones()
    queries = []
    for new_net, old_net, inverted in pairs:
        left = cones.define(new, "new ", new_net)
        right = cones.define(old, "old ", old_net)
        relation = f"(= {left} {right})" if inverted else f"(not (= {left} {right}))"
        queries.append(f"(push)\n(assert {relation})\n(check-sat)\n(pop)")
    path = f"{work}.smt2"
    with open(path, "w") as handle:
        handle.write("(set-logic QF_UF)\n")
        handle.write("\n".join(cones.lines) + "\n")
        handle.write("\n".join(queries) + "\n")
    try:
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the solver did not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver gave {len(answers)} answers for {len(pairs)} queries: {result.stdout[:200]} {result.stderr[:200]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "sat"}


def enable_nets(model, instance, clock_pin="CLK"):
    """Enable nets of the clock gates in front of a register."""
    _, gates = clock_enable(model, instance, clock_pin)
    return [model.netlist.instances[gate][1].get("ENA") for gate in gates]


def prove_terms(registers, rectify, old, new, work):
    """Registers whose next state with the terms on the old D differs from the new one."""
    cones = Cones()
    queries = []
    for register in registers:
        set_net, clear_net = rectify[register]
        state = cones.leaf(("reg", register))
        old_data = cones.define(old, "old ", old.netlist.instances[register][1]["D"])
        new_data = cones.define(new, "new ", new.netlist.instances[register][1]["D"])
        set_term = cones.define(new, "new ", set_net) if set_net else "false"
        clear_term = cones.define(new, "new ", clear_net) if clear_net else "false"
        old_enables = [cones.define(old, "old ", net) for net in enable_nets(old, register)]
        new_enables = [cones.define(new, "new ", net) for net in enable_nets(new, register)]
        old_enable = f"(and {' '.join(old_enables)})" if len(old_enables) > 1 else (old_enables or ["true"])[0]
        new_enable = f"(and {' '.join(new_enables)})" if len(new_enables) > 1 else (new_enables or ["true"])[0]
        patched = f"(or (and {old_data} (not {clear_term})) {set_term})"
        left = f"(ite {old_enable} {patched} {state})"
        right = f"(ite {new_enable} {new_data} {state})"
        queries.append(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)")
    path = f"{work}.smt2"
    with open(path, "w") as handle:
        handle.write("(set-logic QF_UF)\n")
        handle.write("\n".join(cones.lines) + "\n")
        handle.write("\n".join(queries) + "\n")
    try:
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the solver did not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(registers) or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver gave {len(answers)} answers for {len(registers)} queries: {result.stdout[:200]} {result.stderr[:200]}")
    return {register for register, answer in zip(registers, answers) if answer == "sat"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list written for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Model(Netlist(arguments.old), cells)
    new = Model(Netlist(arguments.new), cells)

    points = Points(arguments.seed)
    old.simulate(points, None)
    new.simulate(points, None)

    # Nets of the routed netlist by signature and support.
    by_signature = {}
    for net in old.driver:
        if net in old.value:
            driver, _ = old.driver[net]
            if driver != "<port>" and old.kind[driver] == "gate":
                continue
            key = (old.value[net], old.support[net])
            if not key[1]:
                continue
            if key not in by_signature or preferred(old, net, by_signature[key]):
                by_signature[key] = net

    old_registers = {n for n in old.netlist.order if old.kind[n] == "flop"}
    new_registers = {n for n in new.netlist.order if new.kind[n] == "flop"}
    old_macros = {n for n in old.netlist.order if old.kind[n] == "macro"}
    new_macros = {n for n in new.netlist.order if new.kind[n] == "macro"}
    old_gates = {n for n in old.netlist.order if old.kind[n] == "gate"}
    new_gates = {n for n in new.netlist.order if new.kind[n] == "gate"}

    if new_macros != old_macros:
        fail(f"macros differ: {sorted(new_macros ^ old_macros)}")
    removed_registers = sorted(old_registers - new_registers)
    added_registers = sorted(new_registers - old_registers)
    added_gates = sorted(new_gates - old_gates)

    # Targets: pins of the new netlist whose net must be rebuilt.
    targets = []
    changed_registers = []
    other_support = []
    unchanged_by_proof = []
    for register in sorted(new_registers & old_registers):
        new_pins = new.netlist.instances[register][1]
        old_pins = old.netlist.instances[register][1]
        old_enable, _ = clock_enable(old, register)
        new_enable, _ = clock_enable(new, register)
        old_next = next_state(old, register, old_enable)
        new_next = next_state(new, register, new_enable)
        # A rarely active term can escape the random values, but not the
        # support: a register that reads a new register has changed.
        old_support = old.support.get(old_pins.get("D"), frozenset())
        new_support = new.support.get(new_pins.get("D"), frozenset())
        if old_next != new_next or old_support != new_support:
            if old_enable != new_enable:
                fail(f"register {register} changes its clock enable, which this patch does not rebuild")
            changed_registers.append(register)
            targets.append((register, "D", new_pins["D"]))
            if old_next == new_next:
                other_support.append(register)
    # A register whose values agree but whose cone reads other points may be
    # unchanged: synthesis of the changed RTL can draw the same function from
    # other registers. The solver decides; only a proved equal one is kept.
    if other_support:
        unequal = prove_terms(other_support, {r: (None, None) for r in other_support}, old, new, arguments.edits + ".support")
        equal = set(other_support) - unequal
        print(f"eco_patch: {len(other_support)} registers read other points, {len(equal)} proved unchanged")
        changed_registers = [r for r in changed_registers if r not in equal]
        targets = [t for t in targets if t[0] not in equal]
        unchanged_by_proof.extend(sorted(equal))
    for macro in sorted(new_macros):
        new_pins = new.netlist.instances[macro][1]
        old_pins = old.netlist.instances[macro][1]
        cell = cells[new.netlist.instances[macro][0]]
        for pin, net in new_pins.items():
            if base_pin(pin) in cell.outputs or base_pin(pin) in ("clk", "rclk", "wclk"):
                continue
            old_net = old_pins.get(pin)
            if new.value.get(net, 0) != old.value.get(old_net, 0) or new.support.get(net) != old.support.get(old_net):
                targets.append((macro, pin, net))
    for port, direction in new.netlist.ports.items():
        if direction == "output" and port not in ("scan_out",) and not port.startswith("scan_out"):
            if new.value.get(port, 0) != old.value.get(port, 0) or new.support.get(port) != old.support.get(port):
                targets.append(("<port>", port, port))

    # New registers and clock gates are created whole.
    for register in added_registers:
        new_pins = new.netlist.instances[register][1]
        targets.append((register, "D", new_pins["D"]))
    for gate in added_gates:
        new_pins = new.netlist.instances[gate][1]
        targets.append((gate, "ENA", new_pins["ENA"]))

    # Registers whose new function the RTL gives as terms on the old one.
    rectify = {}
    for register in changed_registers:
        match = re.match(r"^(.*?)(\[\d+\])?\$", register) or re.match(r"^(.*?)(\[\d+\])?$", register)
        base, index = match.group(1), match.group(2) or ""
        terms = []
        for kind in ("set", "clear"):
            net = f"{base}_eco_{kind}{index}"
            terms.append(net if net in new.driver else None)
        if any(terms):
            rectify[register] = tuple(terms)

    # The patch is built, the reused nets are proved, and it is built again
    # without any reuse that the proof refused, and with registers whose terms
    # the proof refused rebuilt whole.
    rejected = set()
    proved = set()
    rectify_refused = set()
    rectify_proved = set()
    while True:
        used = set()
        edits = []
        resolved = {}
        created_cells = []
        created_nets = []
        counter = [0]

        def fresh(kind):
            counter[0] += 1
            return f"{arguments.prefix}{kind}_{counter[0]}"

        def resolve(net):
            """Net of the routed netlist that carries the new net's function."""
            if net in resolved:
                return resolved[net]
            if net in ("1'b0", "1'b1"):
                fail("a constant reaches a rebuilt pin directly")
            driver = new.driver.get(net)
            if driver is not None and driver[0] != "<port>" and driver[0] in added_registers:
                resolved[net] = ("register", driver[0], driver[1])
                return resolved[net]
            key = (new.value.get(net, 0), new.support.get(net, frozenset()))
            match = by_signature.get(key)
            if match is not None and (net, match, False) not in rejected:
                used.add((net, match, False))
                resolved[net] = match
                return match
            inverse = by_signature.get(((~key[0]) & MASK, key[1]))
            if inverse is not None and key[1] and (net, inverse, True) not in rejected:
                used.add((net, inverse, True))
                name = fresh("inv")
                output = fresh("net")
                created_cells.append(name)
                created_nets.append(output)
                edits.append(("net", output))
                edits.append(("cell", name, "INVx1_ASAP7_75t_L"))
                edits.append(("connect", name, "A", inverse))
                edits.append(("connect", name, "Y", output))
                resolved[net] = output
                return output
            if driver is None or driver[0] == "<port>":
                fail(f"net {net} of the new netlist has no equal and no driving gate")
            instance, output_pin = driver
            cell_name, pins = new.netlist.instances[instance]
            if new.kind[instance] != "logic":
                fail(f"net {net} is driven by {cell_name} {instance}, which is not a common point")
            name = fresh("cell")
            created_cells.append(name)
            outputs = {}
            for pin, pin_net in pins.items():
                if base_pin(pin) in cells[cell_name].outputs:
                    output = fresh("net")
                    created_nets.append(output)
                    edits.append(("net", output))
                    outputs[pin] = output
                    resolved[pin_net] = output
            edits.append(("cell", name, cell_name))
            for pin, pin_net in pins.items():
                if pin in outputs:
                    edits.append(("connect", name, pin, outputs[pin]))
            for pin, pin_net in pins.items():
                if pin not in outputs:
                    source = constant_or_resolve(pin_net)
                    edits.append(("connect", name, pin, source))
            return resolved[net]

        def constant_or_resolve(net):
            if net in ("1'b0", "1'b1"):
                return tie_net(net)
            key = (new.value.get(net, 0), new.support.get(net, frozenset()))
            if not key[1]:
                if key[0] not in (0, MASK):
                    fail(f"net {net} has no support but is not constant")
                return tie_net("1'b1" if key[0] else "1'b0")
            return resolve(net)

        ties = {}

        def tie_net(constant):
            if constant not in ties:
                name = fresh("tie")
                output = fresh("net")
                created_cells.append(name)
                created_nets.append(output)
                edits.append(("net", output))
                cell_name = "TIEHIx1_ASAP7_75t_R" if constant == "1'b1" else "TIELOx1_ASAP7_75t_R"
                edits.append(("cell", name, cell_name))
                edits.append(("connect", name, "H" if constant == "1'b1" else "L", output))
                ties[constant] = output
            return ties[constant]

        # New registers and gates first, so that cones that read them can connect.
        register_outputs = {}
        for register in added_registers:
            cell_name, pins = new.netlist.instances[register]
            edits.append(("register", register, cell_name))
            for pin, net in pins.items():
                if base_pin(pin) in cells[cell_name].outputs:
                    output = fresh("net")
                    created_nets.append(output)
                    edits.append(("net", output))
                    edits.append(("connect", register, pin, output))
                    register_outputs[net] = output
                    resolved[net] = output
        for gate in added_gates:
            cell_name, pins = new.netlist.instances[gate]
            edits.append(("gate", gate, cell_name))
            output = fresh("net")
            created_nets.append(output)
            edits.append(("net", output))
            edits.append(("connect", gate, "GCLK", output))
            resolved[pins["GCLK"]] = output
            for pin, net in pins.items():
                if pin == "SE":
                    edits.append(("connect", gate, "SE", "scan_en"))
        for register in added_registers:
            cell_name, pins = new.netlist.instances[register]
            clock = pins.get("CLK")
            if clock not in resolved:
                fail(f"new register {register} is not clocked by a new clock gate")
            edits.append(("connect", register, "CLK", resolved[clock]))
        for gate in added_gates:
            cell_name, pins = new.netlist.instances[gate]
            clock_driver = new.driver.get(pins["CLK"])
            edits.append(("clock", gate, "CLK"))

        def rectified(register):
            """Output of the terms on the register's old D net."""
            set_net, clear_net = rectify[register]
            old_data = old.netlist.instances[register][1]["D"]
            set_source = constant_or_resolve(set_net) if set_net else None
            clear_source = constant_or_resolve(clear_net) if clear_net else None

            def cell(cell_name, connections):
                name = fresh("cell")
                output = fresh("net")
                created_cells.append(name)
                created_nets.append(output)
                edits.append(("net", output))
                edits.append(("cell", name, cell_name))
                for pin, pin_net in connections:
                    edits.append(("connect", name, pin, pin_net))
                edits.append(("connect", name, "Y", output))
                return output

            if clear_source is not None:
                keep = cell("INVx1_ASAP7_75t_L", [("A", clear_source)])
                if set_source is not None:
                    return cell("AO21x1_ASAP7_75t_L", [("A1", old_data), ("A2", keep), ("B", set_source)])
                return cell("AND2x2_ASAP7_75t_L", [("A", old_data), ("B", keep)])
            return cell("OR2x2_ASAP7_75t_L", [("A", old_data), ("B", set_source)])

        disconnected = []
        for instance, pin, net in targets:
            if instance in rectify and instance not in rectify_refused and pin == "D":
                source = rectified(instance)
            else:
                source = constant_or_resolve(net)
            if isinstance(source, tuple):
                source = register_outputs[net]
            if instance == "<port>":
                fail(f"output port {pin} changes function; ports are kept as in release 1.0")
            if instance in old.netlist.instances:
                old_net = old.netlist.instances[instance][1].get(pin)
                if old_net == source:
                    continue
                edits.append(("disconnect", instance, pin))
                disconnected.append(old_net)
            edits.append(("connect", instance, pin, source))

        # Gates whose last load the patch took away.
        load_count = {net: len(loads) for net, loads in old.loads.items()}
        for kind, *rest in edits:
            if kind == "connect" and rest[0] in old.netlist.instances and rest[2] in load_count:
                pass
        for kind, *rest in edits:
            if kind == "connect":
                instance, pin, net = rest
                if net in old.driver or net in load_count:
                    cell_name = (old.netlist.instances.get(instance) or new.netlist.instances.get(instance) or (None,))[0]
                    is_output = cell_name is not None and base_pin(pin) in cells.get(cell_name, Cell("")).outputs
                    if not is_output:
                        load_count[net] = load_count.get(net, 0) + 1
        removed = []
        queue = list(disconnected)
        for net in disconnected:
            load_count[net] = load_count.get(net, 0) - 1
        while queue:
            net = queue.pop()
            if load_count.get(net, 0) > 0 or net not in old.driver:
                continue
            instance, _ = old.driver[net]
            if instance == "<port>" or old.kind[instance] not in ("logic", "tie") or instance in removed:
                continue
            cell_name, pins = old.netlist.instances[instance]
            outputs = [n for p, n in pins.items() if base_pin(p) in cells[cell_name].outputs]
            if any(load_count.get(n, 0) > 0 for n in outputs):
                continue
            removed.append(instance)
            for pin, input_net in pins.items():
                if base_pin(pin) not in cells[cell_name].outputs:
                    load_count[input_net] = load_count.get(input_net, 0) - 1
                    queue.append(input_net)
        for instance in removed:
            edits.append(("remove", instance))

        pending = sorted(used - proved - rejected)
        refused = prove(pending, old, new, arguments.edits) if pending else set()
        proved |= set(pending) - refused
        rejected |= refused
        print(f"eco_patch: {len(pending)} reused nets proved, {len(refused)} refused")
        terms = sorted(set(rectify) - rectify_refused - rectify_proved)
        terms_refused = prove_terms(terms, rectify, old, new, arguments.edits + ".terms") if terms else set()
        rectify_proved |= set(terms) - terms_refused
        rectify_refused |= terms_refused
        print(f"eco_patch: {len(terms)} registers with terms checked, {len(terms_refused)} refused")
        if not refused and not terms_refused:
            break


    with open(arguments.edits, "w") as handle:
        for edit in edits:
            handle.write(" ".join(edit) + "\n")

    reused = sorted({net for net in resolved.values() if isinstance(net, str) and net in old.driver})
    with open(arguments.report, "w") as handle:
        handle.write(f"changed_registers {len(changed_registers)}\n")
        for register in changed_registers:
            handle.write(f"changed_register {register}\n")
        handle.write(f"registers_proved_unchanged {len(unchanged_by_proof)}\n")
        for register in unchanged_by_proof:
            handle.write(f"register_proved_unchanged {register}\n")
        kept = sorted(set(rectify) - rectify_refused)
        handle.write(f"registers_with_terms {len(kept)}\n")
        for register in kept:
            handle.write(f"register_with_terms {register}\n")
        handle.write(f"registers_with_terms_refused {len(rectify_refused)}\n")
        for register in sorted(rectify_refused):
            handle.write(f"register_with_terms_refused {register}\n")
        handle.write(f"added_registers {len(added_registers)}\n")
        for register in added_registers:
            handle.write(f"added_register {register}\n")
        handle.write(f"added_clock_gates {len(added_gates)}\n")
        for gate in added_gates:
            handle.write(f"added_clock_gate {gate}\n")
        handle.write(f"removed_registers {len(removed_registers)}\n")
        for register in removed_registers:
            handle.write(f"removed_register {register}\n")
        handle.write(f"targets {len(targets)}\n")
        handle.write(f"added_logic_cells {len(created_cells)}\n")
        handle.write(f"added_nets {len(created_nets)}\n")
        handle.write(f"reused_nets {len(reused)}\n")
        handle.write(f"removed_cells {len(removed)}\n")
        for instance in removed:
            handle.write(f"removed_cell {instance} {old.netlist.instances[instance][0]}\n")
    if removed_registers:
        fail(f"registers of release 1.0 are missing from the new netlist: {removed_registers[:5]}")
    print(open(arguments.report).read().split("added_logic_cells")[0].count("\n"), "report lines")


def next_state(model, register, enable):
    pins = model.netlist.instances[register][1]
    data = model.value.get(pins.get("D"), 0)
    cell = model.cells[model.netlist.instances[register][0]]
    state = model.value.get(pins.get("QN"), 0)
    state = (~state) & MASK
    return ((enable & data) | (~enable & state)) & MASK


def preferred(model, candidate, current):
    """Take a gate's output over a port or register, and a short name over a long one."""
    def rank(net):
        driver, _ = model.driver[net]
        if driver == "<port>":
            return 2
        return 0 if model.kind[driver] == "logic" else 1
    return rank(candidate) < rank(current)


if __name__ == "__main__":
    main()
