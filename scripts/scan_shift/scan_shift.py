#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

import netlist

parser = argparse.ArgumentParser(description="Scan shift of a gate-level netlist in Icarus: each scan_out must repeat "
                                 "its own scan_in after the chain's length in flops, inverted when that length is odd.")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its partitions'")
parser.add_argument("--chains", action="append", required=True, help="MODULE=scan_chains.txt, one for each level")
parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
parser.add_argument("--work", required=True)
parser.add_argument("--margin", type=int, default=64)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--break", dest="broken", action="store_true", help="swap the scan inputs of two flops of chains 0 and 1")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
label = f"scan-shift {args.top}" + (" (broken copy)" if args.broken else "")


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


for path in args.netlist + [spec.split("=", 1)[1] for spec in args.chains] + args.models:
    if not pathlib.Path(path).is_file():
        fail(f"missing input {path}")

# chain order from the flow's reports
orders = {}
for spec in args.chains:
    module, path = spec.split("=", 1)
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip():
            chain, name = line.split(None, 1)
            chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    orders[module] = chains

try:
    cells = netlist.cell_models(args.kit, work)
    texts = [netlist.verilog_of(path, work).read_text() for path in args.netlist]
except RuntimeError as error:
    fail(str(error))
top_text = netlist.module_text(texts[0], args.top)
top_ports = netlist.ports(top_text)
partition_of = {}
for cell, name, _, _, _ in netlist.instances(top_text):
    if cell in orders and cell != args.top:
        partition_of[name] = cell


def chain_length(module, chain):
    length = 0
    for name in orders[module][chain]:
        if name in partition_of:
            length += chain_length(partition_of[name], chain)
        else:
            length += 1
    return length


# every scan flop of the level must be on a chain of the report
module_texts = {}
for text in texts:
    for name, (start, end) in netlist.modules(text).items():
        module_texts[name] = text[start:end]


def flop_count(module):
    scan = plain = 0
    for cell, name, _, _, pins in netlist.instances(module_texts[module]):
        if cell in module_texts:
            below = flop_count(cell)
            scan += below[0]
            plain += below[1]
        elif "SI" in pins:
            scan += 1
        elif cell.startswith("DFF"):
            plain += 1
    return scan, plain


width = next((w for d, n, w in top_ports if n == "scan_in"), None)
if width is None:
    fail("no scan_in port")
count = width[0] - width[1] + 1
expected = {chain: chain_length(args.top, chain) for chain in range(count)}
if sorted(orders[args.top]) != list(range(count)):
    fail(f"report lists chains {sorted(orders[args.top])}, the netlist has {count}")

scan_flops, plain_flops = flop_count(args.top)
if plain_flops:
    fail(f"{plain_flops} flops without scan")
if scan_flops != sum(expected.values()):
    fail(f"{scan_flops} scan flops in the netlist, {sum(expected.values())} on the report's chains")

# optional fault: two chains exchange their tails
if args.broken:
    flops = {}
    for cell, name, start, end, pins in netlist.instances(top_text):
        if "SI" in pins:
            flops[name] = (start, end, pins["SI"])
    picks = []
    for chain, share in ((0, 2), (1, 4)):
        own = [name for name in orders[args.top][chain] if name in flops]
        picks.append(own[len(own) // share])
    (first, second) = picks
    edits = sorted(((flops[first][0], flops[first][1], flops[second][2]),
                    (flops[second][0], flops[second][1], flops[first][2])), reverse=True)
    for start, end, net in edits:
        top_text = netlist.reconnect(top_text, start, end, "SI", net if not net.startswith("\\") else net.rstrip() + " ")
    start, end = netlist.modules(texts[0])[args.top]
    texts[0] = texts[0][:start] + top_text + texts[0][end:]
    print(f"broken copy: scan inputs of {first} (chain 0) and {second} (chain 1) swapped")

sources = []
for index, text in enumerate(texts):
    path = work / f"netlist{index}.v"
    path.write_text(text)
    sources.append(str(path))

# stimulus
cycles = max(expected.values()) + args.margin
generator = random.Random(args.seed)
pattern = [[generator.getrandbits(1) for _ in range(count)] for _ in range(cycles)]
(work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

zero = "'0"
held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_core_n": "1'b1", "rst_fab_n": "1'b1",
        "clk_core": "clk", "clk_fab": "clk", "scan_in": "scan_in"}
connections = []
for direction, name, _ in top_ports:
    if name == "scan_out":
        connections.append("    .scan_out(scan_out)")
    elif direction == "input":
        connections.append(f"    .{name}({held.get(name, zero)})")
separator = ",\n"
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;

  reg clk = 1'b0;
  reg [{count - 1}:0] scan_in = 'x;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {args.top} dut (
{separator.join(connections)}
  );

  // both clocks shift together at 100 MHz
  always #5 clk = ~clk;

  initial begin
    $readmemb("{work.resolve()}/pattern.mem", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end

endmodule
"""
(work / "scan_shift_tb.v").write_text(bench)

started = time.time()
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
           str(work / "scan_shift_tb.v")] + sources + [str(cells)] + args.models
with open(compile_log, "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"iverilog failed, see {compile_log}")
run_log = work / "run.log"
with open(run_log, "w") as log:
    if subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"vvp failed, see {run_log}")
seconds = time.time() - started

observed = {}
for line in run_log.read_text().splitlines():
    match = re.match(r"SHIFT (\d+) ([01xz]+)$", line)
    if match:
        observed[int(match.group(1))] = match.group(2)[::-1]
if len(observed) != cycles:
    fail(f"{len(observed)} of {cycles} cycles simulated, see {run_log}")

# a chain's output turns known when the first pattern bit reaches it, since every flop starts at x
faults = []
print(f"{'chain':>5} {'expected':>9} {'measured':>9} {'source':>10} {'parity':>7}")
for chain in range(count):
    column = [observed[cycle][chain] for cycle in range(cycles)]
    known = next((cycle for cycle, bit in enumerate(column) if bit in "01"), None)
    if known is None:
        faults.append(f"scan_out[{chain}] stays unknown for {cycles} cycles")
        print(f"{chain:>5} {expected[chain]:>9} {'-':>9} {'-':>10} {'-':>7}")
        continue
    source = None
    for candidate in range(count):
        for parity in (0, 1):
            if all(column[cycle] == str(pattern[cycle - known][candidate] ^ parity) for cycle in range(known, cycles)):
                source = (candidate, parity)
    if source is None:
        faults.append(f"scan_out[{chain}] turns known after {known} cycles but follows no scan_in")
        print(f"{chain:>5} {expected[chain]:>9} {known:>9} {'none':>10} {'-':>7}")
        continue
    print(f"{chain:>5} {expected[chain]:>9} {known:>9} {f'scan_in[{source[0]}]':>10} {source[1]:>7}")
    if source[0] != chain:
        faults.append(f"scan_out[{chain}] follows scan_in[{source[0]}]")
    if known != expected[chain]:
        faults.append(f"scan_out[{chain}] is {known} flops from its input, the report gives {expected[chain]}")
    if source[1] != expected[chain] % 2:
        faults.append(f"scan_out[{chain}] has parity {source[1]}, {expected[chain]} inverting flops give {expected[chain] % 2}")

print(f"{cycles} shift cycles in {seconds:.0f} s, log {run_log}")
if faults:
    for fault in faults:
        print(f"  {fault}")
    fail(f"{len(faults)} chain faults")
print(f"PASS {label}: {scan_flops} flops in {count} chains, lengths {', '.join(str(expected[c]) for c in range(count))}")
