#!/usr/bin/env python3
"""Copy of an RTL file with the reset branch of one register taken out."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # "if (reset) REG <= VALUE; else " goes, so the next branch leads.
    text = Path(args.source).read_text()
    branch = re.compile(r"if \(reset\)\s*\n\s*" + re.escape(args.register) + r"\s*<=\s*[^;]+;\s*\n\s*else\s+")
    found = branch.findall(text)
    if len(found) != 1:
        sys.exit(f"{args.source}: {len(found)} reset branches of {args.register}, expected one")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(branch.sub("", text))
    print(f"{args.output}: reset of {args.register} removed")


if __name__ == "__main__":
    main()
