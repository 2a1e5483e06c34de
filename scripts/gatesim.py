# Structural netlist reader and Icarus runner shared by the gate-level checks
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
SIM_DIR = os.path.join(SCRIPT_DIR, "sim")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

# Flops that get a Q delay in simulation, see sim/flop_delay.v
DELAYED_FLOPS = (
    "sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2",
    "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2",
    "sg13g2_sdfbbp_1",
)

CANNOT_RUN = 2


class CannotRun(Exception):
    pass


class NetlistError(CannotRun):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        position = match.end()
        if kind in ("space", "line_comment", "block_comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return None
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower().replace("?", "z")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    pad = bits[0] if bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return ["1'b" + b for b in bits]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        return [name]

    def width(self, name):
        return len(self.bits(name))

    def ports(self, direction):
        return [name for name in self.port_order if self.directions.get(name) == direction]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("%s: unexpected end of file" % self.path)
        if value is not None and token[1] != value:
            raise NetlistError("%s: expected %r, found %r near token %d" % (self.path, value, token[1], self.index))
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError("%s: expected a name, found %r" % (self.path, token[1]))
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError("%s: expected an integer, found %r" % (self.path, token[1]))
        return int(token[1])

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError("%s: expected module, found %r" % (self.path, self.peek()[1]))
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                raise NetlistError("%s: unexpected %r in module %s" % (self.path, keyword, module.name))

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.name()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            elif kind in ("supply0", "supply1"):
                module.assigns.append(([("net", name, None)], [("const", "1'b1" if kind == "supply1" else "1'b0", None)]))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self):
        # Parts are kept unexpanded until every declaration of the module is known.
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        if token[0] == "number":
            self.take()
            bits = constant_bits(token[1])
            if bits is None:
                bits = constant_bits("32'd" + token[1])
            return [("const", bit, None) for bit in bits]
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                return [("net", name, (high, low))]
            self.take("]")
            return [("net", name, (high, high))]
        return [("net", name, None)]

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            raise NetlistError("%s: parameterised instance of %s is not a gate netlist" % (self.path, cell))
        instance = Instance(cell, self.name())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[0] == "end":
                raise NetlistError("%s: unexpected end of file in instance %s" % (self.path, instance.name))
            if self.peek()[1] != ".":
                raise NetlistError("%s: instance %s connects by position" % (self.path, instance.name))
            self.take(".")
            pin = self.name()
            self.take("(")
            connection = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            instance.pins[pin] = connection
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def expand(module, parts):
    bits = []
    for kind, name, select in parts:
        if kind == "const":
            bits.append(name)
        elif select is None:
            bits.extend(module.bits(name))
        else:
            high, low = select
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, i) for i in range(high, low + step, step))
    return bits


class Design:
    """Modules of one or more structural netlists, with bit-level connectivity per module."""

    def __init__(self, paths):
        self.modules = {}
        self.paths = paths
        for path in paths:
            if not os.path.isfile(path):
                raise CannotRun("netlist %s not found" % path)
            with open(path) as handle:
                text = handle.read()
            for module in Parser(tokenize(text, path), path).modules():
                if module.name in self.modules:
                    raise NetlistError("module %s is defined twice" % module.name)
                self.modules[module.name] = module
        for module in self.modules.values():
            self._connect(module)

    def _connect(self, module):
        module.sinks = {}
        module.aliases = {}
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            bit_pins = {}
            for pin, parts in instance.pins.items():
                bits = expand(module, parts)
                if child is not None:
                    direction = child.directions.get(pin)
                    if direction is None:
                        raise NetlistError("%s has no port %s (instance %s)" % (child.name, pin, instance.name))
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(bits):
                        raise NetlistError("instance %s pin %s connects %d bits to a %d-bit port" % (
                            instance.name, pin, len(bits), len(child_bits)))
                    for child_bit, bit in zip(child_bits, bits):
                        bit_pins[child_bit] = bit
                        if direction != "output":
                            module.sinks.setdefault(bit, []).append((instance, child_bit))
                else:
                    if len(bits) == 1:
                        names = [pin]
                    else:
                        names = ["%s[%d]" % (pin, len(bits) - 1 - i) for i in range(len(bits))]
                    for name, bit in zip(names, bits):
                        bit_pins[name] = bit
                        if pin not in OUTPUT_PINS:
                            module.sinks.setdefault(bit, []).append((instance, name))
            instance.pins = bit_pins
        for left, right in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError("assign of %d bits to %d bits in %s" % (len(right_bits), len(left_bits), module.name))
            for target, source in zip(left_bits, right_bits):
                module.aliases.setdefault(source, []).append(target)

    def module(self, name):
        if name not in self.modules:
            raise NetlistError("module %s is not in %s" % (name, " ".join(self.paths)))
        return self.modules[name]

    def cells(self, top):
        """Leaf cell count under top, by cell name."""
        memo = {}

        def count(module):
            if module.name in memo:
                return memo[module.name]
            total = {}
            for instance in module.instances:
                child = self.modules.get(instance.cell)
                if child is None:
                    total[instance.cell] = total.get(instance.cell, 0) + 1
                else:
                    for cell, number in count(child).items():
                        total[cell] = total.get(cell, 0) + number
            memo[module.name] = total
            return total

        return count(self.module(top))


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CannotRun("PDK_ROOT is not set")
    folder = os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    files = [os.path.join(folder, "sg13g2_udp.v"), os.path.join(folder, "sg13g2_stdcell.v")]
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun("kit cell model %s not found" % path)
    return files


def support_models():
    files = [os.path.join(SIM_DIR, "flop_delay.v"), os.path.join(SIM_DIR, "sram_stub.v")]
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun("%s not found" % path)
    return files


def delayed_copy(path, work_dir, index):
    """Copy of a netlist whose flops instantiate the delayed wrappers of sim/flop_delay.v."""
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"(?m)^(\s*)(%s)(\s)" % "|".join(DELAYED_FLOPS))
    text, count = pattern.subn(r"\1\2_delayed\3", text)
    # Both levels' netlists are called 6_final.v, so the copies are numbered.
    target = os.path.join(work_dir, "sim_%d_%s" % (index, os.path.basename(path)))
    with open(target, "w") as handle:
        handle.write("// Generated by scripts/gatesim.py from %s for simulation only\n" % path)
        handle.write(text)
    return target, count


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun("%s is not installed" % name)
    return path


def run_icarus(bench, top, netlists, work_dir, log_name):
    """Compile and run one bench, return (simulator output, compile seconds, run seconds)."""
    require_tool("iverilog")
    require_tool("vvp")
    sources = kit_models() + support_models()
    copies = []
    for index, path in enumerate(netlists):
        copy, count = delayed_copy(path, work_dir, index)
        print("sim: %s with %d flops on delayed wrappers" % (path, count))
        copies.append(copy)
    image = os.path.join(work_dir, log_name + ".vvp")
    command = ["iverilog", "-g2005", "-s", top, "-o", image] + sources + copies + [bench]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    compile_seconds = time.time() - start
    with open(os.path.join(work_dir, log_name + "_compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write(result.stderr[-3000:])
        raise CannotRun("iverilog failed (exit %d)" % result.returncode)
    start = time.time()
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    run_seconds = time.time() - start
    with open(os.path.join(work_dir, log_name + "_run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise CannotRun("vvp failed (exit %d)" % result.returncode)
    return result.stdout, compile_seconds, run_seconds


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "
