# ----------------------------------------------------------------------------
# four_state.py : control outputs known after reset, in Icarus
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

KIT_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# Outputs that carry data and may stay unknown while their valid is low.
# Every other output (valid, ready, sop, eop, ack, phase, scan_out) is control.
DATA_OUTPUT = re.compile(r"_(data|addr|strobe|queue|length|segment|next_segment|offset|error|rdata)$")

RESET_CYCLES = 20
RUN_CYCLES   = 400
WATCH_CYCLES = 100
TIME_LIMIT_S = 3600

BENCH = """`timescale 1ns/1ps
module four_state_tb;
{imports}
{declarations}

  {top} dut (.*);

{clocks}

  integer cycle;

  initial begin
{idle}
    repeat ({reset_cycles}) @(posedge {main_clock});
{release}
    repeat ({settle_cycles}) @(posedge {main_clock});
    for (cycle = 0; cycle < {watch_cycles}; cycle++) begin
      @(negedge {main_clock});
{checks}
    end
    $display("FOUR_STATE END");
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"four_state: FAIL, {message}")
    sys.exit(1)


# ============================================================================
# Design
# ============================================================================

def read_ports(files, top):
    for name in files:
        text = Path(name).read_text()
        header = re.search(rf"^\s*module\s+{top}\b.*?\((.*?)\);", text, re.S | re.M)
        if header:
            break
    else:
        fail(f"no file defines module {top}")

    ports = []
    for line in header.group(1).splitlines():
        match = re.match(r"\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*$", line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif re.match(r"\s*(input|output|inout)\b", line):
            fail(f"port line not understood: {line.strip()}")
    if not ports:
        fail(f"no ports read for {top}")
    return ports


def netlist_ports(netlists, top):
    for name in netlists:
        text = Path(name).read_text()
        body = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.S | re.M)
        if body:
            ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+?)\s*;", body.group(1), re.M)
            if ports:
                return ports
    fail(f"no netlist defines the ports of {top}")


def packages(files):
    found = []
    for name in files:
        found += re.findall(r"^\s*package\s+(\w+)\s*;", Path(name).read_text(), re.M)
    return found


# ============================================================================
# Bench
# ============================================================================

def write_bench(design, ports, package_names, path):
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    main_clock = design["clocks"][0]["port"]
    settle_cycles = RUN_CYCLES - WATCH_CYCLES

    clock_lines = [f"  initial {name} = 1'b0;\n  always #{period / 2:g} {name} = !{name};"
                   for name, period in clocks.items()]

    idle = []
    release = []
    for direction, _, name in ports:
        if direction != "input" or name in clocks:
            continue
        if name in resets:
            asserted = "1'b0" if resets[name] == "low" else "1'b1"
            released = "1'b1" if resets[name] == "low" else "1'b0"
            idle.append(f"    {name} = {asserted};")
            release.append(f"    {name} = {released};")
        else:
            idle.append(f"    {name} = '0;")

    checks = [f'      if ($isunknown({name})) $display("UNKNOWN {name} %0t %b", $time, {name});'
              for direction, _, name in ports if direction == "output" and not DATA_OUTPUT.search(name)]

    path.write_text(BENCH.format(
        imports="\n".join(f"  import {package}::*;" for package in package_names),
        declarations="\n".join(f"  logic {width} {name};" if width else f"  logic {name};"
                               for _, width, name in ports),
        top=design["top"],
        clocks="\n".join(clock_lines),
        idle="\n".join(idle),
        release="\n".join(release),
        main_clock=main_clock,
        reset_cycles=RESET_CYCLES,
        settle_cycles=settle_cycles,
        watch_cycles=WATCH_CYCLES,
        checks="\n".join(checks)))


# ============================================================================
# Cell models
# ============================================================================

def kit_models(build, netlist_mode):
    # RTL instantiates the RVT clock gate only. Netlists also hold LVT and
    # SLVT cells, whose models are the RVT ones under their own names.
    if not netlist_mode:
        return sorted(KIT_VERILOG.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    models = sorted(KIT_VERILOG.glob("asap7sc7p5t_*_RVT_*.v"))
    if not models:
        fail(f"no cell models in {KIT_VERILOG}")
    copies = []
    for model in models:
        text = model.read_text()
        for flavour, suffix in (("LVT", "L"), ("SLVT", "SL")):
            copy = build / "cells" / model.name.replace("RVT", flavour)
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            copies.append(copy)
    return models + copies


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    arguments = parser.parse_args()

    design_path = Path(arguments.design)
    if not design_path.exists():
        fail(f"missing {design_path}")
    root = design_path.resolve().parent.parent
    design = json.loads(design_path.read_text())
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    files = [root / name for name in design["files"]]
    for name in files + [Path(name) for name in arguments.netlist]:
        if not name.exists():
            fail(f"missing {name}")
    if arguments.netlist:
        ports = netlist_ports(arguments.netlist, design["top"])
        package_names = []
    else:
        ports = read_ports(files, design["top"])
        package_names = packages(files)

    bench = build / "four_state_tb.sv"
    write_bench(design, ports, package_names, bench)

    # A hardened block's model is its RTL, already among the files, and in a
    # netlist run its own netlist stands in for it.
    defined = set()
    for name in arguments.netlist:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(name).read_text(), re.M))
    macros = [root / macro["model"] for macro in design.get("macros", [])
              if root / macro["model"] not in files and macro["name"] not in defined]
    sources = arguments.netlist or files
    sources = [str(name) for name in macros + kit_models(build, bool(arguments.netlist)) + sources] + [str(bench)]

    image = build / "four_state.vvp"
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image)] + sources,
                                  capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"iverilog did not finish within {TIME_LIMIT_S} s")
    (build / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        # Icarus reports unsupported timing checks and sensitivities as
        # "sorry" lines, which are not the cause of a failed build.
        errors = [line for line in compiled.stderr.splitlines() if "sorry:" not in line]
        fail("iverilog could not build the bench:\n  " + "\n  ".join(errors[:20]))

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {TIME_LIMIT_S} s")
    (build / "vvp.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "FOUR_STATE END" not in run.stdout:
        fail(f"simulation stopped early, see {build / 'vvp.log'}")

    # Summary
    control = [name for direction, _, name in ports if direction == "output" and not DATA_OUTPUT.search(name)]
    unknown = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "UNKNOWN":
            unknown.setdefault(fields[1], (fields[2], fields[3]))

    source = "netlist" if arguments.netlist else "RTL"
    print(f"four_state: {design['top']} {source}, {len(control)} control outputs watched over the last "
          f"{WATCH_CYCLES} of {RUN_CYCLES} idle cycles after reset")
    print(f"  {'output':<24} {'first unknown (ps)':>20}  value")
    for name, (time, value) in sorted(unknown.items()):
        print(f"  {name:<24} {time:>20}  {value}")
    if unknown:
        fail(f"{len(unknown)} control outputs unknown after reset")
    print("four_state: PASS, every control output is known")


if __name__ == "__main__":
    main()
