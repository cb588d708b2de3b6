#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan_shift"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Four-state reset of a gate-level netlist in Icarus: no control output "
                                 "may be x or z once the reset has acted.")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its partitions'")
parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
parser.add_argument("--work", required=True)
parser.add_argument("--outputs", nargs="+", default=["*_valid", "*_ready", "event_*", "ahb_hreadyout", "ahb_hresp"])
parser.add_argument("--after", type=int, default=300, help="core cycles checked after the release")
parser.add_argument("--break", dest="broken", nargs="?", const="", metavar="OUTPUT",
                    help="tie the D pin of the flop behind a control output to its own QN")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
label = f"reset-xcheck {args.top} {pathlib.Path(args.netlist[0]).stem}"
if args.broken is not None:
    label += " (broken copy)"


def fail(message):
    print(f"FAIL {label}: {message}")
    sys.exit(1)


for path in args.netlist + args.models:
    if not pathlib.Path(path).is_file():
        fail(f"missing input {path}")
try:
    cells = netlist.cell_models(args.kit, work)
    texts = [netlist.verilog_of(path, work).read_text() for path in args.netlist]
except RuntimeError as error:
    fail(str(error))

top_text = netlist.module_text(texts[0], args.top)
top_ports = netlist.ports(top_text)
controls = [(name, width) for direction, name, width in top_ports
            if direction == "output" and netlist.matches(name, args.outputs)]
if not controls:
    fail("no control outputs match " + " ".join(args.outputs))


def flop_behind(port, pins):
    # breadth-first back through the top's own cells to the nearest flop
    drivers = {}
    cells_by_name = {}
    for cell, name, start, end, connections in netlist.instances(top_text):
        cells_by_name[name] = (cell, start, end, connections)
        for pin, net in connections.items():
            if pins.get(cell, {}).get(pin) == "output":
                drivers[netlist.bare(net)] = name
    alias = netlist.aliases(top_text)
    queue = [port]
    seen = set()
    while queue:
        net = queue.pop(0)
        while net in alias:
            net = alias[net]
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        cell, start, end, connections = cells_by_name[name]
        if "CLK" in connections and "D" in connections and "QN" in connections:
            return name, start, end, connections["QN"]
        queue.extend(netlist.bare(value) for pin, value in connections.items()
                     if pins.get(cell, {}).get(pin) == "input" and not value.startswith("{"))
    return None


if args.broken is not None:
    candidates = [args.broken] if args.broken else [bit for name, width in controls for bit in netlist.bits(name, width)]
    pins = netlist.directions([cells.read_text()] + texts)
    for target in candidates:
        found = flop_behind(target, pins)
        if found:
            break
    else:
        fail("no flop found behind " + " ".join(candidates))
    name, start, end, output = found
    top_text = netlist.reconnect(top_text, start, end, "D", output.rstrip() + (" " if output.startswith("\\") else ""))
    start, end = netlist.modules(texts[0])[args.top]
    texts[0] = texts[0][:start] + top_text + texts[0][end:]
    print(f"broken copy: D of {name}, the flop behind {target}, tied to its own QN")

sources = []
for index, text in enumerate(texts):
    path = work / f"netlist{index}.v"
    path.write_text(text)
    sources.append(str(path))

# bench
names = [name for name, _ in controls]
columns = [bit for name, width in controls for bit in netlist.bits(name, width)]
data = [(name, width) for direction, name, width in top_ports if direction == "output" and name not in names]
declarations = [f"  wire [{width[0]}:{width[1]}] {name};" if width else f"  wire {name};" for name, width in controls + data]
connections = []
for direction, name, _ in top_ports:
    if name in ("clk_core", "clk_fab", "rst_core_n", "rst_fab_n") or direction == "output":
        connections.append(f"    .{name}({name})")
    elif direction == "input":
        connections.append(f"    .{name}('0)")
separator = ",\n"
newline = "\n"
reset_cycles = 18
total = reset_cycles + args.after
bench = f"""`timescale 1ns/100fs
module reset_xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_fab = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_fab_n = 1'b0;
{newline.join(declarations)}
  integer cycle;

  {args.top} dut (
{separator.join(connections)}
  );

  always #0.5555 clk_core = ~clk_core;

  // fabric clock offset from the core clock so that no edges meet
  initial begin
    #0.3;
    forever #1.0 clk_fab = ~clk_fab;
  end

  // both resets low for the specification's 20 ns
  initial begin
    #20.0;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
  end

  initial begin
    for (cycle = 1; cycle <= {total}; cycle = cycle + 1) begin
      @(posedge clk_core);
      #0.1;
      $display("XCHECK %0d %b", cycle, {{{", ".join(names)}}});
    end
    $display("DATA %b", {{{", ".join(name for name, _ in data)}}});
    $finish;
  end

endmodule
"""
(work / "reset_xcheck_tb.v").write_text(bench)

started = time.time()
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-o", str(work / "reset_xcheck.vvp"), "-s", "reset_xcheck_tb",
           str(work / "reset_xcheck_tb.v")] + sources + [str(cells)] + args.models
with open(compile_log, "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"iverilog failed, see {compile_log}")
run_log = work / "run.log"
with open(run_log, "w") as log:
    if subprocess.run(["vvp", "-n", str(work / "reset_xcheck.vvp")], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"vvp failed, see {run_log}")
seconds = time.time() - started

samples = {}
for line in run_log.read_text().splitlines():
    match = re.match(r"XCHECK (\d+) ([01xzXZ]+)$", line)
    if match:
        samples[int(match.group(1))] = match.group(2).lower()
if len(samples) != total or any(len(value) != len(columns) for value in samples.values()):
    fail(f"{len(samples)} of {total} samples read, see {run_log}")

# judged from the last core edge of the reset pulse on
first = reset_cycles
unknown = {}
settled = {}
for index, bit in enumerate(columns):
    values = [samples[cycle][index] for cycle in range(1, total + 1)]
    known_from = next((cycle for cycle in range(total, 0, -1) if values[cycle - 1] not in "01"), 0) + 1
    settled[bit] = known_from
    bad = [cycle for cycle in range(first, total + 1) if values[cycle - 1] not in "01"]
    if bad:
        unknown[bit] = bad

print(f"{len(columns)} control bits of {len(names)} outputs, sampled after each of {total} core edges "
      f"(reset over edges 1 to {reset_cycles}), judged from edge {first}, in {seconds:.0f} s")
data_bits = next((line.split()[1] for line in run_log.read_text().splitlines() if line.startswith("DATA ")), "")
print(f"data outputs at the end: {sum(bit not in '01' for bit in data_bits.lower())} of {len(data_bits)} bits x or z")
if unknown:
    for bit, bad in unknown.items():
        print(f"  {bit} unknown at {len(bad)} edges, first {bad[0]}, last {bad[-1]}")
    fail(f"{len(unknown)} control bits x or z after reset")
print(f"PASS {label}: {len(columns)} control bits known from edge {max(settled.values())}")
