# Scan shift simulation of a level

import json
import os
import re
import subprocess
import sys
import time

from openroad import Design, Tech

from cell_models import write_models

level = os.environ["LEVEL"]
work = os.environ["WORK"]
broken = os.environ.get("BREAK", "") == "swap"
os.makedirs(work, exist_ok=True)
failures = []


def check(passed, message):
    print(f"{'pass' if passed else 'FAIL'}: {message}", flush=True)
    if not passed:
        failures.append(message)


def finish():
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


# Read the database
tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
print(f"Tracing the scan chains of {level} in {os.environ['DB']}", flush=True)


def inverting(master):
    return re.match(r"INV", master.getName()) is not None


def through_buffers(net, inverted=False):
    """The nets that a net reaches through buffers and inverters, each with its inversion."""
    reached = [(net, inverted)]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master.getName()):
            output = next(pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal())
            if output.getNet() is not None:
                reached += through_buffers(output.getNet(), inverted != inverting(master))
    return reached


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None and not net.getBTerms():
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        clock = driver.findITerm("CLK") or next(iterm for iterm in driver.getITerms() if iterm.isInputSignal())
        net = clock.getNet()
    return net.getBTerms()[0].getName() if net is not None else None


# Partition chains, traced in the partition's own run
partition_chains = {}
if os.environ.get("PARTITION_SCAN"):
    partition_file = os.path.join(os.environ["PARTITION_SCAN"], "chains.json")
    if not os.path.exists(partition_file):
        check(False, f"partition chains in {partition_file}; run this check at llr_member first")
        finish()
    partition_chains = {int(chain): entry for chain, entry in json.load(open(partition_file))["chains"].items()}


def trace(index):
    """Flops in order, the length counting partition chains, the inversion at scan_out, and the clock."""
    scan_out = f"scan_out[{index}]"
    net, inverted = block.findBTerm(f"scan_in[{index}]").getNet(), False
    flops, length, clocks = [], 0, set()
    while net is not None:
        nets = through_buffers(net, inverted)
        ends = [each for each, parity in nets if scan_out in {bterm.getName() for bterm in each.getBTerms()}]
        # A partition's functional inputs may share a net with the chain; only its scan inputs continue it
        loads = [(iterm, parity) for each, parity in nets for iterm in each.getITerms()
                 if iterm.isInputSignal() and (iterm.getMTerm().getName() == "SI" or (
                     iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in[")))]
        if ends:
            return flops, length, dict(nets)[ends[0]], clocks
        if len(loads) != 1:
            return flops, None, None, clocks
        iterm, inverted = loads[0]
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            found = re.fullmatch(r"scan_in\[(\d+)\]", iterm.getMTerm().getName())
            if not found or int(found.group(1)) not in partition_chains:
                return flops, None, None, clocks
            segment = partition_chains[int(found.group(1))]
            length += segment["length"]
            inverted = inverted != segment["inverted"]
            net = inst.findITerm(f"scan_out[{found.group(1)}]").getNet()
            clocks.add(f"{inst.getName()}:{segment['clock']}")
            continue
        flops.append(inst)
        length += 1
        clocks.add(clock_of(inst))
        # SDFH has only QN, so each flop inverts
        net, inverted = inst.findITerm("QN").getNet(), not inverted
    return flops, None, None, clocks


# Trace every chain from its scan input to its scan output
chain_ports = sorted(int(re.search(r"\d+", bterm.getName()).group()) for bterm in block.getBTerms()
                     if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
chains = {}
for index in chain_ports:
    flops, length, inverted, clocks = trace(index)
    check(length is not None and length > 0 and len(clocks) == 1,
          f"chain {index}: {length if length is not None else 'broken after ' + str(len(flops))} flip-flops, "
          f"{'inverted' if inverted else 'true'} at scan_out, clock {sorted(map(str, clocks))}")
    if length:
        chains[index] = {"length": length, "inverted": bool(inverted), "clock": next(iter(clocks), None), "flops": flops}

# All scan flops on the chains, and the chains of one clock balanced
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
on_chains = sum(len(entry["flops"]) for entry in chains.values())
check(on_chains == len(scan_flops), f"{on_chains} of {len(scan_flops)} scan flip-flops on the traced chains")
by_clock = {}
for index, entry in chains.items():
    if len(entry["flops"]) == entry["length"]:
        by_clock.setdefault(entry["clock"], []).append(entry["length"])
# Chains are cut at clock-leaf boundaries after the tree, so they may differ by a leaf's registers
for clock, lengths in sorted(by_clock.items(), key=str):
    check(max(lengths) - min(lengths) <= max(1, max(lengths) // 100), f"chains on {clock} balanced within 1%: {min(lengths)} to {max(lengths)} flip-flops")
if len(chains) != len(chain_ports):
    finish()
with open(os.path.join(work, "chains.json"), "w") as stream:
    json.dump({"level": level, "chains": {index: {key: value for key, value in entry.items() if key != "flops"}
                                          for index, entry in chains.items()}}, stream, indent=1)

# Swap the scan inputs of two flops on different chains, for the bad case
if broken:
    first, second = chains[chain_ports[0]]["flops"], chains[chain_ports[1]]["flops"]
    left, right = first[min(3, len(first) - 1)].findITerm("SI"), second[min(7, len(second) - 1)].findITerm("SI")
    left_net, right_net = left.getNet(), right.getNet()
    left.disconnect()
    right.disconnect()
    left.connect(right_net)
    right.connect(left_net)
    print(f"Swapped the scan inputs of {left.getInst().getName()} and {right.getInst().getName()}")

# Verilator refuses an instance that has a net's name, as the repairs name some buffers (scan_en_0_12 in run R18)
net_names = {net.getName() for net in block.getNets()}
renamed = 0
for inst in block.getInsts():
    if inst.getName() in net_names:
        inst.rename(f"{inst.getName()}_cell")
        renamed += 1
print(f"Renamed {renamed} instances that had a net's name", flush=True)

# Write the netlist without physical cells
netlist = os.path.join(work, f"{level}.v")
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if not any(mterm.getSigType() == "SIGNAL" for mterm in inst.getMaster().getMTerms())})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist}")
print(f"Wrote {netlist}", flush=True)

# Cell and macro models
models = os.path.join(work, "cells.v")
modules, gates = write_models(models, os.path.join(work, "cells.log"))
print(f"Wrote {modules} cell models and {gates} clock gate models to {models}")
sources = [models, netlist, "tb/models/fakeram_256x128.v", "tb/models/fakeregfile_64x64.v"]
if partition_chains:
    sources.append(os.path.join(os.environ["PARTITION_SCAN"], "llr_member.v"))

# Testbench: shift random bits through every chain at once
# Each chain gets its own bits, so a chain that ends on another's output shows up too.
ports = {bterm.getName().split("[")[0] for bterm in block.getBTerms()}
count = max(chain_ports) + 1
longest = max(entry["length"] for entry in chains.values())
cycles = 2 * longest + 64
ties = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1", "clk": "clk", "pclk": "clk"}
connections = [f".{port}({value})" for port, value in ties.items() if port in ports]
lengths = ", ".join(str(chains[index]["length"] if index in chains else 0) for index in range(count))
inversions = "".join("1" if chains.get(index, {}).get("inverted") else "0" for index in reversed(range(count)))
testbench = os.path.join(work, "scan_tb.sv")
with open(testbench, "w") as stream:
    stream.write(f"""// Scan shift testbench

module scan_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERT = {count}'b{inversions};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors [CHAINS];
  int first [CHAINS];

  {level} dut ({', '.join(connections)}, .scan_in(scan_in), .scan_out(scan_out));

  // shift at 10 ns, sampling and driving on the falling edge
  always #5 clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]
            && scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
          errors[chain]++;
          if (first[chain] < 0) first[chain] = cycle;
        end
      end
      sent[cycle] = CHAINS'({{$urandom, $urandom}});
      scan_in = sent[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > 0)
        $display("CHAIN %0d LENGTH %0d COMPARED %0d ERRORS %0d FIRST %0d", chain, LENGTH[chain],
                 CYCLES - LENGTH[chain], errors[chain], first[chain]);
    end
    $finish;
  end
endmodule
""")

# Build with Verilator
threads = os.environ.get("THREADS", "3")
build = os.path.join(work, "obj")
command = ["verilator", "--binary", "-j", threads, "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--x-initial", "unique", "-O1", "-CFLAGS", "-O1",
           "--Mdir", build, "-o", "scan_tb", testbench] + sources
start = time.time()
print(f"Building with Verilator from {len(sources)} sources", flush=True)
with open(os.path.join(work, "verilator.log"), "w") as log:
    built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
check(built, f"Verilator build in {time.time() - start:.0f} s, log in {os.path.join(work, 'verilator.log')}")
if not built:
    finish()

# Shift and compare
start = time.time()
result = subprocess.run([os.path.join(build, "scan_tb")], capture_output=True, text=True)
with open(os.path.join(work, "simulation.log"), "w") as log:
    log.write(result.stdout + result.stderr)
print(f"Simulated {cycles} shift cycles in {time.time() - start:.0f} s")
reported = {int(found[0]): found for found in re.findall(r"^CHAIN (\d+) LENGTH (\d+) COMPARED (\d+) ERRORS (\d+) FIRST (-?\d+)$", result.stdout, re.M)}
for index in chain_ports:
    found = reported.get(index)
    if found is None:
        check(False, f"chain {index}: no result from the simulation")
        continue
    _, length, compared, errors, first = found
    check(errors == "0", f"chain {index}: {compared} bits out of scan_out[{index}] after {length} cycles"
          + (f", {errors} wrong, first at cycle {first}" if errors != "0" else ""))

# Verdict
finish()
