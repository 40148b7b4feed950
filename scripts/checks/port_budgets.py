#!/usr/bin/env python3
"""Partition port budgets against the flat boundary paths."""

import argparse
import fnmatch
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+(\S+)\s+(.+?)\s*$")
GET_PORTS = re.compile(r"^\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]$")
SET_VALUE = re.compile(r"^set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$")
SET_PORTS = re.compile(r"^set\s+(\w+)\s+(\[get_ports\s+.*\])\s*$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+(\d+(?:\.\d+)?)\s")


class ReportError(Exception):
    pass


def read_sdc(path):
    """Port delays and uncertainty of a partition SDC in its func mode.

    Only top-level lines count, because the mode branches are indented and
    func takes none of the delays inside them.
    """
    values = {}
    port_sets = {}
    delays = []
    uncertainty = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            if line[:1].isspace() and re.match(r"\s+set_(input|output)_delay", line):
                raise ReportError(f"{path}:{number}: a port delay inside a branch cannot be judged")
            if line[:1].isspace() or line.startswith("#"):
                continue
            line = line.rstrip()
            if match := SET_VALUE.match(line):
                values[match.group(1)] = float(match.group(2))
            elif match := SET_PORTS.match(line):
                port_sets[match.group(1)] = ports_of(match.group(2), path, number)
            elif match := UNCERTAINTY.match(line):
                uncertainty[match.group(1)] = float(match.group(2))
            elif match := DELAY.match(line):
                command, side, value, target = match.groups()
                if value.startswith("$"):
                    if value[1:] not in values:
                        raise ReportError(f"{path}:{number}: {value} is not a number set above")
                    value = values[value[1:]]
                else:
                    value = float(value)
                if target.startswith("$"):
                    if target[1:] not in port_sets:
                        raise ReportError(f"{path}:{number}: {target} is not a port set above")
                    patterns = port_sets[target[1:]]
                else:
                    patterns = ports_of(target, path, number)
                direction = "input" if command == "set_input_delay" else "output"
                delays.append((direction, side, patterns, value))
            elif line.startswith(("set_input_delay", "set_output_delay")):
                raise ReportError(f"{path}:{number}: cannot read the port delay '{line}'")
    if set(uncertainty) != {"setup", "hold"}:
        raise ReportError(f"{path}: no setup and hold uncertainty found")
    if not delays:
        raise ReportError(f"{path}: no port delay found")
    return delays, uncertainty


def ports_of(text, path, number):
    match = GET_PORTS.match(text.strip())
    if not match:
        raise ReportError(f"{path}:{number}: cannot read the ports in '{text}'")
    return (match.group(1) or match.group(2)).split()


def budget(delays, direction, side, port):
    """The delay of the last line that matches, as SDC applies them."""
    found = None
    for delay_direction, delay_side, patterns, value in delays:
        if delay_direction == direction and delay_side == side:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                found = value
    return found


def read_boundary(path, corner, checks, development):
    """Periods, partition clock means and each check's paths of one boundary report."""
    periods = {}
    instances = {}
    sections = {}
    header = {}
    section = None
    try:
        report = open(path)
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    with report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind in ("mode", "corner", "source") and len(fields) == 2:
                    header[kind] = fields[1]
                elif kind == "check" and len(fields) == 2 and fields[1] not in sections:
                    section = {"paths": [], "opened": []}
                    sections[fields[1]] = section
                elif kind == "period" and len(fields) == 3:
                    periods[fields[1]] = float(fields[2])
                elif kind == "instance" and len(fields) == 5:
                    instances[fields[1]] = {"master": fields[2], "clock": fields[3], "mean": float(fields[4])}
                elif kind == "path" and len(fields) == 12 and section is not None:
                    section["paths"].append({
                        "instance": fields[1], "port": fields[2], "direction": fields[3],
                        "check": fields[4], "slack": float(fields[5]), "before": float(fields[6]),
                        "after": float(fields[7]), "startpoint": fields[8], "endpoint": fields[9],
                    })
                elif kind == "open" and len(fields) == 4 and section is not None:
                    section["opened"].append((fields[1], fields[2], fields[3]))
                else:
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if header.get("mode") != "func" or header.get("corner") != corner:
        raise ReportError(f"{path}: expected a func report at the {corner} corner, found {header}")
    if header.get("source") == "development" and not development:
        raise ReportError(f"{path}: a development report, with estimated parasitics")
    if not instances:
        raise ReportError(f"{path}: no partition")
    for check in checks:
        if check not in sections:
            raise ReportError(f"{path}: no {check} section")
        if not sections[check]["paths"]:
            raise ReportError(f"{path}: no {check} boundary path")
        for item in sections[check]["paths"]:
            if item["instance"] not in instances or item["check"] != check:
                raise ReportError(f"{path}: {check} path of {item['instance']}/{item['port']} does not match the report")
    return periods, instances, sections


def judge(report, check, sdcs):
    """Budget slack of every boundary path, charging the crossing wire to the partition."""
    periods, instances, sections = report
    paths = sections[check]["paths"]
    opened = sections[check]["opened"]
    rows = []
    for item in paths:
        partition = instances[item["instance"]]
        delays, uncertainty = sdcs[partition["master"]]
        period = periods[partition["clock"]]
        mean = partition["mean"]
        side = "max" if check == "setup" else "min"
        outside = budget(delays, item["direction"], side, item["port"])
        if outside is None:
            raise ReportError(f"{partition['master']} SDC sets no {side} delay on {item['port']}")
        if check == "setup":
            allowed = period - uncertainty["setup"] - outside
            if item["direction"] == "input":
                slack = item["slack"] + item["before"] - mean - outside
            else:
                slack = period + mean - uncertainty["setup"] - outside - item["after"]
            inside = allowed - slack
        else:
            if item["direction"] == "input":
                slack = item["slack"] - (item["after"] - mean - outside)
            else:
                slack = item["before"] - mean - uncertainty["hold"] + outside
            allowed = None
            inside = None
        rows.append({**item, "budget": outside, "allowed": allowed, "inside": inside, "budget_slack": slack})
    return rows, opened


def number(value, form):
    return "-" if value is None else form.format(value)


def print_table(header, table):
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    for line in [header] + table:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())


def verdict(rows, opened, check, corner, margin):
    """PASS or FAIL line of one check at one corner; True when it fails."""
    rows = sorted(rows, key=lambda row: row["budget_slack"])
    if opened:
        print(f"NOTE: {len(opened)} partition pins have no {check} path at {corner} (held by case analysis or unloaded)")
    broken = [row for row in rows if row["budget_slack"] < margin]
    if broken:
        print(f"FAIL: {len(broken)} of {len(rows)} ports break their {check} budget at {corner}, "
              f"worst {broken[0]['instance']}/{broken[0]['port']} by {-broken[0]['budget_slack']:.1f} ps")
        return True
    print(f"PASS: {len(rows)} ports keep their {check} budget at {corner}, worst slack {rows[0]['budget_slack']:.1f} ps")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="boundary report of the slow corner, setup and hold")
    parser.add_argument("--fast", required=True, help="boundary report of the fast corner, hold")
    parser.add_argument("--sdc", action="append", required=True, help="LEVEL=SDC of a partition")
    parser.add_argument("--margin", type=float, default=0.0, help="least budget slack in ps")
    parser.add_argument("--worst", type=int, default=10, help="ports listed for each check")
    parser.add_argument("--development", action="store_true")
    arguments = parser.parse_args()

    print("Port budgets: partition ports against the flat boundary paths")
    if arguments.development:
        print("DEVELOPMENT: reports from placed databases with estimated parasitics, the figures are no result")
    try:
        sdcs = {}
        for entry in arguments.sdc:
            level, path = entry.split("=", 1)
            sdcs[level] = read_sdc(path)
        print(f"Reading setup and hold paths at SS from {arguments.slow}")
        slow = read_boundary(arguments.slow, "slow", ("setup", "hold"), arguments.development)
        print(f"Reading hold paths at FF from {arguments.fast}")
        fast = read_boundary(arguments.fast, "fast", ("hold",), arguments.development)
        setup_rows, setup_opened = judge(slow, "setup", sdcs)
        hold_slow_rows, hold_slow_opened = judge(slow, "hold", sdcs)
        hold_fast_rows, hold_fast_opened = judge(fast, "hold", sdcs)
    except ReportError as error:
        print(f"FAIL: {error}")
        print("Port budgets: cannot be judged")
        return 1

    # List the worst setup budgets at SS
    failures = 0
    setup_rows.sort(key=lambda row: row["budget_slack"])
    print("Worst setup budgets by port at SS (ps, crossing wire charged to the partition)")
    header = ("instance", "port", "dir", "budget", "allowed", "inside", "slack", "startpoint", "endpoint")
    print_table(header, [
        (row["instance"], row["port"], row["direction"][:3], f"{row['budget']:.0f}", number(row["allowed"], "{:.0f}"),
         number(row["inside"], "{:.1f}"), f"{row['budget_slack']:.1f}", row["startpoint"], row["endpoint"])
        for row in setup_rows[:arguments.worst]
    ])
    failures += verdict(setup_rows, setup_opened, "setup", "SS", arguments.margin)

    # List the worst hold budgets, SS beside FF, with the worse corner's path
    ports = {}
    for corner, rows in (("SS", hold_slow_rows), ("FF", hold_fast_rows)):
        for row in rows:
            ports.setdefault((row["instance"], row["port"], row["direction"]), {})[corner] = row
    hold_table = []
    for (instance, port, direction), corners in ports.items():
        worst = min(corners.values(), key=lambda row: row["budget_slack"])
        slacks = {corner: corners[corner]["budget_slack"] if corner in corners else None for corner in ("SS", "FF")}
        hold_table.append((worst["budget_slack"], (
            instance, port, direction[:3], f"{worst['budget']:.0f}", number(slacks["SS"], "{:.1f}"),
            number(slacks["FF"], "{:.1f}"), worst["startpoint"], worst["endpoint"])))
    hold_table.sort(key=lambda item: item[0])
    print("Worst hold budgets by port at SS and FF (ps, crossing wire charged to the partition, path of the worse corner)")
    header = ("instance", "port", "dir", "budget", "SS", "FF", "startpoint", "endpoint")
    print_table(header, [line for _, line in hold_table[:arguments.worst]])
    failures += verdict(hold_slow_rows, hold_slow_opened, "hold", "SS", arguments.margin)
    failures += verdict(hold_fast_rows, hold_fast_opened, "hold", "FF", arguments.margin)

    if failures:
        print(f"Port budgets: {failures} failures")
        return 1
    print("Port budgets: all budgets kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
