#!/usr/bin/env python3
# False paths inside one clock: the endpoints each one removes, and why each is safe to cut
import argparse
import itertools
import os
import re
import sys
import time
from types import SimpleNamespace

import sta_checks
from sta_checks import CheckError

ALLOWED = ("scan flop D, scan enable at 1", "clock gate enable, test enable at 1")


# Liberty

TOKEN = re.compile(r'[ \t\r\f]+|\\\n|/\*.*?\*/|\n|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError("%s line %d: cannot read %r" % (path, line, text[position:position + 20]))
        token = match.group(0)
        position = match.end()
        if token == "\n" or not (token.isspace() or token == "\\\n" or token.startswith("/*")):
            tokens.append(token)
    return tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", " ")
    return token


def read_liberty(path):
    """The library group of a Liberty file as nested groups with their simple attributes.

    A simple attribute ends at its semicolon or, as some of the kit's files
    have it, at the end of its line."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def fail(message):
        raise CheckError("%s: %s near token %d (%s)" % (path, message, position, " ".join(tokens[position:position + 6])))

    def statement(parent):
        nonlocal position
        name = tokens[position]
        if name in ("(", ")", "{", "}", ":", ";", ","):
            fail("expected a name")
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] not in (";", "\n"):
                value.append(unquote(tokens[position]))
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        if tokens[position] != "(":
            fail("expected ( or : after %s" % name)
        position += 1
        args = [""]
        while tokens[position] != ")":
            if tokens[position] == ",":
                args.append("")
            elif tokens[position] != "\n":
                args[-1] += unquote(tokens[position])
            position += 1
        position += 1
        args = [arg for arg in args if arg != ""]
        skip_lines()
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            skip_lines()
            while tokens[position] != "}":
                statement(group)
                skip_lines()
            position += 1
            parent.groups.append(group)
        elif position < len(tokens) and tokens[position] == ";":
            position += 1

    top = Group("file", [])
    try:
        skip_lines()
        while position < len(tokens):
            statement(top)
            skip_lines()
    except IndexError:
        fail("unexpected end of file")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise CheckError("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.clock_gate = group.attributes.get("clock_gating_integrated_cell")
        self.memory = bool(group.children("memory"))
        self.pins = {}
        for pin in group.children("pin") + [pin for bus in group.children("bus") for pin in bus.children("pin")]:
            for name in pin.args:
                self.pins[name] = dict(pin.attributes)
        # The scan roles of the pins stand in the test_cell group.
        for test_cell in group.children("test_cell"):
            for pin in test_cell.children("pin"):
                for name in pin.args:
                    if "signal_type" in pin.attributes:
                        self.pins.setdefault(name, {})["signal_type"] = pin.attributes["signal_type"]
        self.flop = group.children("ff")[0].attributes if group.children("ff") else None
        self.latch = group.children("latch")[0].attributes if group.children("latch") else None
        table = group.children("statetable")
        self.statetable = (table[0].args, table[0].attributes.get("table", "")) if table else None

    def pins_with(self, key, value):
        return [name for name, attributes in self.pins.items() if attributes.get(key) == value]


def liberty_cells(paths):
    cells = {}
    for path in paths:
        for group in read_liberty(path).children("cell"):
            cells[group.args[0]] = Cell(group)
    return cells


# Liberty functions: ! and ' negate, * & and blanks are AND, + and | are OR, ^ is XOR

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if match is None:
            raise CheckError("cannot read the Liberty function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CheckError("unbalanced Liberty function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and token not in ("*", "&", "+", "|", "^", ")", "'"):
            node = ("var", token)
        else:
            raise CheckError("cannot read the Liberty function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if index != len(tokens):
        raise CheckError("cannot read the Liberty function %r" % text)
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def function_ignores(text, pin, held):
    """True when the function reads pin, but not while the pins in held keep their values."""
    tree = parse_function(text)
    names = variables(tree)
    if pin not in names:
        return False
    others = sorted(names - {pin} - set(held))
    for combination in itertools.product((0, 1), repeat=len(others)):
        values = dict(zip(others, combination), **held)
        if evaluate(tree, dict(values, **{pin: 0})) != evaluate(tree, dict(values, **{pin: 1})):
            return False
    return True


def statetable_ignores(statetable, pin, held):
    """True when every row of the table gives the same next state for both values of pin while held is kept."""
    (inputs, nodes), text = statetable
    inputs = inputs.split()
    if pin not in inputs or any(name not in inputs for name in held) or len(nodes.split()) != 1:
        return False
    rows = []
    for row in text.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise CheckError("cannot read the statetable row %r" % row)
        rows.append(fields)

    def next_state(values, state):
        for row_inputs, row_state, row_next in rows:
            if all(token == "-" or token == values[name] for token, name in zip(row_inputs, inputs)) \
                    and row_state[0] in ("-", state):
                return {"N": state}.get(row_next[0], row_next[0])
        raise CheckError("the statetable has no row for %s" % values)

    others = [name for name in inputs if name != pin and name not in held]
    for combination in itertools.product("LH", repeat=len(others)):
        for state in "LH":
            values = dict(zip(others, combination), **{name: "H" if value else "L" for name, value in held.items()})
            low = next_state(dict(values, **{pin: "L"}), state)
            high = next_state(dict(values, **{pin: "H"}), state)
            if low != high or low not in ("L", "H"):
                return False
    return True


def classify(endpoint, cells):
    """The endpoint's class, from its cell's Liberty and the logic values of its inputs."""
    if endpoint["cell"] == "port":
        return "output port"
    cell = cells.get(endpoint["cell"])
    if cell is None:
        raise CheckError("%s: cell %s is in no Liberty read" % (endpoint["pin"], endpoint["cell"]))
    pin = endpoint["lib_pin"]
    values = dict(entry.split(":", 1) for entry in endpoint["inputs"].split(",") if entry)
    if cell.memory:
        return "SRAM or macro input"

    if cell.clock_gate:
        if cell.pins.get(pin, {}).get("clock_gate_enable_pin") != "true":
            return "clock gate, other pin"
        for test in cell.pins_with("clock_gate_test_pin", "true"):
            if values.get(test) == "1" and cell.statetable and statetable_ignores(cell.statetable, pin, {test: 1}):
                return "clock gate enable, test enable at 1"
        return "clock gate enable, test enable not at 1"

    if cell.flop is not None:
        resets = set()
        for key in ("clear", "preset"):
            if key in cell.flop:
                resets |= variables(parse_function(cell.flop[key]))
        if pin in resets:
            return "flop clear or preset"
        if cell.pins.get(pin, {}).get("signal_type") == "test_scan_in":
            return "scan data pin"
        enables = cell.pins_with("signal_type", "test_scan_enable")
        if not enables:
            return "flop without scan"
        for enable in enables:
            if values.get(enable) == "1" and function_ignores(cell.flop.get("next_state", ""), pin, {enable: 1}):
                return "scan flop D, scan enable at 1"
        return "scan flop D, scan enable not at 1"

    if cell.latch is not None or cell.statetable is not None:
        return "latch"
    return "other"


# SDC

def tcl_words(text):
    """Splits one Tcl command into words, keeping bracketed and braced words whole."""
    words = []
    word = ""
    depth = 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise CheckError("unbalanced brackets in %r" % text)
    if word:
        words.append(word)
    return words


def take_out(sdc, wanted, folder):
    """Writes the SDC without the wanted exceptions, and returns it with each one's search."""
    commands = []
    with open(sdc) as handle:
        for number, line in enumerate(handle.read().split("\n"), 1):
            if commands and commands[-1][1].endswith("\\"):
                commands[-1][1] = commands[-1][1][:-1] + " " + line
            else:
                commands.append([number, line])
    normal = [" ".join(line.split()) for _, line in commands]
    exceptions = []
    for index, text in enumerate(wanted, 1):
        text = " ".join(text.split())
        found = [number for number, line in enumerate(normal) if line == text]
        if len(found) != 1:
            raise CheckError("%s holds %d lines '%s', wanted exactly one" % (sdc, len(found), text))
        words = tcl_words(text)
        if words[0] != "set_false_path":
            raise CheckError("only set_false_path is handled, not %s" % words[0])
        delays = ["max", "min"]
        options = []
        targets = ""
        position = 1
        while position < len(words):
            word = words[position]
            if word in ("-setup", "-hold"):
                delays = ["max"] if word == "-setup" else ["min"]
            elif word in ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                          "-rise_through", "-fall_through"):
                options += [word, words[position + 1]]
                if word == "-to":
                    targets = words[position + 1]
                position += 1
            else:
                raise CheckError("option %s of '%s' is not handled" % (word, text))
            position += 1
        commands[found[0]][1] = "# taken out by check_exceptions.py: " + text
        exceptions.append({"index": index, "text": text, "line": commands[found[0]][0], "delays": delays,
                           "options": " ".join(options), "targets": targets})
    path = os.path.join(folder, os.path.basename(sdc))
    with open(path, "w") as handle:
        handle.write("\n".join(line for _, line in commands))
    return path, exceptions


def tcl_list(exceptions):
    entries = []
    for entry in exceptions:
        fields = [str(entry["index"]), " ".join(entry["delays"]), entry["options"], entry["targets"]]
        entries.append("{%s}" % " ".join("{%s}" % field for field in fields))
    return " ".join(entries)


def group_of(pin, lanes):
    for lane in lanes:
        if pin.startswith(lane + "/"):
            return lane
    return "top"


def main():
    parser = argparse.ArgumentParser(description="endpoints removed by false paths inside one clock")
    parser.add_argument("--level", choices=sta_checks.LEVELS, default="pelmo_rcc")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", help="default constraints/LEVEL_MODE.sdc")
    parser.add_argument("--take-out", action="append", required=True, metavar="COMMAND",
                        help="an exception of the SDC, as written there")
    parser.add_argument("--corner", choices=sorted(sta_checks.CELL_LIB), default="slow")
    parser.add_argument("--top-module", default="pelmo_rcc")
    parser.add_argument("--lane-module", default="rcc_lane")
    parser.add_argument("--lanes", default="u_lane0,u_lane1,u_lane2,u_lane3")
    parser.add_argument("--top-netlist", default="build/pelmo_rcc/6_final.v")
    parser.add_argument("--lane-netlist", default="build/rcc_lane/6_final.v")
    parser.add_argument("--show", type=int, default=20, help="endpoints outside the allowed classes printed")
    parser.add_argument("--out", default="build/checks/exceptions")
    args = parser.parse_args()

    started = time.time()
    out = args.out
    os.makedirs(out, exist_ok=True)
    sdc = args.sdc or "constraints/%s_%s.sdc" % (args.level, args.mode)
    lanes = args.lanes.split(",") if args.level == "pelmo_rcc" else []
    try:
        sta_checks.need_file(sdc, "SDC")
        cut_sdc, exceptions = take_out(sdc, args.take_out, out)
        session_args = SimpleNamespace(top_netlist=args.top_netlist, lane_netlist=args.lane_netlist,
                                       top_module=args.top_module, lane_module=args.lane_module,
                                       lanes=args.lanes, sdc=cut_sdc, paths=0)
        figures, seconds = sta_checks.session(session_args, out, args.level, args.mode, args.corner, ["exceptions"],
                                              None, {"CHECK_EXCEPTIONS": tcl_list(exceptions)})
        cells = liberty_cells(sta_checks.liberty(args, args.corner))

        endpoints = {}
        for entry in sta_checks.values(figures, "endpoint"):
            key = (int(entry["exception"]), entry["pin"])
            if key in endpoints:
                endpoints[key]["checks"].add(entry["check"])
                continue
            endpoints[key] = dict(entry, checks={entry["check"]}, group=group_of(entry["pin"], lanes),
                                  kind=classify(entry, cells))
        searched = {int(entry["index"]) for entry in sta_checks.values(figures, "exception")}
        if searched != {entry["index"] for entry in exceptions}:
            raise CheckError("the session searched exceptions %s of %d" % (sorted(searched), len(exceptions)))
        targets = sta_checks.values(figures, "target")
    except CheckError as error:
        print("exceptions: ERROR %s" % error)
        sys.exit(2)
    except Exception as error:
        print("exceptions: ERROR %s: %s" % (type(error).__name__, error))
        sys.exit(2)

    # full list
    listing = os.path.join(out, "endpoints.tsv")
    with open(listing, "w") as handle:
        handle.write("exception\tclass\tstatus\tgroup\tendpoint\tcell\tchecks\tstartpoint\tinputs\n")
        for (index, pin), entry in sorted(endpoints.items()):
            handle.write("\t".join([str(index), entry["kind"], "ok" if entry["kind"] in ALLOWED else "MISS",
                                    entry["group"], pin, entry["cell"], ",".join(sorted(entry["checks"])),
                                    entry["start"], entry["inputs"]]) + "\n")

    groups = ["top"] + lanes
    lines = []
    misses = []
    for exception in exceptions:
        index = exception["index"]
        found = [entry for (number, _), entry in endpoints.items() if number == index]
        lines.append("exception %d, %s line %d: %s" % (index, sdc, exception["line"], exception["text"]))
        if not found:
            constants = sorted("%s=%s" % (entry["pin"], entry["value"]) for entry in targets
                               if int(entry["exception"]) == index)
            lines.append("  removes no path" + (" (its ends under case analysis: %s)" % ", ".join(constants)
                                               if constants else ""))
            continue
        rows = []
        for kind in sorted({entry["kind"] for entry in found}, key=lambda name: (name not in ALLOWED, name)):
            members = [entry for entry in found if entry["kind"] == kind]
            counts = ["%d" % sum(entry["group"] == group for entry in members) for group in groups]
            rows.append([kind] + counts + ["%d" % len(members), "ok" if kind in ALLOWED else "MISS"])
            if kind not in ALLOWED:
                misses += [(index, entry) for entry in members]
        lines.append("  " + sta_checks.table(["class"] + groups + ["total", "status"], rows).replace("\n", "\n  "))
    text = "\n".join(lines)
    if misses:
        text += "\n\nendpoints outside the allowed classes\n"
        shown = sorted(misses, key=lambda item: (item[0], item[1]["pin"]))[:args.show]
        text += sta_checks.table(["exception", "endpoint", "cell", "class", "from"],
                                 [[index, entry["pin"], entry["cell"], entry["kind"], entry["start"]]
                                  for index, entry in shown])
        if len(misses) > len(shown):
            text += "\nand %d more in %s" % (len(misses) - len(shown), listing)
    text += "\n\nfull list in %s" % listing
    text += "\n\nexceptions: %s, %d endpoints, %d outside the allowed classes, %.0f s" % (
        "FAIL" if misses else "PASS", len(endpoints), len(misses), time.time() - started)
    print(text)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
