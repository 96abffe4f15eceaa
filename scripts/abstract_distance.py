#!/usr/bin/env python3
"""Compare the top's setup and hold slack per path class between flat timing and timing against the partition views."""

import argparse
import functools
import hashlib
import re
import sys
from pathlib import Path

VIEWS = ("flat", "abstract")
CHECKS = ("setup", "hold")
CLASSES = ("top_register_to_top_register", "top_port_to_top_register", "top_register_to_top_port",
           "top_port_to_top_port", "column_inputs", "band_inputs", "reset_input", "scan_inputs",
           "column_outputs", "band_outputs", "scan_outputs", "inside_partition", "partition_to_partition",
           "through_partition", "other")
CROSSING = ("column_inputs", "band_inputs", "reset_input", "scan_inputs", "column_outputs", "band_outputs",
            "scan_outputs")
INPUTS = ("top netlist", "partition netlist", "partition view", "parasitics", "constraints")
ROW = re.compile(r"^(\w+)\s+(-?[0-9]+\.[0-9]+|none)\s+([0-9]+|-)(?:\s+(\S+) -> (\S+) -> (\S+))?$")
VERDICT = re.compile(r"^(FLAT|ABSTRACT) TIMING (PASS|FAIL): (.*)$")


class Failure(Exception):
    pass


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path, lines, check, view, mode, corner):
    """Class rows of one check's table."""
    title = f"{check} slack by path class, {view} view, {mode} {corner}"
    if title not in lines:
        stopped = [line for line in lines if line.startswith((f"{check} path classes not computed", "FAIL "))]
        raise Failure(f"{path}: no {check} class table" + (f" ({stopped[0]})" if stopped else ""))
    rows = {}
    for line in lines[lines.index(title) + 2:]:
        if line.startswith(f"{check} path classes: "):
            if line.split(" (")[0] != f"{check} path classes: {len(CLASSES)} of {len(CLASSES)}":
                raise Failure(f"{path}: {line}")
            break
        match = ROW.match(line)
        if not match or match[1] not in CLASSES:
            raise Failure(f"{path}: unparsed {check} class line '{line}'")
        if match[1] in rows:
            raise Failure(f"{path}: {check} class {match[1]} twice")
        slack = None if match[2] == "none" else float(match[2])
        rows[match[1]] = {"slack": slack, "failing": match[3], "start": match[4], "pins": match[5], "end": match[6]}
    else:
        raise Failure(f"{path}: {check} class table not closed")
    missing = [name for name in CLASSES if name not in rows]
    if missing:
        raise Failure(f"{path}: no {check} row for {', '.join(missing)}")
    return rows


def read_report(path, view, mode, corner):
    """Inputs, port references, class rows of both checks and verdict of one session report."""
    if not path.is_file():
        raise Failure(f"missing report {path}")
    lines = path.read_text().splitlines()
    session = {"inputs": [], "references": {}, "rows": {}}
    heading = f"{view} timing: eoc_top, mode {mode}, corner {corner}"
    if heading not in lines:
        raise Failure(f"{path}: no line '{heading}'")
    for line in lines:
        for name in INPUTS:
            if line.startswith(name + ": "):
                session["inputs"] += [(name, item) for item in line[len(name) + 2:].split(", ")]
        match = re.match(r"^port reference (\w+): (\S+), mean register arrival (-?[0-9.]+) ns$", line)
        if match:
            session["references"][match[1]] = float(match[3])
    for check in CHECKS:
        session["rows"][check] = read_table(path, lines, check, view, mode, corner)
    verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
    if len(verdicts) != 1 or verdicts[0][1].lower() != view:
        raise Failure(f"{path}: no verdict line")
    # a session may fail on its slack, which is the figure compared here, but on nothing else
    if verdicts[0][2] == "FAIL":
        reasons = re.search(r"\(([^()]*)\)$", verdicts[0][3])
        allowed = {f"negative {check} slack" for check in CHECKS}
        if not reasons or not set(reasons[1].split(", ")) <= allowed:
            raise Failure(f"{path}: session failed: {verdicts[0][3]}")
    if not session["inputs"]:
        raise Failure(f"{path}: no input files named")
    return session


def read_pins(path):
    """Setup and hold slack at each partition pin."""
    if not path.is_file():
        raise Failure(f"missing pin slacks {path}")
    pins = {}
    number = r"^(-?[0-9]+(\.[0-9]+)?|none)$"
    for line in path.read_text().splitlines():
        fields = line.split()
        if (len(fields) != 2 + len(CHECKS) or fields[1] not in CROSSING
                or not all(re.match(number, field) for field in fields[2:])):
            raise Failure(f"{path}: unparsed line '{line}'")
        slacks = {check: None if field == "none" else float(field) for check, field in zip(CHECKS, fields[2:])}
        pins[fields[0]] = (fields[1], slacks)
    if not pins:
        raise Failure(f"{path}: no pin")
    return pins


def read_stamp(path):
    """sha256 by file of a session's stamp, where make wrote one."""
    hashes = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and re.match(r"^[0-9a-f]{64}$", fields[0]):
                hashes[fields[1]] = fields[0]
    return hashes


def ns(value):
    return "none" if value is None else f"{value:.3f}"


def distance_text(worst):
    """A distance and the class or pin it was found at."""
    return "n/a" if worst is None else f"{worst[0]:.3f} ns ({worst[1]})"


def shared_inputs(session):
    """Inputs that both views must read: the top netlist, the top's extraction and the constraints."""
    inputs = {}
    for name, item in session["inputs"]:
        if name in ("top netlist", "constraints") or (name == "parasitics" and name not in inputs):
            inputs.setdefault(name, []).append(item)
    return inputs


def class_table(check, sessions, pins):
    """Rows of one check, and the largest class and pin distances over the crossing classes."""
    lines = [f"  {check}",
             f"  {'class':29s} {'flat':>8s} {'abstract':>8s} {'distance':>8s} {'pins':>5s} "
             f"{'pin max':>8s} {'at flat worst':>13s}  pin of the largest distance"]
    worst_class = None
    worst_pin = None
    for name in CLASSES:
        flat = sessions["flat"]["rows"][check][name]["slack"]
        abstract = sessions["abstract"]["rows"][check][name]["slack"]
        distance = None if flat is None or abstract is None else abstract - flat
        matched = [(pins["abstract"][pin][1][check] - slacks[check], slacks[check], pin)
                   for pin, (group, slacks) in pins["flat"].items()
                   if group == name and slacks[check] is not None and pins["abstract"][pin][1][check] is not None]
        if matched:
            largest = max(matched)
            at_worst = min(matched, key=lambda item: (item[1], item[2]))
            pin_columns = f"{len(matched):5d} {largest[0]:8.3f} {at_worst[0]:13.3f}  {largest[2]}"
        elif name in CROSSING:
            pin_columns = f"{0:5d} {'n/a':>8s} {'n/a':>13s}"
        else:
            pin_columns = ""
        if name in CROSSING:
            if distance is not None and (worst_class is None or distance > worst_class[0]):
                worst_class = (distance, name)
            if matched and (worst_pin is None or largest[0] > worst_pin[0]):
                worst_pin = (largest[0], largest[2])
        shown = "n/a" if distance is None else f"{distance:.3f}"
        lines.append(f"  {name:29s} {ns(flat):>8s} {ns(abstract):>8s} {shown:>8s} {pin_columns}".rstrip())
    lines.append(f"  worst crossing distance {distance_text(worst_class)}, pin max {distance_text(worst_pin)}")
    lines.append("")
    lines.append(f"  worst {check} paths")
    for name in CLASSES:
        for view in VIEWS:
            row = sessions[view]["rows"][check][name]
            if row["slack"] is not None:
                lines.append(f"  {name:29s} {view:9s}{ns(row['slack']):>8s}  {row['failing']:>5s} failing  "
                             f"{row['start']} -> {row['pins']} -> {row['end']}")
    return lines, worst_class, worst_pin


def compare(directory, mode, corner):
    """Report lines of one session, and its summary rows by check."""
    sessions = {}
    pins = {}
    for view in VIEWS:
        stem = directory / f"{view}_{mode}_{corner}"
        sessions[view] = read_report(stem.with_suffix(".rpt"), view, mode, corner)
        pins[view] = read_pins(stem.with_suffix(".pins"))
        stamp = read_stamp(stem.with_suffix(".stamp"))
        for name, item in sessions[view]["inputs"]:
            if not Path(item).is_file():
                raise Failure(f"{view} {mode} {corner}: {name} {item} no longer exists")
            if item in stamp and stamp[item] != sha256(item):
                raise Failure(f"{view} {mode} {corner}: {item} changed since the session")
    if shared_inputs(sessions["flat"]) != shared_inputs(sessions["abstract"]):
        raise Failure(f"{mode} {corner}: the two views read a different top netlist, top extraction or SDC")
    if set(pins["flat"]) != set(pins["abstract"]):
        raise Failure(f"{mode} {corner}: the two views list different partition pins")

    lines = [f"{mode} {corner}", ""]
    for view in VIEWS:
        for name, item in sessions[view]["inputs"]:
            lines.append(f"  {view:9s}{name + ':':19s}{item}  sha256 {sha256(item)}")
    for clock in sorted(sessions["flat"]["references"]):
        flat = sessions["flat"]["references"][clock]
        abstract = sessions["abstract"]["references"].get(clock)
        lines.append(f"  port delays of {clock} count from the mean register arrival, flat {flat:.3f} ns, "
                     f"abstract {ns(abstract)} ns")
    summary = []
    for check in CHECKS:
        table, worst_class, worst_pin = class_table(check, sessions, pins)
        lines += [""] + table
        summary.append((f"{mode} {corner}", check, worst_class, worst_pin))
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path, help="folder of the session reports")
    parser.add_argument("sessions", nargs="+", help="MODE_CORNER, as func_slow")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    lines = ["Setup and hold slack of eoc_top per path class, flat (partition netlists and SPEF) against",
             "abstract (partition Liberty views). Distance is abstract minus flat, positive where the views read",
             "more slack. Pin columns compare the two views at each partition pin of the class: the number of pins",
             "with a path in both, the largest distance, and the distance at the pin of the worst flat slack.",
             ""]
    failures = []
    summary = []
    for session in arguments.sessions:
        match = re.match(r"^(func|scan_shift)_(slow|fast)$", session)
        if not match:
            failures.append(f"session {session} is not MODE_CORNER")
            continue
        try:
            session_lines, session_summary = compare(arguments.directory, match[1], match[2])
        except (Failure, OSError) as error:
            failures.append(str(error))
            continue
        lines += session_lines + [""]
        summary += session_summary
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"ABSTRACT DISTANCE FAIL: {len(failures)} sessions not compared")
        arguments.output.unlink(missing_ok=True)
        return 1
    lines.append("Worst distance over the crossing classes, by class and pin by pin")
    for session, check, worst_class, worst_pin in summary:
        lines.append(f"  {session:17s} {check:6s} {distance_text(worst_class)}, pin max {distance_text(worst_pin)}")
    lines.append("")
    lines.append(f"ABSTRACT DISTANCE DONE: {' '.join(arguments.sessions)}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
