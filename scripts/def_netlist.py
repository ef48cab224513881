#!/usr/bin/env python3
# Netlist from a layout DEF

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unescape(name):
    return name.replace("\\", "")


def verilog_name(name):
    name = unescape(name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def port_base(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_def(path):
    """Components, top pins and signal nets of a DEF, without geometry."""
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                components[words[1]] = words[2]
            elif section == "PINS":
                text = " ".join(words)
                if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
                    continue
                direction = re.search(r"\+ DIRECTION (\w+)", text).group(1)
                net = re.search(r"\+ NET (\S+)", text).group(1)
                pins[words[1]] = (direction, net)
            elif section == "NETS":
                text = " ".join(words)
                text = text.split(" + ")[0]
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                nets[words[1]] = pairs
    return components, pins, nets


def instance(master, inst, pins):
    """One cell or macro, with the bits of a bus pin gathered MSB first."""
    buses = {}
    lines = []
    extra = []
    for pin, net in sorted(pins):
        base, index = port_base(unescape(pin))
        if index is None:
            lines.append(f"    .{base}({verilog_name('n:' + net)})")
        else:
            buses.setdefault(base, {})[index] = net
    for base, bits in sorted(buses.items()):
        parts = []
        for index in range(max(bits), -1, -1):
            if index in bits:
                parts.append(verilog_name("n:" + bits[index]))
            else:
                name = verilog_name(f"open:{unescape(inst)}.{base}[{index}]")
                extra.append(f"  wire {name};\n")
                parts.append(name)
        lines.append(f"    .{base}({{{', '.join(parts)}}})")
    body = ",\n".join(lines)
    return "".join(extra) + f"  {master} {verilog_name(inst)} (\n{body}\n  );\n"


def write_verilog(top, components, pins, nets, out):
    # top ports, buses gathered by name
    buses = {}
    for name, (direction, _) in pins.items():
        base, index = port_base(name)
        entry = buses.setdefault(base, [direction, None, None])
        if index is not None:
            entry[1] = index if entry[1] is None else max(entry[1], index)
            entry[2] = index if entry[2] is None else min(entry[2], index)
    out.write(f"module {top} (\n")
    out.write(",\n".join(f"  {verilog_name(base)}" for base in sorted(buses)))
    out.write("\n);\n")
    for base, (direction, high, low) in sorted(buses.items()):
        kind = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[direction]
        width = f" [{high}:{low}]" if high is not None else ""
        out.write(f"  {kind} wire{width} {verilog_name(base)};\n")

    # nets and their connections to ports
    connections = {}
    for net, pairs in nets.items():
        out.write(f"  wire {verilog_name('n:' + net)};\n")
        for inst, pin in pairs:
            if inst == "PIN":
                name = unescape(pin)
                direction = pins.get(pin, pins.get(name, ("INPUT", None)))[0]
                base, index = port_base(name)
                port = verilog_name(base) + (f"[{index}]" if index is not None else "")
                if direction == "INPUT":
                    out.write(f"  assign {verilog_name('n:' + net)} = {port};\n")
                else:
                    out.write(f"  assign {port} = {verilog_name('n:' + net)};\n")
            else:
                connections.setdefault(inst, []).append((pin, net))

    # cells and macros, leaving out the physical-only cells
    skipped = 0
    for inst, master in components.items():
        if PHYSICAL.match(master) or inst not in connections:
            skipped += 1
            continue
        out.write(instance(master, inst, connections[inst]))
    out.write("endmodule\n")
    return len(components) - skipped, skipped


def main():
    parser = argparse.ArgumentParser(description="Write a Verilog netlist of a DEF's cells and signal nets")
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True, help="module name, the design file's top")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--masters", help="also write the masters used, one a line")
    args = parser.parse_args()

    components, pins, nets = read_def(args.def_file)
    with open(args.output, "w") as out:
        cells, skipped = write_verilog(args.top, components, pins, nets, out)
    if args.masters:
        used = sorted({m for i, m in components.items() if not PHYSICAL.match(m)})
        with open(args.masters, "w") as out:
            out.write("\n".join(used) + "\n")
    print(f"def_netlist: {cells} instances, {skipped} physical cells left out, {len(nets)} nets, "
          f"{len(pins)} ports, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
