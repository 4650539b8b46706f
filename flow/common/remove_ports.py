#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires,
with some pins of hardened blocks (MODULE:PIN) left unconnected, and with
the instances of a latch cell bypassed by a buffer (LATCH=BUFFER)."""
import re
import sys


def unhook(text, module, pin):
    """Empty the connection of one pin on every instance of a module."""
    count = 0
    parts = []
    position = 0
    for match in re.finditer(rf"^\s*{re.escape(module)}\s+\S+\s*\(", text, re.M):
        if match.start() < position:
            continue
        end = text.index(");", match.end())
        body = text[match.end():end]
        body, found = re.subn(rf"\.{re.escape(pin)}\s*\((\{{[^}}]*\}}|[^()]*)\)", f".{pin}()", body)
        count += found
        parts.append(text[position:match.end()] + body)
        position = end
    parts.append(text[position:])
    return "".join(parts), count


def bypass(text, latch, buffer):
    """Replace every instance of a latch cell by a buffer from D to Q."""
    def replace(match):
        pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
        if "D" not in pins or "Q" not in pins:
            sys.exit(f"{match.group(2)}: a {latch} without D and Q")
        return f"{match.group(1)}{buffer} {match.group(2)} (.A({pins['D'].strip()}), .Y({pins['Q'].strip()}));"
    return re.subn(rf"^(\s*){re.escape(latch)}\s+(\S+)\s*\((.*?)\);", replace, text, flags=re.M | re.S)


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for swap in [port for port in ports if "=" in port]:
        latch, buffer = swap.split("=")
        text, count = bypass(text, latch, buffer)
        if count == 0:
            sys.exit(f"{source}: no {latch} instance")
    ports = [port for port in ports if "=" not in port]
    pins = [port for port in ports if ":" in port]
    ports = [port for port in ports if ":" not in port]
    for pin in pins:
        module, name = pin.split(":")
        text, count = unhook(text, module, name)
        if count == 0:
            sys.exit(f"{source}: no {module} instance with pin {name}")
    for port in ports:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"\boutput\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;",
                              lambda match: f"wire {match.group(1) or ''}{port};", text)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
