#!/usr/bin/env python3
"""The top's clock trunk in two SPEF files, net by net: resistance, capacitance and wire delay to each sink."""

import argparse
import collections
import sys

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}
FARADS = {"PF": 1e3, "FF": 1.0}      # to fF
OHMS = {"OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def trunk_nets():
    """The clock port's net and every net that a trunk cell drives, as flow/top_trunk.tcl names them."""
    names = ["clk", "clknet_trunk_root"]
    names += [f"clknet_trunk_{level}_{side}" for level in ("half", "drop", "quarter") for side in (0, 1)]
    names += [f"clknet_trunk_eighth_{pair}" for pair in range(4)]
    names += [f"clknet_trunk_riser_{tap}" for tap in range(8)]
    names += [f"clk_slice_{tap}" for tap in range(8)]
    names += [f"clk_tap_{tap}" for tap in range(8)]
    return names


class Net:
    def __init__(self, total):
        self.total = total
        self.pins = []
        self.caps = collections.defaultdict(float)
        self.resistors = []


def read_spef(path, wanted):
    """The wanted nets of a SPEF file. Every line of the file must be one that this reader knows."""
    names = {}
    nets = {}
    farad = ohm = None
    section = None
    net = None

    def name(word):
        if ":" in word:
            head, tail = word.rsplit(":", 1)
            return names.get(head, head) + "/" + tail
        return names.get(word, word)

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            try:
                if key in HEADER:
                    continue
                if key == "*C_UNIT":
                    farad = float(words[1]) * FARADS[words[2].upper()]
                elif key == "*R_UNIT":
                    ohm = float(words[1]) * OHMS[words[2].upper()]
                elif key in ("*NAME_MAP", "*PORTS"):
                    section = key
                elif key == "*D_NET":
                    if farad is None or ohm is None:
                        raise SpefError(f"{where}: a net before *C_UNIT and *R_UNIT")
                    full = name(words[1])
                    net = Net(float(words[2]) * farad) if full in wanted else None
                    if net is not None:
                        nets[full] = net
                    section = "*D_NET"
                elif key in ("*CONN", "*CAP", "*RES") and section in ("*D_NET", "*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END" and section in ("*D_NET", "*CONN", "*CAP", "*RES"):
                    section = None
                    net = None
                elif section == "*NAME_MAP" and key.startswith("*") and len(words) == 2:
                    names[key] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
                elif section == "*CONN" and key in ("*P", "*I") and words[2] in ("I", "O", "B"):
                    if net is not None:
                        net.pins.append((key, name(words[1]), words[2]))
                elif section == "*CAP" and len(words) in (3, 4) and key.isdigit():
                    if net is not None:
                        node, other = name(words[1]), name(words[2]) if len(words) == 4 else None
                        net.caps[(node, other)] += float(words[-1]) * farad
                elif section == "*RES" and len(words) == 4 and key.isdigit():
                    if net is not None:
                        net.resistors.append((name(words[1]), name(words[2]), float(words[3]) * ohm))
                else:
                    raise SpefError(f"{where}: unknown line: {line.strip()[:80]}")
            except (IndexError, KeyError, ValueError) as fault:
                raise SpefError(f"{where}: cannot read ({fault}): {line.strip()[:80]}") from None
    return nets


def sinks(label, net_name, net):
    """Resistance and Elmore delay from the driver to each load pin, with every coupling taken to ground."""
    drivers = [pin for kind, pin, way in net.pins if (kind, way) in (("*I", "O"), ("*P", "I"))]
    loads = [pin for kind, pin, way in net.pins if (kind, way) in (("*I", "I"), ("*P", "O"))]
    if len(drivers) != 1 or not loads:
        raise SpefError(f"{label}: {net_name} has {len(drivers)} drivers and {len(loads)} loads")
    wires = collections.defaultdict(list)
    for one, two, ohms in net.resistors:
        wires[one].append((two, ohms))
        wires[two].append((one, ohms))
    ground = collections.defaultdict(float)
    for (node, other), femto in net.caps.items():
        if node in wires or other is None:
            ground[node] += femto
        else:
            ground[other] += femto
    root = drivers[0]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for near, ohms in wires[node]:
            if near not in parent:
                parent[near] = (node, ohms)
                order.append(near)
    below = collections.defaultdict(float)
    for node in reversed(order):
        below[node] += ground[node]
        up = parent[node][0]
        if up is not None:
            below[up] += below[node]
    path = {root: 0.0}
    delay = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        path[node] = path[up] + ohms
        delay[node] = delay[up] + ohms * below[node] * 1e-3      # ohm fF to ps
    result = {}
    for load in loads:
        if load not in path:
            raise SpefError(f"{label}: {net_name} does not reach {load} from {root}")
        result[load] = (path[load], delay[load])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="SPEF of the flow's extraction")
    parser.add_argument("--signoff", required=True, help="SPEF of the sign-off's extraction")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    wanted = trunk_nets()
    try:
        flow = read_spef(args.flow, set(wanted))
        signoff = read_spef(args.signoff, set(wanted))
        for label, nets in (("flow", flow), ("sign-off", signoff)):
            missing = [name for name in wanted if name not in nets]
            if missing:
                raise SpefError(f"{label}: {len(missing)} trunk nets missing: {' '.join(missing)}")
        rows = []
        for name in wanted:
            ours = sinks("flow", name, flow[name])
            theirs = sinks("sign-off", name, signoff[name])
            if set(ours) != set(theirs):
                raise SpefError(f"{name}: the files give other loads ({' '.join(sorted(set(ours) ^ set(theirs)))})")
            for load in sorted(ours):
                rows.append((name, load, ours[load], theirs[load], flow[name].total, signoff[name].total))
    except (OSError, SpefError) as fault:
        print(f"FAIL  trunk parasitics: {fault}", file=sys.stderr)
        sys.exit(1)

    lines = [f"# trunk nets in {args.flow} (flow) and {args.signoff} (sign-off)",
             "# R from the driver to the load (ohm), C of the whole net (fF), and the Elmore delay to the load (ps)",
             "# with every coupling taken to ground, which both timers do; it holds at every corner",
             f"{'net':24} {'load':24} {'R flow':>7} {'R so':>7} {'C flow':>7} {'C so':>7} "
             f"{'t flow':>7} {'t so':>7} {'so-flow':>7}"]
    for name, load, (r_flow, t_flow), (r_signoff, t_signoff), c_flow, c_signoff in rows:
        lines.append(f"{name:24} {load:24} {r_flow:7.1f} {r_signoff:7.1f} {c_flow:7.2f} {c_signoff:7.2f} "
                     f"{t_flow:7.2f} {t_signoff:7.2f} {t_signoff - t_flow:+7.2f}")
    worst = max(rows, key=lambda row: abs(row[3][1] - row[2][1]))
    lines.append(f"{len(wanted)} nets, {len(rows)} loads; largest difference {worst[3][1] - worst[2][1]:+.2f} ps, "
                 f"{worst[0]} to {worst[1]}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
