#!/usr/bin/env python3
import argparse
import itertools
import random
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

from check_netlist import Netlist, read_liberty

BENCH = "tests/checks/capture_tb.sv"
# The clocks are X to the reference, so a flop whose data depends on a clock is masked.
HELD_INPUTS = {"eq_clk": None, "hclk": None, "eq_rst_n": 1, "hresetn": 1, "test_mode": 1, "scan_en": 0}
SCAN_INPUTS = "scan_in"
# unload cycles beyond the longest chain, and the last of them that measure each chain's length
TAIL = 64
WINDOW = 48


class CheckError(Exception):
    pass


# liberty functions, compiled to python over 0 and 1
BIT = {"0": 0, "1": 1}
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'()&*|+^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot read the function {text!r}")
        tokens.append(match.group(match.lastindex))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^", "'")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot read the function {text!r}")
    return tree


def python_text(node, pins):
    kind = node[0]
    if kind == "const":
        return str(node[1])
    if kind == "pin":
        if node[1] not in pins:
            pins.append(node[1])
        return node[1]
    if kind == "not":
        return f"(1 ^ {python_text(node[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(node[1], pins)} {operator} {python_text(node[2], pins)})"


class Function:
    """a cell function with exact three-valued results: X only where the X inputs change it"""

    def __init__(self, text):
        self.pins = []
        body = python_text(parse_function(text), self.pins)
        self.compiled = eval(f"lambda {', '.join(self.pins) or '_=0'}: {body}")

    def __call__(self, values):
        unknown = [i for i, value in enumerate(values) if value is None]
        if not unknown:
            return self.compiled(*values)
        results = set()
        trial = list(values)
        for bits in itertools.product((0, 1), repeat=len(unknown)):
            for i, bit in zip(unknown, bits):
                trial[i] = bit
            results.add(self.compiled(*trial))
            if len(results) > 1:
                return None
        return results.pop()


class Behaviour:
    def __init__(self):
        self.outputs = {}
        self.ff = None
        self.latch = None
        self.gating = None
        self.clock_pin = None
        self.statetable = None


CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"([^"]*)"')


def read_behaviour(paths, cells):
    behaviours = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
        starts = list(CELL.finditer(text))
        for number, start in enumerate(starts):
            name = start.group(1)
            body = text[start.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
            behaviour = behaviours.setdefault(name, Behaviour())
            for kind in ("ff", "latch"):
                group = re.search(kind + r"\s*\(([^)]*)\)\s*\{([^}]*)\}", body)
                if group:
                    variables = [word.strip(' "') for word in group.group(1).split(",")]
                    attributes = dict(ATTRIBUTE.findall(group.group(2)))
                    setattr(behaviour, kind, (variables, attributes))
            gating = re.search(r'clock_gating_integrated_cell\s*:\s*"([^"]*)"', body)
            if gating:
                behaviour.gating = gating.group(1)
                table = re.search(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{\s*table\s*:\s*"([^"]*)"', body)
                clock = re.search(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*clock_gate_clock_pin\s*:\s*true', body)
                if not table or not clock:
                    raise CheckError(f"clock gate {name} without a state table or clock pin")
                behaviour.clock_pin = clock.group(1)
                rows = [[field.split() for field in row.split(":")] for row in table.group(3).split(",")]
                behaviour.statetable = (table.group(1).split(), rows)
            if name in cells:
                for pin, function in cells[name].functions.items():
                    if cells[name].pins.get(pin) == "output":
                        behaviour.outputs[pin] = function
    return behaviours


def all_open(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


# chain definition written at stitching
def read_definition(path):
    chains = defaultdict(list)
    lockups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) not in (2, 3) or not words[0].isdigit() or (len(words) == 3 and words[2] != "lockup"):
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        name = re.sub(r"\\(.)", r"\1", words[1])
        if len(words) == 3:
            lockups.append((int(words[0]), name))
        else:
            chains[int(words[0])].append(name)
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)}, not numbered from 0")
    return [chains[chain] for chain in range(len(chains))], lockups


# captured values from the synthesis netlist
class Reference:
    def __init__(self, netlist, behaviours):
        self.netlist = netlist
        self.behaviours = behaviours
        self.functions = {}
        self.flops = {name for name, (cell, pins) in netlist.instances.items() if behaviours[cell].ff}
        self.reset_sources = {}
        self.clocks = {}

    def function(self, text):
        if text not in self.functions:
            self.functions[text] = Function(text)
        return self.functions[text]

    def settle(self, state, inputs):
        netlist = self.netlist
        values = dict(inputs)
        gates = []
        self.undriven = set()
        for name, (cell, pins) in netlist.instances.items():
            behaviour = self.behaviours[cell]
            for pin, nets in pins.items():
                if netlist.cells[cell].pins.get(pin) != "output" or not nets[0]:
                    continue
                if behaviour.ff:
                    variables, _ = behaviour.ff
                    function = behaviour.outputs.get(pin)
                    if function not in variables:
                        raise CheckError(f"{name} ({cell}) output {pin} is {function!r}, not a state")
                    value = state[name]
                    values[nets[0]] = value if function == variables[0] or value is None else 1 - value
                elif pin in behaviour.outputs and not behaviour.latch and not behaviour.gating:
                    gates.append((self.function(behaviour.outputs[pin]), pins, nets[0], name))
                else:
                    for net in nets:
                        if net:
                            values[net] = None

        waiting = defaultdict(list)
        pending = {}
        ready = deque()
        for number, (function, pins, output, name) in enumerate(gates):
            missing = set()
            for pin in function.pins:
                net = pins.get(pin, [None])[0]
                if net and net not in values and net not in netlist.drivers:
                    self.undriven.add(net)
                    values[net] = None
                if net and net not in values:
                    missing.add(net)
            pending[number] = len(missing)
            for net in missing:
                waiting[net].append(number)
            if not missing:
                ready.append(number)
        done = 0
        while ready:
            function, pins, output, name = gates[ready.popleft()]
            values[output] = function([values[pins[pin][0]] if pins.get(pin, [None])[0] else None for pin in function.pins])
            done += 1
            for number in waiting.pop(output, []):
                pending[number] -= 1
                if not pending[number]:
                    ready.append(number)
        if done != len(gates):
            raise CheckError(f"{len(gates) - done} gates on a combinational loop or undriven path")
        return values

    def pin_value(self, values, pins, pin):
        nets = pins.get(pin)
        return values.get(nets[0]) if nets and nets[0] else None

    def clock(self, net):
        """clock port and the clock gates behind a clock pin, through buffers"""
        if net in self.clocks:
            return self.clocks[net]
        driver = self.netlist.drivers.get(net)
        result = (None, None, f"clock net {net} without a driver")
        if driver and driver[0] == "port":
            result = (net, [], None)
        elif driver:
            instance = driver[0]
            cell, pins = self.netlist.instances[instance]
            behaviour = self.behaviours[cell]
            inputs = self.netlist.cells[cell].inputs()
            if behaviour.gating and not behaviour.gating.startswith("latch_posedge"):
                result = (None, None, f"clock gate {instance} of kind {behaviour.gating}")
            elif behaviour.gating:
                port, gates, problem = self.clock(pins[behaviour.clock_pin][0])
                result = (port, (gates or []) + [instance], problem)
            elif len(inputs) == 1 and behaviour.outputs.get(driver[1]) == inputs[0]:
                result = self.clock(pins[inputs[0]][0])
            else:
                result = (None, None, f"clock net {net} driven by {instance} ({cell})")
        self.clocks[net] = result
        return result

    def gate_enable(self, values, instance):
        """the latch of a gate is open while the clock is low, so the enable at the edge is its table's output then"""
        cell, pins = self.netlist.instances[instance]
        behaviour = self.behaviours[cell]
        names, rows = behaviour.statetable
        outputs = set()
        for inputs, _, (result,) in rows:
            matches = True
            for name, level in zip(names, inputs):
                value = 0 if name == behaviour.clock_pin else self.pin_value(values, pins, name)
                if level == "L" and value == 1 or level == "H" and value == 0:
                    matches = False
            if matches:
                outputs.add({"L": 0, "H": 1}.get(result))
        return outputs.pop() if len(outputs) == 1 else None

    def resets_from_flops(self, net):
        if net not in self.reset_sources:
            self.reset_sources[net] = any(instance != "port" for instance, _ in self.netlist.fanin([net]))
        return self.reset_sources[net]

    def capture(self, state, inputs):
        """every flop's value after one rising edge on both clocks, None where an X decides it"""
        values = self.settle(state, inputs)
        self.values = values
        captured = {}
        masked = Counter()
        gate_enables = {}
        for name in self.flops:
            cell, pins = self.netlist.instances[name]
            variables, attributes = self.behaviours[cell].ff
            pin_values = lambda function: function([self.pin_value(values, pins, pin) for pin in function.pins])
            port, gates, problem = self.clock(pins[attributes["clocked_on"]][0])
            if problem or self.function(attributes["clocked_on"]).pins != [attributes["clocked_on"]]:
                masked["clock not from a port"] += 1
                captured[name] = None
                continue
            for gate in gates:
                if gate not in gate_enables:
                    gate_enables[gate] = self.gate_enable(values, gate)
            enable = all_open([gate_enables[gate] for gate in gates])
            current = state[name]
            value = pin_values(self.function(attributes["next_state"]))
            reason = "next state X"
            if enable == 0:
                value = current
            elif enable is None and value != current:
                value = None
                reason = "clock gate enable X"

            # async clear and preset, which must come from ports or ties
            for kind, forced in (("clear", 0), ("preset", 1)):
                if kind not in attributes:
                    continue
                function = self.function(attributes[kind])
                if any(self.resets_from_flops(pins[pin][0]) for pin in function.pins):
                    value = None
                    reason = f"{kind} from flops"
                    break
                active = pin_values(function)
                if active == 1:
                    value = forced
                elif active is None and value != forced:
                    value = None
                    reason = f"{kind} X"
            captured[name] = value
            if value is None:
                masked[reason] += 1
        self.gate_enables = gate_enables
        return captured, masked


def tied_capture(netlist, behaviours, name):
    """the value that a spare flop captures: its data input held by a tie, scan enable low, reset held off"""
    cell, pins = netlist.instances[name]
    if not behaviours[cell].ff:
        raise CheckError(f"spare {name} ({cell}) is not a flop")
    _, attributes = behaviours[cell].ff

    def held(pin):
        """0 or 1 from a tie cell or the scan enable, else unknown"""
        nets = pins.get(pin)
        if not nets or not nets[0]:
            return None
        if netlist.fanin([nets[0]]) == {("port", "scan_en")}:
            return HELD_INPUTS["scan_en"]
        driver = netlist.drivers.get(nets[0])
        if driver and driver[0] != "port":
            tie = netlist.cell_of(driver[0])
            if not tie.inputs() and tie.functions.get(driver[1]) in BIT:
                return BIT[tie.functions[driver[1]]]
        return None

    for kind in ("clear", "preset"):
        if kind in attributes:
            function = Function(attributes[kind])
            if function([held(pin) for pin in function.pins]) != 0:
                raise CheckError(f"spare {name}: its {kind} is not held off by a tie cell")
    function = Function(attributes["next_state"])
    value = function([held(pin) for pin in function.pins])
    if value is None:
        raise CheckError(f"spare {name}: its captured value is not held by a tie cell")
    return value


# simulation of the netlist under test
def simulate(args, netlist_path, work, vectors, width, inputs):
    (work / "vectors.txt").write_text("".join(f"{enable}{word:0{width}b}\n" for enable, word in vectors))
    result = work / "unloaded.txt"
    outputs = work / "outputs.txt"
    for path in (result, outputs):
        path.unlink(missing_ok=True)
    command = shlex.split(args.simulator) + [str(netlist_path), BENCH]
    command += [word for model in args.models for word in ("-v", model)] + ["--top", "capture_tb"]
    command += [f"+vectors={work / 'vectors.txt'}", f"+result={result}", f"+outputs={outputs}", f"+cycles={len(vectors)}",
                f"+inputs={len(inputs)}"]
    command += [f"+{port}={value}" for port, value in inputs.items()]
    if args.stuck_scan_en:
        command.append("+stuck_scan_en")
    log = work / "simulation.log"
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(" ".join(command) + "\n" + run.stdout)
    done = [line for line in run.stdout.splitlines() if line.startswith("CAPTURE ")]
    if run.returncode != 0 or done != [f"CAPTURE CYCLES {len(vectors)}"]:
        tail = "\n".join(run.stdout.splitlines()[-10:])
        raise CheckError(f"simulation ended with {run.returncode} and {done or 'no cycle count'} ({log})\n{tail}")
    for path in (result, outputs):
        if not path.exists():
            raise CheckError(f"simulation wrote no {path}")
    lines = result.read_text().split()
    if len(lines) != len(vectors) or any(len(line) != width for line in lines):
        raise CheckError(f"{result}: {len(lines)} cycles of {len(vectors)}")
    # bit c of a word is chain c, written most significant first
    unloaded = [[BIT.get(line[width - 1 - chain]) for line in lines] for chain in range(width)]
    observed = defaultdict(dict)
    for line in outputs.read_text().splitlines():
        words = line.split()
        if len(words) != 3 or not words[0].isdigit():
            raise CheckError(f"{outputs}: cannot read {line!r}")
        observed[int(words[0])][words[1]] = words[2]
    return unloaded, observed


def port_bits(netlist, port):
    """the bits of a port, most significant first"""
    if port not in netlist.buses:
        return [port]
    high, low = netlist.buses[port]
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def bus_values(netlist, rng):
    """a fixed pseudo-random value on every data input, as plusargs by port"""
    ports = {}
    for bit, kind in netlist.ports.items():
        if kind == "input":
            ports.setdefault(bit.split("[")[0], []).append(bit)
    values = {}
    plusargs = {}
    for port, bits in ports.items():
        if port in HELD_INPUTS:
            for bit in bits:
                values[bit] = HELD_INPUTS[port]
            continue
        if port == SCAN_INPUTS:
            continue
        text = ""
        for bit in port_bits(netlist, port):
            values[bit] = rng.getrandbits(1)
            text += str(values[bit])
        plusargs[port] = text
    return values, plusargs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist of the stage under check")
    parser.add_argument("--definition", required=True, help="chain definition written at stitching")
    parser.add_argument("--reference", required=True, help="synthesis netlist, without scan")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM libraries")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files it is given")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--min-compared", type=float, default=0.95, help="share of the chain flops to compare at least")
    parser.add_argument("--stuck-scan-en", action="store_true", help="hold scan_en high through the capture cycle")
    parser.add_argument("--unscanned", nargs="*", default=[],
                        help="synthesis flops outside the chains, by name with * as a wildcard; their state is unknown")
    parser.add_argument("--spares", default="spare_*_flop",
                        help="chain flops added in layout, by name with * as a wildcard, which capture their tied data input")
    parser.add_argument("--work", default="build/checks/capture")
    args = parser.parse_args()
    if args.patterns < 1:
        parser.error("at least one pattern")

    start = time.time()
    try:
        netlist_path = Path(args.netlist)
        if not netlist_path.exists():
            raise CheckError(f"no stitched netlist {netlist_path}")
        missing = [name for name in [args.definition, args.reference] + args.liberty + args.models if not Path(name).exists()]
        if missing:
            raise CheckError(f"missing {' '.join(missing)}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        cells = read_liberty(args.liberty)
        behaviours = read_behaviour(args.liberty, cells)
        chains, lockups = read_definition(args.definition)
        design = Netlist(netlist_path, cells)
        synthesis = Netlist(args.reference, cells)
        if "buffer" in cells:
            behaviours.setdefault("buffer", Behaviour()).outputs = {"X": "A"}
        print(f"{netlist_path}: {len(design.instances)} instances, {args.definition}: {len(chains)} chains")

        # every chain flop a scan flop under test and a flop of the reference, by the same name
        scan_width = sum(1 for bit in design.ports if bit.startswith(SCAN_INPUTS + "["))
        if scan_width != len(chains):
            raise CheckError(f"{len(chains)} chains defined, {scan_width} scan inputs on the netlist")
        defined = [name for chain in chains for name in chain]
        if len(set(defined)) != len(defined):
            raise CheckError(f"{len(defined) - len(set(defined))} flops on two chains or twice on one")
        scan_flops = {name for name, (cell, pins) in design.instances.items() if "SCD" in cells[cell].pins}
        reference = Reference(synthesis, behaviours)
        unscanned = set()
        for pattern in args.unscanned:
            expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
            matched = {name for name in reference.flops if expression.fullmatch(name)}
            if not matched:
                raise CheckError(f"the unscanned flops {pattern} match no flop of the synthesis netlist")
            unscanned |= matched
        if unscanned & set(defined):
            raise CheckError(f"unscanned flops on a chain, such as {sorted(unscanned & set(defined))[0]}")
        spare_expression = re.compile(re.escape(args.spares).replace(r"\*", ".*"))
        spares = {name: tied_capture(design, behaviours, name) for name in set(defined) - reference.flops
                  if spare_expression.fullmatch(name) and name in scan_flops}
        for problem, names in (("not a scan flop of the netlist under test", set(defined) - scan_flops),
                               ("scan flops of the netlist under test on no chain", scan_flops - set(defined)),
                               ("not a flop of the synthesis netlist", set(defined) - reference.flops - set(spares)),
                               ("synthesis flops on no chain", reference.flops - set(defined) - unscanned)):
            if names:
                raise CheckError(f"{len(names)} {problem}, such as {' '.join(sorted(names)[:3])}")
        for chain, name in lockups:
            if name not in design.instances or not behaviours[design.instances[name][0]].latch:
                raise CheckError(f"lockup latch {name} of chain {chain} is not a latch of the netlist under test")
        print(f"{len(defined)} chain flops, each a scan flop under test and a synthesis flop of the same name"
              + (f" or one of {len(spares)} spare flops that capture their tied data input" if spares else "")
              + (f"; {len(unscanned)} unscanned flops of unknown state" if unscanned else ""))

        # patterns: each unload shifts the next load in, and the last is followed by a tail
        # of shifts that shows each chain's length
        rng = random.Random(args.seed)
        width = len(chains)
        longest = max(len(chain) for chain in chains)
        inputs, plusargs = bus_values(synthesis, rng)
        vectors = []
        captures = []
        for _ in range(args.patterns):
            vectors += [(1, rng.getrandbits(width)) for _ in range(longest)]
            captures.append(len(vectors))
            vectors.append((0, rng.getrandbits(width)))
        vectors += [(1, rng.getrandbits(width)) for _ in range(longest + TAIL)]

        output_ports = sorted({bit.split("[")[0] for bit, kind in synthesis.ports.items() if kind == "output"} - {"scan_out"})
        expected = []
        expected_outputs = []
        masked = Counter()
        changed = 0
        for capture in captures:
            state = dict.fromkeys(unscanned)
            for number, chain in enumerate(chains):
                for position, name in enumerate(chain):
                    state[name] = vectors[capture - 1 - position][1] >> number & 1
            values, reasons = reference.capture(state, inputs)
            values.update(spares)
            expected.append(values)
            expected_outputs.append({port: [reference.values.get(bit) for bit in port_bits(synthesis, port)]
                                     for port in output_ports})
            masked += reasons
            changed += sum(1 for name, value in values.items() if value is not None and value != state[name])
        gates = reference.gate_enables
        print(f"reference: {len(reference.flops)} flops from {args.reference}, {len(gates)} clock gates "
              f"({sum(value == 1 for value in gates.values())} open in the last pattern), "
              f"{len(reference.undriven)} undriven nets; {args.patterns} patterns, {changed} flop values changed "
              f"by the captures, masked: {', '.join(f'{count} {reason}' for reason, count in sorted(masked.items())) or 'none'}")

        unloaded, observed_outputs = simulate(args, netlist_path, work, vectors, width, plusargs)
    except (CheckError, ValueError, OSError) as error:
        print(f"FAIL capture: {error}")
        sys.exit(1)

    failed = False
    total_compared = total_masked = 0
    for number, chain in enumerate(chains):
        observed = unloaded[number]
        shifted = [word >> number & 1 for _, word in vectors]
        window = range(len(vectors) - WINDOW, len(vectors))
        measured = [delay for delay in range(1, len(vectors) - WINDOW - captures[-1])
                    if all(observed[cycle] == shifted[cycle - delay] for cycle in window)]
        compared = masked_bits = wrong = 0
        for capture, values in zip(captures, expected):
            for offset in range(len(chain)):
                name = chain[len(chain) - 1 - offset]
                if values[name] is None:
                    masked_bits += 1
                    continue
                compared += 1
                bit = observed[capture + 1 + offset]
                if bit != values[name]:
                    wrong += 1
                    if wrong <= 3:
                        print(f"chain {number} cycle {capture + 1 + offset}: {name} unloaded "
                              f"{'x' if bit is None else bit}, expected {values[name]}")
        length_text = ", ".join(map(str, measured)) or "none"
        print(f"chain {number}: {len(chain)} flops defined, measured {length_text}, {compared} bits compared, "
              f"{masked_bits} masked, {wrong} wrong")
        if measured != [len(chain)]:
            print(f"FAIL chain {number}: measured length {length_text}, {len(chain)} in {args.definition}")
            failed = True
        failed |= wrong > 0
        total_compared += compared
        total_masked += masked_bits

    # the other outputs, read before each capture edge
    compared = masked_bits = wrong = 0
    for capture, ports in zip(captures, expected_outputs):
        for port, bits in ports.items():
            text = observed_outputs.get(capture, {}).get(port)
            if text is None or len(text) != len(bits):
                print(f"FAIL output {port} not read in cycle {capture}")
                failed = True
                continue
            for bit, value, character in zip(port_bits(synthesis, port), bits, text):
                if value is None:
                    masked_bits += 1
                    continue
                compared += 1
                seen = BIT.get(character)
                if seen != value:
                    wrong += 1
                    if wrong <= 3:
                        print(f"output {bit} cycle {capture}: {'x' if seen is None else seen}, expected {value}")
    print(f"outputs: {len(output_ports)} ports, {compared} bits compared, {masked_bits} masked, {wrong} wrong")
    failed |= wrong > 0

    total = args.patterns * sum(len(chain) for chain in chains)
    if total_compared < args.min_compared * total:
        print(f"FAIL {total_compared} of {total} bits compared, fewer than {args.min_compared:.0%}")
        failed = True
    print(f"{'FAIL' if failed else 'PASS'} capture on {netlist_path}: {total_compared} of {total} bits compared, "
          f"{total_masked} masked, {args.patterns} patterns of seed {args.seed}, in {time.time() - start:.0f} s ({work})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
