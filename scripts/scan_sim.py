#!/usr/bin/env python3
"""Scan shift simulation of a level's gate netlist through every chain in its chain file."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from cell_models import write_models  # noqa: E402

PATTERN_BITS = 256
PARTITIONS = 8


def fail(text):
    print(f"SCAN FAIL: {text}")
    sys.exit(1)


# CHAIN FILE
def read_chains(path):
    chains = []
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chain = {"flops": [], "latches": 0}
            chains.append(chain)
        elif chain is None:
            fail(f"{path}:{number}: entry outside a chain")
        elif words[0] in ("input", "output"):
            chain[words[0]] = int(re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", words[1]).group(1))
        elif words[0] == "flop" and len(words) == 4:
            chain["flops"].append(words[3])
        elif words[0] == "lockup" and len(words) == 4:
            chain["latches"] += 1
        elif words[0] == "end" and len(words) == 4:
            chain["length"] = int(words[1])
            chain["parity"] = int(words[3])
        else:
            fail(f"{path}:{number}: unreadable line: {line}")
    for chain in chains:
        if not {"input", "output", "length", "parity"} <= chain.keys() or chain["length"] != len(chain["flops"]):
            fail(f"{path}: incomplete chain {chain.get('input')}")
    return chains


# NETLIST PORTS
def read_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(rf"^module {top}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {netlist}")
    ports = []
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", module.group(0), re.M):
        ports.append((direction, int(high) + 1 if high else 1, name))
    return ports


# PLANTED FAULT
# A copy of the netlist with the scan input of one flop in the middle of the first chain tied low
def plant_fault(netlist, chain, work):
    text = Path(netlist).read_text()
    for name in chain["flops"][len(chain["flops"]) // 2:]:
        escaped = re.escape("\\" + name) if not re.fullmatch(r"\w+", name) else re.escape(name)
        pattern = re.compile(rf"(SDFHx\d_ASAP7_75t_\w+\s+{escaped}\s+\(.*?\.SI\()([^)]*)\)", re.S)
        if pattern.search(text):
            print(f"planted fault: scan input of {name} tied low")
            faulty = work / "faulty.v"
            faulty.write_text(pattern.sub(lambda m: m.group(1) + "1'b0)", text, count=1))
            return faulty
    fail("no scan flop to plant a fault in")


# BENCH
def write_bench(work, top, ports, checks):
    length = max(c["length"] for c in checks)
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for direction, width, name in ports:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append(f"  bit [{PATTERN_BITS - 1}:0] sent [{len(checks)}];")
    lines.append(f"  int errors [{len(checks)}];")
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input":
            continue
        value = "'1" if name in ("test_mode", "scan_en") or "rst_n" in name else "'0"
        lines.append(f"    {name} = {value};")
    lines.append(f"    for (int chain = 0; chain < {len(checks)}; chain++) begin")
    lines.append(f"      for (int bit_index = 0; bit_index < {PATTERN_BITS}; bit_index++) sent[chain][bit_index] = 1'($urandom);")
    lines.append("    end")
    lines.append("    #1;")
    lines.append(f"    for (int cycle = 0; cycle < {length + PATTERN_BITS}; cycle++) begin")
    for index, chain in enumerate(checks):
        lines.append(f"      if (cycle >= {chain['length']} && cycle < {chain['length'] + PATTERN_BITS} &&")
        lines.append(f"          scan_out[{chain['output']}] !== (sent[{index}][cycle - {chain['length']}] ^ 1'b{chain['parity']}))")
        lines.append(f"        errors[{index}]++;")
        lines.append(f"      scan_in[{chain['input']}] = cycle < {PATTERN_BITS} ? sent[{index}][cycle] : 1'($urandom);")
    lines.append("      #2.5 scan_clk = 1;")
    lines.append("      #2.5 scan_clk = 0;")
    lines.append("    end")
    lines.append("    begin")
    lines.append("      int failed = 0;")
    for index, chain in enumerate(checks):
        lines.append(f"      $display(\"chain scan_in[{chain['input']}] to scan_out[{chain['output']}]: "
                     f"{chain['length']} flops, {chain['latches']} lockup latches, %0d of {PATTERN_BITS} bits wrong\", "
                     f"errors[{index}]);")
        lines.append(f"      if (errors[{index}] != 0) failed++;")
    lines.append(f"      if (failed == 0) $display(\"SCAN PASS: {len(checks)} chains\");")
    lines.append("      else $display(\"SCAN FAIL: %0d chains\", failed);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = work / "scan_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-netlist", help="partition netlist, whose chains run through the top's pins")
    parser.add_argument("--block-chains", help="partition chain file; partition K's chain J is on bit 4K+J")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="four-state simulator command, given files and --top")
    parser.add_argument("--plant-fault", action="store_true", help="tie one scan input low in a copy of the netlist")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    checks = list(chains)
    netlists = [Path(args.netlist)]
    if args.block_netlist:
        block_chains = read_chains(args.block_chains)
        netlists.append(Path(args.block_netlist))
        for partition in range(PARTITIONS):
            for chain in block_chains:
                checks.append(dict(chain, input=4 * partition + chain["input"], output=4 * partition + chain["output"]))
    if args.plant_fault:
        netlists[0] = plant_fault(netlists[0], chains[0], work)

    macro_models = sorted(str(p) for p in Path("models").glob("*.sv"))
    models = work / "cells.v"
    missing = write_models(models, netlists, macro_models)
    if missing:
        fail(f"no model for cells {missing[:5]}")
    bench = write_bench(work, args.top, read_ports(netlists[0], args.top), checks)
    command = [*shlex.split(args.simulator), "--top", "scan_tb", str(models), *macro_models, *map(str, netlists),
               str(bench)]
    run = subprocess.run(command, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(("chain ", "SCAN ")):
            print(line)
    if run.returncode != 0 or not re.search(r"^SCAN PASS", run.stdout, re.M):
        fail(f"see the chain lines above and {work / 'run.log'}")


main()
