#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

NOMINAL = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
EDGES = ("rr", "rf", "fr", "ff")
REFERENCE_SLEW = 20.0
# Added to every late output group, in ps (see main).
LATE_ALLOWANCE = 2.0


class ModelError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise ModelError(f"{where}: {text!r} is not a number") from None
    if value != value or abs(value) > 1e6:
        raise ModelError(f"{where}: {text} is out of range")
    return value


def read_model(path):
    model = {"pins": {}, "pin_only": {}, "clocks": {}, "inputs": defaultdict(dict), "outputs": defaultdict(dict),
             "arcs": defaultdict(dict), "tree": defaultdict(dict)}
    ended = False
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            where = f"{path} line {count}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise ModelError(f"{where}: text after the end line")
            kind = words[0]
            if kind == "end":
                ended = True
            elif kind in ("level", "corner"):
                model[kind] = words[1]
            elif kind == "area":
                model["area"] = number(words[1], where)
            elif kind in ("clock_slews", "data_slews", "loads"):
                model[kind] = [number(word, where) for word in words[1:]]
                if len(model[kind]) < 2 or sorted(model[kind]) != model[kind] or None in model[kind]:
                    raise ModelError(f"{where}: {kind} must rise, with two values at least")
            elif kind == "pin" and len(words) == 5:
                model["pins"][words[1]] = (words[2], number(words[3], where))
                model["pin_only"][words[1]] = number(words[4], where)
            elif kind == "clock" and len(words) == 4:
                model["clocks"][words[1]] = words[2]
            elif kind == "input" and len(words) == 9:
                key = (number(words[3], where), number(words[4], where))
                model["inputs"][(words[1], words[2])][key] = [number(word, where) for word in words[5:]]
            elif kind == "output" and len(words) == 13:
                key = (number(words[3], where), number(words[4], where))
                model["outputs"][(words[1], words[2])][key] = [number(word, where) for word in words[5:]]
            elif kind == "arc" and len(words) == 17:
                key = (number(words[3], where), number(words[4], where))
                model["arcs"][(words[1], words[2])][key] = [number(word, where) for word in words[5:]]
            elif kind == "tree" and len(words) == 5:
                model["tree"][words[1]][number(words[2], where)] = (number(words[3], where), number(words[4], where))
            else:
                raise ModelError(f"{where}: unreadable line {line.strip()!r}")
    if not ended:
        raise ModelError(f"{path}: no end line, so the tables are cut short")
    for name in ("level", "corner", "area", "clock_slews", "data_slews", "loads"):
        if name not in model:
            raise ModelError(f"{path}: no {name} line")
    if model["corner"] not in NOMINAL:
        raise ModelError(f"{path}: corner {model['corner']} is not one of {' '.join(NOMINAL)}")
    if not model["clocks"]:
        raise ModelError(f"{path}: no clock")
    return model


# cell_rise and cell_fall of a buffer, as (slews, loads, values) each, from LIBERTY:CELL.
def driver_table(spec):
    path, cell = spec.rsplit(":", 1)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ModelError(f"{cell} is not in {path}")
    tables = {}
    for name in ("cell_rise", "cell_fall"):
        match = re.compile(name + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                           r'\s*values\s*\(([^;]*)\);').search(text, start)
        if not match:
            raise ModelError(f"no {name} table for {cell} in {path}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise ModelError(f"{name} of {cell} in {path} does not match its indices")
        tables[name] = (slews, loads, rows)
    return tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(points, value):
        upper = next((index for index, point in enumerate(points) if point >= value), len(points) - 1)
        upper = min(max(upper, 1), len(points) - 1)
        lower = upper - 1
        return lower, upper, (value - points[lower]) / (points[upper] - points[lower])

    row_low, row_high, row_part = bracket(slews, slew)
    column_low, column_high, column_part = bracket(loads, load)
    near = rows[row_low][column_low] + column_part * (rows[row_low][column_high] - rows[row_low][column_low])
    far = rows[row_high][column_low] + column_part * (rows[row_high][column_high] - rows[row_high][column_low])
    return near + row_part * (far - near)


# The most by which a pin's lumped capacitance puts the driver's edge late against the net it stands for:
# the driver's delay into the net's whole capacitance less its delay into the pins' alone.
def shielding(driver, total, pins):
    return max(lookup(driver[name], REFERENCE_SLEW, total) - lookup(driver[name], REFERENCE_SLEW, pins)
               for name in ("cell_rise", "cell_fall"))


def grid(table, first, second, where):
    missing = [(a, b) for a in first for b in second if (a, b) not in table]
    if missing:
        raise ModelError(f"{where}: no values at {len(missing)} points of the grid, such as {missing[0]}")
    extra = set(table) - {(a, b) for a in first for b in second}
    if extra:
        raise ModelError(f"{where}: values off the grid, such as {sorted(extra)[0]}")


def column(table, first, second, index, where, required=True):
    values = [[table[(a, b)][index] for b in second] for a in first]
    present = sum(value is not None for row in values for value in row)
    if present == 0:
        if required:
            raise ModelError(f"{where}: no values")
        return None
    if present != len(first) * len(second):
        raise ModelError(f"{where}: values at some points of the grid only")
    return values


def merge(tables, pick):
    present = [table for table in tables if table is not None]
    if not present:
        return None
    return [[pick(values) for values in zip(*rows)] for rows in zip(*present)]


def table_text(name, template, values, indent):
    pad = " " * indent
    rows = ", \\\n".join(f'{pad}    "' + ", ".join(f"{value:.4f}" for value in row) + '"' for row in values)
    return f"{pad}{name}({template}) {{\n{pad}  values( \\\n{rows});\n{pad}}}\n"


def timing_group(related, timing_type, tables, template, indent, sense=None, side=None):
    pad = " " * indent
    text = f"{pad}timing() {{\n{pad}  related_pin : \"{related}\";\n"
    if sense:
        text += f"{pad}  timing_sense : {sense};\n"
    text += f"{pad}  timing_type : {timing_type};\n"
    # OpenSTA shares one model among timing groups that match in pins, type and condition, so the late and the
    # early group differ in sdf_cond, which no timer evaluates.
    if side:
        text += f"{pad}  sdf_cond : \"{side}\";\n"
    for name, values in tables:
        if values is not None:
            text += table_text(name, template, values, indent + 2)
    return text + f"{pad}}}\n"


def late_and_early(related, timing_type, late, early, slews, template, indent, sense=None):
    text = ""
    for side, delays, transitions in (("late", late, slews[0:2]), ("early", early, slews[2:4])):
        tables = [("cell_rise", delays[0]), ("rise_transition", transitions[0] if delays[0] else None),
                  ("cell_fall", delays[1]), ("fall_transition", transitions[1] if delays[1] else None)]
        text += timing_group(related, timing_type, tables, template, indent, sense, side)
    return text


def shifted(table, amount):
    return None if table is None else [[value + amount for value in row] for row in table]


def write_liberty(model, output, margins):
    clock_slews, data_slews, loads = model["clock_slews"], model["data_slews"], model["loads"]
    voltage, temperature = NOMINAL[model["corner"]]
    name = f"{model['level']}_{model['corner']}"
    ports = {port: clock for clock, port in model["clocks"].items()}

    def index(values):
        return ", ".join(f"{value:g}" for value in values)

    text = [f"library ({name}) {{\n"]
    text.append("  comment : \"Written by flow/common/views_liberty.py from flow/common/views_model.tcl\";\n")
    text.append("  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n"
                "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n"
                "  leakage_power_unit : \"1pW\";\n  capacitive_load_unit (1, ff);\n")
    for threshold in ("input_threshold_pct", "output_threshold_pct"):
        text.append(f"  {threshold}_rise : 50;\n  {threshold}_fall : 50;\n")
    text.append("  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;\n"
                "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;\n"
                "  slew_derate_from_library : 1.0;\n")
    text.append(f"  nom_process : 1;\n  nom_temperature : {temperature:g};\n  nom_voltage : {voltage:g};\n")
    templates = {
        "constraint": ("related_pin_transition", clock_slews, "constrained_pin_transition", data_slews),
        "clock_load": ("input_net_transition", clock_slews, "total_output_net_capacitance", loads),
        "data_load": ("input_net_transition", data_slews, "total_output_net_capacitance", loads),
    }
    for template, (first, first_index, second, second_index) in templates.items():
        text.append(f"  lu_table_template({template}) {{\n    variable_1 : {first};\n    variable_2 : {second};\n"
                    f"    index_1(\"{index(first_index)}\");\n    index_2(\"{index(second_index)}\");\n  }}\n")
    text.append(f"  lu_table_template(clock_tree) {{\n    variable_1 : input_net_transition;\n"
                f"    index_1(\"{index(clock_slews)}\");\n  }}\n")

    buses = defaultdict(list)
    singles = []
    for pin in model["pins"]:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(pin)
    for bus, bits in sorted(buses.items()):
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            raise ModelError(f"bus {bus} has gaps in its bits")
        text.append(f"  type ({bus}) {{\n    base_type : array;\n    data_type : bit;\n    bit_width : {len(bits)};\n"
                    f"    bit_from : {max(bits)};\n    bit_to : {min(bits)};\n    downto : true;\n  }}\n")

    text.append(f"  cell ({model['level']}) {{\n    area : {model['area']:.3f};\n    is_macro_cell : true;\n"
                "    dont_touch : true;\n    dont_use : true;\n")

    def clock_tables(kind, pin, second):
        for clock in model["clocks"]:
            table = model[kind].get((pin, clock))
            if table:
                where = f"{kind[:-1]} {pin} at {clock}"
                grid(table, clock_slews, second, where)
                yield clock, table, where

    def pin_text(pin, indent):
        direction, capacitance = model["pins"][pin]
        pad = " " * indent
        body = f"{pad}pin (\"{pin}\") {{\n{pad}  direction : {direction};\n"
        if pin in ports:
            clock = ports[pin]
            body += f"{pad}  clock : true;\n{pad}  capacitance : {capacitance:.4f};\n"
            tree = model["tree"].get(clock, {})
            if sorted(tree) != clock_slews:
                raise ModelError(f"clock {clock}: the tree's arrivals do not cover the clock transitions")
            for position, timing_type in ((0, "min_clock_tree_path"), (1, "max_clock_tree_path")):
                values = [tree[slew][position] for slew in clock_slews]
                body += f"{pad}  timing() {{\n{pad}    timing_sense : positive_unate;\n{pad}    timing_type : {timing_type};\n"
                for table in ("cell_rise", "cell_fall"):
                    body += (f"{pad}    {table}(clock_tree) {{\n{pad}      values(\"" +
                             ", ".join(f"{value:.4f}" for value in values) + f"\");\n{pad}    }}\n")
                body += f"{pad}  }}\n"
        elif direction == "input":
            body += f"{pad}  capacitance : {capacitance:.4f};\n{pad}  max_transition : {data_slews[-1]:g};\n"
            for clock, table, where in clock_tables("inputs", pin, data_slews):
                for timing_type, rise, fall, margin in (("setup_rising", 0, 1, margins["setup"][clock]),
                                                        ("hold_rising", 2, 3, 0.0)):
                    tables = [("rise_constraint", shifted(column(table, clock_slews, data_slews, rise, where, False), margin)),
                              ("fall_constraint", shifted(column(table, clock_slews, data_slews, fall, where, False), margin))]
                    if tables[0][1] is None and tables[1][1] is None:
                        continue
                    body += timing_group(model["clocks"][clock], timing_type, tables, "constraint", indent + 2)
        else:
            body += f"{pad}  capacitance : 0;\n"
            for clock, table, where in clock_tables("outputs", pin, loads):
                late = [column(table, clock_slews, loads, position, where, False) for position in (0, 1)]
                early = [column(table, clock_slews, loads, position, where, False) for position in (2, 3)]
                slews = [column(table, clock_slews, loads, position, where, False) for position in (4, 5, 6, 7)]
                check_order(late, early, where)
                late = [shifted(table, margins["late"]["outputs"]) for table in late]
                early = [shifted(table, -margins["early"][clock]) for table in early]
                body += late_and_early(model["clocks"][clock], "rising_edge", late, early, slews, "clock_load", indent + 2)
            for (source, target), table in sorted(model["arcs"].items()):
                if target != pin:
                    continue
                where = f"arc {source} to {target}"
                grid(table, data_slews, loads, where)
                edges = {edge: (column(table, data_slews, loads, 2 * position, where, False),
                                column(table, data_slews, loads, 2 * position + 1, where, False))
                         for position, edge in enumerate(EDGES)}
                present = {edge for edge, (late, _) in edges.items() if late is not None}
                if not present:
                    raise ModelError(f"{where}: no edge has a delay")
                if present <= {"rr", "ff"}:
                    sense, rise, fall = "positive_unate", ["rr"], ["ff"]
                elif present <= {"rf", "fr"}:
                    sense, rise, fall = "negative_unate", ["fr"], ["rf"]
                else:
                    sense, rise, fall = "non_unate", ["rr", "fr"], ["rf", "ff"]
                late = [merge([edges[edge][0] for edge in rise], max), merge([edges[edge][0] for edge in fall], max)]
                early = [merge([edges[edge][1] for edge in rise], min), merge([edges[edge][1] for edge in fall], min)]
                check_order(late, early, where)
                late = [shifted(table, margins["late"]["outputs"]) for table in late]
                early = [shifted(table, -margins["arc"][source]) for table in early]
                slews = [column(table, data_slews, loads, position, where) for position in (8, 9, 10, 11)]
                body += late_and_early(source, "combinational", late, early, slews, "data_load", indent + 2, sense)
        return body + f"{pad}}}\n"

    for pin in sorted(singles):
        text.append(pin_text(pin, 4))
    for bus, bits in sorted(buses.items()):
        direction = model["pins"][f"{bus}[{bits[0]}]"][0]
        text.append(f"    bus (\"{bus}\") {{\n      bus_type : {bus};\n      direction : {direction};\n")
        for bit in sorted(bits, reverse=True):
            text.append(pin_text(f"{bus}[{bit}]", 6))
        text.append("    }\n")
    text.append("  }\n}\n")
    output.write("".join(text))


def check_order(late, early, where):
    for late_table, early_table in zip(late, early):
        if (late_table is None) != (early_table is None):
            raise ModelError(f"{where}: an edge has a late delay without an early one, or the reverse")
        if late_table is None:
            continue
        for late_row, early_row in zip(late_table, early_table):
            for late_value, early_value in zip(late_row, early_row):
                if late_value < early_value - 1e-3:
                    raise ModelError(f"{where}: late delay {late_value} is below early delay {early_value}")


def main():
    parser = argparse.ArgumentParser(description="Liberty timing view of a level from its measured tables.")
    parser.add_argument("model", help="tables of flow/common/views_model.tcl")
    parser.add_argument("liberty", help="Liberty file to write")
    parser.add_argument("--clock-driver", required=True, metavar="LIBERTY:CELL",
                        help="the buffer assumed to drive each clock pin")
    parser.add_argument("--data-driver", required=True, metavar="LIBERTY:CELL",
                        help="the buffer assumed to drive each input with a combinational arc")
    parser.add_argument("--margins", required=True, help="file to write the margins to, in ps")
    arguments = parser.parse_args()
    try:
        model = read_model(arguments.model)
        clock_driver = driver_table(arguments.clock_driver)
        data_driver = driver_table(arguments.data_driver)
        # A clock pin's margin bounds the lumped capacitance's error on the clock edge, and goes on setup and
        # on early launches. The early groups take it a second time as an allowance for the top's wire,
        # whose resistance lets an output driver switch sooner than into the lumped load of the tables.
        # Every late group of an output, clock-to-output or combinational, takes LATE_ALLOWANCE for the top's
        # wire on the other side: the timer reads an output's table at the effective capacitance that the
        # wire's resistance leaves, where the partition's own driver sees its internal wire and the top's as
        # one net. On release 1.2's layouts that read up to 1.25 ps optimistic at FF (a slice output into a
        # long top net, 94 ps of transition at its far end). The allowance is found on the comparison, not a
        # bound, and makes a view only slower.
        margins = {"setup": {}, "early": {}, "arc": {}, "late": {"outputs": LATE_ALLOWANCE}}
        for clock, port in model["clocks"].items():
            margin = shielding(clock_driver, model["pins"][port][1], model["pin_only"][port])
            margins["setup"][clock] = margin
            margins["early"][clock] = 2 * margin
        first = margins["setup"][next(iter(model["clocks"]))]
        for source, _ in model["arcs"]:
            margins["arc"][source] = first + shielding(data_driver, model["pins"][source][1], model["pin_only"][source])
        inputs = [pin for pin, (direction, _) in model["pins"].items() if direction == "input"]
        timed = {pin for pin, _ in model["inputs"]} | set(model["clocks"].values())
        driven = {pin for pin, _ in model["outputs"]} | {target for _, target in model["arcs"]}
        untimed_inputs = sorted(set(inputs) - timed)
        undriven = sorted(pin for pin, (direction, _) in model["pins"].items() if direction == "output" and pin not in driven)
        with open(arguments.liberty + ".part", "w") as output:
            write_liberty(model, output, margins)
        with open(arguments.margins, "w") as output:
            output.write("# Written by flow/common/views_liberty.py\n")
            for kind in ("setup", "early", "arc", "late"):
                for name, margin in sorted(margins[kind].items()):
                    output.write(f"{kind} {name} {margin:.4f}\n")
    except (OSError, ModelError) as error:
        print(f"VIEW LIBERTY FAIL: {error}")
        return 1
    os.replace(arguments.liberty + ".part", arguments.liberty)
    print(f"VIEW LIBERTY {model['level']} {model['corner']}: {len(model['pins'])} pins, "
          f"{len(model['inputs'])} input checks, {len(model['outputs'])} clock-to-output arcs, "
          f"{len(model['arcs'])} combinational arcs")
    print(f"inputs without a check: {len(untimed_inputs)} {' '.join(untimed_inputs[:8])}")
    print(f"outputs without an arc: {len(undriven)} {' '.join(undriven[:8])}")
    print("margins: " + ", ".join(f"{kind} {name} {margin:.2f} ps" for kind in ("setup", "early", "arc", "late")
                                  for name, margin in sorted(margins[kind].items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
