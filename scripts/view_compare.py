#!/usr/bin/env python3
import argparse
import math
import re
import sys

COLUMNS = ["check", "kind", "pin", "slack_ps", "detail"]
PAIRS = {"views": "flat", "topview": "topflat"}


def read_endpoints(path):
    settings = {}
    budgets = []
    rows = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("#"):
                words = line[1:].split()
                if words[:2] == ["port", "budgets"]:
                    budgets.append(" ".join(words[3:]))
                elif len(words) == 2:
                    settings[words[0]] = words[1]
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise ValueError(f"{path} line {number}: the header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path} line {number}: {len(fields)} fields instead of {len(COLUMNS)}")
            check, kind, pin, slack, detail = fields
            if check not in ("setup", "hold"):
                raise ValueError(f"{path} line {number}: check {check!r} is neither setup nor hold")
            try:
                slack = float(slack)
            except ValueError:
                raise ValueError(f"{path} line {number}: slack {slack!r} is not a number") from None
            if not math.isfinite(slack):
                raise ValueError(f"{path} line {number}: slack {slack} is not finite")
            key = (check, kind, pin)
            if key in rows:
                raise ValueError(f"{path} line {number}: {check} {pin} appears twice")
            rows[key] = (slack, detail)
    if header is None:
        raise ValueError(f"{path}: no header line")
    for name in ("session", "mode", "corner"):
        if name not in settings:
            raise ValueError(f"{path}: no '# {name}' line")
    return settings, budgets, rows


def compare(arguments):
    problems = []
    notes = []
    compared = []
    for model_path, flat_path in zip(arguments.tables[0::2], arguments.tables[1::2]):
        try:
            model_settings, model_budgets, model_rows = read_endpoints(model_path)
            flat_settings, flat_budgets, flat_rows = read_endpoints(flat_path)
        except (OSError, ValueError) as error:
            problems.append(f"unreadable input: {error}")
            continue
        mode = model_settings["mode"]
        corner = model_settings["corner"]
        model_session = model_settings["session"]
        flat_session = flat_settings["session"]
        if PAIRS.get(model_session) != flat_session:
            problems.append(f"{model_path} ({model_session}) is not compared with {flat_path} ({flat_session})")
            continue
        if (flat_settings["mode"], flat_settings["corner"]) != (mode, corner):
            problems.append(f"{model_path} is {mode} {corner} but {flat_path} is "
                            f"{flat_settings['mode']} {flat_settings['corner']}")
            continue

        for label, budgets in ((model_session, model_budgets), (flat_session, flat_budgets)):
            for budget in budgets:
                notes.append(f"{mode} {corner} {label}: port budgets of {budget}")

        # An endpoint on one side alone fails. A port that only the top's view times is counted instead,
        # and so is any endpoint in shift, because every view is written in the functional mode.
        for missing, side, present in ((model_rows.keys() - flat_rows.keys(), flat_path, model_session),
                                       (flat_rows.keys() - model_rows.keys(), model_path, flat_session)):
            groups = {}
            for check, kind, pin in sorted(missing):
                groups.setdefault((check, kind), []).append(pin)
            for (check, kind), pins in groups.items():
                text = (f"{len(pins)} {mode} {corner} {check} {kind} endpoints of {present} missing from {side}, "
                        f"such as {', '.join(pins[:5])}")
                if mode == "shift" or (kind == "top_port" and present == model_session):
                    notes.append(f"counted: {text}")
                else:
                    problems.append(text)

        # Counted extras still leave every kind of endpoint compared somewhere.
        common = sorted(model_rows.keys() & flat_rows.keys())
        kinds = {key[:2] for key in model_rows.keys() | flat_rows.keys()}
        for check, kind in sorted(kinds - {key[:2] for key in common}):
            problems.append(f"no {mode} {corner} {check} {kind} endpoint compared between {model_path} and {flat_path}")
        for key in common:
            model_slack, _ = model_rows[key]
            flat_slack, flat_detail = flat_rows[key]
            compared.append((mode, corner, *key, model_slack, flat_slack, model_slack - flat_slack, flat_detail))
    return problems, notes, compared


ORDER = {"func": 0, "shift": 1, "slow": 0, "typical": 1, "fast": 2, "setup": 0, "hold": 1}


def placed(words):
    return [ORDER.get(word, 9) for word in words[:3]] + list(words[3:])


def excess(difference, arguments):
    return max(difference - arguments.optimism, -arguments.pessimism - difference, 0.0)


def report(arguments):
    problems, notes, compared = compare(arguments)
    if not compared and not problems:
        problems.append("no endpoint to compare")
    lines = list(notes)

    # BY MODE, CORNER, CHECK AND KIND
    lines.append("")
    lines.append(f"Differences are view minus flat, in ps. The band is {-arguments.pessimism:+g} to "
                 f"{arguments.optimism:+g} ps.")
    lines.append(f"{'mode':<6}{'corner':<8}{'check':<6}{'kind':<16}{'endpoints':>10}{'highest':>10}"
                 f"{'lowest':>10}{'mean':>9}{'outside':>9}")
    groups = {}
    for entry in compared:
        groups.setdefault(entry[:4], []).append(entry[7])
    for (mode, corner, check, kind), differences in sorted(groups.items(), key=lambda item: placed(item[0])):
        outside = sum(1 for difference in differences if excess(difference, arguments) > 0)
        lines.append(f"{mode:<6}{corner:<8}{check:<6}{kind:<16}{len(differences):>10}{max(differences):>+10.2f}"
                     f"{min(differences):>+10.2f}{sum(differences) / len(differences):>+9.2f}{outside:>9}")

    # WORST ROWS
    ranked = sorted((entry for entry in compared if excess(entry[7], arguments) > 0),
                    key=lambda entry: -excess(entry[7], arguments))[:arguments.rows]
    if ranked:
        width = max(len(entry[4]) for entry in ranked)
        lines.append("")
        lines.append(f"The {len(ranked)} rows furthest outside the band")
        lines.append(f"{'mode':<6}{'corner':<8}{'check':<6}{'kind':<16}{'pin':<{width}}{'view':>10}{'flat':>10}"
                     f"{'difference':>12}  flat detail")
        for mode, corner, check, kind, pin, model_slack, flat_slack, difference, flat_detail in ranked:
            lines.append(f"{mode:<6}{corner:<8}{check:<6}{kind:<16}{pin:<{width}}{model_slack:>10.2f}"
                         f"{flat_slack:>10.2f}{difference:>+12.2f}  {flat_detail}")

    # LIMITS BY MODE, CORNER AND CHECK
    lines.append("")
    checks = {}
    for entry in compared:
        checks.setdefault(entry[:3], []).append(entry)
    for (mode, corner, check), entries in sorted(checks.items(), key=lambda item: placed(item[0])):
        optimistic = max(entries, key=lambda entry: entry[7])
        pessimistic = min(entries, key=lambda entry: entry[7])
        over = sum(1 for entry in entries if entry[7] > arguments.optimism)
        under = sum(1 for entry in entries if entry[7] < -arguments.pessimism)
        if over:
            problems.append(f"{over} {mode} {corner} {check} endpoints more than {arguments.optimism:g} ps optimistic")
        if under:
            problems.append(f"{under} {mode} {corner} {check} endpoints more than {arguments.pessimism:g} ps pessimistic")
        lines.append(f"VIEW COMPARE {mode} {corner} {check}: {len(entries)} endpoints, "
                     f"differences from {pessimistic[7]:+.2f} ps at {pessimistic[4]} "
                     f"to {optimistic[7]:+.2f} ps at {optimistic[4]}, {over} over {arguments.optimism:g} ps and "
                     f"{under} under {-arguments.pessimism:g} ps: {'FAIL' if over or under else 'PASS'}")

    if compared:
        optimistic = max(compared, key=lambda entry: entry[7])
        pessimistic = min(compared, key=lambda entry: entry[7])
        result = (f"{len(compared)} endpoints compared, differences from {pessimistic[7]:+.2f} ps "
                  f"at {' '.join(pessimistic[:3])} {pessimistic[4]} to {optimistic[7]:+.2f} ps "
                  f"at {' '.join(optimistic[:3])} {optimistic[4]}")
    else:
        result = "nothing compared"
    lines.append("")
    lines.extend(problems)
    lines.append(f"VIEW COMPARE: {result}: {'FAIL' if problems else 'PASS'}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.table:
        with open(arguments.table, "w") as output:
            output.write("Written by scripts/view_compare.py\n\n" + text)
    return 1 if problems else 0


# Shift or scale every delay and every setup or hold value of a Liberty view, for the self-test. The
# tables may span several lines; the transition tables and the index lines are left alone.
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def alter_view(arguments):
    changed = 0
    in_table = False
    in_values = False
    output = []
    with open(arguments.source) as source:
        for line in source:
            if TABLE.match(line):
                in_table = True
            elif in_table and re.match(r"^\s*}", line) and not in_values:
                in_table = False
            if in_table and re.match(r"^\s*values\s*\(", line):
                in_values = True
            if in_values:
                head, bracket, rest = line.partition("values(") if "values(" in line else ("", "", line)

                def alter(match):
                    value = float(match.group(0)) * arguments.scale + arguments.shift
                    return f"{value:.5f}"

                rest = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(alter, quoted.group(0)), rest)
                line = head + bracket + rest
                changed += 1
                if ");" in line:
                    in_values = False
            output.append(line)
    if not changed:
        print(f"no delay or check table found in {arguments.source}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as target:
        target.writelines(output)
    print(f"{changed} value lines of {arguments.source} changed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Endpoint slacks of the views against the flat sessions.")
    commands = parser.add_subparsers(dest="command")
    compare_parser = commands.add_parser("compare", help="compare endpoint tables (the default)")
    compare_parser.add_argument("tables", nargs="+", metavar="VIEW FLAT",
                                help="endpoint tables of scripts/view_compare.tcl, a views or topview table "
                                     "followed by its flat or topflat table")
    compare_parser.add_argument("--pessimism", type=float, default=10.0,
                                help="how far the view's slack may lie below the flat slack, in ps (default 10)")
    compare_parser.add_argument("--optimism", type=float, default=1.0,
                                help="how far the view's slack may lie above the flat slack, in ps (default 1)")
    compare_parser.add_argument("--rows", type=int, default=10, help="rows of the worst differences (default 10)")
    compare_parser.add_argument("--table", help="also write the report to this file")
    alter_parser = commands.add_parser("alter-view", help="write a view with its delays and checks changed")
    alter_parser.add_argument("source")
    alter_parser.add_argument("output")
    alter_parser.add_argument("--scale", type=float, default=1.0)
    alter_parser.add_argument("--shift", type=float, default=0.0, help="ps added after scaling")
    words = sys.argv[1:]
    if not words or words[0] not in ("compare", "alter-view", "-h", "--help"):
        words = ["compare"] + words
    arguments = parser.parse_args(words)
    if arguments.command == "alter-view":
        return alter_view(arguments)
    if len(arguments.tables) % 2:
        parser.error("the tables come in pairs, view then flat")
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
