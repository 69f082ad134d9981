"""Hold slack at global route against the routed extraction, by group and by tile.

usage: hold_correlation.py GRT_ENDS ROUTE_ENDS

Each input is written by scripts/hold_correlation.tcl. An endpoint counts when
both files list it. Groups name the start (SRAM read register, tile output,
port, other register) and the end (tile input, SRAM pin, register). The script
fails when a line does not parse or when the files share no endpoint.
"""
import re
import statistics
import sys

TILE = re.compile(r"^tiles\[(\d+)\]\.u_tile/")


def load(path):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            end, slack, start, _clock = fields
            ends[end] = (float(slack), start)
    return ends


def group(end, start):
    if TILE.match(end):
        sink = "tile input"
    elif "u_ram/" in end:
        sink = "SRAM pin"
    else:
        sink = "register"
    if "u_wgt_mem.rdata" in start:
        source = "SRAM read register"
    elif TILE.match(start):
        source = "tile output"
    elif "/" not in start and "$" not in start and "." not in start:
        source = "port"
    else:
        source = "register"
    return f"{source} to {sink}"


def main():
    grt, route = load(sys.argv[1]), load(sys.argv[2])
    common = [end for end in route if end in grt]
    if not common:
        raise SystemExit("hold correlation: no endpoint in both files")
    groups, tiles = {}, {}
    for end in common:
        slack_route, start = route[end]
        delta = slack_route - grt[end][0]
        key = group(end, start)
        groups.setdefault(key, []).append((delta, slack_route))
        match = TILE.match(end)
        if key == "SRAM read register to tile input" and match:
            tiles.setdefault(int(match.group(1)), []).append(delta)
    print("group | endpoints | median change (ps) | largest loss (ps) | worst at route (ps) | misses at route")
    for key, values in sorted(groups.items()):
        deltas = [delta for delta, _ in values]
        print(f"{key} | {len(values)} | {statistics.median(deltas):.1f} | {min(deltas):.1f} | "
              f"{min(slack for _, slack in values):.1f} | {sum(1 for _, slack in values if slack < 0)}")
    print("SRAM read register to tile input, median change by tile (ps):")
    print(" ".join(f"{tile}:{statistics.median(values):.1f}" for tile, values in sorted(tiles.items())))


if __name__ == "__main__":
    main()
