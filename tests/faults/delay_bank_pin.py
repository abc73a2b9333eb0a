#!/usr/bin/env python3
# ============================================================================
# delay_bank_pin.py : deliberate test bug, delay cells before a bank pin
# ============================================================================
"""Usage: python3 tests/faults/delay_bank_pin.py NETLIST BAD_NETLIST INSTANCE PIN COUNT [SPEF BAD_SPEF]

Copies the top's netlist with COUNT delay cells (HB4xp67) in series between
the net and the pin PIN of the bank instance INSTANCE. Given the top's SPEF,
it also writes a copy in which the old net ends at the first delay cell and
the last delay cell's net reaches the pin, so that the nets across the bank
pins still join; the nets between delay cells have no parasitics.
"""

import re
import sys

CELL = "HB4xp67_ASAP7_75t_R"


def main():
    source, target, instance, pin, count = sys.argv[1:6]
    count = int(count)
    text = open(source).read()

    # Instance and its pin
    header = re.search(r"\bumq_bank\s+\\?" + re.escape(instance) + r"\s*\(", text)
    if not header:
        sys.exit(f"no umq_bank instance {instance} in {source}")
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(")
    found = connection.search(text, header.end())
    close = text.find(");", header.end())
    if not found or found.start() > close:
        sys.exit(f"{instance} has no connection to pin {pin}")

    # The expression runs to the bracket that closes the connection
    depth = 1
    position = found.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    expression = text[found.end():position - 1].strip()
    if not expression:
        sys.exit(f"{instance}/{pin} is unconnected")

    # Chain of delay cells from the old net to the pin
    nets = [expression] + [f"fault_delay_net_{index}" for index in range(count)]
    lines = [f"  wire {net};" for net in nets[1:]]
    for index in range(count):
        lines.append(f"  {CELL} fault_delay_{index} (.A({nets[index]} ), .Y({nets[index + 1]}));")
    text = text[:found.end()] + nets[-1] + text[position - 1:]

    end = text.find("endmodule", header.end())
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(target, "w").write(text)
    print(f"{instance}/{pin}: {count} x {CELL} after {expression}")
    if len(sys.argv) == 8:
        move_spef_pin(sys.argv[6], sys.argv[7], instance, pin, count)


def move_spef_pin(source, target, instance, pin, count):
    """The SPEF copy: the bank pin's node becomes the first delay cell's
    input, and a net of its own joins the last delay cell to the pin."""
    lines = open(source).read().split("\n")
    ids = [line.split()[0] for line in lines if line.startswith("*") and line.split()[1:] == [instance]]
    if len(ids) != 1:
        sys.exit(f"{source}: instance {instance} is not in the name map once")
    old = f"{ids[0]}:{pin}"
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if old in words:
            words = ["fault_delay_0:A" if word == old else word for word in words]
            if words[0] == "*I":
                words = [CELL if word == "umq_bank" else word for word in words]
            lines[number] = " ".join(words)
            moved += 1
    if moved == 0:
        sys.exit(f"{source}: no node {old} ({instance}/{pin})")
    last = count - 1
    lines.append(f"*D_NET fault_delay_net_{last} 1e-06\n*CONN\n*I fault_delay_{last}:Y O *D {CELL}\n"
                 f"*I {old} I *D umq_bank\n*CAP\n1 {old} 1e-06\n*RES\n"
                 f"1 fault_delay_{last}:Y {old} 1\n*END\n")
    open(target, "w").write("\n".join(lines))
    print(f"{target}: {old} moved to fault_delay_0:A in {moved} lines, net fault_delay_net_{last} to the pin")


if __name__ == "__main__":
    main()
