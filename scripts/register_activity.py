#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from dataclasses import dataclass, field


class ActivityError(Exception):
    pass


# GROUP LIST

@dataclass
class Group:
    label: str
    scope: str
    domain: str
    clock: str
    entries: int
    enable: str
    fields: list
    loads: str
    resolved: list = field(default_factory=list)   # one Entry for every matched scope and entry number


@dataclass
class Window:
    scope: str
    clock: str
    condition: str
    meaning: str


def read_groups(path):
    window = None
    groups = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ActivityError(f"cannot read {path}: {error.strerror}")
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith("window "):
            columns = [column.strip() for column in text[len("window "):].split("|")]
            if len(columns) != 4:
                raise ActivityError(f"{path}:{number}: window needs scope | clock | condition | meaning")
            window = Window(*columns)
            continue
        columns = [column.strip() for column in text.split("|")]
        if len(columns) != 8:
            raise ActivityError(f"{path}:{number}: expected 8 columns, found {len(columns)}")
        label, scope, domain, clock, entries, enable, fields, loads = columns
        if not entries.isdigit() or int(entries) < 1:
            raise ActivityError(f"{path}:{number}: entries must be a positive number")
        if loads not in ("enable", "every edge"):
            raise ActivityError(f"{path}:{number}: loads in 1.0 must be 'enable' or 'every edge'")
        groups.append(Group(label, scope, domain, clock, int(entries), enable,
                            [name.strip() for name in fields.split(",")], loads))
    if window is None:
        raise ActivityError(f"{path}: no window line")
    if not groups:
        raise ActivityError(f"{path}: no groups")
    return window, groups


def base_names(group):
    """Signal names that a group reads, as declared in its scope."""
    names = {group.clock}
    for name in group.fields:
        names.add(re.split(r"[\[/]", name)[0])
    names.update(identifiers(group.enable.replace("{i}", "0")))
    return names


# VERILATOR CONFIGURATION
# Tracing is switched off everywhere and back on for exactly the signals that the groups read, so the VCD stays small.

def verilator_config(window, groups):
    patterns = set()
    for name in identifiers(window.condition) | {window.clock}:
        patterns.add(f"{window.scope}.{name}")
    for group in groups:
        for name in base_names(group):
            patterns.add(f"{group.scope}.{name}")
    lines = ["`verilator_config", 'tracing_off -scope "*"']
    lines += [f'tracing_on -scope "{pattern}"' for pattern in sorted(patterns)]
    return "\n".join(lines) + "\n"


# ENABLE EXPRESSIONS
# Signals, bit and part selects, decimal numbers, parentheses, !, ==, !=, && and ||.

TOKEN = re.compile(r"\s*(?:(\|\||&&|==|!=|!|\(|\))|([A-Za-z_][\w.]*(?:\[\d+(?::\d+)?\])?)|(\d+))")


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ActivityError(f"cannot read expression '{text}' at '{text[position:]}'")
        operator, name, number = match.groups()
        if operator:
            found.append(("op", operator))
        elif name:
            found.append(("signal", name))
        else:
            found.append(("number", int(number)))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    return found


def identifiers(text):
    return {re.split(r"\[", value)[0] for kind, value in tokens(text) if kind == "signal"}


def parse(text):
    """Returns a tree of tuples: ('or'|'and'|'eq'|'ne', a, b), ('not', a), ('signal', name), ('number', n)."""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else (None, None)

    def take(expected=None):
        nonlocal position
        item = peek()
        if expected is not None and item != ("op", expected):
            raise ActivityError(f"expected '{expected}' in expression '{text}'")
        position += 1
        return item

    def either():
        node = both()
        while peek() == ("op", "||"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = compare()
        while peek() == ("op", "&&"):
            take()
            node = ("and", node, compare())
        return node

    def compare():
        node = unary()
        if peek() in (("op", "=="), ("op", "!=")):
            operator = take()[1]
            node = ("eq" if operator == "==" else "ne", node, unary())
        return node

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        if peek() == ("op", "("):
            take()
            node = either()
            take(")")
            return node
        kind, value = take()
        if kind not in ("signal", "number"):
            raise ActivityError(f"unexpected '{value}' in expression '{text}'")
        return (kind, value)

    tree = either()
    if position != len(items):
        raise ActivityError(f"unexpected '{items[position][1]}' in expression '{text}'")
    return tree


# VCD

@dataclass
class Variable:
    code: str
    width: int
    msb: int
    lsb: int


UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(stream):
    """Reads declarations up to $enddefinitions. Returns {full name: Variable} and the time step in ns."""
    variables = {}
    scopes = []
    words = []
    step = None
    for line in stream:
        words += line.split()
        while "$end" in words:
            end = words.index("$end")
            command, words = words[:end], words[end + 1:]
            if not command:
                continue
            if command[0] == "$scope":
                scopes.append(command[2])
            elif command[0] == "$upscope":
                scopes.pop()
            elif command[0] == "$var":
                width, code, name = int(command[2]), command[3], command[4]
                msb, lsb = width - 1, 0
                rest = "".join(command[5:])
                match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest)
                if match:
                    msb = int(match.group(1))
                    lsb = int(match.group(2)) if match.group(2) is not None else msb
                variables[".".join(scopes + [name])] = Variable(code, width, msb, lsb)
            elif command[0] == "$timescale":
                match = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(command[1:]))
                if not match:
                    raise ActivityError(f"cannot read the time scale '{' '.join(command[1:])}'")
                step = int(match.group(1)) * UNITS[match.group(2)]
            elif command[0] == "$enddefinitions":
                if step is None:
                    raise ActivityError("the VCD has no $timescale")
                return variables, step
    raise ActivityError("the VCD has no $enddefinitions")


def extend(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


# SELECTS

@dataclass
class Select:
    """A part of one VCD variable, as string positions of its value (msb first)."""
    code: str
    first: int
    last: int

    @property
    def width(self):
        return self.last - self.first


def select(variables, scope, name, entry, missing):
    """Resolves a field or a signal of an expression, with {i} already replaced, to a Select."""
    element = re.fullmatch(r"([\w.]+)/(\d+)", name)
    if element:
        base, size = element.group(1), int(element.group(2))
        variable = variables.get(f"{scope}.{base}")
        if variable is None:
            missing.append(f"{scope}.{base}")
            return None
        if variable.width % size:
            raise ActivityError(f"{scope}.{base} has {variable.width} bits, not a multiple of {size}")
        if (entry + 1) * size > variable.width:
            raise ActivityError(f"{scope}.{base} has no {size}-bit entry {entry}")
        first = variable.width - (entry + 1) * size
        return Select(variable.code, first, first + size)
    variable = variables.get(f"{scope}.{name}")
    if variable is not None:
        return Select(variable.code, 0, variable.width)
    part = re.fullmatch(r"([\w.]+)\[(\d+)(?::(\d+))?\]", name)
    if part:
        base = part.group(1)
        variable = variables.get(f"{scope}.{base}")
        if variable is not None:
            high = int(part.group(2))
            low = int(part.group(3)) if part.group(3) is not None else high
            top, bottom = max(variable.msb, variable.lsb), min(variable.msb, variable.lsb)
            if not (bottom <= low <= high <= top):
                raise ActivityError(f"{scope}.{name} is outside [{variable.msb}:{variable.lsb}]")
            if variable.msb >= variable.lsb:
                return Select(variable.code, variable.msb - high, variable.msb - low + 1)
            return Select(variable.code, low - variable.msb, high - variable.msb + 1)
    missing.append(f"{scope}.{name}")
    return None


def bind(tree, variables, scope, missing):
    """Replaces each signal of an expression tree by its Select."""
    kind = tree[0]
    if kind == "signal":
        return ("signal", select(variables, scope, tree[1], 0, missing))
    if kind == "number":
        return tree
    if kind == "not":
        return ("not", bind(tree[1], variables, scope, missing))
    return (kind, bind(tree[1], variables, scope, missing), bind(tree[2], variables, scope, missing))


def number(text):
    return int(text.replace("x", "0").replace("z", "0"), 2) if text else 0


def evaluate(tree, state):
    kind = tree[0]
    if kind == "number":
        return tree[1]
    if kind == "signal":
        part = tree[1]
        return number(state.get(part.code, "")[part.first:part.last])
    if kind == "not":
        return int(not evaluate(tree[1], state))
    if kind == "and":
        return int(bool(evaluate(tree[1], state)) and bool(evaluate(tree[2], state)))
    if kind == "or":
        return int(bool(evaluate(tree[1], state)) or bool(evaluate(tree[2], state)))
    if kind == "eq":
        return int(evaluate(tree[1], state) == evaluate(tree[2], state))
    return int(evaluate(tree[1], state) != evaluate(tree[2], state))


# RESOLUTION

@dataclass
class Entry:
    scope: str
    clock: str
    enable: tuple
    parts: list
    edges: int = 0
    enabled: int = 0
    changed: int = 0


def glob(pattern):
    return re.compile("".join(".*" if character == "*" else re.escape(character) for character in pattern))


def resolve(window, groups, variables):
    missing = []
    scopes = sorted({name.rsplit(".", 1)[0] for name in variables})

    window_clock = select(variables, window.scope, window.clock, 0, missing)
    window_condition = bind(parse(window.condition), variables, window.scope, missing)

    for group in groups:
        pattern = glob(group.scope)
        matched = [scope for scope in scopes if pattern.fullmatch(scope)]
        if not matched:
            missing.append(f"{group.scope} (no scope)")
            continue
        for scope in matched:
            clock = select(variables, scope, group.clock, 0, missing)
            for entry in range(group.entries):
                enable = group.enable.replace("{i}", str(entry))
                bound = bind(parse(enable), variables, scope, missing)
                parts = [select(variables, scope, name.replace("{i}", str(entry)), entry, missing)
                         for name in group.fields]
                if clock and None not in parts:
                    group.resolved.append(Entry(scope, clock.code, bound, parts))

    if missing:
        unique = sorted(set(missing))
        raise ActivityError("signals missing from the VCD:\n  " + "\n  ".join(unique))
    return window_clock.code, window_condition


# COUNTING
# Verilator writes the state at the end of each time step, so a flop's enable is the value held before the step of
# its clock's rising edge, and its new value is the one written in that step.

def count(stream, widths, window_code, window_condition, groups):
    entries = [entry for group in groups for entry in group.resolved]
    by_clock = {}
    for entry in entries:
        by_clock.setdefault(entry.clock, []).append(entry)
    clocks = set(by_clock) | {window_code}

    state = {}
    changes = {}
    time = None
    start = None
    last = None
    edges = {code: 0 for code in clocks}

    def step():
        nonlocal start
        if time is None:
            state.update(changes)
            changes.clear()
            return
        rising = [code for code in clocks
                  if changes.get(code, "") == "1" and state.get(code, "x") == "0"]
        if start is None and window_code in rising and evaluate(window_condition, state):
            start = time
        if start is not None:
            for code in rising:
                edges[code] += 1
                for entry in by_clock.get(code, []):
                    entry.edges += 1
                    if evaluate(entry.enable, state):
                        entry.enabled += 1
                    for part in entry.parts:
                        old = state.get(part.code, "")
                        new = changes.get(part.code, old)
                        if old[part.first:part.last] != new[part.first:part.last]:
                            entry.changed += 1
                            break
        state.update(changes)
        changes.clear()

    for line in stream:
        if not line or line[0] in "$\n ":
            continue
        head = line[0]
        if head == "#":
            step()
            time = int(line[1:])
            last = time
        elif head in "01xzXZ":
            changes[line[1:].strip()] = head.lower()
        elif head in "bB":
            value, code = line[1:].split()
            width = widths.get(code, len(value))
            changes[code] = value.lower() if len(value) == width else extend(value.lower(), width)
    step()
    return start, last, edges


# TABLE

def fraction(value):
    if 0 < value < 0.0005:
        return "< 0.001"
    return f"{value:.3f}"


def mean_and_max(values):
    return fraction(sum(values) / len(values)), fraction(max(values))


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def run_lines(path):
    """FIGURE lines of a bench log, which must end on BENCH PASS."""
    try:
        lines = [line for line in open(path).read().splitlines() if not line.startswith("- ")]
    except OSError as error:
        raise ActivityError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        raise ActivityError(f"{path} does not end on BENCH PASS")
    return [line.split()[1:] for line in lines if line.startswith("FIGURE ")]


def report(window, groups, start, last, edges, window_code, source, run, figures_found):
    lines = []
    if source:
        lines += [f".. {source}", ""]
    title = "Register activity of the workload run"
    lines += [title, "=" * len(title), ""]

    paragraphs = [
        "Release 1.0 clocks every flop at every edge of its domain and holds a value through a recirculating mux. "
        "The table gives, for each register group of the top and the channel, how often it is loaded and how often "
        "its value changes in the workload run, from which the groups to be clock gated are chosen.",

        f"The figures come from a VCD of the bench's workload run (``{run}``), built by Verilator with tracing "
        "limited to the signals below.",

        "Edges are the rising edges of the group's clock in the window. Enabled is the fraction of those edges at "
        "which the enable shown was true before the edge, and changed is the fraction at which the group's value "
        "changed. Where release 1.0 loads a group at every edge, the enable shown is the condition that a gate "
        "would use (the stage's valid), and an enable of 1 means that the group has no load condition. Queue "
        "groups are counted per entry, with the mean and maximum over every entry of every instance, and i in an "
        "enable is the entry number. Flops are per entry.",
    ]
    if figures_found:
        quoted = ", ".join(f"{name} {value}" for name, value in figures_found)
        paragraphs[1] += f" The run ended on BENCH PASS with {quoted}."
    paragraphs[1] += (f" Counting starts at the first ``{window.clock}`` edge at which {window.meaning} "
                      f"({start:.3f} ns) and goes on to the end of the run ({last:.3f} ns), "
                      f"{edges[window_code]} edges of ``{window.clock}`` in all.")
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 112) + [""]

    header = ["Group", "Instances", "Flops", "Clock", "Edges", "Enable", "Loads in 1.0",
              "Enabled mean", "Enabled max", "Changed mean", "Changed max"]
    rows = [header]
    for group in groups:
        entries = group.resolved
        if any(entry.edges == 0 for entry in entries):
            raise ActivityError(f"{group.label}: no edge of {group.clock} in the window at {group.scope}")
        instances = len({entry.scope for entry in entries})
        places = f"{instances} x {group.entries}" if group.entries > 1 else str(instances)
        scope = group.scope[len(window.scope) + 1:] if group.scope.startswith(window.scope + ".") else group.scope
        flops = sum(part.width for part in entries[0].parts)
        counts = sorted({entry.edges for entry in entries})
        edge_text = str(counts[0]) if len(counts) == 1 else f"{counts[0]} to {counts[-1]}"
        enabled = [entry.enabled / entry.edges for entry in entries]
        changed = [entry.changed / entry.edges for entry in entries]
        enable = group.enable.replace("{i}", "i")
        rows.append([group.label, f"``{scope}`` ({places})", str(flops), group.domain, edge_text, f"``{enable}``",
                     group.loads, *mean_and_max(enabled), *mean_and_max(changed)])
    lines += table(rows)
    return "\n".join(lines) + "\n"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Register activity from a VCD, as a reStructuredText table.")
    parser.add_argument("groups", help="group list")
    parser.add_argument("vcd", nargs="?", help="VCD of the run")
    parser.add_argument("--verilator-config", action="store_true",
                        help="print the Verilator configuration that traces the groups' signals, and stop")
    parser.add_argument("--log", help="bench log of the run, which must end on BENCH PASS")
    parser.add_argument("--run", default="+test=workload", help="the run's arguments, as quoted in the text")
    parser.add_argument("--source", default="", help="first line of the document, written as a comment")
    arguments = parser.parse_args()

    try:
        window, groups = read_groups(arguments.groups)
        if arguments.verilator_config:
            sys.stdout.write(verilator_config(window, groups))
            return 0

        if arguments.vcd is None:
            raise ActivityError("no VCD given")
        figures_found = run_lines(arguments.log) if arguments.log else []
        try:
            stream = open(arguments.vcd)
        except OSError as error:
            raise ActivityError(f"cannot read {arguments.vcd}: {error.strerror}")
        with stream:
            variables, time_step = read_header(stream)
            window_code, window_condition = resolve(window, groups, variables)
            widths = {variable.code: variable.width for variable in variables.values()}
            start, last, edges = count(stream, widths, window_code, window_condition, groups)
        if start is None:
            raise ActivityError(f"the window condition never held at an edge of {window.scope}.{window.clock}")

        sys.stdout.write(report(window, groups, start * time_step, last * time_step, edges, window_code,
                                arguments.source, arguments.run, figures_found))
    except ActivityError as error:
        print(f"register_activity: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
