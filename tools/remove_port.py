#!/usr/bin/env python3
"""Turns an output port of a netlist's top module into a plain wire, in place."""
import re
import sys


def main():
    path, top, port = sys.argv[1:4]
    with open(path) as handle:
        text = handle.read()

    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port: no module {top} in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port: {top} has no port {port}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]

    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    body, count = declaration.subn(r"\1wire\2", body, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port} in {top}")
    text = text[:body_start] + body + text[body_end:]

    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
