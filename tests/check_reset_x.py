# Reset of a level from unknown flip-flops

import os
import re
import subprocess
import sys
import time

from cell_models import write_models

level = os.environ["LEVEL"]
work = os.environ["WORK"]
source = os.environ.get("NETLIST", f"build/{level}/1_synth.v")
partition = os.environ.get("PARTITION_SOURCES", "").split()
broken = os.environ.get("BREAK", "") == "cut"
os.makedirs(work, exist_ok=True)
failures = []

RESET_CYCLES = 256
CHECKED_IN_RESET = 16
CHECKED_AFTER = 64
# A lane's sop and eop count only with its valid, as the interface defines them, so they are not held here.
CONTROL_NAMES = os.environ.get("CONTROL") or "valid|ready|link_up|up|live|room|busok|ack|done|down|pready|pslverr"
CONTROL = re.compile(f"({CONTROL_NAMES})$")
CLOCKS = {"clk": 480, "pclk": 5000}
RESETS = ("rst_n", "presetn")


def check(passed, message):
    print(f"{'pass' if passed else 'FAIL'}: {message}", flush=True)
    if not passed:
        failures.append(message)


def finish():
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


# Read the netlist and find the level's ports
for path in [source] + partition:
    if not os.path.exists(path):
        check(False, f"source {path} exists")
        finish()
text = open(source).read()
found = re.search(rf"^module {level}\s*\(.*?^endmodule", text, re.M | re.S)
if not found:
    check(False, f"module {level} in {source}")
    finish()
module = found.group(0)
ports = {name: (direction, int(high) - int(low) + 1 if high else 1) for direction, high, low, name in
         re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", module, re.M)}
controls = sorted(name for name, (direction, width) in ports.items() if direction == "output" and width == 1 and CONTROL.search(name))
print(f"Checking {level} in {source}: {len(ports)} ports, {len(controls)} control outputs ending in {CONTROL_NAMES}", flush=True)
check(bool(controls), f"control outputs found: {' '.join(controls[:6])}{' ...' if len(controls) > 6 else ''}")
if not controls:
    finish()

# Cell models, with the direction of every cell pin
models = os.path.join(work, "cells.v")
modules, gates = write_models(models, os.path.join(work, "cells.log"))
print(f"Wrote {modules} cell models and {gates} clock gate models to {models}")
outputs = {}
for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", open(models).read(), re.M | re.S):
    outputs[name] = set(re.findall(r"^\s*output\s+(\w+);", body, re.M))


def instances(body):
    """Cell, name, pin connections and the span of each instance."""
    for found in re.finditer(r"^ +(\w+) (\\\S+ |\w+) \((.*?)\);", body, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", found.group(3)))
        yield found.group(1), found.group(2).strip(), pins, found.span()


def cut_partition_reset(body):
    """Leave the reset pin of one partition open."""
    for cell, name, pins, span in instances(body):
        if cell == "llr_member" and name == "u_member3":
            piece = body[span[0]:span[1]]
            return body[:span[0]] + re.sub(r"\.rst_n\([^()]*\)", ".rst_n(reset_cut)", piece) + body[span[1]:], f"{name}.rst_n"
    return None, None


def cut_gate_reset(body):
    """Open one reset input in the fan-in of a control flop that feeds back on itself."""
    driver, loads = {}, {}
    cells = list(instances(body))
    for index, (cell, name, pins, span) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = index
            else:
                loads.setdefault(net, []).append(index)
    aliases = dict(re.findall(r"^\s*assign (\S+) = (\\\S+ |\w+);", body, re.M))
    buffering = re.compile(r"(BUF|INV|HB)")

    # The reset tree through buffers and inverters
    reset_nets, queue = set(), ["rst_n"]
    while queue:
        net = queue.pop()
        reset_nets.add(net)
        for index in loads.get(net, []):
            cell, name, pins, span = cells[index]
            if buffering.match(cell):
                queue += [pins[pin] for pin in outputs[cell] if pins.get(pin) not in reset_nets]

    candidates = []
    for port in controls:
        net = aliases.get(port, port).strip()
        while net in driver and buffering.match(cells[driver[net]][0]):
            net = cells[driver[net]][2]["A"]
        if net not in driver or "D" not in cells[driver[net]][2]:
            continue
        flop = driver[net]
        state = cells[flop][2].get("QN") or cells[flop][2].get("Q")
        seen, queue, reset_pin, feedback = set(), [cells[flop][2]["D"]], None, False
        while queue and len(seen) < 5000:
            net = queue.pop(0)
            feedback |= net == state
            if net not in driver or driver[net] in seen:
                continue
            index = driver[net]
            seen.add(index)
            cell, name, pins, span = cells[index]
            if "CLK" in pins or cell not in outputs:
                continue
            for pin, load in pins.items():
                if pin in outputs[cell]:
                    continue
                if load in reset_nets and reset_pin is None and not buffering.match(cell):
                    reset_pin = (index, pin)
                queue.append(load)
        if reset_pin:
            candidates.append((not feedback, port, reset_pin))
    if not candidates:
        return None, None
    _, port, (index, pin) = min(candidates)
    cell, name, pins, span = cells[index]
    piece = body[span[0]:span[1]]
    piece = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(reset_cut)", piece)
    return body[:span[0]] + piece + body[span[1]:], f"{name}.{pin} in the fan-in of {port}"


# Drop fill and decap cells, which have no pins and no model
physical = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\n", re.M)
netlist = source
if physical.search(text):
    text, dropped = physical.subn("", text)
    module = re.search(rf"^module {level}\s*\(.*?^endmodule", text, re.M | re.S).group(0)
    netlist = os.path.join(work, f"{level}_logic.v")
    with open(netlist, "w") as stream:
        stream.write(text)
    print(f"Dropped {dropped} fill and decap cells, wrote {netlist}")

# Cut one reset connection, for the bad case
if broken:
    if "llr_member u_member" in module:
        changed, where = cut_partition_reset(module)
    else:
        changed, where = cut_gate_reset(module)
    check(changed is not None, f"a reset connection to cut: {where}")
    if changed is None:
        finish()
    changed = re.sub(r"^(module .*?\);)", r"\1\n  wire reset_cut;", changed, count=1, flags=re.S)
    netlist = os.path.join(work, f"{level}_cut.v")
    with open(netlist, "w") as stream:
        stream.write(text.replace(module, changed))
    print(f"Cut {where}, wrote {netlist}")

# Testbench: resets asserted from time 0, every other input low
connections = [f".{name}({name})" for name in list(CLOCKS) + list(RESETS) if name in ports]
connections += [f".{name}({width}'b0)" for name, (direction, width) in ports.items()
                if direction == "input" and name not in CLOCKS and name not in RESETS]
connections += [f".{name}(control[{index}])" for index, name in enumerate(controls)]
clocks = "\n".join(f"  reg {name} = 1'b0;\n  always #{half} {name} = ~{name};" for name, half in CLOCKS.items())
testbench = os.path.join(work, "reset_tb.v")
with open(testbench, "w") as stream:
    stream.write(f"""// Reset testbench
`timescale 1ps/1ps

module reset_tb;
{clocks}
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg checking = 1'b0;
  wire [{len(controls) - 1}:0] control;
  reg [{len(controls) - 1}:0] unknown = 0;
  integer position;

  {level} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // record every control output that is not 0 or 1
  always @(negedge clk)
    if (checking)
      for (position = 0; position < {len(controls)}; position = position + 1)
        if (control[position] !== 1'b0 && control[position] !== 1'b1 && !unknown[position]) begin
          unknown[position] = 1'b1;
          $display("UNKNOWN %0d %0t", position, $time);
        end

  initial begin
    repeat ({RESET_CYCLES - CHECKED_IN_RESET}) @(posedge clk);
    checking = 1'b1;
    repeat ({CHECKED_IN_RESET}) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("RELEASED %0t", $time);
    repeat ({CHECKED_AFTER}) @(posedge clk);
    $display("DONE %0t", $time);
    $finish;
  end
endmodule
""")

# Compile and run with Icarus Verilog
image = os.path.join(work, "reset_tb.vvp")
sources = [testbench, models, netlist, "tb/models/fakeram_256x128.v", "tb/models/fakeregfile_64x64.v"] + partition
start = time.time()
with open(os.path.join(work, "iverilog.log"), "w") as log:
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "reset_tb", "-o", image] + sources, stdout=log, stderr=subprocess.STDOUT).returncode == 0
check(compiled, f"Icarus compile in {time.time() - start:.0f} s, log in {os.path.join(work, 'iverilog.log')}")
if not compiled:
    finish()
start = time.time()
result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
with open(os.path.join(work, "simulation.log"), "w") as log:
    log.write(result.stdout + result.stderr)
print(f"Simulated {RESET_CYCLES + CHECKED_AFTER} core cycles in {time.time() - start:.0f} s")
check("DONE" in result.stdout, "simulation ran to its end")

# Report each unknown output
unknown = {controls[int(index)]: int(when) for index, when in re.findall(r"^UNKNOWN (\d+) (\d+)$", result.stdout, re.M)}
released = re.search(r"^RELEASED (\d+)$", result.stdout, re.M)
for name in controls:
    if name in unknown:
        moment = (unknown[name] - int(released.group(1))) / 1000 if released else None
        check(False, f"{name} unknown at {moment:+.2f} ns from the release of reset" if moment is not None else f"{name} unknown")
check(not unknown and "DONE" in result.stdout, f"{len(controls) - len(unknown)} of {len(controls)} control outputs known over the last "
      f"{CHECKED_IN_RESET} cycles of reset and {CHECKED_AFTER} after it")

# Verdict
finish()
