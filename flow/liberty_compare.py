import argparse
import csv
import re
import sys

TOKEN = re.compile(r'[ \t\r]+|\\\r?\n|/\*.*?\*/|//[^\n]*|"((?:[^"\\]|\\.)*)"|([{}():;,\n])|([^\s{}():;,"]+)', re.S)
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
ARCS = {
    "setup": ("setup_rising", "constraint"),
    "hold": ("hold_rising", "constraint"),
    "clock_to_output": ("rising_edge", "cell"),
}


class LibertyError(Exception):
    pass


def tokenize(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: unparsed text {text[position:position + 20]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2):
            yield (match.group(2), match.group(2))
        elif match.group(3):
            yield ("word", match.group(3))


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(text):
    # a simple attribute may end at the line's end instead of a semicolon
    tokens = []
    for token in tokenize(text):
        if token[0] != "\n":
            tokens.append(token)
        elif tokens and tokens[-1][0] != ";":
            tokens.append(("end", ""))
    position = 0

    def skip_ends():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "end":
            position += 1

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            found = tokens[position][1] if position < len(tokens) else "end of file"
            raise LibertyError(f"expected {kind!r}, found {found!r}")
        position += 1
        return tokens[position - 1][1]

    def statements(group):
        nonlocal position
        skip_ends()
        while position < len(tokens) and tokens[position][0] != "}":
            name = expect("word")
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "end", "}"):
                    value.append(tokens[position][1])
                    position += 1
                if position < len(tokens) and tokens[position][0] in (";", "end"):
                    position += 1
                group.attributes[name] = " ".join(value)
                skip_ends()
                continue
            expect("(")
            arguments = []
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] in ("string", "word"):
                    arguments.append(tokens[position][1])
                elif tokens[position][0] not in (",", "end"):
                    raise LibertyError(f"unexpected {tokens[position][1]!r} in the arguments of {name}")
                position += 1
            expect(")")
            skip_ends()
            child = Group(name, arguments)
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                statements(child)
                expect("}")
            elif position < len(tokens) and tokens[position][0] == ";":
                position += 1
            group.children.append(child)
            skip_ends()

    root = Group("root", [])
    statements(root)
    if position != len(tokens):
        raise LibertyError(f"unparsed text at {tokens[position][1]!r}")
    return root


def numbers(text, what):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{what}: unparsed numbers {text!r}")


class Library:
    def __init__(self, path):
        with open(path) as file:
            root = parse(file.read())
        libraries = root.find("library")
        if len(libraries) != 1:
            raise LibertyError(f"{path}: {len(libraries)} library groups")
        library = libraries[0]
        self.path = path
        time_unit = library.attributes.get("time_unit", "").strip('"').lower()
        if time_unit not in TIME_UNITS:
            raise LibertyError(f"{path}: time unit {time_unit!r} is not handled")
        self.time_scale = TIME_UNITS[time_unit]
        capacitance = library.find("capacitive_load_unit")
        if len(capacitance) != 1 or len(capacitance[0].arguments) != 2 \
                or capacitance[0].arguments[1].lower() not in CAPACITANCE_UNITS:
            raise LibertyError(f"{path}: capacitive_load_unit is missing or not handled")
        self.capacitance_scale = float(capacitance[0].arguments[0]) \
            * CAPACITANCE_UNITS[capacitance[0].arguments[1].lower()]
        self.templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells")
        self.pins = {}
        for group in cells[0].children:
            members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.arguments[0]] = pin

    def axis(self, table, name):
        indexes = table.find(name)
        if not indexes and table.arguments and table.arguments[0] in self.templates:
            indexes = self.templates[table.arguments[0]].find(name)
        if len(indexes) != 1 or len(indexes[0].arguments) != 1:
            return None
        return numbers(indexes[0].arguments[0], f"{self.path}: {name}")

    def table_value(self, table, where, load):
        values = table.find("values")
        if len(values) != 1:
            raise LibertyError(f"{where}: no values")
        rows = [numbers(row, where) for row in values[0].arguments]
        if table.find("index_2") or len(rows) != 1:
            raise LibertyError(f"{where}: a table of more than one axis is not handled")
        row = [value * self.time_scale for value in rows[0]]
        if table.arguments == ["scalar"] or self.axis(table, "index_1") is None:
            if len(row) != 1:
                raise LibertyError(f"{where}: {len(row)} values without an index")
            return row[0]
        template = self.templates.get(table.arguments[0])
        variable = template.attributes.get("variable_1") if template else None
        if variable != "total_output_net_capacitance":
            raise LibertyError(f"{where}: index variable {variable!r} is not handled")
        index = [value * self.capacitance_scale for value in self.axis(table, "index_1")]
        if len(index) != len(row) or len(index) < 2:
            raise LibertyError(f"{where}: {len(index)} index values for {len(row)} values")
        # linear between neighbours and extrapolated past the ends, as STA reads the table
        upper = next((number for number in range(1, len(index)) if load <= index[number]), len(index) - 1)
        lower = upper - 1
        fraction = (load - index[lower]) / (index[upper] - index[lower])
        return row[lower] + fraction * (row[upper] - row[lower])

    # A setup or hold value is the arc's scalar constraint. A clock-to-output value
    # is the arc's delay table read at the output pin's own capacitance, which is
    # the port net's capacitance inside the block, plus any external load, since
    # the table's index is the total capacitance of the net.
    def arc(self, port, clock_pin, check, transition, load=None):
        where = f"{self.path}: {port}"
        pin = self.pins.get(port)
        if pin is None:
            raise LibertyError(f"{where}: no such pin")
        timing_type, prefix = ARCS[check]
        timings = [timing for timing in pin.find("timing")
                   if timing.attributes.get("related_pin", "").strip('"') == clock_pin
                   and timing.attributes.get("timing_type") == timing_type]
        where += f" {timing_type} {clock_pin}"
        if len(timings) != 1:
            raise LibertyError(f"{where}: {len(timings)} timing groups")
        tables = timings[0].find(f"{prefix}_{transition}" if prefix == "cell" else f"{transition}_{prefix}")
        where += f" {transition}"
        if len(tables) != 1:
            raise LibertyError(f"{where}: {len(tables)} tables")
        if prefix == "cell":
            try:
                own_load = float(pin.attributes["capacitance"]) * self.capacitance_scale
            except (KeyError, ValueError):
                raise LibertyError(f"{where}: no capacitance")
            load = own_load + (load or 0.0)
        return self.table_value(tables[0], where, load), load


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("MODE", "LIBERTY", "OWN"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = []
    try:
        for mode, liberty_path, own_path in arguments.mode:
            library = Library(liberty_path)
            with open(own_path) as file:
                own_rows = list(csv.DictReader(file))
            if not own_rows:
                raise LibertyError(f"{own_path}: no figures")
            for own in own_rows:
                if own["mode"] != mode:
                    raise LibertyError(f"{own_path}: a row of mode {own['mode']}")
                check, transition = own["check"], own["transition"]
                if check not in ARCS or transition not in ("rise", "fall"):
                    raise LibertyError(f"{own_path}: unknown arc {check} {transition}")
                arc = f"{check}_{transition}"
                load = None
                if own["load_ff"]:
                    load = float(own["load_ff"])
                    arc += f" at {own['load_ff']} fF"
                liberty, read_load = library.arc(own["port"], own["clock_pin"], check, transition, load)
                own_value = float(own["own_ps"])
                # view less own, with no negative zero
                difference = round(liberty - own_value, 2) + 0.0
                rows.append([mode, own["port"], own["clock"], arc,
                             f"{liberty:.2f}", f"{own_value:.2f}", f"{difference:.2f}"])
                if read_load is not None:
                    print(f"{mode} {own['port']} {arc}: table read at {read_load:.4f} fF")
    except (LibertyError, OSError, KeyError, ValueError) as error:
        print(f"liberty_compare: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["mode", "port", "clock", "arc", "liberty_ps", "own_ps", "difference_ps"])
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
