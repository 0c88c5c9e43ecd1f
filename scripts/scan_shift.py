#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TB = PROJECT / "tb"

# Cycles compared past the longest chain
COMPARE_CYCLES = 100

OWN_MODELS = [
    TB / "models" / "ICGx1_ASAP7_75t_R.v",
    TB / "models" / "fakeram7_64x256.v",
    TB / "scan" / "scan_macros.v",
]


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=PROJECT, env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s, see {log}")
    if result.returncode:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Chains from the database
# ----------------------------------------------------------------------------

def trace(database, out):
    env = dict(os.environ, SCAN_DB=str(database), SCAN_OUT_DIR=str(out))
    table = out / "chains.txt"
    table.unlink(missing_ok=True)
    run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
         str(TB / "scan" / "scan_trace.tcl")], out / "trace.log", 600, env)

    chains = {}
    flops = chained = None
    line_format = re.compile(r"chain (\d+) length (\d+) invert ([01]) end (\S+) "
                             r"clock (\S+) status (\w+)$")
    for line in table.read_text().splitlines():
        found = line_format.match(line)
        if found:
            chain = int(found[1])
            chains[chain] = {
                "length": int(found[2]),
                "invert": int(found[3]),
                "end": found[4],
                "clock": found[5],
                "status": found[6],
            }
            continue
        found = re.match(r"flops (\d+) chained (\d+)$", line)
        if not found:
            fail(f"unreadable line in {table}: {line}")
        flops, chained = int(found[1]), int(found[2])
    if flops is None or not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{table} is incomplete")
    return chains, flops, chained


# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------

# The functions are the same at every corner, and the slow corner's files are
# read. Clock gates have no function in Liberty and take the project's own
# model.
def cell_models(out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    library = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = sorted(path for path in library.glob("asap7sc7p5t_*_SS_nldm_*.lib*")
                   if re.search(r"_(LVT|RVT|SLVT)_SS_", path.name) and "FAKE" not in path.name)
    if not files:
        fail(f"no ASAP7 Liberty files under {library}")

    models = out / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    script += f" write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], out / "cells.log", 300)
    return models


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(netlist, models, out, cycles):
    program = out / "scan_tb.vvp"
    log = out / "shift.txt"
    log.unlink(missing_ok=True)
    sources = [models, *OWN_MODELS, netlist, TB / "scan" / "scan_tb.v"]
    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(program), *map(str, sources)],
        out / "compile.log", 600)
    run(["vvp", "-n", str(program), f"+cycles={cycles}", f"+log={log}"],
        out / "sim.log", 900)

    samples = []
    for line in log.read_text().splitlines():
        words = line.split()
        if len(words) != 2 or any(len(word) != len(words[0]) for word in words):
            fail(f"unreadable line in {log}: {line}")
        samples.append((words[0][::-1], words[1][::-1]))
    if len(samples) != cycles:
        fail(f"{log} holds {len(samples)} of {cycles} cycles")
    return samples


# The value sampled at scan_out before edge t is the value applied at
# scan_in before edge t - length, inverted once for each flop and inverter.
def compare(chain, length, invert, samples):
    mismatches = []
    for cycle in range(length, len(samples)):
        applied = samples[cycle - length][0][chain]
        expected = str(int(applied) ^ invert) if applied in "01" else "x"
        if samples[cycle][1][chain] != expected:
            mismatches.append(cycle)
    return len(samples) - length, mismatches


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a database.")
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--netlist", help="simulate this netlist instead of the database's own")
    options = parser.parse_args()

    database = Path(options.db).resolve()
    out = Path(options.out).resolve()
    if not database.is_file():
        fail(f"no database {options.db}")
    out.mkdir(parents=True, exist_ok=True)

    netlist = Path(options.netlist).resolve() if options.netlist else out / "netlist.v"
    if options.netlist and not netlist.is_file():
        fail(f"no netlist {options.netlist}")
    if options.netlist and netlist == out / "netlist.v":
        fail(f"{options.netlist} would be overwritten by the database's netlist")
    chains, flops, chained = trace(database, out)

    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + COMPARE_CYCLES
    samples = simulate(netlist, cell_models(out), out, cycles)
    if len(samples[0][0]) != len(chains):
        fail(f"the testbench drives {len(samples[0][0])} chains, the database has {len(chains)}")

    # Report
    print(f"scan_shift: {options.db}")
    if options.netlist:
        print(f"scan_shift: netlist {options.netlist}")
    print(f"  {'chain':>5}  {'clock':<9} {'flops':>5}  {'inverts':<7}  {'compared':>8}"
          f"  {'mismatches':>10}  result")
    broken = []
    for index, chain in sorted(chains.items()):
        compared, mismatches = compare(index, chain["length"], chain["invert"], samples)
        if chain["status"] != "ok":
            result = f"{chain['status']} after {chain['length']} flops"
        elif chain["end"] != f"scan_out[{index}]":
            result = f"reaches {chain['end']}"
        elif not chain["length"]:
            result = "holds no flop"
        elif mismatches:
            result = f"mismatch from cycle {mismatches[0]}"
        else:
            result = "pass"
        if result != "pass":
            broken.append(index)
        print(f"  {index:>5}  {chain['clock']:<9} {chain['length']:>5}  "
              f"{'yes' if chain['invert'] else 'no':<7}  {compared:>8}  {len(mismatches):>10}  {result}")

    misses = []
    if broken:
        misses.append(f"{len(broken)} of {len(chains)} chains broken ({' '.join(map(str, broken))})")
    if chained != flops:
        misses.append(f"{chained} of {flops} scan flops on a chain")
    if misses:
        print("scan_shift: FAIL " + ", ".join(misses))
        sys.exit(1)
    print(f"scan_shift: PASS {len(chains)} chains, {flops} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
