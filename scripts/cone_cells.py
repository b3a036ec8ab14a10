"""Cells and cell area of the registers that a netlist adds, with their combinational fan-in.

Usage: python3 scripts/cone_cells.py NETLIST PATTERN... -- LEF...

A register is any cell whose name holds one of the patterns. Its fan-in stops at other registers,
clock gates, macros and ports. Plain flops are counted at the area of their scan twin, which the
layout swaps in.
"""
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "fake", "DLL", "ASYNC")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def main(argv):
    if "--" not in argv or argv.index("--") < 2:
        sys.exit("usage: cone_cells.py NETLIST PATTERN... -- LEF...")
    split = argv.index("--")
    netlist, patterns, lefs = argv[0], argv[1:split], argv[split + 1:]

    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for match in re.finditer(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    if not sizes:
        sys.exit("no cell sizes in the LEF files")

    text = open(netlist).read()
    cells = {}
    drivers = {}
    for master, name, body in re.findall(r"\n\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name

    registers = [name for name in cells if any(pattern in name for pattern in patterns)]
    if not registers:
        sys.exit("no register of the netlist matches " + " ".join(patterns))
    front = [pins[pin] for name in registers for pin in ("D", "ENA") for pins in [cells[name][1]] if pin in pins]
    seen = set()
    cone = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or cells[driver][0].startswith(SEQUENTIAL):
            continue
        cone.add(driver)
        front.extend(net for pin, net in cells[driver][1].items() if pin not in OUTPUTS)

    def area(master):
        if master.startswith("DFFHQN"):
            master = "SDFHx1" + master[master.index("_"):]
        if master not in sizes:
            sys.exit("no size for " + master)
        return sizes[master]

    print("registers %d, area %.3f um2" % (len(registers), sum(area(cells[name][0]) for name in registers)))
    print("fan-in cells %d, area %.3f um2" % (len(cone), sum(area(cells[name][0]) for name in cone)))


if __name__ == "__main__":
    main(sys.argv[1:])
