#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

from check_netlist import Netlist, read_liberty

GROUP = re.compile(r'\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
PIN_FLAGS = {"clock": "clock", "clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable",
             "clock_gate_out_pin": "gated", "clock_gate_test_pin": "test"}


class Roles:
    def __init__(self):
        self.clock = set()
        self.asynchronous = set()
        self.enable = set()
        self.gated = set()
        self.test = set()


def read_roles(paths):
    """clock, asynchronous, clock-gate enable and gated-clock pins of every sequential cell"""
    roles = {}
    for path in paths:
        cell = port = group = None
        depth = cell_depth = port_depth = group_depth = 0
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for line in text.splitlines():
            opened = GROUP.match(line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell":
                    cell = roles.setdefault(name, Roles())
                    cell_depth = depth
                elif kind in ("pin", "bus") and cell and port is None:
                    port = name.split("[")[0]
                    port_depth = depth
                elif kind in ("ff", "latch") and cell:
                    group = kind
                    group_depth = depth
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell:
                    key, value = attribute.groups()
                    if port and key in PIN_FLAGS and value.strip().lower() == "true":
                        getattr(cell, PIN_FLAGS[key]).add(port)
                    elif group and key in ("clocked_on", "enable"):
                        cell.clock.update(re.findall(r"[A-Za-z_]\w*", value))
                    elif group and key in ("clear", "preset"):
                        cell.asynchronous.update(re.findall(r"[A-Za-z_]\w*", value))
            depth += line.count("{") - line.count("}")
            if port and depth <= port_depth:
                port = None
            if group and depth <= group_depth:
                group = None
            if cell and depth <= cell_depth:
                cell = None
    return roles


def register(instance):
    return instance.split("$")[0]


class Check:
    def __init__(self, netlist, roles, reset, clock):
        self.netlist = netlist
        self.roles = roles
        self.reset = reset
        self.clock = clock
        self.domains = {}
        self.unread = []

    def passing(self, instance, inverters=True):
        """a buffer, or with inverters an inverter, as the one input and output of its cell"""
        if instance == "port" or self.netlist.sequential(instance):
            return False
        cell = self.netlist.cell_of(instance)
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if len(cell.inputs()) != 1 or len(outputs) != 1:
            return False
        function = cell.functions.get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        source = cell.inputs()[0]
        return function == source or inverters and function in (f"!{source}", f"{source}'")

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def domain(self, instance):
        """the clock port behind a register's clock pin, through buffers, inverters and clock gates"""
        if instance in self.domains:
            return self.domains[instance]
        cell, _ = self.netlist.instances[instance]
        roles = self.roles.get(cell, Roles())
        clocks = sorted(roles.clock - roles.enable)
        ports = set()
        for pin in clocks:
            net = self.pin_net(instance, pin)
            for _ in range(64):
                driver = self.netlist.drivers.get(net) if net else None
                if driver is None:
                    ports.add(None)
                    break
                source, _ = driver
                if source == "port":
                    ports.add(net)
                    break
                if self.passing(source):
                    net = self.netlist.inputs(source)[0]
                elif self.netlist.sequential(source) and self.roles.get(self.netlist.instances[source][0], Roles()).gated:
                    gate_roles = self.roles[self.netlist.instances[source][0]]
                    net = self.pin_net(source, sorted(gate_roles.clock)[0])
                else:
                    ports.add(None)
                    break
        found = ports.pop() if len(ports) == 1 else None
        if found is None:
            self.unread.append(f"clock of {register(instance)} ({cell}, pins {', '.join(clocks) or 'none'}) not traced "
                               f"to one clock port")
        self.domains[instance] = found
        return found

    def through(self, nets, inverters):
        """nets reached from the given ones through buffers (and inverters), with the net each started from"""
        origin = {net: net for net in nets}
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            for instance, _ in self.netlist.loads.get(net, []):
                if not self.passing(instance, inverters):
                    continue
                for output in self.netlist.outputs(instance):
                    if output not in origin:
                        origin[output] = origin[net]
                        queue.append(output)
        return origin

    def cone(self, nets):
        """nets reached from the given ones through any logic, with the net each started from"""
        origin = {net: net for net in nets}
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            for instance, _ in self.netlist.loads.get(net, []):
                if instance == "port" or self.netlist.sequential(instance):
                    continue
                for output in self.netlist.outputs(instance):
                    if output not in origin:
                        origin[output] = origin[net]
                        queue.append(output)
        return origin

    def constant(self, net):
        if net is None:
            return True
        driver = self.netlist.drivers.get(net)
        return driver is not None and driver[0] != "port" and not self.netlist.cell_of(driver[0]).inputs()

    def run(self):
        netlist = self.netlist
        violations = []

        # Registers cleared or set by the reset, and by the outputs of such registers, through any logic. The
        # asynchronous pin of each is recorded, and whether the reset reaches it through buffers and inverters only.
        tree = self.through([self.reset], True)
        cleared = {}
        sources = {self.reset: self.reset}
        while True:
            added = 0
            for net in self.cone(list(sources)):
                for instance, pin in netlist.loads.get(net, []):
                    if instance == "port" or instance in cleared:
                        continue
                    if pin in self.roles.get(netlist.instances[instance][0], Roles()).asynchronous:
                        cleared[instance] = pin
                        added += 1
                        for output in netlist.outputs(instance):
                            sources[output] = register(instance)
            if not added:
                break

        # the intended first stage: an hclk register cleared by the reset alone, with a constant D
        first = set()
        for instance, pin in cleared.items():
            if self.domain(instance) != self.clock or self.pin_net(instance, pin) not in tree:
                continue
            cell = netlist.instances[instance][0]
            data = [other for other in netlist.cell_of(instance).inputs()
                    if other != pin and other not in self.roles[cell].clock]
            if data and all(self.constant(self.pin_net(instance, other)) for other in data):
                first.add(instance)

        # every sequential pin in the cone of the sources
        pure = self.through(list(sources), True)
        logic = self.cone(list(sources))
        reached = {}
        for net, origin in logic.items():
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port" or not netlist.sequential(instance):
                    continue
                reached.setdefault(instance, []).append((pin, net, sources[origin]))

        stages = []
        hclk_registers = set()
        for instance, pins in sorted(reached.items()):
            if self.domain(instance) != self.clock:
                continue
            hclk_registers.add(instance)
            cell = netlist.instances[instance][0]
            roles = self.roles.get(cell, Roles())
            found = []
            data = None
            for pin, net, origin in sorted(pins):
                where = f"{origin} to {register(instance)} pin {pin} ({cell})"
                if pin in roles.enable:
                    found.append(f"clock-gate enable: {where}")
                elif pin in roles.clock:
                    found.append(f"clock pin: {where}")
                elif pin in roles.asynchronous:
                    if not (instance in first and net in tree):
                        found.append(f"asynchronous pin: {where}")
                elif not roles.clock:
                    found.append(f"macro pin: {where}")
                elif net not in pure:
                    found.append(f"through logic: {where}")
                else:
                    data = origin
            violations += found
            if data and not found:
                stages.append((instance, data))

        # each first stage feeds the D of exactly one hclk register, through buffers at most
        paths = []
        for instance, origin in stages:
            outputs = self.through(netlist.outputs(instance), False)
            loads = [(load, pin) for net in outputs for load, pin in netlist.loads.get(net, [])
                     if not self.passing(load, False)]
            nexts = [load for load, pin in loads if load != "port" and netlist.sequential(load)
                     and self.domain(load) == self.clock and pin not in self.roles[netlist.instances[load][0]].clock
                     and pin not in self.roles[netlist.instances[load][0]].asynchronous
                     and pin not in self.roles[netlist.instances[load][0]].enable]
            if len(loads) != 1 or len(nexts) != 1:
                shown = ", ".join(f"{register(load)} pin {pin}" for load, pin in loads) or "nothing"
                violations.append(f"first stage {register(instance)} (from {origin}) feeds {shown}")
            else:
                paths.append((origin, register(instance), register(nexts[0])))
        return violations, cleared, sources, first, hclk_registers, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized gate-level netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--reset", default="eq_rst_n", help="the reset port whose assertion is followed")
    parser.add_argument("--clock", default="hclk", help="the clock port of the receiving domain")
    args = parser.parse_args()

    missing = [path for path in [args.netlist] + args.liberty if not Path(path).is_file()]
    if missing:
        print(f"FAIL reset crossing: missing {' '.join(missing)}")
        sys.exit(1)
    try:
        netlist = Netlist(args.netlist, read_liberty(args.liberty))
    except (ValueError, IndexError) as error:
        print(f"FAIL reset crossing: {args.netlist} not read: {error}")
        sys.exit(1)
    for port in (args.reset, args.clock):
        if netlist.ports.get(port) != "input":
            print(f"FAIL reset crossing: no input port {port} in {args.netlist}")
            sys.exit(1)
    roles = read_roles(args.liberty)
    unknown = sorted({cell for cell, _ in netlist.instances.values()
                      if netlist.cells[cell].sequential and cell not in roles})
    if unknown:
        print(f"FAIL reset crossing: no pin roles for {' '.join(unknown)}")
        sys.exit(1)

    check = Check(netlist, roles, args.reset, args.clock)
    violations, cleared, sources, first, hclk_registers, paths = check.run()
    for line in check.unread:
        print(f"unread: {line}")
    for line in violations:
        print(f"violation: {line}")
    on_clock = sorted(register(instance) for instance in cleared if check.domain(instance) == args.clock)
    print(f"{len(cleared)} registers cleared by {args.reset}, {len(on_clock)} of them on {args.clock}: "
          f"{', '.join(on_clock) or 'none'}")
    print(f"first registers on {args.clock} (constant D, cleared by {args.reset} alone): "
          f"{', '.join(sorted(register(instance) for instance in first)) or 'none'}")
    for origin, stage, after in paths:
        print(f"synchronizer: {origin} -> {stage} -> {after}")
    print(f"{len(hclk_registers)} {args.clock} registers reached from {args.reset} and the {len(sources) - 1} outputs "
          f"of registers it clears, {len(paths)} of them first stages of two-register synchronizers")
    failed = violations or check.unread
    print(f"{'FAIL' if failed else 'PASS'} reset crossing: {len(violations)} violations, {len(check.unread)} unread")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
