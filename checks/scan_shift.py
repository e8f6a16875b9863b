# ----------------------------------------------------------------------------
# scan_shift.py : pattern shifted through every scan chain
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SHIFT_PERIOD_NS = 10
SEEN_BITS       = 64
BUILD_LIMIT_S   = 3600
RUN_LIMIT_S     = 1800

BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
{declarations}

  {top} dut (.*);

  logic [63:0] state;
  integer      cycle;

  initial begin
{clocks_low}
{idle}
    state = 64'h9e3779b97f4a7c15;
    for (cycle = 0; cycle < {cycles}; cycle++) begin
      #{half_period};
{clocks_high}
      #{half_period};
{clocks_low}
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[{width}-1:0];
    end
    $display("SCAN_SHIFT END");
    $finish;
  end

endmodule
"""

ICG = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

def read_modules(netlists):
    modules = {}
    for path in netlists:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(2)
    return modules


def instances(body):
    return re.findall(r"^\s*([A-Za-z_\\][^\s(]*)\s+(?:\\\S+|[\w$\[\]]+)\s*\(\s*\.", body, re.M)


def scan_flops(modules, name):
    count = 0
    for cell in instances(modules[name]):
        if cell.startswith("SDF"):
            count += 1
        elif cell in modules:
            count += scan_flops(modules, cell)
    return count


def top_ports(body):
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+?)\s*;", body, re.M)
    if not ports:
        fail("no ports read from the top module")
    return ports


# ============================================================================
# Bench and models
# ============================================================================

def write_cell_models(build, cells):
    libraries = []
    for flavour in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libraries += sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}VT_TT_nldm_*.lib.gz"))
        libraries += sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_SEQ_{flavour}VT_TT_nldm_*.lib"))
    if len(libraries) != 15:
        fail(f"found {len(libraries)} of the kit's 15 typical Liberty files")

    # Yosys builds a model for every cell with a function. The clock gates
    # have none, so they get a latch model of their own.
    models = build / "cells_liberty.v"
    command = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(map(str, libraries))
    result = subprocess.run(["yosys", "-q", "-p", f"{command}; write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys could not read the kit's Liberty:\n" + result.stderr[-2000:])
    gates = build / "cells_icg.v"
    gates.write_text("\n".join(ICG.format(name=name) for name in sorted(cells) if name.startswith("ICG")))
    return [models, gates]


def write_bench(design, ports, cycles, path):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    width = next((text for direction, text, name in ports if name == "scan_in"), None)
    if width is None or not any(name == "scan_out" for _, _, name in ports):
        fail("the top has no scan_in and scan_out ports")
    width = int(re.match(r"\[(\d+):0\]", width).group(1)) + 1 if width else 1

    idle = []
    for direction, _, name in ports:
        if direction != "input" or name in clocks:
            continue
        if name in ("test_mode", "scan_en"):
            idle.append(f"    {name} = '1;")
        elif name in resets:
            idle.append(f"    {name} = {'1' if resets[name] == 'low' else '0'};")
        else:
            idle.append(f"    {name} = '0;")

    path.write_text(BENCH.format(
        declarations="\n".join(f"  logic {bits} {name};" if bits else f"  logic {name};"
                               for _, bits, name in ports),
        top=design["top"],
        clocks_low="\n".join(f"      {name} = 1'b0;" for name in clocks),
        clocks_high="\n".join(f"      {name} = 1'b1;" for name in clocks),
        idle="\n".join(idle),
        cycles=cycles,
        half_period=SHIFT_PERIOD_NS // 2,
        width=width))
    return width


# ============================================================================
# Chains
# ============================================================================

def measure(inputs, outputs, chain):
    # A chain of n flip-flops shows at cycle t the bit that entered at cycle
    # t - n + 1, inverted once by every SDFH stage. The last output bits are
    # looked up in the input sequence, and the match is then checked over
    # every cycle from the chain's first full shift on.
    bits_in  = "".join(str((word >> chain) & 1) for word in inputs)
    bits_out = "".join(str((word >> chain) & 1) for word in outputs)
    cycles = len(bits_in)
    window = bits_out[cycles - SEEN_BITS:]
    for inverted in (0, 1):
        wanted = window if not inverted else window.translate(str.maketrans("01", "10"))
        start = bits_in.find(wanted)
        while start != -1:
            delay = cycles - SEEN_BITS - start
            if all(int(bits_out[t]) == int(bits_in[t - delay]) ^ inverted for t in range(delay, cycles)):
                return delay + 1, inverted
            start = bits_in.find(wanted, start + 1)
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    arguments = parser.parse_args()

    for name in [arguments.design] + arguments.netlist:
        if not Path(name).exists():
            fail(f"missing {name}")
    design_path = Path(arguments.design)
    root = design_path.resolve().parent.parent
    design = json.loads(design_path.read_text())
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    modules = read_modules(arguments.netlist)
    top = design["top"]
    if top not in modules:
        fail(f"no netlist defines {top}")
    flops = scan_flops(modules, top)
    if flops == 0:
        fail(f"{top} holds no scan flip-flop")
    cycles = flops + SEEN_BITS + 64

    ports = top_ports(modules[top])
    bench = build / "scan_shift_tb.sv"
    width = write_bench(design, ports, cycles, bench)
    cells = {cell for body in modules.values() for cell in instances(body)}
    macros = [root / macro["model"] for macro in design.get("macros", []) if macro["name"] not in modules]

    sources = [str(name) for name in [bench] + arguments.netlist + write_cell_models(build, cells) + macros]
    threads = os.environ.get("THREADS", "4")
    command = ["verilator", "--binary", "--timing", "-j", threads, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"),
               "-o", "scan_shift"] + sources
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"verilator did not finish within {BUILD_LIMIT_S} s")
    (build / "verilator.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        errors = [line for line in built.stderr.splitlines() if "%Error" in line]
        fail("verilator could not build the bench:\n  " + "\n  ".join(errors[:20]))

    try:
        run = subprocess.run([str(build / "obj/scan_shift")], capture_output=True, text=True,
                             timeout=RUN_LIMIT_S, cwd=build)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {RUN_LIMIT_S} s")
    (build / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "SCAN_SHIFT END" not in run.stdout:
        fail(f"simulation stopped early, see {build / 'simulation.log'}")

    inputs, outputs = [], []
    for line in run.stdout.splitlines():
        if line.startswith("SHIFT "):
            _, _, word_in, word_out = line.split()
            if "x" in word_in.lower() or "x" in word_out.lower():
                fail(f"unknown value in line: {line}")
            inputs.append(int(word_in, 16))
            outputs.append(int(word_out, 16))
    if len(inputs) != cycles:
        fail(f"read {len(inputs)} of {cycles} shift cycles")

    # Summary
    print(f"scan_shift: {top}, {flops} scan flip-flops, {width} chains, {cycles} shift cycles")
    print(f"  {'chain':>5} {'length':>7}  {'inverted':<8}")
    total = 0
    broken = []
    for chain in range(width):
        length, inverted = measure(inputs, outputs, chain)
        if length is None:
            broken.append(chain)
            print(f"  {chain:>5} {'-':>7}  pattern not seen at scan_out[{chain}]")
            continue
        total += length
        print(f"  {chain:>5} {length:>7}  {'yes' if inverted else 'no':<8}")

    if broken:
        fail(f"no shift through chains {', '.join(map(str, broken))}")
    if total != flops:
        fail(f"the chains hold {total} flip-flops, the netlist {flops}")
    print(f"scan_shift: PASS, every chain shifts and together they hold all {flops} scan flip-flops")


if __name__ == "__main__":
    main()
