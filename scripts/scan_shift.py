#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed level's netlist in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SHIFT_PERIOD_NS = 50
EXTRA_BITS = 40
CLOCK_PORTS = ("clk", "pclk")
HIGH_PORTS = ("rst_n", "presetn", "scan_en_i", "test_mode_i")
# Clock buffers and gates cost delta cycles in Icarus, so with the kit's zero-delay flop models a flop
# on a deeper clock branch can take its neighbour's new value on the same edge. A clock-to-output
# delay of 0.1 ns keeps every capture ahead of every change.
Q_DELAY_NS = 0.1
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


class Failure(Exception):
    pass


def run(command, log, timeout, env=None, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env,
                                    cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise Failure(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}\n" + "\n".join(tail))


def write_netlist(odb, netlist, level, work):
    script = work / "write_netlist.tcl"
    script.write_text(
        "source flow/common.tcl\n"
        "read_libraries\n"
        f"read_db {odb}\n"
        f"write_verilog {netlist}\n"
    )
    env = dict(os.environ, LEVEL=level, BUILD_DIR=str(odb.parent))
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], work / f"{netlist.stem}.log", 600, env)
    if not netlist.exists():
        raise Failure(f"openroad wrote no {netlist}")


def block_name(odb):
    # the level is named after the folder that holds its stages (build/eoc_partition, build/eoc_top)
    return odb.resolve().parent.name


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise Failure(f"{path}:{number}: position {position} of chain {chain} out of order")
        flops.append(name)
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains


def module_ports(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"no module {module} in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                  match.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        raise Failure(f"no port declaration found in module {module} of {netlist}")
    return ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def swap_scan_inputs(netlist, broken, chains):
    """Copy the netlist with the scan inputs of two flops of the first chain exchanged."""
    flops = chains[min(chains)]
    if len(flops) < 3:
        raise Failure("the first chain is too short to break")
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    text = Path(netlist).read_text()
    connections = {}
    for name in (first, second):
        start = text.find(escaped(name) + " (")
        if start < 0:
            start = text.find(escaped(name) + "(")
        if start < 0:
            raise Failure(f"{name} not found in {netlist}")
        end = text.index(");", start)
        pin = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
        if not pin:
            raise Failure(f"{name} has no SCD connection in {netlist}")
        connections[name] = (start + pin.start(1), start + pin.end(1), pin.group(1))
    (a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(connections.values())
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    Path(broken).write_text(text)
    print(f"broken copy {broken}: SCD of {first} and {second} exchanged")


def kit_cells(work):
    source = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    if not source.exists():
        raise Failure(f"missing {source}")
    delayed = []
    flop = False
    changed = 0
    for line in source.read_text().splitlines():
        if line.startswith("module "):
            flop = re.match(r"module sg13g2_s?df", line) is not None
        if flop and re.match(r"\s*buf \(Q(_N)?,", line):
            line = line.replace("buf (", f"buf #{Q_DELAY_NS} (", 1)
            changed += 1
        delayed.append(line)
    if changed < 8:
        raise Failure(f"only {changed} flop outputs delayed in {source}: the model layout has changed")
    target = work / "sg13g2_stdcell_q_delay.v"
    target.write_text("\n".join(delayed) + "\n")
    return [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", target]


def patterns(chain, length):
    """Chain number framed by ones, then 0011 repeated, then 01 repeated."""
    total = length + EXTRA_BITS
    bits = [1] + [(chain >> bit) & 1 for bit in range(4, -1, -1)] + [1, 0]
    half = (total - len(bits)) // 2
    bits += [(0, 0, 1, 1)[index % 4] for index in range(half)]
    bits += [index % 2 for index in range(total - len(bits))]
    return bits


def write_bench(work, module, ports, lengths):
    chains = ports["scan_in_i"][1]
    cycles = max(2 * length + EXTRA_BITS for length in lengths.values()) + 2
    stimulus = [[0] * chains for _ in range(cycles)]
    expected = [["x"] * chains for _ in range(cycles)]
    for chain, length in lengths.items():
        for cycle, bit in enumerate(patterns(chain, length)):
            stimulus[cycle][chain] = bit
            expected[cycle + length][chain] = str(bit)
    # bit c of a word is chain c
    (work / "stimulus.mem").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in stimulus))
    (work / "expected.mem").write_text("".join("".join(reversed(row)) + "\n" for row in expected))

    declarations = []
    connections = []
    drives = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name in CLOCK_PORTS:
            declarations.append(f"  logic {name} = 1'b0;")
            drives.append(f"  always #{SHIFT_PERIOD_NS / 2} {name} = ~{name};")
        elif direction == "input" and name == "scan_in_i":
            declarations.append(f"  logic {vector}{name} = '0;")
        elif direction == "input":
            value = "'1" if name in HIGH_PORTS else "'0"
            declarations.append(f"  logic {vector}{name} = {value};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    names = ", ".join(str(chain) for chain in range(chains))
    bench = f"""`timescale 1ns/10ps
module scan_shift_bench;
{chr(10).join(declarations)}
  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];
  logic [{chains - 1}:0] expected [0:{cycles - 1}];
  int checked [{chains}];
  int wrong [{chains}];
  int unknown [{chains}];
  int select_cycles = 0;
  int select_active = 0;
  int select_unknown = 0;
  int select_most = 0;

  {module} dut ({", ".join(connections)});

{chr(10).join(drives)}

  // sample before each rising edge, then drive the next bit
  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
    for (int c = 0; c < {chains}; c++) begin
      checked[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
    end
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      // no column may be selected while test_mode_i is high
      select_cycles++;
      if ($isunknown(col_select_o)) begin
        select_unknown++;
        if (select_unknown <= 3) $display("select unknown cycle %0d: %b", cycle, col_select_o);
      end else if (col_select_o != '0) begin
        select_active++;
        if ($countones(col_select_o) > select_most) select_most = $countones(col_select_o);
        if (select_active <= 3) $display("select active cycle %0d: %0d columns, %h", cycle,
                                         $countones(col_select_o), col_select_o);
      end
      for (int c = 0; c < {chains}; c++) begin
        if (expected[cycle][c] !== 1'bx) begin
          checked[c]++;
          if (scan_out_o[c] !== 1'b0 && scan_out_o[c] !== 1'b1) begin
            unknown[c]++;
          end else if (scan_out_o[c] !== expected[cycle][c]) begin
            wrong[c]++;
            if (wrong[c] <= 3) $display("mismatch chain %0d cycle %0d: out %b, expected %b", c, cycle,
                                        scan_out_o[c], expected[cycle][c]);
          end
        end
      end
      scan_in_i = stimulus[cycle];
      #{SHIFT_PERIOD_NS};
    end
    for (int c = 0; c < {chains}; c++) begin
      $display("RESULT chain %0d checked %0d wrong %0d unknown %0d", c, checked[c], wrong[c], unknown[c]);
    end
    $display("SELECTS cycles %0d active %0d unknown %0d most %0d", select_cycles, select_active, select_unknown,
             select_most);
    $display("SHIFT DONE chains {names}");
    $finish;
  end
endmodule
"""
    path = work / "scan_shift_bench.sv"
    path.write_text(bench)
    return path, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", type=Path, help="placed level, for example build/eoc_partition/5_place.odb")
    parser.add_argument("--block", type=Path, help="the partition's placed database, for a top-level run")
    parser.add_argument("--swap-scan-inputs", action="store_true",
                        help="simulate a copy of the netlist with two flops of the first chain miswired")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--out", type=Path,
                        help="folder for the netlists and the simulation, instead of the placed level's own")
    args = parser.parse_args()

    level = block_name(args.odb)
    work = args.odb.parent / ("scan_shift_broken" if args.swap_scan_inputs else "scan_shift")
    if args.out:
        work = args.out
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if subprocess.run(["which", tool], capture_output=True).returncode != 0:
                raise Failure(f"{tool} not found")

        # netlists and chain lengths
        netlist = work / f"{args.odb.stem}.v" if args.out else args.odb.with_suffix(".v")
        write_netlist(args.odb, netlist, level, work)
        chains = read_chains(args.odb.parent / "scan_chains.txt")
        lengths = {chain: len(flops) for chain, flops in chains.items()}
        sources = []
        if args.block:
            block_netlist = work / f"{args.block.stem}_block.v" if args.out else args.block.with_suffix(".v")
            write_netlist(args.block, block_netlist, block_name(args.block), work)
            block_chains = read_chains(args.block.parent / "scan_chains.txt")
            per_block = max(block_chains) + 1
            block_ports = module_ports(block_netlist, block_name(args.block))
            if block_ports.get("scan_in_i", ("", 0))[1] != per_block:
                raise Failure(f"the partition netlist has no scan_in_i[{per_block - 1}:0]")
            for block in range(4):
                for chain, flops in block_chains.items():
                    lengths[per_block * block + chain] = len(flops)
            sources.append(block_netlist)
        if args.swap_scan_inputs:
            broken = work / f"{netlist.stem}_broken.v"
            swap_scan_inputs(netlist, broken, chains)
            netlist = broken
        sources.append(netlist)

        ports = module_ports(netlist, level)
        for name in ("scan_in_i", "scan_out_o", "scan_en_i", "test_mode_i", "col_select_o"):
            if name not in ports:
                raise Failure(f"{level} has no port {name}")
        width = ports["scan_in_i"][1]
        missing = [chain for chain in range(width) if chain not in lengths]
        extra = [chain for chain in lengths if chain >= width]
        if missing or extra or ports["scan_out_o"][1] != width:
            raise Failure(f"chains without a length: {missing}, lengths without a port: {extra}, "
                          f"scan_out_o width {ports['scan_out_o'][1]} for {width} inputs")

        # compile and run
        bench, cycles = write_bench(work, level, ports, lengths)
        models = kit_cells(work) + [KIT / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]
        for model in models:
            if not Path(model).exists():
                raise Failure(f"missing {model}")
        image = work / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_bench"]
            + [str(path) for path in models + sources] + [str(bench)], work / "compile.log", 600)
        compiled = time.time()
        simulation_log = work / "simulation.log"
        run(["vvp", "-n", image.name], simulation_log, args.timeout, cwd=work)
        finished = time.time()

        # verdict
        output = simulation_log.read_text(errors="replace")
        if "SHIFT DONE" not in output:
            raise Failure(f"the simulation did not finish, see {simulation_log}")
        results = {int(c): (int(n), int(w), int(u)) for c, n, w, u in
                   re.findall(r"^RESULT chain (\d+) checked (\d+) wrong (\d+) unknown (\d+)$", output, re.M)}
        selects = re.search(r"^SELECTS cycles (\d+) active (\d+) unknown (\d+) most (\d+)$", output, re.M)
        if not selects:
            raise Failure(f"no select result in {simulation_log}")
        for line in output.splitlines():
            if line.startswith(("mismatch", "select ")):
                print(line)
        print(f"{level}: {width} chains, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, "
              f"compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
        print(f"{'chain':>5} {'length':>6} {'checked':>7} {'wrong':>5} {'unknown':>7}  result")
        failed = 0
        for chain in range(width):
            if chain not in results:
                print(f"{chain:>5} {lengths[chain]:>6}       -     -       -  FAIL (no result)")
                failed += 1
                continue
            checked, wrong, unknown = results[chain]
            verdict = "pass" if checked == lengths[chain] + EXTRA_BITS and wrong == 0 and unknown == 0 else "FAIL"
            failed += verdict == "FAIL"
            print(f"{chain:>5} {lengths[chain]:>6} {checked:>7} {wrong:>5} {unknown:>7}  {verdict}")
        select_cycles, active, unknown, most = (int(value) for value in selects.groups())
        print(f"col_select_o: {select_cycles} cycles checked, {active} with a column selected "
              f"(at most {most} at once), {unknown} unknown")
        if select_cycles != cycles:
            raise Failure(f"col_select_o checked in {select_cycles} of {cycles} shift cycles")
        problems = []
        if failed:
            problems.append(f"{failed} of {width} chains failed")
        if active or unknown:
            problems.append("col_select_o not held low in test mode")
        if problems:
            raise Failure(", ".join(problems))
    except Failure as failure:
        print(f"FAIL {failure}")
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
