# Read-back report of the hand-off: SDC against the flow's constraints, and each
# level's Liberty against its routed netlist at the ports
import csv
import filecmp
import os
import re
import sys

views, work, report = sys.argv[1:4]
designs = sys.argv[4].split()
flow_views = dict(entry.split("=", 1) for entry in sys.argv[5].split()) if len(sys.argv) > 5 else {}

# Largest change of WNS from the flow's SDC to the hand-off SDC that still reads back
SDC_TOLERANCE_PS = 0.5

faults = []
lines = ["Hand-off read-back", "==================", ""]


def figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                found[words[0]] = words[1]
    return found


def port_slacks(path):
    with open(path) as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


def number(text):
    return None if text == "-" else float(text)


def tree_paths(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for kind in ("min", "max"):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)', text)
        found[kind] = float(match.group(1)) if match else None
    return found


for design in designs:
    lines += [design, "-" * len(design), ""]

    # SDC: the flow's WNS as the hand-off SDC was written, against the hand-off SDC read alone
    lines.append("SDC read back (ps)::")
    lines.append("")
    lines.append("    mode   corner  check   flow SDC  hand-off SDC  difference")
    for mode in ("func", "shift"):
        written = figures(os.path.join(work, f"{design}_{mode}_sdc.txt"))
        for corner in ("ss", "ff"):
            read = figures(os.path.join(work, f"{design}_check_netlist_{mode}_{corner}.txt"))
            for check in ("setup", "hold"):
                before = float(written[f"{check}_wns_{corner}_ps"])
                after = float(read[f"{check}_wns_ps"])
                difference = after - before
                lines.append(f"    {mode:6} {corner.upper():7} {check:7} {before:9.1f} {after:13.1f} {difference:11.1f}")
                if abs(difference) > SDC_TOLERANCE_PS:
                    faults.append(f"{design} {mode} {corner.upper()} {check}: the hand-off SDC reads {difference:+.1f} ps off the flow's")
    lines.append("")

    # Liberty against the routed netlist, port by port
    for corner in ("ss", "ff"):
        netlist = port_slacks(os.path.join(work, f"{design}_check_ports_netlist_{corner}.tsv"))
        model = port_slacks(os.path.join(work, f"{design}_check_ports_model_{corner}.tsv"))
        missing = sorted(set(netlist) ^ set(model))
        if missing:
            faults.append(f"{design} {corner.upper()}: ports in one view only: {missing[:5]}")
        paths = tree_paths(os.path.join(views, f"{design}_{corner}.lib"))
        if None in paths.values():
            faults.append(f"{design}_{corner}.lib has no clock tree path")
        liberty = figures(os.path.join(work, f"{design}_liberty_{corner}.txt"))
        rows = []
        for port in sorted(set(netlist) & set(model)):
            for check in ("setup", "hold"):
                routed = number(netlist[port][f"{check}_ps"])
                modelled = number(model[port][f"{check}_ps"])
                if routed is None and modelled is None:
                    continue
                difference = None if routed is None or modelled is None else modelled - routed
                rows.append((port, netlist[port]["direction"], check, routed, modelled, difference))
        lines.append(f"Liberty at {corner.upper()} against the routed netlist and SPEF, mode func (ps)::")
        lines.append("")
        clock_lines = ["clk insertion in the Liberty, early {} and late {}".format(
            *[f"{paths[kind]:.1f}" if paths[kind] is not None else "missing" for kind in ("min", "max")])]
        for key, value in sorted(liberty.items()):
            if key.startswith("mean_arrival_"):
                clock_lines.append(f"{key[len('mean_arrival_'):-3]} mean arrival at the registers without a driver {value}")
        lines += ["    " + text for text in clock_lines]
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                chosen = [row for row in rows if row[1] == direction and row[2] == check]
                timed = [row for row in chosen if row[5] is not None]
                one_sided = [row[0] for row in chosen if row[5] is None]
                if not chosen:
                    continue
                if timed:
                    low = min(timed, key=lambda row: row[5])
                    high = max(timed, key=lambda row: row[5])
                    worst_routed = min(timed, key=lambda row: row[3])
                    lines.append(f"    {direction:6} {check:5} {len(timed):4} ports, model minus routed from {low[5]:+.1f} ({low[0]}) "
                                 f"to {high[5]:+.1f} ({high[0]}); worst routed {worst_routed[3]:.1f} ({worst_routed[0]}), "
                                 f"model there {worst_routed[4]:.1f}")
                if one_sided:
                    lines.append(f"    {direction:6} {check:5} {len(one_sided):4} ports timed in one view only, first {one_sided[:4]}")
        lines.append("")
        with open(os.path.join(views, f"{design}_port_timing_{corner}.tsv"), "w") as handle:
            handle.write("port\tdirection\tcheck\trouted_slack_ps\tmodel_slack_ps\tmodel_minus_routed_ps\n")
            for port, direction, check, routed, modelled, difference in rows:
                handle.write("\t".join([port, direction, check] + ["-" if value is None else f"{value:.1f}"
                                                                  for value in (routed, modelled, difference)]) + "\n")

    # the other views
    power = figures(os.path.join(work, f"{design}_check_power.txt"))
    lines.append(f"Netlist with supplies: {power['instances']} instances, {power['supply_connections']} supply connections.")
    with open(os.path.join(work, f"{design}_gds.txt")) as handle:
        lines.append("GDS: " + "; ".join(line.strip() for line in handle if line.strip()) + ".")
    if design in flow_views:
        same = []
        differ = []
        for name in (f"{design}.lef", f"{design}_ss.lib", f"{design}_ff.lib"):
            flow_file = os.path.join(flow_views[design], name)
            if not os.path.exists(flow_file):
                differ.append(f"{name} (no flow view)")
            elif filecmp.cmp(flow_file, os.path.join(views, name), shallow=False):
                same.append(name)
            else:
                differ.append(name)
        lines.append(f"Against the views that the top was built with ({flow_views[design]}): "
                     f"identical {', '.join(same) or 'none'}; different {', '.join(differ) or 'none'}.")
        if differ:
            faults.append(f"{design}: {', '.join(differ)} not as the top was built with")
    lines.append("")

for fault in faults:
    lines.append(f"FAIL {fault}")
lines.append(f"HANDOFF_CHECK {'FAIL' if faults else 'PASS'}: {' '.join(designs)}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
