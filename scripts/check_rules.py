#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from check_netlist import Netlist, read_liberty

# registers of the decision loop in order, from the decision register on
DECISION_LOOP = [
    r"u_slicer\.q_(re|im)\[\d+\]",
    r"u_tap_array\.gen_fb\[0\]\.u_lane\.stage_(sum|carry)\[\d\]\[\d+\]",
    r"u_tap_array\.gen_fb\[0\]\.u_lane\.product\[\d+\]",
    r"u_slicer\.z_(re|im)\[\d+\]",
]

# the record staging swaps state with every unit in the gap and is no part of a symbol's path
STAGING = r"u_context_store\."

HOLD_REGISTER = "u_turn_control.hold"
LANE_GATES = r"u_tap_array\.gen_(ff|fb)\[\d+\]\.u_lane\."

# hold enters the issue read of the sample SRAMs only, never a write or a context port
SRAM_PORTS_WITH_HOLD = [
    (r"u_sample_buffer\.u_ram\[\d\]\.", "A_MEN", False),
    (r"u_sample_buffer\.u_ram\[\d\]\.", "B_MEN", True),
    (r"u_context_store\.u_ram\[\d\]\.", "A_MEN", False),
    (r"u_context_store\.u_ram\[\d\]\.", "B_MEN", False),
]


def register_name(instance):
    return instance.split("$")[0]


def flops(netlist):
    return [name for name, (cell, pins) in netlist.instances.items()
            if netlist.cells[cell].sequential and "D" in netlist.cells[cell].pins]


def next_registers(netlist, layer, forward):
    if forward:
        nets = [net for name in layer for net in netlist.outputs(name)]
        reached = {name for name, pin in netlist.fanout(nets) if pin == "D"}
    else:
        nets = [net for name in layer for net in netlist.inputs(name, only={"D"})]
        reached = {name for name, pin in netlist.fanin(nets) if name != "port" and "D" in netlist.cell_of(name).pins}
    return {name for name in reached if not re.match(STAGING, name)}


def distances(netlist, start, forward, depth):
    """register count from the start registers through D pins, and the count at which the start is reached again"""
    distance = {name: 0 for name in start}
    again = None
    layer = set(start)
    for step in range(1, depth + 1):
        reached = next_registers(netlist, layer, forward)
        if again is None and reached & set(start):
            again = step
        layer = reached - distance.keys()
        distance.update((name, step) for name in layer)
    return distance, again


def check_decision_loop(netlist):
    start = [name for name in flops(netlist) if re.fullmatch(DECISION_LOOP[0], register_name(name))]
    if not start:
        print("FAIL decision loop: no decision register found")
        return False

    forward, length = distances(netlist, start, True, 6)
    backward, _ = distances(netlist, start, False, 6)
    if length is None:
        print("FAIL decision loop: the decision register does not reach itself within 6 registers")
        return False

    passed = length == len(DECISION_LOOP)
    print(f"decision loop: {length} registers from a decision to the next decision")
    stages = [[name for name, count in forward.items() if count == stage and backward.get(name) == length - stage]
              for stage in range(length)]
    stages[0] = sorted(next_registers(netlist, stages[-1], True) & set(start)) if length > 1 else start
    for stage, members in enumerate(stages):
        groups = sorted({re.sub(r"\[\d+\]$", "", register_name(name)) for name in members})
        expected = DECISION_LOOP[stage] if stage < len(DECISION_LOOP) else None
        strangers = [name for name in members if not expected or not re.fullmatch(expected, register_name(name))]
        print(f"  register {stage + 1}: {len(members)} flops, {' '.join(groups)}")
        if not members or strangers:
            print(f"    not in the loop as specified: {' '.join(register_name(name) for name in strangers[:8])}")
            passed = False
    print(f"{'PASS' if passed else 'FAIL'} decision loop")
    return passed


def check_hold(netlist):
    registers = [name for name in flops(netlist) if register_name(name) == HOLD_REGISTER]
    if len(registers) != 1:
        print(f"FAIL hold: {len(registers)} registers named {HOLD_REGISTER}, expected exactly one")
        return False
    reached = netlist.fanout(netlist.outputs(registers[0]))

    gates = [name for name, (cell, pins) in netlist.instances.items() if "GATE" in netlist.cells[cell].pins
             and "GCLK" in netlist.cells[cell].pins]
    lane_gates = [name for name in gates if re.match(LANE_GATES, name)]
    missed = [name for name in lane_gates if (name, "GATE") not in reached]
    other_gates = sum((name, "GATE") in reached for name in gates if name not in lane_gates)
    print(f"hold: {registers[0]} reaches {len(lane_gates) - len(missed)} of {len(lane_gates)} lane clock gates "
          f"and {other_gates} other clock gates without a register between")
    passed = bool(lane_gates) and not missed
    for name in missed[:10]:
        print(f"  lane clock gate without hold: {name}")

    macros = [name for name, (cell, pins) in netlist.instances.items() if "A_MEN" in netlist.cells[cell].pins]
    for name in macros:
        for pin in ("A_MEN", "B_MEN"):
            rules = [wanted for pattern, port, wanted in SRAM_PORTS_WITH_HOLD if port == pin and re.match(pattern, name)]
            found = (name, pin) in reached
            verdict = "ok" if rules and rules[0] == found else "WRONG"
            passed &= verdict == "ok"
            print(f"  {name} {pin}: hold {'enters' if found else 'does not enter'} ({verdict})")
    if not macros:
        print("  no SRAM found")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} hold register")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/synth/mutare_dfe.v")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM libraries")
    args = parser.parse_args()

    if not Path(args.netlist).exists():
        print(f"FAIL no netlist {args.netlist}")
        sys.exit(1)
    start = time.time()
    try:
        netlist = Netlist(args.netlist, read_liberty(args.liberty))
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    print(f"{args.netlist}: {len(netlist.instances)} instances")
    passed = check_decision_loop(netlist)
    passed &= check_hold(netlist)
    print(f"{'PASS' if passed else 'FAIL'} rules on {args.netlist} in {time.time() - start:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
