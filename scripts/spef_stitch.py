#!/usr/bin/env python3
"""Join the top's SPEF and the tile's SPEF across the tile ports, for flat timing.

sta keys a net's parasitic network by the highest net that it connects to, so a
net that crosses a tile port takes the network of one level only, and its
driver inside the tile sees none of the top's wire. This script writes:

  OUT_TOP   the top's SPEF in which every net that reaches a tile pin also
            holds the tile's own network of that port's net, under the tile's
            instance path, joined at the pin's node; the names are written out
            in full (no name map), in the top's units
  OUT_TILE  the tile's SPEF without its port nets, to be read once for each
            tile instance with read_spef -path

Usage: spef_stitch.py TOP_SPEF TILE_SPEF TILE_CELL OUT_TOP OUT_TILE

Coupling from a tile port net to another tile net is written as capacitance
to ground at its own node, which is how sta takes coupling in any case.

It stops with an error on anything it cannot place: a line it does not parse,
a tile port without a net, a tile net on two ports, or a tile pin on the top
that the tile SPEF does not list.
"""

import re
import sys

UNIT = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "NS": 1e-9, "PS": 1e-12}


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []  # (kind, node, direction, tail)
        self.caps = []  # (node, other or None, value)
        self.res = []  # (node, other, value)


class Spef:
    """One SPEF file: header, units, name map, ports and nets, with every name resolved."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.cap_unit = None
        self.res_unit = None
        self.divider = "/"
        self.delimiter = ":"
        self._read()

    def resolve(self, token):
        if token.startswith("*"):
            base, sep, tail = token.partition(self.delimiter)
            if base not in self.names:
                raise SpefError(f"{self.path}: {base} is not in the name map")
            return self.names[base] + sep + tail
        return token

    def _unit(self, fields, line):
        if len(fields) != 3 or fields[2] not in UNIT:
            raise SpefError(f"{self.path}: unit line not understood: {line}")
        return float(fields[1]) * UNIT[fields[2]]

    def _read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                fields = line.split()
                key = fields[0]
                where = f"{self.path}:{number}"
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if key == "*D_NET":
                    if len(fields) != 3:
                        raise SpefError(f"{where}: *D_NET line not understood")
                    net = Net(self.resolve(fields[1]), float(fields[2]) * self.cap_unit)
                    section = "net"
                    continue
                if key in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise SpefError(f"{where}: {key} outside a net")
                    section = key
                    continue
                if key == "*END":
                    if net is None:
                        raise SpefError(f"{where}: *END outside a net")
                    self.nets.append(net)
                    net = None
                    section = "between"
                    continue
                if section == "header":
                    self.header.append(line)
                    if key == "*C_UNIT":
                        self.cap_unit = self._unit(fields, line)
                    elif key == "*R_UNIT":
                        self.res_unit = self._unit(fields, line)
                    elif key == "*DIVIDER":
                        self.divider = fields[1]
                    elif key == "*DELIMITER":
                        self.delimiter = fields[1]
                elif section == "names":
                    if len(fields) != 2 or not key.startswith("*"):
                        raise SpefError(f"{where}: name map line not understood")
                    self.names[key] = fields[1]
                elif section == "ports":
                    if len(fields) < 2:
                        raise SpefError(f"{where}: port line not understood")
                    self.ports.append((self.resolve(key), " ".join(fields[1:])))
                elif section == "*CONN":
                    if key not in ("*P", "*I") or len(fields) < 3:
                        raise SpefError(f"{where}: connection line not understood")
                    net.conn.append((key, self.resolve(fields[1]), fields[2], " ".join(fields[3:])))
                elif section == "*CAP":
                    if len(fields) == 3:
                        net.caps.append((self.resolve(fields[1]), None, float(fields[2]) * self.cap_unit))
                    elif len(fields) == 4:
                        net.caps.append(
                            (self.resolve(fields[1]), self.resolve(fields[2]), float(fields[3]) * self.cap_unit)
                        )
                    else:
                        raise SpefError(f"{where}: capacitance line not understood")
                elif section == "*RES":
                    if len(fields) != 4:
                        raise SpefError(f"{where}: resistance line not understood")
                    net.res.append(
                        (self.resolve(fields[1]), self.resolve(fields[2]), float(fields[3]) * self.res_unit)
                    )
                else:
                    raise SpefError(f"{where}: line outside any section: {line}")
        if net is not None:
            raise SpefError(f"{self.path}: the last net has no *END")
        if self.cap_unit is None or self.res_unit is None:
            raise SpefError(f"{self.path}: no *C_UNIT or *R_UNIT")


def fmt(value):
    return f"{value:.6g}"


def write_head(out, spef):
    """The header as read, and the ports with their names written out."""
    for line in spef.header:
        out.write(line + "\n")
    out.write("\n*PORTS\n")
    for name, rest in spef.ports:
        out.write(f"{name} {rest}\n")
    out.write("\n")


def write_net(out, net, cap_unit, res_unit):
    out.write(f"*D_NET {net.name} {fmt(net.total / cap_unit)}\n*CONN\n")
    for kind, node, direction, tail in net.conn:
        out.write(f"{kind} {node} {direction}{' ' + tail if tail else ''}\n")
    out.write("*CAP\n")
    for index, (node, other, value) in enumerate(net.caps, 1):
        middle = f"{node} {other}" if other is not None else node
        out.write(f"{index} {middle} {fmt(value / cap_unit)}\n")
    out.write("*RES\n")
    for index, (node, other, value) in enumerate(net.res, 1):
        out.write(f"{index} {node} {other} {fmt(value / res_unit)}\n")
    out.write("*END\n\n")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    top_path, tile_path, tile_cell, out_top, out_tile = sys.argv[1:]
    top = Spef(top_path)
    tile = Spef(tile_path)
    tile_ports = {name for name, _ in tile.ports}

    # the tile's port nets, by port
    port_net = {}
    for net in tile.nets:
        ports = [node for kind, node, _, _ in net.conn if kind == "*P"]
        if len(ports) > 1:
            raise SpefError(f"{tile_path}: net {net.name} reaches ports {ports}")
        for port in ports:
            port_net[port] = net
    missing = sorted(tile_ports - set(port_net))
    if missing:
        raise SpefError(f"{tile_path}: ports without a net: {missing[:5]}")

    def own_nodes(net):
        nodes = {node for _, node, _, _ in net.conn}
        for a, b, _ in net.res:
            nodes.update((a, b))
        nodes.update(a for a, b, _ in net.caps if b is None)
        return nodes

    def grounded(net):
        """The net's capacitances, each coupling to another net's node taken to ground at its own node.

        Names of other tile nets do not all resolve from the top (sta reads some
        of them only relative to the tile), and sta grounds coupling anyway.
        """
        nodes = own_nodes(net)
        caps = []
        for a, b, value in net.caps:
            if b is not None and b not in nodes and a in nodes:
                b = None
            elif b is not None and a not in nodes and b in nodes:
                a, b = b, None
            caps.append((a, b, value))
        return caps

    def inner(node, instance, pin_node):
        """A tile node's name under the instance path; a port node becomes the top's pin node."""
        if node in tile_ports:
            return pin_node(node)
        return instance + top.divider + node


    joined = 0
    tiles = set()
    pins_seen = set()
    for net in top.nets:
        tile_pins = [(node, direction) for kind, node, direction, tail in net.conn
                     if kind == "*I" and tail.split()[-1:] == [tile_cell]]
        if not tile_pins:
            continue
        conn = [entry for entry in net.conn if not (entry[0] == "*I" and entry[3].split()[-1:] == [tile_cell])]
        for node, _ in tile_pins:
            instance, _, port = node.rpartition(top.delimiter)
            if port not in port_net:
                raise SpefError(f"{top_path}: {node} names a port that {tile_path} does not list")
            tiles.add(instance)
            pins_seen.add(node)
            inside = port_net[port]
            pin_node = lambda name, instance=instance: instance + top.delimiter + name
            for kind, inner_node, direction, tail in inside.conn:
                if kind == "*I":
                    conn.append(("*I", inner(inner_node, instance, pin_node), direction, tail))
            for a, b, value in grounded(inside):
                net.caps.append((inner(a, instance, pin_node),
                                 inner(b, instance, pin_node) if b is not None else None, value))
            for a, b, value in inside.res:
                net.res.append((inner(a, instance, pin_node), inner(b, instance, pin_node), value))
            net.total += inside.total
            joined += 1
        net.conn = conn

    if not tiles:
        raise SpefError(f"{top_path}: no pin of a {tile_cell} instance")

    # tile port nets that no top net reaches stay nets of their own, under the instance path
    alone = []
    for instance in sorted(tiles):
        for port, inside in port_net.items():
            node = instance + top.delimiter + port
            if node in pins_seen:
                continue
            pin_node = lambda name, instance=instance: instance + top.delimiter + name
            net = Net(instance + top.divider + inside.name, inside.total)
            net.conn = [("*I", inner(n, instance, pin_node), d, t) for k, n, d, t in inside.conn if k == "*I"]
            net.caps = [(inner(a, instance, pin_node), inner(b, instance, pin_node) if b is not None else None, v)
                        for a, b, v in grounded(inside)]
            net.res = [(inner(a, instance, pin_node), inner(b, instance, pin_node), v) for a, b, v in inside.res]
            alone.append(net)

    with open(out_top, "w") as out:
        write_head(out, top)
        for net in top.nets + alone:
            write_net(out, net, top.cap_unit, top.res_unit)

    port_nets = {id(net) for net in port_net.values()}
    with open(out_tile, "w") as out:
        write_head(out, tile)
        for net in tile.nets:
            if id(net) not in port_nets:
                write_net(out, net, tile.cap_unit, tile.res_unit)

    print(f"spef_stitch: {len(tiles)} tiles, {joined} tile pins joined, "
          f"{len(alone)} tile port nets with no top net, {len(port_net)} port nets taken out of the tile SPEF")


if __name__ == "__main__":
    try:
        main()
    except SpefError as error:
        sys.exit(f"spef_stitch: FAIL {error}")
