#!/usr/bin/env python3
# ============================================================================
# idle_ratio.py : netlist names and pin activity for idle power
# ============================================================================

import re
import sys

# Verilator traces no name that starts with an underscore, which is how Yosys
# names its logic cells and nets. The simulated netlist carries those names
# with this prefix, and the activity files get the original names back.
PREFIX = "x"
USAGE = """usage: idle_ratio.py rename NETLIST
       idle_ratio.py window START.saif END.saif WINDOW.saif
       idle_ratio.py pins RUN.saif NETLIST SCOPE OUT.saif"""


def fail(text):
    sys.exit("idle_ratio.py: " + text)


# ----------------------------------------------------------------------------
# Netlist names
# ----------------------------------------------------------------------------
def rename(netlist):
    with open(netlist) as handle:
        text = handle.read()
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
    taken = [name for name in token.findall(text) if name.lstrip("\\").startswith(PREFIX + "_")]
    if taken:
        fail("%s already holds names such as %s" % (netlist, taken[0]))
    count = 0

    def prefixed(match):
        nonlocal count
        name = match.group(0)
        if name.startswith("_"):
            count += 1
            return PREFIX + name
        if name.startswith("\\_"):
            count += 1
            return "\\" + PREFIX + name[1:]
        return name

    text = token.sub(prefixed, text)
    if count == 0:
        fail("no name with a leading underscore in " + netlist)
    with open(netlist, "w") as handle:
        handle.write(text)
    print("idle_ratio.py: %d names given the prefix %s" % (count, PREFIX))


# Names start a string or follow an opening parenthesis or brace, a comma,
# a blank or an escape.
given = re.compile(r"(?:^|(?<=[({,\s\\]))%s(?=_)" % PREFIX)


def restore(line):
    return given.sub("", line)


# ----------------------------------------------------------------------------
# Activity window
# ----------------------------------------------------------------------------
# Both files come from one simulation binary and differ only in their
# figures, so they are read line by line side by side. Each net's time at 0,
# time at 1 and toggle count in the window are the differences.
def window(start_file, end_file, window_file):
    net = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
    duration = re.compile(r"^\(DURATION (\d+)\)$")
    nets = 0
    length = 0
    with open(start_file) as start, open(end_file) as end, open(window_file, "w") as out:
        for number, (early, late) in enumerate(zip(start, end), 1):
            early, late = early.rstrip("\n"), late.rstrip("\n")
            early_net, late_net = net.match(early), net.match(late)
            if early_net and late_net and early_net.group(1) == late_net.group(1):
                values = [int(b) - int(a) for a, b in zip(early_net.groups()[1:], late_net.groups()[1:])]
                if min(values) < 0:
                    fail("line %d runs backwards" % number)
                out.write("%s(T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))\n"
                          % (restore(late_net.group(1)), *values))
                nets += 1
            elif duration.match(early) and duration.match(late):
                length = int(duration.match(late).group(1)) - int(duration.match(early).group(1))
                if length <= 0:
                    fail("the window has no length")
                out.write("(DURATION %d)\n" % length)
            elif early == late:
                out.write(restore(late) + "\n")
            else:
                fail("the files part at line %d" % number)
        if start.readline() or end.readline():
            fail("the files differ in length")
    if nets == 0 or length == 0:
        fail("no nets or no duration in " + end_file)
    print("idle_ratio.py: %d nets over %d ps" % (nets, length))


# ----------------------------------------------------------------------------
# Activity of every cell pin
# ----------------------------------------------------------------------------
# Only the nets of the netlist are traced. Each pin takes the activity of its
# net, which is exact in a simulation without delays.
def plain(name):
    return restore(name.strip()).lstrip("\\").replace("\\", "")


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_nets(run_file, scope):
    entry = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) .*\))\)$")
    header = []
    nets = {}
    stack = []
    in_net = False
    with open(run_file) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = entry.match(text)
                if not match:
                    fail("unparsed line %d of %s: %s" % (number, run_file, text))
                if stack == scope:
                    nets[plain(match.group(1))] = match.group(2)
            elif not stack and text:
                header.append(text)
    duration = [int(text.split()[1].rstrip(")")) for text in header if text.startswith("(DURATION ")]
    if not duration or not nets:
        fail("no duration or no nets of %s in %s" % ("/".join(scope), run_file))
    return header, nets, duration[0]


def read_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    cells = []
    for kind, name, body in cell.findall(text):
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for port, expression in pin.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                pins += [("%s[%d]" % (port, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]
            elif expression:
                pins.append((port, expression))
        cells.append((plain(name), pins))
    if not cells:
        fail("no cells in " + netlist)
    return cells


def pins(run_file, netlist, scope, out_file):
    scope = scope.split("/")
    header, nets, duration = read_nets(run_file, scope)
    cells = read_cells(netlist)
    constant = {"1'b0": "(T0 %d) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0)" % duration,
                "1'b1": "(T0 0) (T1 %d) (TZ 0) (TX 0) (TB 0) (TC 0)" % duration}
    written = 0
    missing = []
    with open(out_file, "w") as out:
        out.write("\n".join(header) + "\n")
        for depth, name in enumerate(scope, 1):
            out.write(" " * depth + "(INSTANCE %s\n" % name)
        indent = " " * (len(scope) + 1)
        out.write(indent + "(NET\n")
        for net, activity in nets.items():
            out.write("%s (%s %s)\n" % (indent, saif_name(net), activity))
        out.write(indent + ")\n")
        for name, connections in cells:
            lines = []
            for port, expression in connections:
                activity = constant.get(expression) or nets.get(plain(expression))
                if activity is None:
                    missing.append("%s/%s (%s)" % (name, port, plain(expression)))
                    continue
                lines.append("%s  (%s %s)\n" % (indent, saif_name(port), activity))

            # Fillers and taps have no signal pins, and an empty NET list is
            # a syntax error to the reader.
            if lines:
                out.write("%s(INSTANCE %s\n%s (NET\n" % (indent, name, indent))
                out.writelines(lines)
                out.write("%s )\n%s)\n" % (indent, indent))
                written += len(lines)
        for depth in range(len(scope), -1, -1):
            out.write(" " * depth + ")\n")
    print("idle_ratio.py: %d pins of %d cells from %d nets, %d pins on nets without activity%s"
          % (written, len(cells), len(nets), len(missing), (", such as " + missing[0]) if missing else ""))


commands = {"rename": (rename, 1), "window": (window, 3), "pins": (pins, 4)}
if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
    sys.exit(USAGE)
commands[sys.argv[1]][0](*sys.argv[2:])
