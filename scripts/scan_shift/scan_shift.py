#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py  Scan shift simulation of a stitched netlist
# ===========================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE        = os.path.dirname(os.path.abspath(__file__))
ROOT        = os.path.abspath(os.path.join(HERE, "..", ".."))
CHAIN_LIMIT = 1000
MARGIN      = 200
STAGES      = ["6_final", "5_route", "4_cts", "3_6_place_repair_timing", "3_place"]


def fail(text):
    print(f"SCAN SHIFT FAIL: {text}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        print("".join(open(log).readlines()[-12:]), end="")
        fail(f"{command[0]} ended with exit {result.returncode} (log {log})")


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

def split_netlist(text):
    """Statements of the single flat module, with their instances parsed."""
    statements = text.split(";\n")
    instances = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^(){}]*?)\s*\)(?=\s*,|\s*$)", body))
        instances[name.strip()] = (index, master, pins)
    return statements, instances


def module_ports(text):
    header = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if not header:
        fail("the netlist has no module")
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)
    return header.group(1), [(direction, name, int(high or 0) + 1 if high else 1)
                             for direction, high, _low, name in ports]


def scan_flop(master):
    return re.match(r"SDF[HL]x", master) is not None


# ---------------------------------------------------------------------------
# Planted faults (self-test)
# ---------------------------------------------------------------------------

def trace_chain(instances, start_net):
    """Scan flops reached from a scan_in net through buffer trees, in order."""
    sinks = {}
    for name, (_index, master, pins) in instances.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, master, pin))
    chain = []
    net = start_net
    for _ in range(4 * CHAIN_LIMIT):
        found = None
        frontier = [net]
        for _depth in range(16):
            buffered = []
            for current in frontier:
                for name, master, pin in sinks.get(current, []):
                    if scan_flop(master) and pin == "SI":
                        found = found or name
                    elif re.match(r"(BUF|HB)", master) and pin == "A":
                        buffered.append(instances[name][2].get("Y"))
            if found or not buffered:
                break
            frontier = buffered
        if found is None:
            return chain
        chain.append(found)
        net = instances[found][2].get("QN")
    fail("chain trace for the planted fault did not end")


def plant_fault(text, kind, own):
    statements, instances = split_netlist(text)

    def scan_in_net(chain):
        return f"scan_in[{chain}]"

    def set_si(name, net):
        index, _master, pins = instances[name]
        old = pins["SI"]
        # An escaped name ends at white space, so one follows every net.
        statements[index] = re.sub(r"\.SI\(" + re.escape(old) + r"\s*\)",
                                   lambda _match: f".SI({net} )", statements[index])

    if kind == "cut":
        target = own[3]
        chain = trace_chain(instances, scan_in_net(target))
        if len(chain) < 10:
            fail(f"self-test: chain {target} could not be traced to plant the fault")
        victim = chain[len(chain) // 2]
        set_si(victim, "1'b0")
        note = f"SI of {victim} (chain {target}, stage {len(chain) // 2 + 1}) tied low"
        wanted = {target}
    elif kind == "swap":
        targets = (own[1], own[6])
        first = trace_chain(instances, scan_in_net(targets[0]))
        second = trace_chain(instances, scan_in_net(targets[1]))
        if len(first) < 10 or len(second) < 10:
            fail(f"self-test: chains {targets} could not be traced to plant the fault")
        a = first[len(first) // 3]
        b = second[2 * len(second) // 3]
        net_a = instances[a][2]["SI"]
        net_b = instances[b][2]["SI"]
        set_si(a, net_b)
        set_si(b, net_a)
        note = f"SI of {a} (chain {targets[0]}) and {b} (chain {targets[1]}) swapped"
        wanted = set(targets)
    else:
        fail(f"unknown fault {kind}")
    return ";\n".join(statements), note, wanted


# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

def measure(sent, seen):
    """Shift length from one chain's input and output bit strings."""
    cycles = len(sent)
    inverted = sent.translate(str.maketrans("01", "10"))
    for delay in range(1, cycles - 64):
        if seen[delay:] == sent[:cycles - delay]:
            return delay, "ok"
        if seen[delay:] == inverted[:cycles - delay]:
            return delay, "inverted"
    return None, "no match"


def latest_database(results):
    """The latest stage whose database is not older than an earlier stage's."""
    present = [(stage, os.path.join(results, f"{stage}.odb")) for stage in STAGES]
    present = [(stage, path) for stage, path in present if os.path.isfile(path)]
    for index, (stage, path) in enumerate(present):
        earlier = [os.path.getmtime(other) for _stage, other in present[index + 1:]]
        if all(os.path.getmtime(path) >= mtime for mtime in earlier):
            return path
        print(f"{stage}.odb is older than an earlier stage's database, so it is left out")
    fail(f"no database of a placed stage in {results}")


def stitched_lengths(log):
    if not os.path.isfile(log):
        fail(f"no stitch log {log}")
    lengths = {}
    for chain, flops in re.findall(r"chain (\d+): (\d+) flops", open(log).read()):
        lengths[int(chain)] = int(flops)
    if not lengths:
        fail(f"the stitch log {log} gives no chain lengths")
    return lengths


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--odb", help="default: the latest stage in --results")
    parser.add_argument("--results")
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=["cut", "swap"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    started = time.time()

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if arguments.odb is None:
        if arguments.results is None:
            fail("give --odb or --results")
        arguments.odb = latest_database(arguments.results)
    if not os.path.isfile(arguments.odb):
        fail(f"no database {arguments.odb}")
    expected = stitched_lengths(arguments.stitch_log)
    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Netlist
    netlist = os.path.join(work, "netlist.v")
    env = dict(os.environ, CHECK_ODB=os.path.abspath(arguments.odb), CHECK_NETLIST=netlist)
    run(["openroad", "-no_init", "-threads", "1", "-exit",
         os.path.join(HERE, "write_netlist.tcl")],
        os.path.join(work, "write_netlist.log"), 600, env)
    text = open(netlist).read()
    top, ports = module_ports(text)
    port_width = {name: width for _direction, name, width in ports}
    chains = port_width.get("scan_in")
    if chains is None or port_width.get("scan_out") != chains:
        fail(f"{top} has no scan_in and scan_out of one width")

    # The level's own chains: all of the tile's, and the top's beyond the
    # 64 that pass through the tiles.
    own = list(range(chains)) if arguments.level == "tile" else list(range(64, chains))
    if len(own) < 7:
        fail(f"{top} has {len(own)} chains of its own")

    wanted = set()
    if arguments.fault:
        text, note, wanted = plant_fault(text, arguments.fault, own)
        open(netlist, "w").write(text)
        print(f"planted fault: {note}")

    _statements, instances = split_netlist(text)
    flops = sum(1 for _index, master, _pins in instances.values() if scan_flop(master))
    srams = sum(1 for _index, master, _pins in instances.values() if master.startswith("fakeram"))

    # Expected lengths: the stitch log for the level's own chains, and for
    # the top, tile t's chains as its stub gives them (t + 1 stages).
    if arguments.level == "top":
        tile_chains = {8 * t + i: t + 1 for t in range(8) for i in range(8)}
        expected = {**tile_chains, **expected}
    if sorted(expected) != list(range(chains)):
        fail(f"the stitch log gives chains {sorted(expected)}, the netlist has {chains}")

    # Models
    macros = [os.path.basename(path)[:-3] for path in glob.glob(os.path.join(HERE, "models", "*.sv"))]
    libraries = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                              "platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_*.lib*")))
    if not libraries:
        fail("no ASAP7 Liberty files under FLOW_HOME")
    cells = os.path.join(work, "cells.v")
    run([sys.executable, os.path.join(HERE, "cell_models.py"), "--netlist", netlist,
         "--out", cells] + libraries + ["--skip"] + macros,
        os.path.join(work, "cell_models.log"), 600)

    # Pattern and bench
    cycles = CHAIN_LIMIT + MARGIN
    generator = random.Random(arguments.seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with open(os.path.join(work, "pattern.hex"), "w") as pattern:
        for cycle in range(cycles):
            value = sum(sent[chain][cycle] << chain for chain in range(chains))
            pattern.write(f"{value:x}\n")

    connections = []
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name in arguments.clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{name}({width}'d0)")
    connections.append(".scan_out(scan_out)")
    with open(os.path.join(work, "dut_instance.svh"), "w") as instance:
        instance.write(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

    simulation = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-I", work,
         f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}",
         f"-DSCAN_PATTERN=\"{os.path.join(work, 'pattern.hex')}\"",
         os.path.join(HERE, "scan_shift_tb.sv"), netlist, cells]
        + [os.path.join(HERE, "models", f"{macro}.sv") for macro in macros if macro != top],
        os.path.join(work, "iverilog.log"), 900)
    simulation_log = os.path.join(work, "simulation.log")
    run(["vvp", "-n", simulation], simulation_log, arguments.timeout)

    # Results
    seen = [[] for _ in range(chains)]
    enabled = []
    done = False
    for line in open(simulation_log):
        match = re.match(r"SCAN (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            bits = match.group(2).lower()
            if len(bits) != chains:
                fail(f"unreadable simulation line: {line.strip()}")
            for chain in range(chains):
                seen[chain].append(bits[chains - 1 - chain])
        elif line.startswith("SRAM ENABLED"):
            enabled.append(line.strip())
        elif line.strip() == "SCAN DONE":
            done = True
        elif "$finish called" not in line:
            fail(f"unread simulation line: {line.strip()}")
    if not done or any(len(bits) != cycles for bits in seen):
        fail(f"the simulation did not finish its {cycles} cycles (log {simulation_log})")

    failed = []
    measured = {}
    for chain in range(chains):
        sent_bits = "".join(str(bit) for bit in sent[chain])
        seen_bits = "".join(seen[chain])
        length, verdict = measure(sent_bits, seen_bits)
        measured[chain] = length
        if verdict != "ok":
            unknown = seen_bits[-64:].count("x") + seen_bits[-64:].count("z")
            failed.append(chain)
            print(f"chain {chain}: {verdict} (stitched {expected[chain]}, "
                  f"{unknown} of the last 64 bits unknown, last bits {seen_bits[-16:]})")
        elif length != expected[chain]:
            failed.append(chain)
            print(f"chain {chain}: {length} stages, stitched {expected[chain]}")

    own_total = sum(measured[chain] or 0 for chain in own)
    if own_total != flops and not failed:
        failed.append("total")
        print(f"the chains hold {own_total} stages, the netlist has {flops} scan flops")
    if enabled:
        failed.append("sram")
        print(f"{len(enabled)} SRAM clock edges with ce_in not low, first: {enabled[0]}")

    lengths = [measured[chain] for chain in own if measured[chain]]
    summary = (f"{arguments.level} {os.path.basename(arguments.odb)}: {chains} chains, "
               f"{flops} scan flops, own chains {min(lengths, default=0)} to "
               f"{max(lengths, default=0)} stages, {cycles} cycles, "
               f"{time.time() - started:.0f} s")
    if arguments.fault:
        caught = set(chain for chain in failed if isinstance(chain, int))
        if caught == wanted:
            print(f"SCAN SHIFT SELFTEST PASS: fault {arguments.fault} caught on chains "
                  f"{sorted(caught)} and no other, {summary}")
            sys.exit(0)
        print(f"SCAN SHIFT SELFTEST FAIL: fault {arguments.fault} on chains {sorted(wanted)}, "
              f"check failed chains {failed}")
        sys.exit(1)
    if failed:
        fail(f"{len(failed)} findings, {summary}")
    sram_note = f", {srams} SRAM enables low" if srams else ""
    print(f"SCAN SHIFT PASS: {summary}, every length as stitched{sram_note}")


if __name__ == "__main__":
    main()
