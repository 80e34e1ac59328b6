#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_")
INVERTER = re.compile(r"__(clk)?inv_")
SYNTHETIC = re.compile(r"^_\d+_$")
REGISTER_NAME = re.compile(r"\$_.*$")
BIT = re.compile(r"\[\d+\]$")
NEWLINE = "\n"


class Failure(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def need(mapping, key, where):
    if key not in mapping:
        raise Failure(f"{where}: no {key}")
    return mapping[key]


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n|/\*.*?\*/)+)
  | (?P<group>(?P<gkind>\w+)\s*\((?P<gargs>[^)]*)\)\s*\{)
  | (?P<simple>(?P<skey>\w+)\s*:\s*(?P<svalue>"[^"]*"|[^;"\n]*?)\s*;)
  | (?P<complex>(?P<ckey>\w+)\s*\((?P<cargs>(?:[^()"]|"[^"]*")*)\)\s*;)
  | (?P<close>\})
""", re.S | re.X)

KEPT_GROUPS = {"cell", "pin", "bus", "internal_power", "rise_power", "fall_power"}


def read_liberty(path, cells, units):
    """Pin directions and flags of every cell, and the internal power of clock pins."""
    text = path.read_text()
    stack = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        top = stack[-1] if stack else None
        if match["group"]:
            kind, name = match["gkind"], match["gargs"].strip().strip('"')
            record = None
            if kind == "cell":
                record = cells[name] = {"pins": {}, "ff": False, "gate": False}
            elif kind in ("pin", "bus") and top and top[0] in ("cell", "bus"):
                cell = next(entry[1] for entry in reversed(stack) if entry[0] == "cell")
                name = re.sub(r"\[.*\]$", "", name)
                record = cell["pins"].setdefault(name, {"power": []})
                if top[0] == "bus":
                    record.update({key: value for key, value in top[1].items() if key != "power"})
            elif kind == "internal_power" and top and top[0] == "pin":
                record = {}
                top[1]["power"].append(record)
            elif kind in ("rise_power", "fall_power") and top and top[0] == "internal_power":
                record = top[1][kind] = {}
            elif kind == "ff" and top and top[0] == "cell":
                top[1]["ff"] = True
            stack.append((kind if kind in KEPT_GROUPS else "other", record))
        elif match["simple"]:
            if top and top[1] is not None:
                key, value = match["skey"], match["svalue"].strip('"')
                top[1][key] = value
                if key == "clock_gating_integrated_cell":
                    top[1]["gate"] = True
        elif match["complex"]:
            key, arguments = match["ckey"], match["cargs"]
            if key == "values" and top and top[0] in ("rise_power", "fall_power"):
                numbers = re.findall(r"[-+0-9.eE]+", arguments.replace("\\\n", ""))
                top[1]["values"] = [finite(value) for value in numbers]
            elif key == "capacitive_load_unit" and not stack[1:]:
                scale, unit = (part.strip().strip('"') for part in arguments.split(","))
                units["capacitance"] = (finite(scale), unit.lower())
        elif match["close"]:
            if not stack:
                raise Failure(f"{path}:{line_of(text, match.start())}: unbalanced }}")
            stack.pop()
    if position != len(text) or stack:
        raise Failure(f"{path}:{line_of(text, position)}: cannot parse")


# Netlist

def net_names(expression, where):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Failure(f"{where}: cannot parse {expression[:60]}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    names = []
    for part in parts:
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", part):
            names.append(None)
        elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?", part):
            names.append(part.lstrip("\\"))
        else:
            raise Failure(f"{where}: cannot parse the net {part[:60]}")
    return names


def read_netlist(path):
    """Instances with their masters and pin nets, the ports, and the assigns."""
    text = path.read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda comment: re.sub(r"[^\n]", " ", comment[0]), text, flags=re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
    instances, ports, aliases = {}, {}, {}
    line = 1
    for statement in text.split(";"):
        body = statement.strip()
        where = f"{path}:{line + statement[:len(statement) - len(statement.lstrip())].count(NEWLINE)}"
        line += statement.count(NEWLINE)
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        if not body or re.fullmatch(r"(module\s+\S+\s*\(.*\)|wire\s.*)", body, re.S):
            continue
        if match := re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", body, re.S):
            for name in match[4].split(","):
                name = name.strip().lstrip("\\")
                if match[2] is None:
                    ports[name] = match[1]
                    continue
                high, low = int(match[2]), int(match[3])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match[1]
            continue
        if match := re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", body, re.S):
            left, right = net_names(match[1], where), net_names(match[2], where)
            if len(left) != len(right):
                raise Failure(f"{where}: assign of unequal widths")
            aliases.update(zip(left, right))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", body, re.S)
        if not match or connection.sub("", match[3]).replace(",", "").strip():
            raise Failure(f"{where}: cannot parse {body[:60]}")

        # Number the bits of a bus pin from the right, as Verilog does
        pins = {}
        for pin in connection.finditer(match[3]):
            nets = net_names(pin[2], where) if pin[2].strip() else []
            if len(nets) == 1:
                pins[pin[1]] = nets[0]
            elif nets:
                pins.update((f"{pin[1]}[{index}]", net) for index, net in enumerate(reversed(nets)))
        instances[match[2].lstrip("\\")] = (match[1], {pin: net for pin, net in pins.items() if net is not None})
    return instances, ports, aliases


# Activity and power files

def read_activity(path):
    """Transitions per second and duty of every pin and port, by name."""
    activity = {}
    lines = path.read_text().splitlines()
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            break
        match = pattern.fullmatch(line)
        try:
            activity[match[1].replace("\\", "")] = (finite(match[2]), finite(match[3]))
        except (TypeError, ValueError):
            raise Failure(f"{path}:{number}: cannot parse") from None
    else:
        raise Failure(f"{path}: the lines that apply the activity are missing")

    # Accept only the loop that applies the table after it
    rest = lines[number - 1:]
    if not any("set_power_pin_activity" in line for line in rest):
        raise Failure(f"{path}:{number}: cannot parse")
    for offset, line in enumerate(rest):
        if line.startswith('set "::so::activity('):
            raise Failure(f"{path}:{number + offset}: activity after the loop that applies it")
    return activity


def read_instances(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}:1: not the expected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], *(finite(field) for field in fields[2:]))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse") from None
    return rows


def read_groups(path):
    """The sign-off's power group of each instance that is not combinational."""
    groups = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if match := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            groups[match[2]] = match[1]
        elif not re.fullmatch(r"CLOCK \S+ \S+ \d+|SCRIPT FINISHED", line):
            raise Failure(f"{path}:{number}: cannot parse")
    if "SCRIPT FINISHED" not in lines:
        raise Failure(f"{path}: the run did not finish")
    return groups


# Tables

class Table:
    """Rows under headers. Beside other runs, a table shows its key columns, then the compared columns of each
    run, then its tail columns, and a table without compared columns is shown once for each run."""

    def __init__(self, title, headers, rows, note="", detail="", key=(0,), compare=None, tail=()):
        self.title, self.headers, self.rows, self.note, self.detail = title, headers, rows, note, detail
        self.key, self.compare, self.tail = tuple(key), compare and list(compare), tuple(tail)

    def full_note(self):
        return " ".join(filter(None, (self.note, self.detail)))

    def grid(self, rule):
        cells = [self.headers] + [[str(value) for value in row] for row in self.rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(self.headers))]
        lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells]
        border = "  ".join(rule * width for width in widths)
        return [border, lines[0], border] + lines[1:] + [border] if rule == "=" else [lines[0], border] + lines[1:]

    def text(self):
        note = ["", self.full_note()] if self.full_note() else []
        return "\n".join([self.title, ""] + self.grid("-") + note) + "\n"

    def rst(self):
        note = [self.full_note(), ""] if self.full_note() else []
        return "\n".join([self.title, "~" * len(self.title), ""] + note + self.grid("=")) + "\n"


def merge(tables, labels):
    first = tables[0]
    if first.compare is None:
        return [Table(f"{table.title}, {label}", table.headers, table.rows, table.note, table.detail)
                for table, label in zip(tables, labels)]
    rows = {}
    for index, table in enumerate(tables):
        for row in table.rows:
            key = tuple(str(row[column]) for column in first.key + first.tail)
            rows.setdefault(key, [[""] * len(first.compare) for _ in tables])[index] = [row[column]
                                                                                      for column in first.compare]
    width = len(first.key)
    headers = ([first.headers[column] for column in first.key]
               + [f"{first.headers[column]}, {label}" for label in labels for column in first.compare]
               + [first.headers[column] for column in first.tail])
    detail = " ".join(f"{label}: {table.detail}" for table, label in zip(tables, labels) if table.detail)
    return [Table(first.title, headers, [list(key[:width]) + sum(values, []) + list(key[width:])
                                         for key, values in rows.items()], first.note, detail)]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(share):
    return f"{share * 100:.1f}"


def mega(rate):
    return f"{rate / 1e6:.2f}"


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def literal(name):
    return f"``{name}``"


# Breakdown

class Run:
    def __init__(self, folder):
        self.folder = folder
        for path in ("report.json", "power/instances.tsv", "power/clocks.log", "power/power.tcl",
                     "power/unannotated.txt", "activity/activity.tcl", "layout/final.v"):
            if not (folder / path).is_file():
                raise Failure(f"{folder / path}: missing")

        # Read the sign-off figures
        progress(f"reading {folder / 'report.json'}")
        report = json.loads((folder / "report.json").read_text())
        figures = need(report, "figures", folder / "report.json")
        self.figures = {}
        for name in ("power", "macro", "clock", "sequential", "combinational", "internal", "switching", "leakage"):
            key = f"{name}_power_mw" if name != "power" else "power_mw"
            try:
                self.figures[name] = finite(need(figures, key, folder / "report.json"))
            except (TypeError, ValueError):
                raise Failure(f"{folder / 'report.json'}: {key} is not a number") from None

        # Read the Liberty files of the power run
        script = (folder / "power/power.tcl").read_text()
        match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
        here = re.search(r'^set ::so::here "(.*)"$', script, re.M)
        if not match or not here:
            raise Failure(f"{folder / 'power/power.tcl'}: no list of Liberty files or no folder")
        self.cells, units, self.macro_masters = {}, {}, set()
        for library in map(Path, re.findall(r'"([^"]+)"', match[1])):
            progress(f"reading {library}")
            before = set(self.cells)
            read_liberty(library, self.cells, units)
            # Take the copies that sign-off wrote beside its power run as the macros
            if library.parent == Path(here[1]):
                self.macro_masters |= set(self.cells) - before
            if units.pop("capacitance", None) != (1.0, "pf"):
                raise Failure(f"{library}: the capacitance unit is not 1 pF, so energies would not be in pJ")

        # Connect the routed netlist
        netlist = folder / "layout/final.v"
        progress(f"reading {netlist}")
        self.instances, self.ports, aliases = read_netlist(netlist)
        self.driver = {port: (None, port) for port, direction in self.ports.items() if direction == "input"}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in self.cells:
                raise Failure(f"{netlist}: no Liberty for {master} ({name})")
            for pin, net in pins.items():
                direction = self.direction(name, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise Failure(f"{netlist}: pin {name}/{pin} has direction {direction}")
        for port, net in aliases.items():
            if self.ports.get(port) == "output":
                self.loads[net].append((None, port))

        # Read activity, power and groups
        progress(f"reading {folder / 'activity/activity.tcl'}")
        self.activity = read_activity(folder / "activity/activity.tcl")
        progress(f"reading {folder / 'power/instances.tsv'}")
        self.power = read_instances(folder / "power/instances.tsv")
        self.watts = {name: row[4] for name, row in self.power.items()}
        self.unannotated = (folder / "power/unannotated.txt").read_text().split()
        self.groups = read_groups(folder / "power/clocks.log")
        if missing := set(self.instances) - set(self.power):
            raise Failure(f"{folder / 'power/instances.tsv'}: no power for {len(missing)} netlist instances, "
                          f"such as {min(missing)}")

    def direction(self, name, pin):
        master = self.instances[name][0]
        return need(self.cells[master]["pins"], BIT.sub("", pin), f"Liberty of {master}").get("direction")

    def pins_of(self, name, direction):
        return [net for pin, net in self.instances[name][1].items() if self.direction(name, pin) == direction]

    def pin_flag(self, name, flag):
        master, pins = self.instances[name]
        return [pin for pin in pins if self.cells[master]["pins"][BIT.sub("", pin)].get(flag) == "true"]

    def is_flop(self, name):
        return self.cells.get(self.power[name][0], {}).get("ff", False)

    def toggle(self, name):
        return need(self.activity, name, "the activity file")

    def net_rate(self, net):
        instance, pin = need(self.driver, net, "driver of net")
        return self.toggle(pin if instance is None else f"{instance}.{pin}")[0]

    def sum(self, names):
        return sum(self.watts[name] for name in names)

    def trace_clock(self, net):
        """The clock gate or port behind a clock net, through cells of one input."""
        while True:
            instance, pin = need(self.driver, net, "driver of clock net")
            if instance is None:
                return "port", pin
            if self.cells[self.instances[instance][0]]["gate"]:
                return "gate", instance
            feeds = self.pins_of(instance, "input")
            if len(feeds) != 1:
                return "logic", instance
            net = feeds[0]

    def gate_clock(self, gate):
        return self.instances[gate][1][self.pin_flag(gate, "clock_gate_clock_pin")[0]]

    def clock_root(self, net):
        kind, name = self.trace_clock(net)
        while kind == "gate":
            kind, name = self.trace_clock(self.gate_clock(name))
        return name if kind == "port" else f"{name} (logic)"

    def cone(self, name, forward, owner, walkable):
        """Pins of each unit that the cell reaches through top-level cells."""
        counts = collections.Counter()
        seen, todo = {name}, [name]
        while todo:
            current = todo.pop()
            for net in self.pins_of(current, "output" if forward else "input"):
                for other, _ in self.loads.get(net, []) if forward else [self.driver.get(net, (None, None))]:
                    if other in owner:
                        counts[owner[other]] += 1
                    elif other in walkable and other not in seen:
                        seen.add(other)
                        todo.append(other)
        return counts

    def classify(self):
        progress("assigning instances to units")
        self.kind, self.unit = {}, {}
        for name, (master, *_) in self.power.items():
            if master in self.macro_masters:
                self.kind[name] = "sram"
            elif "." in name:
                self.kind[name] = "unit"
            elif PHYSICAL.search(master):
                self.kind[name] = "physical"
            elif name not in self.instances:
                self.kind[name] = "unassigned"
            elif self.groups.get(name) == "clock":
                self.kind[name] = "clock tree"
            elif SYNTHETIC.match(name):
                self.kind[name] = "synthetic"
            elif name.startswith("scan_"):
                self.kind[name] = "scan"
            else:
                self.kind[name] = "repair"
            if self.kind[name] in ("sram", "unit"):
                self.unit[name] = name.split(".", 1)[0]

        # Assign top-level logic by its loads, else by its drivers
        # A cone that reaches several units goes to the unit with the most pins
        # reached, and a tie to the first of them by name.
        owner = dict(self.unit)
        walkable = {name for name, kind in self.kind.items() if kind in ("synthetic", "repair", "scan")}
        self.attributed, self.shared = {}, collections.Counter()
        for name in sorted(walkable - {name for name in walkable if self.kind[name] == "scan"}):
            counts = self.cone(name, True, owner, walkable) or self.cone(name, False, owner, walkable)
            if counts:
                self.attributed[name] = max(sorted(counts), key=counts.get)
                self.shared[self.kind[name]] += len(counts) > 1
            if self.kind[name] == "synthetic":
                if counts:
                    self.unit[name] = self.attributed[name]
                else:
                    self.kind[name] = "unassigned"

    def of_kind(self, *kinds):
        return [name for name, kind in self.kind.items() if kind in kinds]

    # Power by group

    def groups_table(self):
        figures = self.figures
        macros = self.of_kind("sram")
        liberty = self.sum(macros) * 1e3
        allowance = figures["macro"] - liberty
        found = collections.defaultdict(float)
        for name, watts in self.watts.items():
            found["macro" if name in macros else self.groups.get(name, "combinational")] += watts * 1e3
        for part, column in (("internal", 1), ("switching", 2), ("leakage", 3)):
            found[part] = sum(row[column] for row in self.power.values()) * 1e3
        found["macro"] += allowance
        found["power"] = sum(self.watts.values()) * 1e3 + allowance
        for group, value in found.items():
            if abs(value - figures[group]) > 1e-6:
                raise Failure(f"the {group} power of the report, {figures[group]:.6f} mW, differs from the "
                              f"instance table's {value:.6f} mW")
        rows = [
            ["macro", f"{figures['macro']:.3f}", f"{len(macros)} SRAM macros"],
            ["of it SRAM allowance", f"{allowance:.3f}", "the macro figure less the Liberty power below"],
            ["SRAM allowance per macro", f"{allowance / len(macros):.3f}", ""],
            ["of it SRAM Liberty power", f"{liberty:.3f}", "from the instance table"],
            ["clock", f"{figures['clock']:.3f}", "tree cells and clock gates"],
            ["sequential", f"{figures['sequential']:.3f}", "flip-flops and latches"],
            ["combinational", f"{figures['combinational']:.3f}", "all other cells"],
            ["total (``power_mw``)", f"{figures['power']:.3f}", ""],
            ["internal", f"{figures['internal']:.3f}", "of the cells, without the allowance"],
            ["switching", f"{figures['switching']:.3f}", ""],
            ["leakage", f"{figures['leakage']:.3f}", ""],
        ]
        return Table("Power by group", ["Group", "mW", "Note"], rows,
                     "Every figure is the sign-off report's. The instance table gives the same sums to within 1 nW.",
                     f"{len(self.unannotated)} pins without activity.", compare=[1], tail=[2])

    # Power by unit

    def unit_table(self):
        totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0.0, 0, 0.0])
        for name, kind in self.kind.items():
            if kind in ("sram", "unit", "synthetic"):
                entry = totals[self.unit[name]]
                entry[0] += 1
                entry[1] += self.is_flop(name)
                entry[3 if kind == "sram" else 2] += self.watts[name]
                if kind == "synthetic":
                    entry[4] += 1
                    entry[5] += self.watts[name]
            elif name in self.attributed:
                entry = totals[self.attributed[name]]
                entry[6] += 1
                entry[7] += self.watts[name]
        rows = []
        for unit in sorted(totals, key=lambda unit: -(totals[unit][2] + totals[unit][3])):
            cells, flops, logic, sram, assigned, assigned_w, repair, repair_w = totals[unit]
            rows.append([literal(unit), cells, flops, mw(logic), mw(sram) if sram else "", mw(logic + sram),
                         f"{assigned} / {mw(assigned_w)}" if assigned else "",
                         f"{repair} / {mw(repair_w)}" if repair else ""])
        for kind in ("clock tree", "repair", "scan", "physical", "unassigned"):
            names = self.of_kind(kind)
            rows.append([kind, len(names), "", mw(self.sum(names)), "", mw(self.sum(names)), "", ""])
        rows.append(["total", len(self.power), sum(map(self.is_flop, self.power)), "", "",
                     mw(sum(self.watts.values())), "", ""])
        shared = ", ".join(f"{count} {kind}" for kind, count in sorted(self.shared.items())) or "none"
        loose = [name for name in self.of_kind("repair") if name not in self.attributed]
        note = ("A cell with a hierarchical name belongs to the unit that its name begins with. A top-level cell from "
                "synthesis is assigned to the unit whose pins its fan-out cone reaches most often through other "
                "top-level logic, or else its fan-in cone, and a tie goes to the first unit by name. The repair "
                "column attributes the repair cells by the same rule, and is not added to the unit.")
        detail = (f"Cones that reached more than one unit: {shared}. Not assigned: "
                  f"{len(self.of_kind('unassigned'))} cells ({mw(self.sum(self.of_kind('unassigned')))} mW). "
                  f"Repair cells that reach no unit: {len(loose)} ({mw(self.sum(loose))} mW).")
        headers = ["Unit", "Cells", "Flip-flops", "Logic mW", "SRAM mW", "Total mW",
                   "Top-level cells assigned (count / mW)", "Repair cells by load (count / mW)"]
        return Table("Power by unit", headers, rows, note, detail, compare=[5, 7])

    # SRAM ports

    def sram_tables(self):
        ports, macros, totals = [], [], [0.0, 0.0]
        for name in sorted(self.of_kind("sram")):
            master, pins = self.instances[name]
            unit = literal(self.unit[name])
            summed = 0.0
            for clock_pin in sorted(self.pin_flag(name, "clock")):
                port = clock_pin[-1]
                rate = self.toggle(f"{name}.{clock_pin}")[0]
                energy = 0.0
                for entry in self.cells[master]["pins"][clock_pin]["power"]:
                    # Weigh each condition by the duty of its pins, as the timer does
                    probability = 1.0
                    for term in filter(None, re.split(r"\s*&\s*", entry.get("when", "").strip())):
                        if not re.fullmatch(r"!?\w+", term):
                            raise Failure(f"Liberty of {master}: cannot evaluate the condition {entry['when']}")
                        duty = self.toggle(f"{name}.{term.lstrip('!')}")[1]
                        probability *= 1 - duty if term.startswith("!") else duty
                    edges = [need(entry.get(edge, {}), "values", f"Liberty of {master} {clock_pin} {edge}")
                             for edge in ("rise_power", "fall_power")]
                    if any(len(values) != 1 for values in edges):
                        raise Failure(f"Liberty of {master}: the power of {clock_pin} is not a scalar")
                    energy += probability * (edges[0][0] + edges[1][0]) / 2
                if not energy:
                    raise Failure(f"Liberty of {master}: no internal power on {clock_pin}")
                watts = energy * 1e-12 * rate
                summed += watts
                need(pins, f"csb{port}", f"the pins of {name}")
                enable = 1 - self.toggle(f"{name}.csb{port}")[1]
                totals[0] += watts
                totals[1] += watts * enable
                role = "write" if f"web{port}" in pins else "read"
                ports.append([unit, f"{clock_pin} ({role})", literal(self.clock_root(pins[clock_pin])),
                              f"{rate / 2e6:.2f}", f"{enable * 100:.2f}", f"{energy:.3f}", mw(watts), mw(watts * enable)])
            internal = self.power[name][1]
            macros.append([unit, master.replace("sky130_sram_", ""), mw(summed), mw(internal),
                           f"{(summed - internal) * 1e3:+.4f}", mw(self.watts[name])])
        ports.append(["total", "", "", "", "", "", mw(totals[0]), mw(totals[1])])
        return [
            Table("SRAM power by port", ["Macro", "Port", "Clock", "MHz", "Enabled %", "pJ per edge", "Liberty mW",
                                         "mW if gated"], ports,
                  "Enabled is the share of time in which the chip select (active low) is asserted. The port's power is "
                  "the Liberty energy of its clock pin times the pin's edge rate, whatever the chip select. The last "
                  "column is that power in enabled cycles only.", key=(0, 1, 2), compare=[4, 6, 7], tail=(5,)),
            Table("SRAM ports against the instance table", ["Macro", "Master", "Ports mW", "Internal mW",
                                                            "Difference mW", "Instance total mW"], macros,
                  "The instance total adds the switching power of the macro's output nets and its leakage.",
                  compare=[2, 4, 5], tail=(1,)),
        ]

    # Clock network

    def clock_tables(self):
        gates = [name for name, (master, _) in self.instances.items() if self.cells[master]["gate"]]
        members = {name: self.clock_root(self.gate_clock(name) if name in gates else self.pins_of(name, "input")[0])
                   for name in self.of_kind("clock tree") + gates}
        roots = sorted(set(members.values()))
        sinks = collections.Counter()
        for name, (master, pins) in self.instances.items():
            if self.cells[master]["ff"] or master in self.macro_masters:
                for pin in self.pin_flag(name, "clock"):
                    sinks[self.clock_root(pins[pin]), master in self.macro_masters] += 1
        rows = []
        for root in roots:
            names = [name for name, other in members.items() if other == root]
            count = collections.Counter("gate" if name in gates else "inverter" if INVERTER.search(self.power[name][0])
                                        else "buffer" for name in names)
            internal, switching = (sum(self.power[name][column] for name in names) for column in (1, 2))
            rows.append([literal(root), f"{self.toggle(root)[0] / 2e6:.2f}" if root in self.ports else "",
                         count["buffer"], count["inverter"], count["gate"], sinks[root, False], sinks[root, True],
                         mw(internal), mw(switching), mw(self.sum(names))])
        masters = sorted({self.power[name][0] for name in members}, key=lambda master: -self.sum(
            name for name in members if self.power[name][0] == master))
        by_master = []
        for master in masters:
            row = [master.replace("sky130_fd_sc_hd__", "")]
            for root in roots:
                names = [name for name, other in members.items() if other == root and self.power[name][0] == master]
                row += [len(names), mw(self.sum(names))]
            by_master.append(row)
        by_master.append(["total"] + [value for root in roots for value in (
            sum(other == root for other in members.values()),
            mw(self.sum(name for name, other in members.items() if other == root)))])
        return [
            Table("Clock network by clock", ["Clock", "MHz", "Buffers", "Inverters", "Gates", "Flip-flops",
                                             "SRAM clock pins", "Internal mW", "Clock net switching mW", "Total mW"],
                  rows,
                  "The clock network is the sign-off's clock group: the top-level cells that drive clock nets, and the "
                  "clock gates. Switching is that of the clock nets they drive, and the sinks' own clock pin power is "
                  "in the sequential and macro groups.", compare=[1, 2, 7, 8, 9]),
            Table("Clock network by master",
                  ["Master"] + [f"{label} {root}" for root in roots for label in ("Cells", "mW")], by_master,
                  compare=list(range(1, 1 + 2 * len(roots)))),
        ]

    # Repair cells

    def repair_tables(self):
        repair = self.of_kind("repair", "scan")
        prefixes = collections.defaultdict(list)
        for name in repair:
            prefixes[re.sub(r"_?\d+$", "", name)].append(name)
        rows = []
        for prefix, names in sorted(prefixes.items(), key=lambda item: -self.sum(item[1])):
            masters = collections.Counter(short(self.power[name][0]) for name in names)
            rows.append([f"``{prefix}*``", len(names), mw(self.sum(names)),
                         ", ".join(f"{master} {count}" for master, count in masters.most_common(3))])
        tables = [Table("Repair and scan cells by name prefix", ["Prefix", "Cells", "mW", "Most used masters"], rows,
                        compare=[1, 2])]

        details = {}
        for name in prefixes["rebuffer"]:
            nets = self.pins_of(name, "output")
            if len(nets) != 1:
                raise Failure(f"{name}: drives {len(nets)} nets")
            details[name] = (nets[0], len(self.loads.get(nets[0], [])), self.net_rate(nets[0]),
                             self.attributed.get(name, "none"))

        def summary(title, label, key, compare):
            groups = collections.defaultdict(list)
            for name in details:
                groups[key(name)].append(name)
            rows = []
            for group, names in sorted(groups.items(), key=lambda item: -self.sum(item[1])):
                fanout = sum(details[name][1] for name in names) / len(names)
                rows.append([group, len(names), mw(self.sum(names)), f"{fanout:.1f}",
                             mega(sum(details[name][2] for name in names) / len(names))])
            return Table(title, [label, "Cells", "mW", "Fanout", "Toggle rate (M/s)"], rows,
                         "Fanout and toggle rate are means over the cells.", compare=compare)

        tables.append(summary("``rebuffer*`` cells by master", "Master", lambda name: short(self.power[name][0]), [1, 2]))
        tables.append(summary("``rebuffer*`` cells by the unit of their loads", "Unit",
                              lambda name: literal(details[name][3]), [1, 2, 3, 4]))
        costly = sorted(details, key=lambda name: -self.watts[name])[:20]
        tables.append(Table("The 20 costliest ``rebuffer*`` cells", ["Cell", "Master", "mW", "Driven net", "Fanout",
                                                                     "Toggle rate (M/s)", "Unit of the loads"],
                            [[literal(name), short(self.power[name][0]), mw(self.watts[name]), literal(details[name][0]),
                              details[name][1], mega(details[name][2]), literal(details[name][3])] for name in costly]))
        masters = collections.defaultdict(list)
        for name in prefixes["hold"]:
            masters[short(self.power[name][0])].append(name)
        tables.append(Table("``hold*`` cells by master", ["Master", "Cells", "mW"],
                            [[master, len(names), mw(self.sum(names))]
                             for master, names in sorted(masters.items(), key=lambda item: -self.sum(item[1]))],
                            compare=[1, 2]))
        return tables

    # Register gating

    def gating_tables(self):
        flops = {}
        for name, (master, pins) in self.instances.items():
            if not self.cells[master]["ff"]:
                continue
            # Spare flops have no output in use and a tied clock, so they hold
            # no register of the design
            outputs = [pin for pin in pins if self.direction(name, pin) == "output"]
            if not outputs:
                continue
            clock_pins = self.pin_flag(name, "clock")
            if len(clock_pins) != 1:
                raise Failure(f"{name}: {len(clock_pins)} clock pins")
            kind, source = self.trace_clock(pins[clock_pins[0]])
            root = self.clock_root(pins[clock_pins[0]])
            q_rate = self.toggle(f"{name}.{'Q' if 'Q' in outputs else outputs[0]}")[0]
            # Count Q changes against the cycles of the clock at the port, not the gated clock
            cycles = self.toggle(root)[0] / 2
            flops[name] = (self.unit.get(name, "top level"), source if kind == "gate" else None, q_rate / cycles)

        rows = []
        for unit in sorted({entry[0] for entry in flops.values()}):
            names = [name for name, entry in flops.items() if entry[0] == unit]
            free = [name for name in names if flops[name][1] is None]
            gated = len(names) - len(free)
            rows.append([literal(unit), len(names), gated, percent(gated / len(names)), len(free),
                         sum(flops[name][2] < 0.01 for name in free), sum(flops[name][2] < 0.1 for name in free),
                         mw(self.sum(names)), mw(self.sum(free))])
        headers = ["Unit", "Flip-flops", "Behind a gate", "Behind a gate %", "Not gated", "Q changes < 1 % of cycles",
                   "< 10 %", "Flip-flops mW", "Not gated mW"]
        tables = [Table("Flip-flops and clock gates by unit", headers, rows,
                        "A flip-flop is behind a gate when its clock pin traces back through buffers and inverters to a "
                        "clock gate's output. Q changes are the Q toggle rate over the clock frequency at the port.",
                        key=(0, 1, 2, 3, 4), compare=[5, 6, 7, 8])]

        enabled, rows = {}, []
        for gate in sorted({entry[1] for entry in flops.values()} - {None}):
            names = [name for name, entry in flops.items() if entry[1] == gate]
            enabled[gate] = self.toggle(f"{gate}.{self.pin_flag(gate, 'clock_gate_enable_pin')[0]}")[1]
            changes = sum(flops[name][2] for name in names) / len(names)
            rows.append([literal(gate), literal(self.clock_root(self.gate_clock(gate))), len(names),
                         f"{enabled[gate] * 100:.2f}", f"{changes * 100:.2f}", mw(self.watts[gate]), mw(self.sum(names))])
        tables.append(Table("Clock gates", ["Gate", "Clock", "Flip-flops", "Enabled %", "Mean Q changes %", "Gate mW",
                                            "Flip-flops mW"], rows,
                            "Enabled is the duty of the gate's enable pin. The enable changes at clock edges, so this is "
                            "the share of cycles in which the gate passes the clock.", key=(0, 1, 2), compare=[3, 4, 6]))

        registers = collections.defaultdict(list)
        for name in flops:
            registers[BIT.sub("", REGISTER_NAME.sub("", name))].append(name)
        candidates = []
        for register, names in registers.items():
            gate = flops[names[0]][1]
            clocked = enabled[gate] if gate else 1.0
            changes = [flops[name][2] for name in names]
            if clocked > 0.5 and sum(changes) / len(names) < 0.1:
                candidates.append((register, names, gate, clocked, changes))
        candidates.sort(key=lambda item: -self.sum(item[1]))
        rows = [[literal(register), len(names), literal(gate) if gate else "none", percent(clocked),
                 f"{sum(changes) / len(changes) * 100:.2f}", f"{sorted(changes)[len(changes) // 2] * 100:.3f}",
                 f"{max(changes) * 100:.2f}", mw(self.sum(names))]
                for register, names, gate, clocked, changes in candidates[:20]]
        count = sum(len(names) for _, names, *_ in candidates)
        tables.append(Table("Registers clocked in most cycles whose bits change in under 10 % of them (20 costliest)",
                            ["Register", "Bits", "Gate", "Clocked %", "Q changes %, mean", "median", "largest", "mW"],
                            rows,
                            f"{len(candidates)} such registers hold {count} flip-flops and "
                            f"{mw(self.sum(name for _, names, *_ in candidates for name in names))} mW."))
        return tables


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of sign-off run folders.")
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off run folder, the one that holds report.json")
    parser.add_argument("--label", action="append", help="name of each run in the tables, in order")
    parser.add_argument("--rst", type=Path, help="also write the tables as reStructuredText to this file")
    arguments = parser.parse_args()
    if arguments.label and len(arguments.label) != len(arguments.runs):
        parser.error("give one --label for each run folder")
    try:
        sections = []
        for folder in arguments.runs:
            run = Run(folder)
            run.classify()
            progress(f"computing the tables of {folder}")
            sections.append([run.groups_table(), run.unit_table(), *run.sram_tables(), *run.clock_tables(),
                             *run.repair_tables(), *run.gating_tables()])
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1

    # Put several runs side by side
    labels = arguments.label or [folder.name for folder in arguments.runs]
    tables = sections[0]
    if len(sections) > 1:
        tables = [merged for parts in zip(*sections) for merged in merge(list(parts), labels)]
    for table in tables:
        print(table.text())
    if arguments.rst:
        arguments.rst.parent.mkdir(parents=True, exist_ok=True)
        sources = ", ".join(arguments.label or map(str, arguments.runs))
        arguments.rst.write_text(f".. Generated by scripts/power_breakdown.py from {sources}\n\n"
                                 + "\n".join(table.rst() for table in tables))
        progress(f"wrote {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
