#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

from check_netlist import Netlist, read_liberty

BENCH = "tests/checks/scan_tb.sv"


def trace_chain(netlist, chain):
    """scan flops and lockup latches from scan_in to scan_out, through SCD pins and buffers"""
    elements = []
    inverted = False
    net = f"scan_out[{chain}]"
    while net != f"scan_in[{chain}]":
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, f"{net} has no driver"
        instance, pin = driver
        if instance == "port":
            return None, f"reaches the port {net}"
        cell = netlist.cell_of(instance)
        pins = netlist.instances[instance][1]
        if not cell.inputs():
            return None, f"is tied off by {instance}, so the chains are not stitched"
        inverted ^= cell.inverting(pin) or pin == "Q_N"
        if "SCD" in cell.pins:
            if (instance, "flop") in elements:
                return None, f"closes on itself at {instance}"
            elements.append((instance, "flop"))
            net = pins["SCD"][0]
        elif cell.sequential and "D" in cell.pins and not {"GATE", "GATE_N"} & cell.pins.keys():
            return None, f"a flop without scan, {instance}"
        elif cell.sequential and "D" in cell.pins:
            elements.append((instance, "latch"))
            net = pins["D"][0]
        elif len(cell.inputs()) == 1 and not cell.sequential:
            net = pins[cell.inputs()[0]][0]
        else:
            return None, f"{instance} ({netlist.instances[instance][0]}) drives it"
    elements.reverse()
    return (elements, inverted), None


def clock_port(netlist, net):
    """the clock port behind a clock net, through clock gates and buffers"""
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return net
        cell = netlist.cell_of(instance)
        if "GCLK" in cell.pins:
            net = netlist.instances[instance][1]["CLK"][0]
        elif len(cell.inputs()) == 1 and not cell.sequential:
            net = netlist.instances[instance][1][cell.inputs()[0]][0]
        else:
            return None


def lockup_problem(netlist, elements):
    """a change of clock along a chain must pass a lockup latch"""
    previous = None
    latch = False
    for instance, kind in elements:
        if kind == "latch":
            latch = True
            continue
        clock = clock_port(netlist, netlist.instances[instance][1]["CLK"][0])
        if clock is None:
            return f"{instance} has a clock from no port"
        if previous and clock != previous[1] and not latch:
            return f"goes from {previous[1]} at {previous[0]} to {clock} at {instance} without a lockup latch"
        previous = (instance, clock)
        latch = False
    return None


def unscanned_problem(netlist, chained, listed):
    """a flop outside the chains is a spare with open outputs or one of the listed flops"""
    outside = []
    for name, (cell, pins) in netlist.instances.items():
        kind = netlist.cells[cell]
        if name in chained or not kind.sequential or "D" not in kind.pins or {"GATE", "GATE_N"} & kind.pins.keys():
            continue
        outputs = [nets[0] for pin, nets in pins.items() if kind.pins.get(pin) == "output" and nets and nets[0]]
        if any(netlist.loads.get(net) for net in outputs):
            outside.append(name)
    unlisted = [name for name in outside if name not in listed]
    absent = [name for name in listed if name not in outside]
    if unlisted:
        return f"{len(unlisted)} flops with loads on no chain and not listed as unscanned, such as {' '.join(unlisted[:5])}"
    if absent:
        return f"{len(absent)} listed unscanned flops are not flops with loads outside the chains, such as {' '.join(absent[:5])}"
    if listed:
        print(f"{len(listed)} unscanned flops as listed: {' '.join(listed)}")
    return None


def check_structure(netlist, chains, unscanned=()):
    lengths = []
    inverted = []
    chained = set()
    for chain in range(chains):
        traced, problem = trace_chain(netlist, chain)
        if not problem:
            problem = lockup_problem(netlist, traced[0])
        if problem:
            print(f"FAIL chain {chain}: scan_out[{chain}] {problem}")
            return None
        elements, flips = traced
        flops = [instance for instance, kind in elements if kind == "flop"]
        latches = len(elements) - len(flops)
        lengths.append(len(flops))
        inverted.append(flips)
        chained.update(flops)
        print(f"chain {chain}: {len(flops)} flops from {flops[0]} to {flops[-1]}, {latches} lockup "
              f"{'latch' if latches == 1 else 'latches'}{', inverted' if flips else ''}")

    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in netlist.cells[cell].pins]
    missing = [name for name in scan_flops if name not in chained]
    if missing:
        print(f"FAIL {len(missing)} of {len(scan_flops)} scan flops on no chain, such as {' '.join(missing[:5])}")
        return None

    problem = unscanned_problem(netlist, chained, list(unscanned))
    if problem:
        print(f"FAIL {problem}")
        return None

    enables = {netlist.instances[name][1]["SCE"][0] for name in scan_flops}
    strays = [net for net in enables if netlist.fanin([net]) != {("port", "scan_en")}]
    if strays:
        print(f"FAIL {len(strays)} scan enable nets not driven from scan_en alone, such as {strays[0]}")
        return None
    print(f"{len(scan_flops)} scan flops in {chains} chains of {min(lengths)} to {max(lengths)}, "
          f"scan enable from scan_en alone")
    return lengths, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist of the stage under check")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM libraries")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files it is given")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
    parser.add_argument("--chains", type=int, default=6)
    parser.add_argument("--unscanned", nargs="*", default=[], help="flops that drive logic from outside the chains")
    parser.add_argument("--log", default="build/checks/scan.log")
    args = parser.parse_args()

    netlist_path = Path(args.netlist)
    if not netlist_path.exists():
        print(f"FAIL no stitched netlist {netlist_path}")
        sys.exit(1)
    start = time.time()
    try:
        netlist = Netlist(netlist_path, read_liberty(args.liberty))
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    print(f"{netlist_path}: {len(netlist.instances)} instances")
    structure = check_structure(netlist, args.chains, args.unscanned)
    if structure is None:
        print(f"FAIL scan on {netlist_path}")
        sys.exit(1)

    lengths, inverted = structure
    command = shlex.split(args.simulator) + [str(netlist_path), BENCH]
    command += [word for model in args.models for word in ("-v", model)] + ["--top", "scan_tb", f"+chains={args.chains}"]
    command += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    command += [f"+invert{chain}={int(flips)}" for chain, flips in enumerate(inverted)]
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout)

    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if line.startswith(("chain ", "SCAN"))))
    passed = result.returncode == 0 and "SCAN PASS" in lines and "SCAN FAIL" not in result.stdout
    print(f"{'PASS' if passed else 'FAIL'} scan shift on {netlist_path} in {time.time() - start:.0f} s ({log})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
