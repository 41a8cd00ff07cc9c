#!/usr/bin/env python3
"""Compare the routed nets of two DEF files."""

import argparse
import hashlib
import re
import sys


def read_nets(path):
    """Return {net: (connections digest, wiring digest)} from the NETS section."""
    nets = {}
    name = None
    connections = hashlib.sha256()
    wiring = hashlib.sha256()
    in_nets = False
    in_wiring = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                connections = hashlib.sha256()
                wiring = hashlib.sha256()
                in_wiring = False
            if "+ ROUTED" in text or "+ FIXED" in text or "+ COVER" in text:
                in_wiring = True
            if in_wiring:
                wiring.update(text.encode())
            else:
                connections.update(" ".join(sorted(re.findall(r"\( \S+ \S+ \)", text))).encode())
            if text.endswith(";"):
                nets[name] = (connections.hexdigest(), wiring.hexdigest())
                name = None
    if not in_nets:
        sys.exit(f"compare_nets: FAIL no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", help="file for the list of changed nets")
    arguments = parser.parse_args()

    # Read both sides
    print(f"compare_nets: reading {arguments.before}")
    before = read_nets(arguments.before)
    print(f"compare_nets: reading {arguments.after}")
    after = read_nets(arguments.after)

    # Sort the differences
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    reconnected = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    rerouted = sorted(name for name in set(before) & set(after)
                      if before[name][0] == after[name][0] and before[name][1] != after[name][1])

    lines = [
        f"nets before {len(before)}, after {len(after)}",
        f"added {len(added)}: {' '.join(added)}",
        f"removed {len(removed)}: {' '.join(removed)}",
        f"connections changed {len(reconnected)}: {' '.join(reconnected)}",
        f"wiring changed, connections unchanged {len(rerouted)}: {' '.join(rerouted)}",
    ]
    for line in lines:
        print(f"compare_nets: {line}")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
