#!/usr/bin/env python3
# Top netlist with two scan faults

import re
import sys

DEPTH = 1000
INSTANCE = re.compile(r"^\s*((?:SDFH|BUF)\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_cells(text):
    """Scan flip-flops and buffers with their pin nets and the span of their SI connection."""
    cells = []
    for match in INSTANCE.finditer(text):
        pins = {}
        raw = {}
        spans = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
            raw[pin.group(1)] = pin.group(2)
            spans[pin.group(1)] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        cells.append({"master": match.group(1), "name": match.group(2).strip(), "start": match.start(),
                      "pins": pins, "raw": raw, "spans": spans})
    return cells


def trace(cells, chain):
    """Flip-flops of a chain in shift order, following buffer trees from its scan input."""
    by_input = {}
    for cell in cells:
        pin = "SI" if cell["master"].startswith("SDFH") else "A"
        if pin in cell["pins"]:
            by_input.setdefault(cell["pins"][pin], []).append(cell)
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        nets = [net]
        found = []
        while nets:
            loads = by_input.get(nets.pop(), [])
            found += [cell for cell in loads if cell["master"].startswith("SDFH")]
            nets += [cell["pins"]["Y"] for cell in loads if cell["master"].startswith("BUF")]
        if len(found) > 1:
            sys.exit(f"break: net {net} reaches {len(found)} scan inputs")
        if not found:
            return flops
        flops.append(found[0])
        net = found[0]["pins"]["QN"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_netlist.py TOP.v BROKEN.v")
    with open(sys.argv[1]) as source:
        text = source.read()
    cells = read_cells(text)
    print(f"break: {len(cells)} scan flip-flops and buffers read from {sys.argv[1]}")

    # Find the flip-flops at the chosen depth of chains 0, 1 and 3
    chosen = {}
    for chain in (0, 1, 3):
        flops = trace(cells, chain)
        if len(flops) <= DEPTH:
            sys.exit(f"break: chain {chain} has only {len(flops)} flip-flops of the top")
        chosen[chain] = flops[DEPTH]
        print(f"break: chain {chain} has {len(flops)} flip-flops in the top, number {DEPTH} from 0 is "
              f"{chosen[chain]['name']}")

    # Exchange the scan inputs of chains 0 and 1 at one depth, which keeps both lengths, and cut chain 3
    edits = [
        (chosen[0]["spans"]["SI"], chosen[1]["raw"]["SI"]),
        (chosen[1]["spans"]["SI"], chosen[0]["raw"]["SI"]),
        (chosen[3]["spans"]["SI"], "scan_cut"),
        ((chosen[3]["start"], chosen[3]["start"]), "\n wire scan_cut;\n"),
    ]
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print(f"break: chains 0 and 1 exchanged and chain 3 cut at flip-flop {DEPTH} from 0")
    print(f"break: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
