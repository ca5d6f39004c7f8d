#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")


class LatencyError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LatencyError(f"{where}: {text!r} is not a number") from None


# The clock pins' min and max clock-tree tables of a view, with their index, from the Liberty text.
def tree_tables(path):
    with open(path) as library:
        text = library.read()
    template = re.search(r'lu_table_template\(clock_tree\)\s*\{\s*variable_1\s*:\s*input_net_transition;'
                         r'\s*index_1\("([^"]*)"\);\s*\}', text)
    if not template:
        raise LatencyError(f"{path}: no clock_tree table template")
    index = [number(word.strip(), path) for word in template.group(1).split(",")]
    if len(index) < 2 or sorted(index) != index:
        raise LatencyError(f"{path}: the clock_tree index must rise, with two values at least")
    pins = {}
    for pin in re.finditer(r'pin \("([^"]+)"\) \{\s*direction : input;\s*clock : true;', text):
        tables = {}
        for timing in re.finditer(r'timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : '
                                  r'(min|max)_clock_tree_path;\s*cell_rise\(clock_tree\) \{\s*values\("([^"]*)"\);'
                                  r'\s*\}\s*cell_fall\(clock_tree\) \{\s*values\("([^"]*)"\);\s*\}\s*\}',
                                  text[pin.end():pin.end() + 2000]):
            rise = [number(word.strip(), path) for word in timing.group(2).split(",")]
            fall = [number(word.strip(), path) for word in timing.group(3).split(",")]
            if len(rise) != len(index) or len(fall) != len(index):
                raise LatencyError(f"{path}: {timing.group(1)}_clock_tree_path of {pin.group(1)} does not match its index")
            tables[timing.group(1)] = [max(pair) if timing.group(1) == "max" else min(pair) for pair in zip(rise, fall)]
        if set(tables) != {"min", "max"}:
            raise LatencyError(f"{path}: clock pin {pin.group(1)} has no min and max clock-tree arcs")
        pins[pin.group(1)] = tables
    if not pins:
        raise LatencyError(f"{path}: no clock pin")
    if text.count("_clock_tree_path") != 2 * len(pins):
        raise LatencyError(f"{path}: clock-tree arcs outside the clock pins' groups")
    return index, pins


# Linear in transition between the two nearest points, and along the end segment outside the index.
def table_value(index, values, transition):
    upper = next((position for position, point in enumerate(index) if point >= transition), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    lower = upper - 1
    part = (transition - index[lower]) / (index[upper] - index[lower])
    return values[lower] + part * (values[upper] - values[lower])


# Mean register arrival per corner: lines "ss 243.8 ps" beside routed views, or the estimate's
# "ss 283.8 tt 221.0 ff 158.3" on one line.
def read_means(path):
    words = []
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            fields = line.split()
            if re.fullmatch(r"(ss|tt|ff) \S+ ps", " ".join(fields)):
                words += fields[:2]
            elif fields and len(fields) % 2 == 0 and all(corner in CORNERS for corner in fields[0::2]):
                words += fields
            elif fields:
                raise LatencyError(f"{path} line {count}: unreadable line {line.strip()!r}")
    means = {}
    for corner, value in zip(words[0::2], words[1::2]):
        if corner in means:
            raise LatencyError(f"{path}: corner {corner} given twice")
        means[corner] = number(value, path)
    if sorted(means) != sorted(CORNERS):
        raise LatencyError(f"{path}: needs exactly the corners {' '.join(CORNERS)}")
    return means


def main():
    parser = argparse.ArgumentParser(description="Clock pin latencies of partition views for ideal-clock stages.")
    parser.add_argument("--views", required=True, help="folder of the views LEVEL_CORNER.lib")
    parser.add_argument("--mean", required=True, action="append", metavar="LEVEL=FILE",
                        help="mean register arrival of a level per corner")
    parser.add_argument("--transition", type=float, default=0.0,
                        help="clock transition at which the tables are read, in ps")
    parser.add_argument("--pin", default="clk", help="the clock pin whose tables are read")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    lines = [f"# level corner late early (ps), clock-tree tables at {arguments.transition:g} ps less the mean"]
    try:
        for item in arguments.mean:
            level, _, path = item.partition("=")
            if not level or not path:
                raise LatencyError(f"--mean {item!r} is not LEVEL=FILE")
            means = read_means(path)
            for corner in CORNERS:
                index, pins = tree_tables(os.path.join(arguments.views, f"{level}_{corner}.lib"))
                if arguments.pin not in pins:
                    raise LatencyError(f"{level}_{corner}.lib: clock pins {' '.join(pins)}, no {arguments.pin}")
                late = table_value(index, pins[arguments.pin]["max"], arguments.transition) - means[corner]
                early = table_value(index, pins[arguments.pin]["min"], arguments.transition) - means[corner]
                lines.append(f"{level} {corner} {late:.1f} {early:.1f} mean {means[corner]:.1f}")
    except (OSError, LatencyError) as error:
        print(f"IDEAL LATENCY FAIL: {error}")
        return 1
    with open(arguments.output + ".part", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".part", arguments.output)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
