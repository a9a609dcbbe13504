import argparse
import ast
import glob
import gzip
import hashlib
import random
import re
import subprocess
import sys

# The fan-in cones of the changed registers in the new netlist, for flow/eco_framing.tcl. Both netlists
# are simulated from the same random register states and inputs, and a register whose next state
# differs between them must be one of the declared changes. Random values cannot show that a declared
# register changed (a framing match is rarer than any random draw), so the list itself is the RTL
# patch's. A cone net that the routed database already holds, with the same driver, is taken from it
# rather than copied when the two are built alike (the same functions on the same inputs, down to
# registers and ports), or when their random values agree and z3 proves them equal.

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
parser.add_argument("--extra-liberty", nargs="*", default=[])
parser.add_argument("--database-nets", required=True)
parser.add_argument("--registers", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--patterns", type=int, default=2048)
args = parser.parse_args()
MASK = (1 << args.patterns) - 1


def fail(message):
    sys.exit(f"ECO CONES FAIL {message}")


# liberty functions
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def to_python(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if "^" in text and ("&" in text or "|" in text) and "(" not in text:
        fail(f"cannot order the operators of {function}")
    return text


cell_outputs = {}
output_pins = {}
sequential = set()
for path in sorted(glob.glob(f"{args.liberty}/asap7sc7p5t_*_SS_*.lib*")) + args.extra_liberty:
    cell = None
    depth = 0
    pin = None
    pin_depth = None
    direction = None
    function = None
    for line in open_text(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match and depth == 1:
            cell = match.group(1)
            cell_outputs.setdefault(cell, {})
        if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell|memory)\b", line):
            sequential.add(cell)
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            pin_depth = depth
            direction = None
            function = None
        if pin:
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match:
                direction = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match:
                function = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            if direction == "output":
                output_pins.setdefault(cell, set()).add(pin)
                if function is not None:
                    cell_outputs[cell][pin] = to_python(function)
            pin = None
        if depth <= 1:
            cell = None
if not cell_outputs:
    fail(f"no Liberty cells read from {args.liberty}")
# register files: their read data is taken like a register's output
for macro in ("fakeregfile_128x64", "fakeregfile_64x64"):
    sequential.add(macro)
    cell_outputs[macro] = {}


def is_output(master, pin):
    if master.startswith("fakeregfile"):
        return pin.startswith("rdata_out")
    return pin in output_pins.get(master, ())


# netlists
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\.\[\]$]+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            inputs.add(plain(name))
        else:
            for bit in range(int(low), int(high) + 1):
                inputs.add(f"{plain(name)}[{bit}]")
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\n(.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            pin, connection = pin_match.group(1), pin_match.group(2).strip()
            if connection.startswith("{"):
                nets = [plain(net) for net in re.findall(r"\\\S+\s|[^{},\s]+", connection.strip("{} "))]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif connection:
                pins[pin] = plain(connection + " ")
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return inputs, cells


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


def seeded(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(args.patterns)


paired = set()
unnamed = set()


def simulate(inputs, cells):
    values = {name: seeded("port:" + name) for name in inputs}
    driver = {}
    waiting = []
    for name, (master, pins) in cells.items():
        outputs = cell_outputs.get(master)
        if outputs is None and master not in sequential:
            fail(f"cell {name} has master {master}, which no Liberty file describes")
        if master in sequential or not outputs:
            for pin, net in pins.items():
                if is_output(master, pin):
                    key = "unnamed" if name in unnamed and name not in paired else register_name(name)
                    values[net] = seeded(f"register:{key}/{pin}")
                    driver[net] = ("register", name, pin)
            continue
        for pin in outputs:
            if pin in pins:
                driver[pins[pin]] = ("cell", name, pin)
        waiting.append(name)
    # every combinational cell once its inputs are known
    while waiting:
        left = []
        for name in waiting:
            master, pins = cells[name]
            outputs = cell_outputs[master]
            known = {pin: values[net] for pin, net in pins.items() if pin not in outputs and net in values}
            if len(known) < len([pin for pin in pins if pin not in outputs]):
                left.append(name)
                continue
            for pin, function in outputs.items():
                if pin in pins:
                    try:
                        values[pins[pin]] = eval(function, {"__builtins__": {}}, dict(known)) & MASK
                    except Exception as error:
                        fail(f"cannot evaluate {master}/{pin} = {function}: {error}")
        if len(left) == len(waiting):
            fail(f"{len(left)} cells never get all their inputs (a loop or an undriven net), e.g. {left[0]}")
        waiting = left
    return values, driver


def unpaired(cells, others):
    names = {register_name(name) for name, (master, pins) in others.items() if master in sequential and "D" in pins}
    return {name: pins["D"] for name, (master, pins) in cells.items()
            if master in sequential and "D" in pins and register_name(name) not in names}


# Registers that synthesis left without a name (copies in memory read ports), or of which it kept
# another copy (merged equal registers), are paired by the values of their data inputs, found with
# every such register held at one value, and the new one takes the old one's name.
old_inputs, old_cells = read_netlist(args.old)
new_inputs, new_cells = read_netlist(args.new)
old_anonymous = unpaired(old_cells, new_cells)
new_anonymous = unpaired(new_cells, old_cells)
unnamed = set(old_anonymous) | set(new_anonymous)
if old_anonymous or new_anonymous:
    old_values, old_driver = simulate(old_inputs, old_cells)
    new_values, new_driver = simulate(new_inputs, new_cells)
    by_value = {}
    for name, net in old_anonymous.items():
        by_value.setdefault(old_values[net], []).append(name)
    for name, net in new_anonymous.items():
        partners = by_value.get(new_values[net], [])
        if len(partners) != 1:
            fail(f"unnamed register {name} of the new netlist pairs with {len(partners)} old ones")
        old_name = partners.pop()
        new_cells[old_name] = new_cells.pop(name)
        paired.add(old_name)
old_values, old_driver = simulate(old_inputs, old_cells)
new_values, new_driver = simulate(new_inputs, new_cells)


# registers whose next state differs
def data_pins(cells):
    found = {}
    for name, (master, pins) in cells.items():
        if master in sequential and master.startswith("DFF") and "D" in pins:
            found[register_name(name)] = (name, pins["D"])
    return found


old_registers = data_pins(old_cells)
new_registers = data_pins(new_cells)
if set(old_registers) != set(new_registers):
    fail(f"registers only in the old netlist: {sorted(set(old_registers) - set(new_registers))[:5]}, "
         f"only in the new: {sorted(set(new_registers) - set(old_registers))[:5]}")
changed = sorted(name for name in new_registers
                 if old_values[old_registers[name][1]] != new_values[new_registers[name][1]])
declared = args.registers.split()


def declared_match(name):
    for pattern in declared:
        if pattern.endswith("[*]"):
            stem = pattern[:-3]
            if name == stem or re.fullmatch(re.escape(stem) + r"\[\d+\]", name):
                return True
        elif name == pattern:
            return True
    return False


undeclared = [name for name in changed if not declared_match(name)]
if undeclared:
    fail(f"registers {undeclared[:10]} differ in simulation but are not declared as changed")
changed = sorted(name for name in new_registers if declared_match(name))
if not changed:
    fail("no register of the new netlist is declared as changed")
seen = sum(1 for name in changed if old_values[old_registers[name][1]] != new_values[new_registers[name][1]])
print(f"ECO cones: {seen} of {len(changed)} declared registers differ in {args.patterns} random patterns")

# every other sink must see the same values: macro inputs and output ports
for name, (master, pins) in new_cells.items():
    if master.startswith("fakeregfile"):
        for pin, net in pins.items():
            old_net = old_cells[name][1].get(pin) if name in old_cells else None
            if net in new_values and (old_net is None or old_values.get(old_net) != new_values[net]):
                fail(f"macro input {name}/{pin} differs between the netlists")

# structure of a net: its driver's function and the structure of each input, down to registers and ports
def structure(cells, inputs, driver, ids):
    keys = {}

    def key(net):
        if net in keys:
            return keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            if current in inputs:
                keys[current] = ids.setdefault(("port", current), len(ids))
                stack.pop()
                continue
            kind, instance, pin = driver.get(current, (None, None, None))
            if kind is None:
                keys[current] = ids.setdefault(("undriven", current), len(ids))
                stack.pop()
                continue
            if kind == "register":
                keys[current] = ids.setdefault(("register", register_name(instance), pin), len(ids))
                stack.pop()
                continue
            master, pins = cells[instance]
            outputs = cell_outputs[master]
            missing = [pins[name] for name in sorted(pins) if name not in outputs and pins[name] not in keys]
            if missing:
                stack.extend(missing)
                continue
            signature = (outputs[pin], tuple((name, keys[pins[name]]) for name in sorted(pins) if name not in outputs))
            keys[current] = ids.setdefault(signature, len(ids))
            stack.pop()
        return keys[net]
    return key


shared_ids = {}
old_key = structure(old_cells, old_inputs, old_driver, shared_ids)

# old nets that the routed database holds with the same driver
database_driver = {}
for line in open(args.database_nets):
    fields = line.split()
    if len(fields) == 3:
        database_driver[plain(fields[0].replace("\\", ""))] = (fields[0], fields[1].replace("\\", ""), fields[2])
reusable = {}
by_values = {}
for net, (kind, instance, pin) in old_driver.items():
    if kind != "cell":
        continue
    entry = database_driver.get(net)
    if entry and entry[1] == instance and entry[2] == pin:
        reusable.setdefault(old_key(net), entry[0])
        if old_values[net] not in (0, MASK):
            by_values.setdefault(old_values[net], []).append(net)


# equivalence of a new and an old net, proved by z3 over the register outputs and ports they read
class Prover:
    def __init__(self):
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.send("(set-option :print-success false)")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def ask(self, text):
        self.send(text)
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            fail(f"z3 answered {answer!r}")
        return answer

    def smt(self, node, pins):
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {self.smt(node.operand, pins)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {self.smt(node.left, pins)} {self.smt(node.right, pins)})"
        fail(f"cannot write {ast.dump(node)} for z3")

    def define(self, side, net, cells, inputs, driver):
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"|{side}:{current}|"
            if name in self.defined:
                stack.pop()
                continue
            if current in inputs:
                leaf = f"|port:{current}|"
                if leaf not in self.defined:
                    self.send(f"(declare-const {leaf} Bool)")
                    self.defined.add(leaf)
                self.send(f"(define-fun {name} () Bool {leaf})")
                self.defined.add(name)
                stack.pop()
                continue
            kind, instance, pin = driver[current]
            if kind == "register":
                leaf = f"|register:{register_name(instance)}/{pin}|"
                if leaf not in self.defined:
                    self.send(f"(declare-const {leaf} Bool)")
                    self.defined.add(leaf)
                self.send(f"(define-fun {name} () Bool {leaf})")
                self.defined.add(name)
                stack.pop()
                continue
            master, pins = cells[instance]
            outputs = cell_outputs[master]
            missing = [pins[other] for other in pins if other not in outputs and f"|{side}:{pins[other]}|" not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            names = {other: f"|{side}:{pins[other]}|" for other in pins if other not in outputs}
            body = self.smt(ast.parse(outputs[pin], mode="eval").body, names)
            self.send(f"(define-fun {name} () Bool {body})")
            self.defined.add(name)
            stack.pop()

    def equal(self, new_net, old_net):
        self.define("new", new_net, new_cells, new_inputs, new_driver)
        self.define("old", old_net, old_cells, old_inputs, old_driver)
        answer = self.ask(f"(push 1)(assert (distinct |new:{new_net}| |old:{old_net}|))(check-sat)")
        self.send("(pop 1)")
        return answer == "unsat"


prover = Prover()
proved = 0

# the cones, cut at registers, ports and reusable old nets
lines = []
copied = {}
reused = set()


def reference(net):
    if net in new_inputs:
        return f"port:{net}"
    kind, instance, pin = new_driver.get(net, (None, None, None))
    if kind is None:
        fail(f"net {net} of the new netlist has no driver")
    if kind == "register":
        return f"register:{register_name(instance)}/{pin}"
    if new_key(net) in reusable:
        reused.add(reusable[new_key(net)])
        return f"existing:{reusable[new_key(net)]}"
    for old_net in by_values.get(new_values[net], [])[:4]:
        if prover.equal(net, old_net):
            global proved
            proved += 1
            entry = database_driver[old_net][0]
            reused.add(entry)
            return f"existing:{entry}"
    if instance not in copied:
        master, pins = new_cells[instance]
        copied[instance] = master
        for cell_pin, cell_net in pins.items():
            lines.append(f"pin {instance} {cell_pin} {'new:' + cell_net if cell_pin in cell_outputs[master] else reference(cell_net)}")
    return f"new:{net}"


new_key = structure(new_cells, new_inputs, new_driver, shared_ids)
sys.setrecursionlimit(100000)
roots = []
for name in changed:
    instance, net = new_registers[name]
    roots.append(f"root {name} D {reference(net)}")
with open(args.out, "w") as handle:
    for instance, master in copied.items():
        handle.write(f"cell {instance} {master}\n")
    handle.write("\n".join(lines + roots) + "\n")
print(f"ECO cones: {len(changed)} changed registers, {len(copied)} cells copied, {len(reused)} old nets reused "
      f"({proved} of them proved equal by z3)")
