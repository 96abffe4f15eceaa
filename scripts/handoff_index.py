#!/usr/bin/env python3
"""Check the hand-off views of every level and write their index."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "scan_shift")
NUMBER = re.compile(r"-?[0-9]+\.[0-9]+(?:e-?[0-9]+)?")
COLUMNS = ("level", "kind", "corner_or_mode", "file", "bytes", "sha256", "source", "source_sha256",
           "git_commit", "git_dirty", "estimate", "estimate_reason", "note")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def expected_views(level, build_dir):
    """(kind, corner or mode, file name, source) of every view of a level."""
    odb = build_dir / "9_final.odb"
    views = [("gds", "", f"{level}.gds", build_dir / "9_final.gds"),
             ("lef", "", f"{level}.lef", odb)]
    views += [("liberty", corner, f"{level}_{corner}.lib", odb) for corner in CORNERS]
    views += [("verilog", "", f"{level}.v", odb),
              ("verilog_supply", "", f"{level}_pg.v", odb)]
    views += [("spef", corner, f"{level}_{corner}.spef", build_dir / f"9_final_{corner}.spef")
              for corner in CORNERS]
    views += [("sdc", mode, f"{level}_{mode}.sdc", odb) for mode in MODES]
    return views


def mean_clock_to_output(lib):
    """Mean of the cell_rise and cell_fall values of every rising_edge arc, in ns."""
    values = []
    arc = ""
    table = 0
    unit = ""
    with open(lib) as stream:
        for line in stream:
            match = re.search(r"timing_type\s*:\s*(\w+)", line)
            if match:
                arc = match.group(1)
                continue
            if re.match(r"\s*timing\s*\(", line):
                arc = ""
            if arc == "rising_edge" and re.match(r"\s*cell_(rise|fall)\s*\(", line):
                table = 1
            if table and re.search(r"values\s*\(", line):
                table = 2
            if table == 2:
                values += [float(value) for value in NUMBER.findall(line.replace("values", ""))]
                if ")" in line:
                    table = 0
            if re.search(r'time_unit\s*:\s*"1ns"', line):
                unit = "ns"
    if not values:
        raise Failure(f"no clock to output arc found in {lib}")
    if unit != "ns":
        raise Failure(f"{lib} does not give its time unit as 1ns")
    return sum(values) / len(values)


def sram_masters(netlist):
    return set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist, re.MULTILINE))


def kit_corners(sram_lib_dir, master):
    names = sorted(path.name[len(master) + 1:-len(".lib")] for path in sram_lib_dir.glob(f"{master}_*.lib"))
    if not names:
        raise Failure(f"the kit has no Liberty view of {master} in {sram_lib_dir}")
    ordered = [name for corner in CORNERS for name in names if name.startswith(f"{corner}_")]
    return ordered + [name for name in names if name not in ordered]


def sram_reason(masters, sram_lib_dir, corner):
    """The kit's Liberty view of each SRAM master at a corner, and the corners the kit gives."""
    used = []
    available = {}
    for master in masters:
        corners = kit_corners(sram_lib_dir, master)
        matching = [name for name in corners if name.startswith(f"{corner}_")]
        if len(matching) != 1:
            raise Failure(f"the kit has {len(matching)} {corner} Liberty views of {master}: {', '.join(corners)}")
        used.append(matching[0])
        available.setdefault(", ".join(corners), []).append(master)
    text = f"SRAMs {', '.join(masters)} timed by the kit's {', '.join(sorted(set(used)))} models"
    for corners, group in available.items():
        text += f"; the kit gives {corners} for {', '.join(group)}"
    return text


def reference_pins(sdc):
    with open(sdc) as stream:
        found = re.findall(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", stream.read())
    return sorted(set(found))


def level_rows(level, build_dir, level_dir, work_dir, abstract_dir, sram_lib_dir, commit, dirty, block_srams):
    views = expected_views(level, build_dir)
    failures = []
    for _, _, name, source in views:
        path = level_dir / name
        if not path.is_file():
            failures.append(f"{path} is missing")
        elif path.stat().st_size == 0:
            failures.append(f"{path} is empty")
        if not source.is_file() or source.stat().st_size == 0:
            failures.append(f"source {source} is missing or empty")
    extra = sorted(path.name for path in level_dir.iterdir()) if level_dir.is_dir() else []
    extra = [name for name in extra if name not in {view[2] for view in views}]
    if extra:
        failures.append(f"{level_dir} holds files that are no view: {', '.join(extra)}")
    for mode in MODES:
        marker = work_dir / f"{level}_{mode}_readback.pass"
        if not marker.is_file() or marker.stat().st_size == 0:
            failures.append(f"no read-back result for {level_dir / f'{level}_{mode}.sdc'} ({marker})")
    if failures:
        raise Failure("\n".join(failures))

    means = {corner: mean_clock_to_output(level_dir / f"{level}_{corner}.lib") for corner in CORNERS}
    if not means["fast"] < means["typ"] < means["slow"]:
        raise Failure(f"{level}: clock to output does not fall from slow to typical to fast: "
                      + ", ".join(f"{corner} {means[corner]:.3f} ns" for corner in CORNERS))

    netlist = (level_dir / f"{level}.v").read_text()
    blocks = [block for block in block_srams if re.search(rf"^\s*{block}\s", netlist, re.MULTILINE)]
    masters = sorted(sram_masters(netlist).union(*(block_srams[block] for block in blocks)))
    block_srams[level] = masters
    source_hashes = {}
    rows = []
    for kind, key, name, source in views:
        path = level_dir / name
        file_hash = sha256(path)
        if source not in source_hashes:
            source_hashes[source] = sha256(source)
        if kind in ("gds", "spef") and file_hash != source_hashes[source]:
            raise Failure(f"{path} differs from {source}, of which it is a copy")
        if kind in ("lef", "liberty") and (abstract_dir / name).is_file() and file_hash != sha256(abstract_dir / name):
            raise Failure(f"{path} differs from {abstract_dir / name}, of which it is a copy")
        estimate = ""
        reason = ""
        note = ""
        if kind == "liberty":
            estimate = "yes"
            reasons = []
            for block in blocks:
                reasons.append(f"every {block} instance timed by its abstract {abstract_dir / f'{block}_{key}.lib'}, "
                               f"which holds that level's SRAMs")
            reasons.append(sram_reason(masters, sram_lib_dir, key))
            reason = "; ".join(part for part in reasons if part)
            note = f"mean clock to output {means[key]:.3f} ns; parasitics from 9_final_{key}.spef"
        elif kind == "sdc":
            estimate = "no"
            pins = reference_pins(path)
            marker = (work_dir / f"{level}_{key}_readback.pass").read_text().strip()
            references = "; ".join(f"{clock} delays against the clock arrival at {pin}" for clock, pin in pins)
            note = (f"resolved from constraints/{level}_{key}.sdc with SIGNOFF_MODE={key}; {references} "
                    f"(the register nearest the mean arrival at slow, typ and fast together, so a reader "
                    f"times every corner against that pin's own arrival); {marker}")
        else:
            estimate = "no"
        rows.append({"level": level, "kind": kind, "corner_or_mode": key, "file": str(path),
                     "bytes": path.stat().st_size, "sha256": file_hash, "source": str(source),
                     "source_sha256": source_hashes[source], "git_commit": commit, "git_dirty": dirty,
                     "estimate": estimate, "estimate_reason": reason, "note": note})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="index CSV")
    parser.add_argument("--handoff-dir", required=True, type=Path)
    parser.add_argument("--work-dir", required=True, type=Path)
    parser.add_argument("--abstract-dir", required=True, type=Path, help="the partition abstract the top is timed with")
    parser.add_argument("--sram-lib-dir", required=True, type=Path)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=BUILD_DIR")
    arguments = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        dirty = "yes" if git("status", "--porcelain").strip() else "no"
        rows = []
        block_srams = {}
        for entry in arguments.levels:
            level, separator, build_dir = entry.partition("=")
            if not separator:
                raise Failure(f"expected LEVEL=BUILD_DIR, got {entry}")
            rows += level_rows(level, Path(build_dir), arguments.handoff_dir / level, arguments.work_dir / level,
                               arguments.abstract_dir, arguments.sram_lib_dir, commit, dirty, block_srams)
    except Failure as failure:
        print(f"handoff: {failure}", file=sys.stderr)
        return 1

    partial = arguments.out.with_name(arguments.out.name + ".partial")
    with open(partial, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    partial.replace(arguments.out)
    print(f"handoff: {len(rows)} views of {len(arguments.levels)} levels listed in {arguments.out} "
          f"(commit {commit[:12]}, {'dirty' if dirty == 'yes' else 'clean'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
