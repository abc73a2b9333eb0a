#!/usr/bin/env python3
"""Join the parasitics of nets that cross a bank's boundary into one net each.

The flat sessions read each bank's SPEF under its instance path and the
top's SPEF. A net that crosses a bank pin is then two parasitic networks,
the bank's from its port and the top's to the bank pin, and OpenSTA keeps
only the last one read for the flat net: behind the top's, the driver
inside a bank is not in the network, and the net is timed with its pin
capacitances alone. This writes, for every top net with a bank pin on it,
one network in the top's name space: the top's piece and each bank's piece
joined at the bank pin, the bank's nodes under the instance path. Read
after the others, it replaces both pieces.

Coupling capacitances are written to ground on the net's own node, as
OpenSTA treats them when it reads the pieces. The script stops on any line
or structure that it does not expect, and names it.

Usage: spef_join.py --top TOP.spef --bank BANK.spef --out JOINED.spef
"""

import argparse
import re
import sys


def fail(message):
    print(f"SPEF_JOIN FAIL {message}", file=sys.stderr)
    sys.exit(1)


class Spef:
    """One SPEF file: header lines, name map, ports and D_NETs by name."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = {}
        self.nets = {}
        self.read()

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                fail(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def node(self, token):
        """A node as (kind, first, second): pin (inst, port), port (name,
        None) or internal (net, index)."""
        if ":" in token:
            first, second = token.rsplit(":", 1)
            first = self.name(first)
            return (first, second)
        return (self.name(token), None)

    def read(self):
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section == "header":
                    if head == "*NAME_MAP":
                        section = "map"
                    elif head.startswith("*"):
                        self.header.append(line)
                    else:
                        fail(f"{self.path}:{number}: unexpected header line '{line}'")
                    continue
                if section in ("map", "ports") and head in ("*PORTS", "*D_NET"):
                    section = "ports" if head == "*PORTS" else "nets"
                    if head == "*PORTS":
                        continue
                if section == "map":
                    if len(words) != 2 or not head.startswith("*"):
                        fail(f"{self.path}:{number}: unexpected name map line '{line}'")
                    self.names[head] = words[1]
                    continue
                if section == "ports":
                    if len(words) != 2:
                        fail(f"{self.path}:{number}: unexpected port line '{line}'")
                    self.ports[self.name(head)] = words[1]
                    continue
                # D_NET sections
                if head == "*D_NET":
                    if net is not None or len(words) != 3:
                        fail(f"{self.path}:{number}: unexpected '{line}'")
                    net = {"name": self.name(words[1]), "total": float(words[2]),
                           "conn": [], "cap": [], "res": [], "part": None}
                    continue
                if net is None:
                    fail(f"{self.path}:{number}: '{line}' outside a D_NET")
                if head in ("*CONN", "*CAP", "*RES"):
                    net["part"] = head
                    continue
                if head == "*END":
                    if net["name"] in self.nets:
                        fail(f"{self.path}:{number}: net {net['name']} written twice")
                    self.nets[net["name"]] = net
                    net = None
                    continue
                part = net["part"]
                if part == "*CONN":
                    if head not in ("*P", "*I") or len(words) < 3:
                        fail(f"{self.path}:{number}: unexpected connection '{line}'")
                    cell = words[words.index("*D") + 1] if "*D" in words else None
                    net["conn"].append((head, self.node(words[1]), words[2], cell))
                elif part == "*CAP":
                    if len(words) == 3:
                        net["cap"].append((self.node(words[1]), None, float(words[2])))
                    elif len(words) == 4:
                        net["cap"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
                    else:
                        fail(f"{self.path}:{number}: unexpected capacitance '{line}'")
                elif part == "*RES":
                    if len(words) != 4:
                        fail(f"{self.path}:{number}: unexpected resistance '{line}'")
                    net["res"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
                else:
                    fail(f"{self.path}:{number}: '{line}' outside CONN, CAP and RES")
        if net is not None:
            fail(f"{self.path}: D_NET {net['name']} has no *END")
        if section != "nets" or not self.nets:
            fail(f"{self.path}: no D_NET read")


def own_nodes(net):
    """Nodes of a net: its connections, its internal nodes and every node
    of its resistors."""
    nodes = set()
    for kind, node, _, _ in net["conn"]:
        nodes.add(node)
    for first, second, _ in net["res"]:
        nodes.add(first)
        nodes.add(second)
    for first, second, _ in net["cap"]:
        for node in (first, second):
            if node is not None and node[0] == net["name"] and node[1] is not None:
                nodes.add(node)
    return nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    bank = Spef(args.bank)
    units = [line for line in top.header if line.split()[0].endswith("_UNIT") or
             line.split()[0] in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")]
    for line in units:
        if line not in bank.header:
            fail(f"{args.bank} lacks the top's header line '{line}'")

    # The bank's net at each port
    port_nets = {}
    for net in bank.nets.values():
        ports = [node[0] for kind, node, _, _ in net["conn"] if kind == "*P"]
        if len(ports) > 1:
            fail(f"{args.bank}: net {net['name']} joins ports {', '.join(ports)}")
        if ports:
            port_nets[ports[0]] = net

    bank_cell = "umq_bank"
    joined = []
    crossings = 0
    unloaded = 0
    for net in top.nets.values():
        banks = [(node, cell) for kind, node, _, cell in net["conn"] if kind == "*I" and cell == bank_cell]
        if not banks:
            continue
        name = net["name"]
        index = {}

        def node_name(node, prefix=None, junction=None):
            if junction is not None:
                return junction
            first, second = node
            if prefix is None:
                if second is None:
                    return first
                if first == name:
                    return f"{name}:{second}"
                return f"{first}:{second}"
            if second is None:
                fail(f"bank port node {first} outside the junction")
            if first == prefix[1]:
                key = (prefix[0], prefix[1], second)
                if key not in index:
                    index[key] = 10000000 + len(index)
                return f"{name}:{index[key]}"
            return f"{prefix[0]}/{first}:{second}"

        conn, caps, res = [], {}, []
        bank_pins = {node for node, _ in banks}
        own = own_nodes(net)
        for kind, node, direction, cell in net["conn"]:
            if node in bank_pins:
                continue
            text = node_name(node)
            conn.append(f"{kind} {text} {direction}" + (f" *D {cell}" if cell else ""))
        total = net["total"]
        junctions = {}
        for number, node in enumerate(sorted(bank_pins), 1):
            junctions[node] = f"{name}:{900000000 + number}"
        for first, second, value in net["cap"]:
            mine = first if first in own else second
            if mine is None or mine not in own:
                fail(f"{args.top}: capacitance of net {name} on no node of its own")
            text = junctions.get(mine) or node_name(mine)
            caps[text] = caps.get(text, 0.0) + value
        for first, second, value in net["res"]:
            res.append((junctions.get(first) or node_name(first), junctions.get(second) or node_name(second), value))

        for (instance, port), _ in [(node, cell) for node, cell in banks]:
            if port not in port_nets:
                if port not in bank.ports:
                    fail(f"{args.bank}: no port {port}, which {instance} joins to top net {name}")
                # a port with no net inside the bank: the top's piece alone
                unloaded += 1
                continue
            piece = port_nets[port]
            junction = junctions[(instance, port)]
            prefix = (instance, piece["name"])
            piece_own = own_nodes(piece)
            total += piece["total"]
            crossings += 1
            for kind, node, direction, cell in piece["conn"]:
                if kind == "*P":
                    continue
                conn.append(f"*I {node_name(node, prefix)} {direction}" + (f" *D {cell}" if cell else ""))
            for first, second, value in piece["cap"]:
                mine = first if first in piece_own else second
                if mine is None or mine not in piece_own:
                    fail(f"{args.bank}: capacitance of net {piece['name']} on no node of its own")
                text = junction if mine == (port, None) else node_name(mine, prefix)
                caps[text] = caps.get(text, 0.0) + value
            for first, second, value in piece["res"]:
                ends = [junction if node == (port, None) else node_name(node, prefix) for node in (first, second)]
                res.append((ends[0], ends[1], value))
        joined.append((name, total, conn, caps, res))

    if not joined:
        fail(f"{args.top}: no net joins a {bank_cell} pin")
    with open(args.out, "w") as handle:
        handle.write("*SPEF \"ieee 1481-1999\"\n*DESIGN \"umq\"\n")
        handle.write("*DATE \"\"\n*VENDOR \"Gilding-UMQ\"\n*PROGRAM \"scripts/spef_join.py\"\n*VERSION \"1\"\n")
        handle.write("*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n")
        for line in units:
            handle.write(line + "\n")
        handle.write("\n")
        for name, total, conn, caps, res in joined:
            handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            handle.write("\n".join(conn) + "\n*CAP\n")
            for number, (node, value) in enumerate(caps.items(), 1):
                handle.write(f"{number} {node} {value:.6g}\n")
            handle.write("*RES\n")
            for number, (first, second, value) in enumerate(res, 1):
                handle.write(f"{number} {first} {second} {value:.6g}\n")
            handle.write("*END\n\n")
    print(f"SPEF_JOIN {len(joined)} top nets joined to {crossings} bank pieces in {args.out}; "
          f"{unloaded} bank pins with no net inside the bank")


if __name__ == "__main__":
    main()
