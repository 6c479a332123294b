# Scan shift simulation of a placed level, every chain flushed with scan_en high
#   python3 scripts/scan_shift_sim.py tile|cluster [--database DB | --netlist V] [options]
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
MODEL_DIR = PLATFORM_DIR / "verilog" / "stdcell"
MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SHIFT_HALF_PERIOD_NS = 5.0
OUTPUT_DELAY_NS = 0.02
PATTERN_BITS = 128

CLOCKS = {"tile": ["clk"], "cluster": ["clk", "cfg_clk"]}
TOPS = {"tile": "rxbf_tile", "cluster": "rxbf_cluster"}


def fail(text):
    print(f"SCAN SHIFT FAIL: {text}")
    sys.exit(1)


# Chain description
# Each chain is a list of (depth, kind, instance path) for every flop and
# lockup latch, with the tile's own chains expanded under their instances.
def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 10 or words[4] != "cycles" or words[8] != "inversion":
                fail(f"{path}: cannot read '{line}'")
            current = int(words[1])
            chains[current] = {"cycles": int(words[5]), "inversion": int(words[9]), "cells": []}
        elif words[0] == "end":
            current = None
        elif current is not None and words[1] in ("flop", "lockup"):
            chains[current]["cells"].append((int(words[0]), words[1], words[2], int(words[3])))
        elif current is not None and words[1] == "tile":
            chains[current]["cells"].append((int(words[0]), "tile", (words[2], int(words[3])), int(words[4])))
        else:
            fail(f"{path}: cannot read '{line}'")
    if not chains:
        fail(f"{path} describes no chain")
    return chains


def expand(chains, tile_chains):
    cells = {}
    for chain, description in chains.items():
        expanded = []
        for depth, kind, name, inversion in description["cells"]:
            if inversion != depth % 2:
                fail(f"chain {chain}: {name} at depth {depth} has inversion {inversion}")
            if kind != "tile":
                expanded.append((depth, kind, [name]))
                continue
            instance, tile_chain = name
            segment = tile_chains[tile_chain]
            start = depth - segment["cycles"]
            expanded += [(start + inner, inner_kind, [instance, cell])
                         for inner, inner_kind, cell, _ in segment["cells"]]
        cells[chain] = expanded
    return cells


def verilog_path(parts):
    # Database names escape the brackets that belong to a name. In the
    # netlist such a name is an escaped identifier.
    out = []
    for part in parts:
        plain = part.replace("\\[", "[").replace("\\]", "]")
        out.append(plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} ")
    return ".".join(out)


# Netlists
def write_netlist(database, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write {netlist} from {database}:\n{run.stdout}{run.stderr}")


def top_ports(netlist, top):
    text = netlist.read_text()
    found = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not found:
        fail(f"{netlist} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", found.group(2)):
        for name in names.split(","):
            bits = 1
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = abs(high - low) + 1
            ports[name.strip().lstrip("\\")] = (direction, bits)
    return ports


# Kit models under the names of the other threshold flavors
# The kit ships RVT models alone. Each L or SL cell of the netlists becomes a
# wrapper around its RVT twin. A flop or latch output gets a 20 ps delay,
# because with none a flop behind a clock gate sees its neighbour's new
# value on the same edge. An RVT flop or latch takes a wrapper of its own
# for the same delay, under the name RD, which the netlist copies are given.
def flavor_wrappers(netlists, target):
    sequential_rvt = re.compile(r"^(\s*)((?:DFF|SDF|DLL|DHL)\w*)_ASAP7_75t_R(\s)", re.M)
    for netlist in netlists:
        netlist.write_text(sequential_rvt.sub(r"\1\2_ASAP7_75t_RD\3", netlist.read_text()))
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL|RD)\s", netlist.read_text(), re.M))
    headers = {}
    for group in MODEL_GROUPS:
        for model in MODEL_DIR.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"):
            text = model.read_text()
            for name, body in re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*\([^)]*\);(.*?)\bendmodule", text, re.S):
                ports = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
                headers[name] = [(direction, port.strip()) for direction, names in ports for port in names.split(",")]
    physical = set(re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*;", (MODEL_DIR / "empty.v").read_text()))
    lines = ["`timescale 1ns/1ps"]
    for cell, flavor in sorted(used):
        if cell in physical:
            lines.append(f"module {cell}_ASAP7_75t_{flavor};")
            lines.append("endmodule")
            continue
        if cell not in headers:
            fail(f"no kit model for {cell}_ASAP7_75t_R")
        ports = headers[cell]
        sequential = re.match(r"(DFF|SDF|DLL|DHL)", cell) is not None
        names = ", ".join(port for _, port in ports)
        lines.append(f"module {cell}_ASAP7_75t_{flavor} ({names});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
            if direction == "output" and sequential:
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_cell;")
        connections = ", ".join(f".{port}({port}_cell)" if direction == "output" and sequential else f".{port}({port})"
                                for direction, port in ports)
        lines.append(f"  {cell}_ASAP7_75t_R model ({connections});")
        lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    for netlist in netlists:
        for cell in re.findall(r"^\s*((?:DFF|SDF|DLL|DHL)\w*_ASAP7_75t_R)\s", netlist.read_text(), re.M):
            fail(f"{netlist} holds {cell}, whose output has no simulation delay")


# Stimulus
# Each chain gets alternating bits, a walking one, a walking zero and
# pseudo-random bits, then zeros. Behind the pattern the chain holds still,
# so the run costs little more than the clock edges.
def stream_for(chain, cycles):
    bits = [index % 2 for index in range(32)]
    bits += [1 if index % 9 == index // 9 else 0 for index in range(32)]
    bits += [0 if index % 9 == index // 9 else 1 for index in range(32)]
    generator = random.Random(1000 + chain)
    bits += [generator.randint(0, 1) for _ in range(PATTERN_BITS - len(bits))]
    return bits + [0] * (cycles - len(bits))


# Bench
# Before every rising edge the bench compares the output of every chain cell
# with a model of the chain, a shift register of the stream with each flop's
# inversion. Cells start unknown, so a cell that is not at its stated depth
# shows an unknown or known value one cycle off the model while the chain
# fills. scan_out is compared with the stream delayed by the chain length.
def write_bench(level, ports, chains, cells, cycles, bench, stream_file):
    count = len(chains)
    streams = {chain: stream_for(chain, cycles) for chain in chains}
    with open(stream_file, "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(streams[chain][cycle]) for chain in sorted(chains, reverse=True)) + "\n")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam integer CYCLES = {cycles};")
    lines.append(f"  reg [{count - 1}:0] stream [0:CYCLES-1];")
    lines.append(f"  reg [{count - 1}:0] scan_in = 0;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append("  reg clk = 1'b0;")
    lines.append("  integer cycle;")
    lines.append("  integer depth;")
    lines.append("  integer errors = 0;")
    lines.append("  integer output_checks = 0;")
    lines.append("  integer cell_checks = 0;")
    lines.append(f"  integer first_known [0:{count - 1}];")
    lines.append("")
    connections = []
    for name, (direction, bits) in ports.items():
        if name in CLOCKS[level]:
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({bits}'b0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {TOPS[level]} dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")

    for chain, description in sorted(chains.items()):
        length = description["cycles"]
        flops = sorted((depth, path) for depth, kind, path in cells[chain] if kind == "flop")
        lockups = [(depth, path) for depth, kind, path in cells[chain] if kind == "lockup"]
        parity = "".join(str(depth % 2) for depth in range(length, 0, -1))
        lines.append("")
        lines.append(f"  // Chain {chain}")
        lines.append(f"  wire [{length}:1] state_{chain};")
        lines.append(f"  reg [{length}:1] model_{chain};")
        lines.append(f"  localparam [{length}:1] PARITY_{chain} = {length}'b{parity};")
        for depth, path in flops:
            lines.append(f"  assign state_{chain}[{depth}] = dut.{verilog_path(path)}.QN;")
        lines.append(f"  task check_chain_{chain};")
        lines.append("    begin")
        lines.append(f"      cell_checks = cell_checks + {length + len(lockups)};")
        lines.append(f"      if (state_{chain} !== (model_{chain} ^ PARITY_{chain})) begin")
        lines.append(f"        for (depth = 1; depth <= {length}; depth = depth + 1)")
        lines.append(f"          if (state_{chain}[depth] !== (model_{chain}[depth] ^ PARITY_{chain}[depth])) begin")
        lines.append("            errors = errors + 1;")
        lines.append("            if (errors <= 20)")
        lines.append(f"              $display(\"MISMATCH chain {chain} depth %0d cycle %0d value %b model %b\", depth, cycle, "
                     f"state_{chain}[depth], model_{chain}[depth] ^ PARITY_{chain}[depth]);")
        lines.append("          end")
        lines.append("      end")
        for depth, path in lockups:
            lines.append(f"      if (dut.{verilog_path(path)}.Q !== (model_{chain}[{depth}] ^ PARITY_{chain}[{depth}])) begin")
            lines.append("        errors = errors + 1;")
            lines.append("        if (errors <= 20)")
            lines.append(f"          $display(\"MISMATCH chain {chain} lockup {path[-1]} cycle %0d\", cycle);")
            lines.append("      end")
        lines.append(f"      if (scan_out[{chain}] !== 1'bx && first_known[{chain}] < 0) first_known[{chain}] = cycle;")
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append("        output_checks = output_checks + 1;")
        lines.append(f"        if (scan_out[{chain}] !== (stream[cycle - {length}][{chain}] ^ 1'b{description['inversion']})) begin")
        lines.append("          errors = errors + 1;")
        lines.append("          if (errors <= 20)")
        lines.append(f"            $display(\"MISMATCH scan_out chain {chain} cycle %0d value %b\", cycle, scan_out[{chain}]);")
        lines.append("        end")
        lines.append("      end")
        lines.append("    end")
        lines.append("  endtask")

    lines.append("")
    lines.append("  integer chain;")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{stream_file.name}\", stream);")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1) first_known[chain] = -1;")
    for chain in sorted(chains):
        lines.append(f"    model_{chain} = 'x;")
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    lines.append("      scan_in = stream[cycle];")
    lines.append(f"      #{SHIFT_HALF_PERIOD_NS - 0.1};")
    for chain in sorted(chains):
        lines.append(f"      check_chain_{chain};")
    lines.append("      #0.1 clk = 1'b1;")
    for chain in sorted(chains):
        lines.append(f"      model_{chain} = {{model_{chain}[{chains[chain]['cycles'] - 1}:1], stream[cycle][{chain}]}};"
                     if chains[chain]["cycles"] > 1 else f"      model_{chain} = stream[cycle][{chain}];")
    lines.append(f"      #{SHIFT_HALF_PERIOD_NS} clk = 1'b0;")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1)")
    lines.append("      $display(\"FIRST_KNOWN chain %0d cycle %0d\", chain, first_known[chain]);")
    lines.append("    $display(\"CHECKS outputs %0d cells %0d errors %0d\", output_checks, cell_checks, errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    bench.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "cluster"])
    parser.add_argument("--database", help="placed database of the level")
    parser.add_argument("--netlist", help="netlist of the level, in place of --database")
    parser.add_argument("--chains", help="chain description of the level")
    parser.add_argument("--tile-database", default="build/rxbf_tile/4_place.odb")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains", default="build/rxbf_tile/scan_chains.txt")
    parser.add_argument("--work", help="folder for the netlists, bench and log")
    arguments = parser.parse_args()

    level = arguments.level
    level_dir = Path("build") / TOPS[level]
    work = Path(arguments.work or level_dir / "scan_sim")
    work.mkdir(parents=True, exist_ok=True)
    chains_path = Path(arguments.chains or level_dir / "scan_chains.txt")
    if not chains_path.is_file():
        fail(f"no chain description {chains_path}")
    started = time.time()

    netlists = []
    if arguments.netlist:
        netlist = work / Path(arguments.netlist).name
        shutil.copyfile(arguments.netlist, netlist)
    else:
        netlist = work / f"{TOPS[level]}.v"
        write_netlist(Path(arguments.database or level_dir / "4_place.odb"), netlist, work)
    netlists.append(netlist)
    chains = read_chains(chains_path)
    tile_chains = None
    if level == "cluster":
        if arguments.tile_netlist:
            tile_netlist = work / "rxbf_tile.v"
            shutil.copyfile(arguments.tile_netlist, tile_netlist)
        else:
            tile_netlist = work / "rxbf_tile.v"
            write_netlist(Path(arguments.tile_database), tile_netlist, work)
        netlists.append(tile_netlist)
        tile_chains = read_chains(arguments.tile_chains)
    for path in netlists:
        if not path.is_file():
            fail(f"no netlist {path}")

    cells = expand(chains, tile_chains)
    for chain, description in chains.items():
        depths = sorted(depth for depth, kind, _ in cells[chain] if kind == "flop")
        if depths != list(range(1, description["cycles"] + 1)):
            fail(f"chain {chain}: the description does not give one flop at each depth up to {description['cycles']}")
    longest = max(description["cycles"] for description in chains.values())
    cycles = longest + PATTERN_BITS
    ports = top_ports(netlist, TOPS[level])
    if ports.get("scan_in", (None, 0))[1] != len(chains) or ports.get("scan_out", (None, 0))[1] != len(chains):
        fail(f"{TOPS[level]} has {ports.get('scan_in', (None, 0))[1]} scan inputs for {len(chains)} chains")

    wrappers = work / "flavors.v"
    flavor_wrappers(netlists, wrappers)
    bench = work / "scan_shift_tb.v"
    stream_file = work / "scan_stream.mem"
    write_bench(level, ports, chains, cells, cycles, bench, stream_file)

    models = [str(path) for group in MODEL_GROUPS for path in sorted(MODEL_DIR.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))]
    models.append(str(MODEL_DIR / "empty.v"))
    binary = work / "scan_shift.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(bench), str(wrappers),
               *map(str, netlists), *models]
    compiled = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if "error" in line.lower() or "unknown module" in line.lower()]
    if compiled.returncode != 0 or errors:
        fail(f"iverilog failed, see {compile_log}: {errors[:3]}")
    compiled_at = time.time()

    run = subprocess.run(["vvp", "-n", binary.name], cwd=work, capture_output=True, text=True)
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    finished = time.time()
    if run.returncode != 0:
        fail(f"vvp stopped with {run.returncode}, see {work / 'simulation.log'}")

    # Verdict
    # Every chain must show its first known bit after exactly its length in
    # cycles, and every output and cell check that the bench was built with
    # must have run.
    output = run.stdout
    for line in output.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    first_known = {int(chain): int(cycle) for chain, cycle in re.findall(r"FIRST_KNOWN chain (\d+) cycle (-?\d+)", output)}
    counts = re.search(r"CHECKS outputs (\d+) cells (\d+) errors (\d+)", output)
    if counts is None or len(first_known) != len(chains):
        fail(f"the simulation did not report its checks, see {work / 'simulation.log'}")
    expected_outputs = sum(cycles - description["cycles"] for description in chains.values())
    expected_cells = cycles * sum(len(members) for members in cells.values())
    missed = []
    for chain, description in sorted(chains.items()):
        length = description["cycles"]
        lockups = sum(1 for _, kind, _ in cells[chain] if kind == "lockup")
        status = "ok" if first_known[chain] == length else "WRONG LENGTH"
        if first_known[chain] != length:
            missed.append(f"chain {chain} first known at cycle {first_known[chain]}, length {length}")
        print(f"chain {chain}: {length} cycles, {lockups} lockups, inversion {description['inversion']}, "
              f"first known bit at cycle {first_known[chain]} {status}")
    outputs, cell_checks, mismatches = map(int, counts.groups())
    if outputs != expected_outputs or cell_checks != expected_cells:
        missed.append(f"{outputs} of {expected_outputs} output checks and {cell_checks} of {expected_cells} cell checks ran")
    if mismatches:
        missed.append(f"{mismatches} mismatches")
    print(f"{level}: {len(chains)} chains, {cycles} shift cycles, {outputs} scan_out bits and "
          f"{cell_checks} cell states checked, {mismatches} mismatches; "
          f"netlists and build {compiled_at - started:.0f} s, simulation {finished - compiled_at:.0f} s")
    if missed:
        fail("; ".join(missed))
    print("SCAN SHIFT PASS")


main()
