#!/usr/bin/env python3
# ============================================================================
# delay_bank_pin.py : deliberate test bug, delay cells before a bank pin
# ============================================================================
"""Usage: python3 tests/faults/delay_bank_pin.py NETLIST BAD_NETLIST INSTANCE PIN COUNT

Copies the top's netlist with COUNT delay cells (HB4xp67) in series between
the net and the pin PIN of the bank instance INSTANCE.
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


if __name__ == "__main__":
    main()
