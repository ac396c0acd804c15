# A copy of an ECO netlist for the equivalence proof, in which each spare flop
# taken into use carries the name of the RTL register that it implements
#
# usage: python3 flow/eco_proof_names.py NETLIST CHANGE_LIST PREFIX SUFFIX OUTPUT
#
# The proof pairs registers by name first. A spare flop keeps its spare name in
# the layout, and a register that an ECO adds is rarely loaded by the random
# runs that pair registers by behaviour, so the proof would find no partner for
# it. Only instance names change here, and the proof still has to show that
# each renamed flop behaves as its register.
import re
import sys


def main():
    netlist, change_list, prefix, suffix, output = sys.argv[1:6]
    names = {}
    with open(change_list) as file:
        for line in file:
            match = re.match(r"use\s+(\S+)\s+\{([^}]*)\}", line)
            if match and re.fullmatch(r"\w+\[\d+\]", match.group(2)):
                names[match.group(1)] = prefix + match.group(2) + suffix
    if not names:
        print(f"error: {change_list} names no spare flop with a register", file=sys.stderr)
        return 1

    text = open(netlist).read()
    for spare, register in names.items():
        escaped = "\\" + register + " "
        text, count = re.subn(r"(\n\s*SDF\w+\s+)" + re.escape(spare) + r"(\s*\()", r"\g<1>" + escaped.replace("\\", "\\\\") + r"\g<2>", text)
        if count != 1:
            print(f"error: {spare} is a flop {count} times in {netlist}, not once", file=sys.stderr)
            return 1
    with open(output, "w") as file:
        file.write(text)
    for spare, register in sorted(names.items()):
        print(f"{spare} -> {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
