#!/usr/bin/env python3
# Check of the macro clock table against the netlist

import argparse
import re
import sys


def fail(message):
    print(f"Views: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read the macro clock table: {error}")
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) != 3:
        fail(f"{path} holds {len(rules)} table rules, expected 3")
    header = lines[rules[0] + 1]
    columns = [span.start() for span in re.finditer(r"=+", lines[rules[0]])] + [None]
    split = lambda line: [line[start:end].strip() for start, end in zip(columns, columns[1:])]
    names = split(header)
    rows = [dict(zip(names, split(line))) for line in lines[rules[1] + 1:rules[2]]]
    return names, rows


def read_macros(path, masters):
    macros = {}
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, masters)) + r")\s+(\\\S+|\S+)\s*\(")
    try:
        with open(path) as stream:
            for line in stream:
                match = pattern.match(line)
                if match:
                    macros[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"can't read the netlist: {error}")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="ss ff")
    args = parser.parse_args()

    print(f"Check: reading {args.table}")
    names, rows = read_table(args.table)
    print(f"Check: {len(rows)} rows, columns {', '.join(names)}")
    needed = ["macro", "master", "mode", "corner", "clock", "arrival (ps)", "setup in (ps)", "hold in (ps)",
              "setup out (ps)", "hold out (ps)", "gate setup (ps)", "gate hold (ps)"]
    missing = [name for name in needed if name not in names]
    if missing:
        fail(f"the table has no column {', '.join(missing)}")
    macros = read_macros(args.netlist, args.masters.split())
    print(f"Check: {len(macros)} macros in {args.netlist}")
    if not macros:
        fail("the netlist has no macro")
    errors = []

    # Compare the rows with the netlist's macros
    seen = {}
    for row in rows:
        macro = row["macro"]
        if macro not in macros:
            errors.append(f"{macro} is not a macro of the netlist")
        elif row["master"] != macros[macro]:
            errors.append(f"{macro} is a {macros[macro]}, the table says {row['master']}")
        key = (macro, row["mode"], row["corner"])
        if key in seen:
            errors.append(f"{' '.join(key)} is listed twice")
        seen[key] = row
        for name in needed[5:]:
            if row[name] != "-" and not re.fullmatch(r"-?\d+(\.\d+)?", row[name]):
                errors.append(f"{macro} {row['mode']} {row['corner']}: '{row[name]}' is no figure for {name}")
    for macro in sorted(macros):
        for mode in args.modes.split():
            for corner in args.corners.split():
                if (macro, mode, corner) not in seen:
                    errors.append(f"{macro} has no row for mode {mode} at {corner}")

    # Show the misses, which signoff/pending lists
    for row in rows:
        for name in needed[6:]:
            if row[name] != "-" and float(row[name]) < 0:
                print(f"Check: note {row['macro']} {row['mode']} {row['corner']} {name} {row[name]}")

    for error in errors[:20]:
        print(f"Check: FAIL {error}")
    if errors:
        fail(f"{len(errors)} errors in the macro clock table")
    print(f"Check: PASS macro clock table, {len(macros)} macros in {len(rows)} rows")


if __name__ == "__main__":
    main()
