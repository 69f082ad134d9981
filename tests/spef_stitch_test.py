#!/usr/bin/env python3
"""Checks scripts/spef_stitch.py on the small SPEFs in tests/cases/spef_stitch/.

Two tiles: the top's port net 'in' reaches tiles[0] pin a, net 'link' joins
tiles[0] pin y to tiles[1] pin a, and 'out' leaves tiles[1] pin y. The good
case must join each tile port net into its top net under the instance path, in
the top's units, ground coupling to other tile nets, and leave only the inner
net in the tile's file. Three bad inputs must each stop the script.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "spef_stitch")
SCRIPT = os.path.join(ROOT, "scripts", "spef_stitch.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import spef_stitch  # noqa: E402

failures = []


def expect(condition, what):
    print(("PASS " if condition else "FAIL ") + what)
    if not condition:
        failures.append(what)


def run(top, tile, folder):
    out_top = os.path.join(folder, "top_out.spef")
    out_tile = os.path.join(folder, "tile_out.spef")
    result = subprocess.run([sys.executable, SCRIPT, top, tile, "mvu_tile", out_top, out_tile],
                            capture_output=True, text=True)
    return result, out_top, out_tile


def near(a, b):
    return abs(a - b) <= 1e-9 * max(abs(a), abs(b), 1e-30)


with tempfile.TemporaryDirectory() as folder:
    top = os.path.join(CASES, "top.spef")
    tile = os.path.join(CASES, "tile.spef")
    result, out_top, out_tile = run(top, tile, folder)
    expect(result.returncode == 0, f"good case runs ({result.stdout.strip()}{result.stderr.strip()})")
    if result.returncode == 0:
        joined = {net.name: net for net in spef_stitch.Spef(out_top).nets}
        inner = spef_stitch.Spef(out_tile)
        expect(sorted(joined) == ["in", "link", "out"], "the top keeps its three nets")
        net = joined["in"]
        expect(near(net.total, 6e-15), "net in holds 4 fF of its own and the tile's 2 fF")
        conn = {node for _, node, _, _ in net.conn}
        expect(conn == {"in", "tiles\\[0\\].u_tile/u_in:A"}, "net in connects its port and the tile's buffer, not the pin")
        expect(("tiles\\[0\\].u_tile:a", "tiles\\[0\\].u_tile/net_a:1") in {(a, b) for a, b, _ in net.res},
               "the tile's first resistor starts at the pin's node")
        res = {(a, b): value for a, b, value in net.res}
        expect(near(res[("tiles\\[0\\].u_tile:a", "tiles\\[0\\].u_tile/net_a:1")], 10.0), "10 ohm kept across units")
        expect(all(b is None for _, b, _ in net.caps), "coupling to the tile's inner net is grounded")
        link = joined["link"]
        expect(near(link.total, 8e-15), "net link holds both tiles' port nets")
        conn = {node for _, node, _, _ in link.conn}
        expect(conn == {"tiles\\[0\\].u_tile/u_out:Y", "tiles\\[1\\].u_tile/u_in:A"},
               "net link runs from tile 0's driver to tile 1's buffer")
        expect(near(joined["out"].total, 4e-15), "net out holds tile 1's output net")
        expect([net.name for net in inner.nets] == ["mid"], "the tile's file keeps its inner net only")
        expect(inner.nets[0].caps[1][1] == "net_a:1", "the inner net keeps its coupling, in the tile's names")

    with open(tile) as handle:
        tile_text = handle.read()
    with open(top) as handle:
        top_text = handle.read()
    bad = {
        "tile without the net of port y": (top_text, tile_text[:tile_text.index("*D_NET y")]),
        "a resistance line of five fields": (top_text.replace("1 in in:1 0.05", "1 in in:1 0.05 junk"), tile_text),
        "a top net on a tile port that the tile lacks": (top_text.replace("tiles\\[1\\].u_tile:y O", "tiles\\[1\\].u_tile:z O"),
                                                        tile_text),
    }
    for what, (top_bad, tile_bad) in bad.items():
        top_path = os.path.join(folder, "bad_top.spef")
        tile_path = os.path.join(folder, "bad_tile.spef")
        with open(top_path, "w") as handle:
            handle.write(top_bad)
        with open(tile_path, "w") as handle:
            handle.write(tile_bad)
        result, _, _ = run(top_path, tile_path, folder)
        expect(result.returncode != 0 and "spef_stitch: FAIL" in result.stderr,
               f"{what} stops the script ({result.stderr.strip()})")

print(f"spef_stitch_test: {len(failures)} failed")
sys.exit(1 if failures else 0)
