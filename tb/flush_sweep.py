# ----------------------------------------------------------------------------
# flush_sweep.py : flush_rate bench run over many seeds
# ----------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT          = Path(__file__).resolve().parent.parent
DELAYS        = (0, 4, 16, 64)
LENGTHS       = ("2048", "uniform")
PORTS         = 4
MOST_JOBS     = 3
BUILD_LIMIT_S = 3600
RUN_LIMIT_S   = 600

WINDOW = re.compile(r"^NOTE flush_rate flush_delay=(\d+) lengths=(\w+) port=(\d+) offered=(\d+) accepted=(\d+) "
                    r"first_held_edge=(-?\d+) flushes=(\d+)$")
HELD   = re.compile(r"^BENCH FAIL .*: ing\d_ready low with a beat offered")
TOTAL  = re.compile(r"^BENCH FAIL: \d+ failures")


def fail(message):
    print(f"flush_sweep: FAIL, {message}")
    sys.exit(1)


# ============================================================================
# Bench
# ============================================================================

# The command line is the one that signoff uses for its bench, with the
# project's own model of the clock gate cell.
def build_bench(build, jobs):
    design = json.loads((ROOT / "designs/tm_top.json").read_text())
    sources = [ROOT / "tb/tm_icg_model.sv"]
    sources += [ROOT / macro["model"] for macro in design["macros"] if macro["model"] not in design["files"]]
    sources += [ROOT / name for name in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--Mdir", str(build / "obj"), "--cc", "--main", "--exe", "--build", "-j", str(jobs),
               "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000",
               f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}"] + [str(name) for name in sources]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    print(f"flush_sweep: building the bench in {build / 'obj'} ({version})", flush=True)
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"verilator did not finish within {BUILD_LIMIT_S} s")
    except OSError as error:
        fail(f"verilator could not start: {error}")
    (build / "build.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
    binary = build / "obj/bench"
    if built.returncode != 0 or not binary.exists():
        errors = [line for line in built.stderr.splitlines() if "%Error" in line or "error:" in line]
        fail("verilator could not build the bench:\n  " + "\n  ".join(errors[:20]))
    return binary


# One window: every port must report, with a beat offered in every cycle
def run_case(binary, logs, delay, lengths, seed, settle, window):
    log = logs / f"flush_delay{delay}_{lengths}_seed{seed}.log"
    command = [str(binary), "+verilator+seed+1", "+test=flush_rate", f"+seed={seed}", f"+flush_delay={delay}",
               f"+lengths={lengths}", f"+settle={settle}", f"+window={window}", "+period_ns=1"]
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_LIMIT_S)
        text = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        text = f"no end within {RUN_LIMIT_S} s"
    log.write_text(" ".join(command) + "\n" + text)

    lines = text.splitlines()
    ports = {}
    held = 0
    other = []
    for line in lines:
        match = WINDOW.match(line)
        if match and int(match[1]) == delay and match[2] == lengths:
            ports[int(match[3])] = (int(match[4]), int(match[5]), int(match[6]))
        elif HELD.match(line):
            held += 1
        elif line.startswith("BENCH FAIL") and not TOTAL.match(line):
            other.append(line)

    result = {"seed": seed, "log": log, "lost": {}, "first": {}, "problem": None}
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or TOTAL.match(line)]
    if len(ports) != PORTS or not verdicts:
        result["problem"] = "the run ended without its result lines"
        return result
    for port, (offered, accepted, first) in sorted(ports.items()):
        if offered != window:
            result["problem"] = f"port {port} offered {offered} beats in a {window}-cycle window"
        if accepted < offered:
            result["lost"][port] = offered - accepted
            result["first"][port] = first
    if other:
        result["problem"] = "other failures, first: " + other[0]
    elif held != sum(result["lost"].values()):
        result["problem"] = f"{held} held-beat failures for {sum(result['lost'].values())} lost beats"
    return result


# ============================================================================
# Sweep
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/flush_sweep"))
    parser.add_argument("--seeds", type=int, default=50)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--settle", type=int, default=3000)
    parser.add_argument("--window", type=int, default=12000)
    parser.add_argument("--jobs", type=int, default=MOST_JOBS)
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= MOST_JOBS:
        fail(f"--jobs must lie between 1 and {MOST_JOBS}")

    build = Path(arguments.build).resolve()
    logs = build / "runs"
    logs.mkdir(parents=True, exist_ok=True)
    start = time.time()
    binary = build_bench(build, arguments.jobs)

    seeds = range(arguments.first_seed, arguments.first_seed + arguments.seeds)
    cases = [(delay, lengths) for delay in DELAYS for lengths in LENGTHS]
    print(f"flush_sweep: {len(cases)} cases x {len(seeds)} seeds, {arguments.window}-cycle windows after "
          f"{arguments.settle} cycles, {arguments.jobs} at once", flush=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {case: [pool.submit(run_case, binary, logs, *case, seed, arguments.settle, arguments.window)
                          for seed in seeds] for case in cases}
        results = {case: [future.result() for future in futures[case]] for case in cases}

    # Results by case
    status = 0
    print(f"\n{'FLUSH_DELAY':>11} {'lengths':<8} {'seeds':>5} {'failing':>7} {'lost beats':>10} {'broken':>6}")
    for (delay, lengths), runs in results.items():
        failing = [run for run in runs if run["lost"]]
        broken = [run for run in runs if run["problem"]]
        lost = sum(sum(run["lost"].values()) for run in runs)
        print(f"{delay:>11} {lengths:<8} {len(runs):>5} {len(failing):>7} {lost:>10} {len(broken):>6}")
        status |= bool(failing or broken)

    print()
    for (delay, lengths), runs in results.items():
        for run in runs:
            for port, count in sorted(run["lost"].items()):
                print(f"FLUSH_DELAY {delay} {lengths} seed {run['seed']}: port {port} lost {count} beats, "
                      f"first held at edge {run['first'][port]}")
            if run["problem"]:
                print(f"FLUSH_DELAY {delay} {lengths} seed {run['seed']}: {run['problem']} ({run['log']})")

    verdict = "FAIL" if status else "PASS"
    print(f"\nflush_sweep: {verdict}, {len(cases) * len(seeds)} runs in {time.time() - start:.0f} s")
    sys.exit(status)


if __name__ == "__main__":
    main()
