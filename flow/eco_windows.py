# DRC windows that an ECO's rerouted nets cross, and which of them sign-off drc runs checked
#
# usage: $PYTHON_EXE flow/eco_windows.py BASE_DEF ECO_DEF RUN_DRC_FOLDER...
#
# A net counts as rerouted when its routing in the ECO's DEF differs from the
# base's, or when it is new. Its windows are those that its wire points and the
# segments between them pass through, on the sign-off's grid of windows.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


def routed_nets(path):
    """Each signal net's routing text, from the NETS section of a DEF."""
    nets = {}
    units = None
    name = None
    lines = []
    in_nets = False
    with open(path) as file:
        for line in file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = [stripped]
            elif name is not None:
                lines.append(stripped)
            if name is not None and stripped.endswith(";"):
                nets[name] = " ".join(lines)
                name = None
    if units is None or not nets:
        raise drc_windows.InputError(f"{path}: no units or no nets")
    return nets, units


def points(routing, units):
    """The wire segments of a net, as pairs of points in um; a * repeats a coordinate."""
    segments = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            if previous is None and (x == "*" or y == "*"):
                continue
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous is not None:
                segments.append((previous, (x, y)))
            else:
                segments.append(((x, y), (x, y)))
            previous = (x, y)
    return segments


def windows_of(segments):
    crossed = set()
    for (x0, y0), (x1, y1) in segments:
        steps = max(1, int(max(abs(x1 - x0) / drc_windows.width, abs(y1 - y0) / drc_windows.height) * 4) + 1)
        for k in range(steps + 1):
            x = x0 + (x1 - x0) * k / steps
            y = y0 + (y1 - y0) * k / steps
            column = min(int(x / drc_windows.width), drc_windows.COLUMNS - 1)
            row = min(int(y / drc_windows.height), drc_windows.ROWS - 1)
            crossed.add((column, row))
    return crossed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("drc_folders", nargs="+")
    args = parser.parse_args()

    try:
        base, _ = routed_nets(args.base_def)
        eco, units = routed_nets(args.eco_def)
        rerouted = sorted(name for name, routing in eco.items() if base.get(name) != routing)
        if not rerouted:
            raise drc_windows.InputError("no net differs between the two DEFs")
        crossed = set()
        for name in rerouted:
            segments = points(eco[name], units)
            if not segments:
                raise drc_windows.InputError(f"{name}: rerouted but has no wire in {args.eco_def}")
            crossed |= windows_of(segments)
        checked = set()
        for folder in args.drc_folders:
            checked |= drc_windows.folder_windows(folder)[0]
    except (drc_windows.InputError, OSError, RuntimeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    covered = sorted(crossed & checked)
    unchecked = sorted(crossed - checked)
    print(f"rerouted nets: {len(rerouted)}")
    print(f"windows crossed by them: {len(crossed)}")
    print(f"checked by the drc runs: {len(covered)} {covered}")
    print(f"not checked: {len(unchecked)} {unchecked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
