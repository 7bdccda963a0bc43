#!/usr/bin/env python3
"""Turn output ports of a flat Verilog netlist into plain wires: strip_port.py IN OUT TOP PORT.."""

import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()

    module = re.search(r"\bmodule\s+%s\b.*?\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        sys.exit(f"strip_port: module {top} not found in {source}")
    body = module.group(0)

    for port in ports:
        header = re.match(r"module\s+\S+\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, re.S)
        if not header:
            sys.exit(f"strip_port: no port list in module {top}")
        names = [name.strip() for name in header.group(2).split(",")]
        if port not in names:
            sys.exit(f"strip_port: {port} is not in the port list of {top}")
        names.remove(port)
        start, end = header.span(2)
        body = body[:start] + ", ".join(names) + body[end:]

        declaration = re.compile(r"\boutput(\s+wire)?(\s*\[[^\]]+\])?\s+%s\s*;" % re.escape(port))
        body, count = declaration.subn(lambda m: "wire%s %s;" % (m.group(2) or "", port), body)
        if count != 1:
            sys.exit(f"strip_port: found {count} output declarations of {port}")

    open(target, "w").write(text[:module.start()] + body + text[module.end():])


if __name__ == "__main__":
    main()
