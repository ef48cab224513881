#!/usr/bin/env python3
"""Edit list of an ECO: the patch's cells and nets, their places, and their joins to the layout."""

import argparse
import math
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s+\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
ROW = re.compile(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)")
SCAN_MASTER = "SDFHx1_ASAP7_75t_R"
CLOCK_SINKS = 3
# A chain may take this many times its even share of the new registers
CHAIN_SHARE = 3
FILL = re.compile(r"^FILLER_")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def unescape(name):
    return name.replace("\\", "")


def expand(text):
    """name[3:1] -> name[3], name[2], name[1]; a plain name stays as it is."""
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", text)
    if not match:
        return [text]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    """Ports and instances of a flat netlist."""
    ports = {}
    instances = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    direction, name = match.group(1), match.group(5)
                    if match.group(2):
                        for bit in expand(f"{name}[{match.group(3)}:{match.group(4)}]"):
                            ports[bit] = direction
                    else:
                        ports[name] = direction
                    continue
                match = HEADER.match(line)
                if match:
                    current = (match.group(1), net_name(match.group(2)), {})
                continue
            if line.strip() == ");":
                instances[current[1]] = (current[0], current[2])
                current = None
                continue
            match = PIN.match(line)
            if match:
                expression = match.group(2).strip()
                if expression.startswith("{"):
                    current[2][match.group(1)] = "{bus}"
                else:
                    current[2][match.group(1)] = net_name(expression)
    return ports, instances


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"^\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    components = {}
    rows = []
    clock_nets = {}
    units = 1000
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section == "nets":
                if line.startswith("END NETS"):
                    section = None
                    continue
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if pin == "CLK":
                        clock_nets[instance] = net
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                rows.append({"x": int(x), "y": int(y), "orient": orient, "count": int(count_x), "step": int(step_x)})
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
    return units, rows, components, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="synthesized gate patch, flat Verilog")
    parser.add_argument("--ports", required=True, help="table of the patch's ports")
    parser.add_argument("--def", dest="def_file", required=True, help="released layout, DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF files")
    parser.add_argument("--synth", required=True, help="patched design's synthesis, for register names")
    parser.add_argument("--released-synth", required=True, help="released synthesis, for the clocks of registers")
    parser.add_argument("--chains", required=True, help="released scan chains")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--edits", required=True, help="edit list to write")
    parser.add_argument("--chains-out", required=True, help="scan chains after the ECO")
    arguments = parser.parse_args()

    # Read the inputs
    patch_ports, patch_cells = read_netlist(arguments.patch)
    units, rows, components, clock_nets = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    print(f"make_edits: patch of {len(patch_cells)} cells, layout of {len(components)} components, {len(rows)} rows")
    by_plain_name = {}
    for name in components:
        by_plain_name.setdefault(unescape(name).split("$")[0], name)

    def released_register(plain):
        name = by_plain_name.get(plain)
        if name is None:
            raise SystemExit(f"make_edits: ERROR: no released register {plain}")
        return name

    # Map the patch's ports onto released objects
    port_map = {}
    with open(arguments.ports) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip() or line.startswith("port "):
                continue
            port, kind, target = line.split()
            port_bits = expand(port)
            target_bits = expand(target) if kind not in ("clock", "port") else [target] * len(port_bits)
            if len(port_bits) != len(target_bits):
                raise SystemExit(f"make_edits: ERROR: {port} and {target} differ in width")
            for bit, object_name in zip(port_bits, target_bits):
                if kind in ("qn", "d", "next"):
                    object_name = released_register(object_name)
                port_map.setdefault(bit, []).append((kind, object_name))
    unmapped = [bit for bit in patch_ports if bit not in port_map]
    if unmapped:
        raise SystemExit(f"make_edits: ERROR: patch ports without a target: {', '.join(unmapped[:8])}")
    for bit, entries in port_map.items():
        if bit not in patch_ports:
            raise SystemExit(f"make_edits: ERROR: the table names {bit}, which the patch lacks")

    # Names of the new registers, as the patched synthesis gives them
    synth_ports, synth_cells = read_netlist(arguments.synth)
    synth_names = {name.split("$")[0]: name for name, (master, pins) in synth_cells.items() if "CLK" in pins}
    released_ports, released_cells = read_netlist(arguments.released_synth)
    ungated = {name for name, (master, pins) in released_cells.items() if pins.get("CLK") == "core_clk"}

    # Name every patch cell and net in the layout
    def cell_name(name):
        if "CLK" in patch_cells[name][1]:
            plain = name.split("$")[0]
            if plain not in synth_names:
                raise SystemExit(f"make_edits: ERROR: the patched synthesis has no register {plain}")
            if plain in by_plain_name:
                raise SystemExit(f"make_edits: ERROR: register {plain} is already in the layout")
            return synth_names[plain].replace("[", "\\[").replace("]", "\\]")
        return arguments.prefix + name.strip("_")

    def reference(net):
        """Where a patch net comes from: a new net, a released pin's net or a port's net."""
        if net in patch_ports:
            kinds = dict(port_map[net])
            if "qn" in kinds:
                return f"pin:{kinds['qn']}/QN"
            if "d" in kinds:
                return f"pin:{kinds['d']}/D"
            if "port" in kinds:
                return f"port:{kinds['port']}"
            if "clock" in kinds:
                return "clock"
            if "next" in kinds:
                return "net:" + port_net(arguments.prefix, net)
            raise SystemExit(f"make_edits: ERROR: port {net} feeds the patch but has kind {kinds}")
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit(f"make_edits: ERROR: constant net {net} in the patch")
        return "net:" + arguments.prefix + net.strip("_")

    # Cells, their joins and their neighbours in the layout
    cells = {}
    joins = []
    nets = set()
    neighbours = defaultdict(list)
    net_cells = defaultdict(list)
    for name, (master, pins) in sorted(patch_cells.items()):
        new_name = cell_name(name)
        register = "CLK" in pins
        cells[new_name] = SCAN_MASTER if register else master
        for pin, net in sorted(pins.items()):
            ref = reference(net)
            if ref.startswith("net:"):
                nets.add(ref[4:])
                net_cells[ref[4:]].append(new_name)
            elif ref.startswith("pin:"):
                neighbours[new_name].append(ref[4:].rsplit("/", 1)[0])
            joins.append((new_name, pin, ref))
    for port, entries in port_map.items():
        for kind, target in entries:
            if kind == "next":
                ref = reference_of_output(port, patch_cells, arguments.prefix)
                joins.append((target, "D", ref))
                nets.add(ref[4:])
                neighbours.setdefault(target, [])
                for cell in net_cells.get(ref[4:], []):
                    neighbours[cell].append(target)
    print(f"make_edits: {len(cells)} cells, {len(nets)} nets, {len(joins)} joins")

    # Place: each new cell at the mean of its neighbours, fixed ones and new ones alike
    position = {}
    for name in cells:
        fixed = [components[n][1:3] for n in neighbours[name] if n in components]
        position[name] = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed)) if fixed else None
    centre = [p for p in position.values() if p]
    centre = (sum(p[0] for p in centre) / len(centre), sum(p[1] for p in centre) / len(centre))
    for name in cells:
        position[name] = position[name] or centre
    links = defaultdict(set)
    for net, members in net_cells.items():
        for a in members:
            for b in members:
                if a != b:
                    links[a].add(b)
    for _ in range(30):
        moved = {}
        for name in cells:
            points = [components[n][1:3] for n in neighbours[name] if n in components]
            points += [position[n] for n in links[name]]
            if points:
                moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                moved[name] = position[name]
        position = moved

    # Free sites: every row minus the cells that are not fill
    row_height = round(sizes[SCAN_MASTER][1] * units)
    site = rows[0]["step"]
    occupied = defaultdict(list)
    fill_by_row = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width = round(sizes[master][0] * units)
        height = round(sizes[master][1] * units)
        if FILL.match(name):
            fill_by_row[y].append((x, x + width, name))
            continue
        for row_y in range(y, y + height, row_height):
            occupied[row_y].append((x, x + width))
    row_spans = defaultdict(list)
    for row in rows:
        row_spans[row["y"]].append((row["x"], row["x"] + row["count"] * row["step"], row["orient"]))
    for spans in occupied.values():
        spans.sort()

    def free_spans(row_y):
        for start, end, orient in sorted(row_spans[row_y]):
            cursor = start
            for a, b in occupied[row_y]:
                if b <= cursor or a >= end:
                    continue
                if a > cursor:
                    yield cursor, a, orient
                cursor = max(cursor, b)
            if cursor < end:
                yield cursor, end, orient

    row_ys = sorted(row_spans)
    placed = {}
    removed = set()
    order = sorted(cells, key=lambda n: (cells[n] != SCAN_MASTER, n))
    for name in order:
        width = round(sizes[cells[name]][0] * units)
        target_x, target_y = position[name]
        best = None
        for row_y in sorted(row_ys, key=lambda y: abs(y - target_y)):
            if best and abs(row_y - target_y) >= best[0]:
                break
            for start, end, orient in free_spans(row_y):
                if end - start < width:
                    continue
                x = min(max(target_x - width / 2, start), end - width)
                x = start + math.floor((x - start) / site + 0.5) * site
                x = min(max(x, start), end - width)
                cost = abs(x + width / 2 - target_x) + abs(row_y - target_y)
                if best is None or cost < best[0]:
                    best = (cost, x, row_y, orient)
        if best is None:
            raise SystemExit(f"make_edits: ERROR: no free sites for {name}")
        cost, x, row_y, orient = best
        placed[name] = (x, row_y, orient)
        occupied[row_y].append((x, x + width))
        occupied[row_y].sort()
        for a, b, fill in fill_by_row[row_y]:
            if a < x + width and b > x:
                removed.add(fill)
    displacement = [math.hypot(placed[n][0] - position[n][0], placed[n][1] - position[n][1]) / units for n in cells]
    print(f"make_edits: placed {len(placed)} cells over {len(removed)} fill cells, "
          f"largest move from the ideal place {max(displacement):.1f} um")

    # Clock and scan of the new registers
    flops = sorted(n for n in cells if cells[n] == SCAN_MASTER)
    chains = []
    with open(arguments.chains) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.append(row)
    by_chain = defaultdict(list)
    for row in chains:
        by_chain[int(row["chain"])].append(row)
    quota = math.ceil(len(flops) / len(by_chain)) * CHAIN_SHARE
    taken = defaultdict(int)
    inserted = defaultdict(list)

    def location(instance):
        if instance in placed:
            return placed[instance][:2]
        return components[instance][1:3]

    # Each new register is stitched between two released registers of one chain that share an
    # ungated core_clk net, and joins that net, so that neither scan link has skew. A net takes at most
    # CLOCK_SINKS new registers, so that no leaf buffer of the tree gets much more load.
    added_sinks = defaultdict(int)
    used_links = set()
    detours = []
    for flop in flops:
        x, y = placed[flop][:2]
        best = None
        for chain, members in by_chain.items():
            if taken[chain] >= quota:
                continue
            for first, second in zip(members, members[1:]):
                if first["kind"] != "flop" or second["kind"] != "flop" or second["instance"] in used_links:
                    continue
                if unescape(first["instance"]) not in ungated or unescape(second["instance"]) not in ungated:
                    continue
                net = clock_nets.get(first["instance"])
                if net is None or net != clock_nets.get(second["instance"]) or added_sinks[net] >= CLOCK_SINKS:
                    continue
                a = location(first["instance"])
                b = location(second["instance"])
                detour = abs(a[0] - x) + abs(a[1] - y) + abs(b[0] - x) + abs(b[1] - y) - abs(a[0] - b[0]) - abs(a[1] - b[1])
                if best is None or detour < best[0]:
                    best = (detour, chain, first["instance"], second["instance"])
        if best is None:
            raise SystemExit(f"make_edits: ERROR: no scan link for {flop}")
        detour, chain, after, before = best
        detours.append(detour / units)
        taken[chain] += 1
        used_links.add(before)
        added_sinks[clock_nets[after]] += 1
        inserted[(chain, before)].append(flop)
        joins.append((flop, "CLK", f"pin:{after}/CLK"))
        joins.append((flop, "SE", f"pin:{after}/SE"))
    chains_out = []
    for chain, members in sorted(by_chain.items()):
        position_in_chain = 0
        for row in members:
            for flop in inserted.get((chain, row["instance"]), []):
                chains_out.append({"chain": str(chain), "position": str(position_in_chain), "kind": "flop",
                                   "instance": flop, "clock": "core_clk"})
                position_in_chain += 1
            chains_out.append({**row, "position": str(position_in_chain)})
            position_in_chain += 1
    for (chain, before), new_flops in sorted(inserted.items()):
        joins.append((new_flops[0], "SI", f"pin:{before}/SI"))
        for first, second in zip(new_flops, new_flops[1:]):
            joins.append((second, "SI", "net:" + qn_net(first, joins)))
        joins.append((before, "SI", "net:" + qn_net(new_flops[-1], joins)))
    print(f"make_edits: scan detours of the new registers up to {max(detours):.1f} um, {sum(detours) / len(detours):.1f} um on average")
    lengths = defaultdict(int)
    for row in chains_out:
        lengths[row["chain"]] += 1
    print("make_edits: chain lengths " + " ".join(f"{c}:{n}" for c, n in sorted(lengths.items(), key=lambda item: int(item[0]))))

    # Write the edit list and the chains
    with open(arguments.edits, "w") as out:
        out.write("# ECO edit list, written by eco/make_edits.py\n")
        for fill in sorted(removed):
            out.write(f"remove\t{fill}\n")
        for name in sorted(cells):
            x, y, orient = placed[name]
            out.write(f"cell\t{name}\t{cells[name]}\t{x}\t{y}\t{orient}\n")
        for net in sorted(nets):
            out.write(f"net\t{net}\n")
        for instance, pin, ref in joins:
            if ref == "clock":
                continue
            out.write(f"join\t{instance}\t{pin}\t{ref}\n")
    with open(arguments.chains_out, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in chains_out:
            out.write("\t".join(row[key] for key in header) + "\n")
    released = {ref for _, _, ref in joins if ref.startswith(("pin:", "port:"))}
    print(f"make_edits: {len(removed)} fill cells out, {len(cells)} cells in, edit list {arguments.edits}")
    print(f"make_edits: at most {len(nets) + len(released)} nets to route: {len(nets)} new nets "
          f"and {len(released)} released nets that the edits join")


def port_net(prefix, port):
    return prefix + port.replace("[", "_").replace("]", "")


def reference_of_output(port, patch_cells, prefix):
    """The new net that drives an output port of the patch."""
    drivers = [(name, pin) for name, (master, pins) in patch_cells.items()
               for pin, net in pins.items() if net == port and pin in ("Y", "QN", "CON", "SN")]
    if len(drivers) != 1:
        raise SystemExit(f"make_edits: ERROR: output {port} has {len(drivers)} drivers in the patch")
    return "net:" + port_net(prefix, port)


def qn_net(flop, joins):
    for instance, pin, ref in joins:
        if instance == flop and pin == "QN":
            return ref[4:]
    raise SystemExit(f"make_edits: ERROR: {flop} has no output net")


if __name__ == "__main__":
    main()
