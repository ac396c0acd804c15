#!/usr/bin/env python3
"""Prints the proved points of an eqcheck report and fails on any point left open."""
import json
import sys

UNDECIDED = ("one_sided", "agreed_open", "open", "broken")


def main():
    path = sys.argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        golden, candidate = report["designs"]
        comparison = report["comparison"]
        counted = report["counted"]
        problems = []
        if verdict != "EQUIVALENT" or report["exit_code"] != 0:
            why = f": {report['why']}" if report.get("why") else ""
            problems.append(f"verdict {verdict}, exit code {report['exit_code']}{why}")
        for design in (golden, candidate):
            points = design["compare_points"]
            for key in UNDECIDED:
                if points[key]:
                    problems.append(f"{points[key]} points {key} in the {design['role']}")
            for key, count in points["skipped"].items():
                if count:
                    problems.append(f"{count} points skipped ({key}) in the {design['role']}")
            if points["common"] != points["collected"]:
                problems.append(f"{points['collected'] - points['common']} points of the {design['role']} unmatched")
        compared = comparison["compare_points_compared"]
        if compared != comparison["compare_points_comparable"] or comparison["differences_found"]:
            problems.append(f"{compared} of {comparison['compare_points_comparable']} points compared, "
                            f"{comparison['differences_found']} differences")
        points = golden["compare_points"]
        print(f"{'compared' if problems else 'proved'}: {compared} of {points['collected']} compare points "
              f"({counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro input pins, "
              f"{points['sequential_inputs']} sequential inputs), "
              f"{candidate['compare_points']['collected']} points of the netlist matched to them")
        print(f"registers free: {counted['stores'][0]} in the reference, {counted['stores'][1]} in the netlist; "
              f"instances dropped by the checker: {counted['instances_dropped'][0]} and {counted['instances_dropped'][1]}")
        print(f"run: {report['resources']['wall_s']:.0f} s on {report['resources']['hardware_threads']} threads, "
              f"peak {report['resources']['peak_rss_mb']} MB")
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"eqcheck report {path} could not be read: {error!r}")
    if problems:
        for problem in problems:
            print(f"not proved: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
