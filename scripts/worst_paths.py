#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py  Table of the worst paths and what sets them
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

MODES = ["func", "150_func", "shift"]
PATH_COUNT = 5
MACRO_PREFIX = "RM_IHPSG13_"
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REPORT_LINE = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)(?P<text>\D.*)$")
PIN_TEXT = re.compile(r"^[\^v] (?P<pin>\S+) \((?P<cell>[^)]+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")

FIELDS = ["mode", "corner", "check", "rank", "slack_ns", "group", "start", "end", "launch", "capture",
          "data_ns", "cell_ns", "wire_ns", "wire_pct", "depth", "buffers", "skew_ns", "memory", "port"]


class ReportError(Exception):
    pass


def report_line(line):
    match = REPORT_LINE.match(line)
    if not match:
        return None
    return [float(value) for value in match.group("numbers").split()], match.group("text").strip()


def pin_line(line):
    parsed = report_line(line)
    if parsed is None or not (match := PIN_TEXT.match(parsed[1])):
        return None
    return {"numbers": parsed[0], "pin": match.group("pin"), "cell": match.group("cell")}


def last_time(line):
    return report_line(line)[0][-1]


def clock_edge(line):
    parsed = report_line(line)
    return CLOCK_EDGE.match(parsed[1]) if parsed else None


def split_paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    return [block for block in blocks if block.startswith("Startpoint: ")]


def parse_path(block):
    lines = block.splitlines()
    head = "\n".join(lines[:8])
    start = re.search(r"^Startpoint: (\S+)", head, re.M)
    end = re.search(r"^Endpoint: (\S+)", head, re.M)
    group = re.search(r"^Path Group: (.+)$", head, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and group and slack):
        raise ReportError("a path lacks its start, end, group or slack:\n" + head)
    start, end, group = start.group(1), end.group(1), group.group(1).strip()
    start_is_port = "(input port" in head
    end_is_port = "(output port" in head

    arrival_at = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    required_at = next((i for i, line in enumerate(lines) if line.strip().endswith("data required time")), None)
    if arrival_at is None or required_at is None:
        raise ReportError(f"path {start} -> {end} has no arrival or required time")
    launch_lines = lines[:arrival_at]
    capture_lines = lines[arrival_at + 1:required_at]

    # A bound set without clock latency shows no clock lines, so the clocks
    # are read from the head. An asynchronous input has no launch clock.
    launch_clock = re.search(r"clocked by (\S+?)\)", head.split("Endpoint:")[0])
    capture_clock = re.search(r"(?:clocked by|clock) (\S+?)\)", head.split("Endpoint:")[1])
    if capture_clock is None:
        raise ReportError(f"path {start} -> {end} has no capture clock")
    launch_clock = launch_clock.group(1) if launch_clock else "none"
    capture_clock = capture_clock.group(1)
    launch_edge = next((i for i, line in enumerate(launch_lines) if clock_edge(line)), None)
    capture_edge = next((i for i, line in enumerate(capture_lines) if clock_edge(line)), None)

    # The data path starts after the launching clock pin, or at the input's
    # external delay.
    if start_is_port:
        begin = next((i for i, line in enumerate(launch_lines) if "input external delay" in line), None)
    else:
        begin = next((i for i, line in enumerate(launch_lines)
                      if (pin := pin_line(line)) and pin["pin"].startswith(start + "/")), None)
    if begin is None:
        raise ReportError(f"path {start} -> {end}: the start of its data path is not found")
    if launch_edge is not None:
        launch_latency = last_time(launch_lines[begin - 1] if start_is_port else launch_lines[begin]) \
            - last_time(launch_lines[launch_edge])
    start_cell = None if start_is_port else pin_line(launch_lines[begin])["cell"]

    cell_ns = wire_ns = 0.0
    depth = buffers = 0
    end_cell = None
    for line in launch_lines[begin + 1:]:
        pin = pin_line(line)
        if pin is None:
            if line.strip():
                raise ReportError(f"path {start} -> {end}: unparsed line in the data path: {line.strip()}")
            continue
        numbers = pin["numbers"]
        if len(numbers) == 5:
            cell_ns += numbers[3]
            if "/" in pin["pin"]:
                depth += 1
                if BUFFER_CELL.match(pin["cell"]):
                    buffers += 1
        elif len(numbers) == 3:
            wire_ns += numbers[1]
        else:
            raise ReportError(f"path {start} -> {end}: unexpected columns: {line.strip()}")
        end_cell = pin["cell"]
    if not start_is_port:
        depth -= 1

    skew_ns = None
    capture_pins = [pin for line in capture_lines if (pin := pin_line(line))]
    if launch_edge is not None and capture_edge is not None and capture_pins:
        capture_latency = capture_pins[-1]["numbers"][-1] - last_time(capture_lines[capture_edge])
        skew_ns = capture_latency - launch_latency
    data_ns = cell_ns + wire_ns
    memory = [name for name, cell in (("start", start_cell), ("end", end_cell)) if cell and cell.startswith(MACRO_PREFIX)]
    port = [name for name, flag in (("start", start_is_port), ("end", end_is_port)) if flag]
    return {
        "slack_ns": float(slack.group(1)), "group": group, "start": start, "end": end,
        "launch": launch_clock, "capture": capture_clock,
        "data_ns": data_ns, "cell_ns": cell_ns, "wire_ns": wire_ns,
        "wire_pct": 100.0 * wire_ns / data_ns if data_ns > 0 else 0.0,
        "depth": depth, "buffers": buffers, "skew_ns": skew_ns,
        "memory": "+".join(memory) or "-", "port": "+".join(port) or "-",
    }


def session_paths(reports, mode, corner, check):
    report = reports / f"{mode}_{corner}_{check}.rpt"
    worst_file = reports / f"{mode}_{corner}_{check}.slack"
    if not report.is_file() or not worst_file.is_file():
        raise ReportError(f"{report.name} or {worst_file.name} is missing")
    fields = worst_file.read_text().split()
    if len(fields) != 4 or fields[:3] != [mode, corner, check]:
        raise ReportError(f"{worst_file.name} is not understood")
    worst = float(fields[3])
    paths = sorted((parse_path(block) for block in split_paths(report.read_text())), key=lambda path: path["slack_ns"])
    if len(paths) < PATH_COUNT:
        raise ReportError(f"{report.name} holds {len(paths)} paths, fewer than {PATH_COUNT}")
    # The report must hold the worst path that the timer gives.
    if abs(paths[0]["slack_ns"] - worst) > 0.00015:
        raise ReportError(f"{report.name}: worst reported slack {paths[0]['slack_ns']:.4f} ns, timer {worst:.4f} ns")
    return worst, paths[:PATH_COUNT]


def short(name, width):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser(description="Worst paths of each mode and what sets them")
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=MODES, help="modes timed, each at slow for setup and fast for hold")
    args = parser.parse_args()

    rows = []
    text = []
    try:
        sessions = [(mode, corner, check) for mode in args.modes for corner, check in (("slow", "setup"), ("fast", "hold"))]
        for mode, corner, check in sessions:
            worst, paths = session_paths(args.reports, mode, corner, check)
            text.append(f"{mode} {check} at {corner}: worst slack {worst:.4f} ns")
            text.append(f"  {'slack':>7} {'start':<44} {'end':<44} {'clocks':<17} {'wire':>5} "
                        f"{'depth':>5} {'bufs':>4} {'skew':>7} {'memory':<9} {'port':<9}")
            for rank, path in enumerate(paths, 1):
                rows.append({"mode": mode, "corner": corner, "check": check, "rank": rank, **path})
                skew = "-" if path["skew_ns"] is None else f"{path['skew_ns']:.3f}"
                clocks = path["launch"] if path["launch"] == path["capture"] else f"{path['launch']}>{path['capture']}"
                text.append(f"  {path['slack_ns']:7.4f} {short(path['start'], 44):<44} {short(path['end'], 44):<44} "
                            f"{clocks:<17} {path['wire_pct']:4.0f}% {path['depth']:5d} {path['buffers']:4d} "
                            f"{skew:>7} {path['memory']:<9} {path['port']:<9}")
            text.append("")
    except ReportError as error:
        sys.exit(f"worst_paths: {error}")

    with open(f"{args.out}.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else "-" if value is None else value)
                             for key, value in row.items()})
    Path(f"{args.out}.txt").write_text("\n".join(text))


if __name__ == "__main__":
    main()
