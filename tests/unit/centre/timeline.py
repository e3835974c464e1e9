"""Issue timeline of the centre benches: turns, swap gaps, holds and a restart, cycle by cycle."""

import random

SWAP_CYCLES = 44
XCHG_CENTRE = 13
RESET_CYCLES = 3


class Symbol:
    def __init__(self, chan, index, issue_cycle):
        self.chan = chan
        self.index = index
        self.I = issue_cycle
        self.killed_after = None


class Exchange:
    def __init__(self, cycle, outgoing, incoming):
        self.cycle = cycle
        self.outgoing = outgoing
        self.incoming = incoming


class Plan:
    """Timeline in cycles in which advance is high (the contract's cycle numbers)."""

    def __init__(self, rng, channels, make_config, turns=40, max_turn=10, restart=True, hold_rate=0.08):
        self.rng = rng
        self.channels = channels
        self.symbols = []
        self.exchanges = []
        self.restart_after = None
        self.gap_cycles = set()
        count = {chan: 0 for chan in channels}
        configs = {chan: make_config(rng, chan) for chan in channels}
        turn_config = configs[channels[0]]
        # (first cycle in which the centre sees it, channel, configuration)
        self.switches = []
        restart_turn = rng.randrange(turns // 3, 2 * turns // 3) if restart else None
        current = None
        last_issue = None
        cycle = 2
        for turn in range(turns):
            chan = rng.choice(channels)
            if chan != current:
                gap = cycle if last_issue is None else last_issue + 4
                gap = max(gap, cycle)
                self.gap_cycles.update(range(gap, gap + SWAP_CYCLES))
                if rng.random() < 0.3:
                    configs[chan] = make_config(rng, chan)
                turn_config = configs[chan]
                exchange = Exchange(gap + XCHG_CENTRE, current, chan)
                exchange.config = turn_config
                self.exchanges.append(exchange)
                self.switches.append((exchange.cycle + 1, chan, turn_config))
                first = gap + SWAP_CYCLES
                current = chan
            else:
                # a turn boundary without a swap takes a new configuration from the first symbol's I on
                first = last_issue + 4
                if rng.random() < 0.4:
                    configs[chan] = make_config(rng, chan)
                    turn_config = configs[chan]
                    self.switches.append((first, chan, turn_config))
                first += self.bubble(rng)
            length = rng.randint(1, max_turn)
            issued = []
            issue = first
            for k in range(length):
                if k > 0:
                    issue += 4 + self.bubble(rng)
                symbol = Symbol(chan, count[chan], issue)
                symbol.config = turn_config
                count[chan] += 1
                issued.append(symbol)
            self.symbols.extend(issued)
            last_issue = issued[-1].I
            cycle = last_issue + 4
            if turn == restart_turn:
                pick = rng.randrange(len(issued))
                after = issued[pick].I + rng.randint(0, 3)
                self.restart_after = after
                self.symbols = [s for s in self.symbols if s.I - 1 <= after]
                for symbol in self.symbols:
                    if symbol.I + 16 > after:
                        symbol.killed_after = after
                for chan in channels:
                    count[chan] = 0
                current = None
                last_issue = None
                cycle = after + 3
        self.length = (self.symbols[-1].I if self.symbols else cycle) + 24
        # holds only inside turns, never in a swap gap
        self.holds = []
        for a in range(self.length):
            if a in self.gap_cycles or rng.random() >= hold_rate:
                self.holds.append(0)
            else:
                self.holds.append(rng.randint(1, 4))
        # configuration and channel seen by the centre, switched after each exchange
        self.cfg_owner = []
        self.cfg = []
        owner = self.exchanges[0].incoming
        config = self.exchanges[0].config
        switches = {cycle: (chan, cfg) for cycle, chan, cfg in self.switches}
        for a in range(self.length):
            if a in switches:
                owner, config = switches[a]
            self.cfg_owner.append(owner)
            self.cfg.append(config)

    @staticmethod
    def bubble(rng):
        """Cycles without an issue after a slot, as when the channel's buffer runs empty."""
        return rng.choice([1, 2, 3, 4, 7, 13]) if rng.random() < 0.1 else 0

    def alive(self, symbol, cycle):
        """An event of the symbol at this cycle happens (it was not cancelled by the restart)."""
        return symbol.killed_after is None or cycle <= symbol.killed_after

    def resets_before(self, symbol):
        """The symbol is the first of its channel after the restart."""
        return self.restart_after is not None and symbol.I - 1 > self.restart_after

    def real_cycles(self):
        """(contract cycle, advance, restart, reset) for every clock cycle."""
        cycles = [(0, 0, 0, 1)] * RESET_CYCLES
        for a in range(self.length):
            if self.restart_after is not None and a == self.restart_after + 1:
                cycles.append((a, 0, 1, 0))
            for _ in range(self.holds[a]):
                cycles.append((a, 0, 0, 0))
            cycles.append((a, 1, 0, 0))
        return cycles


def random_signed(rng, bits):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def extreme_signed(rng, bits):
    high = (1 << (bits - 1)) - 1
    return rng.choice([high, high - 1, -high - 1, -high, 0, 1, -1])


class Bench:
    """Per-cycle stimulus and expectation of one unit bench."""

    def __init__(self, plan, inputs, outputs, seed, controls=()):
        self.plan = plan
        self.controls = set(controls) | {"rst_n", "advance", "restart", "xchg"}
        self.inputs = inputs
        self.outputs = outputs
        self.rng = random.Random(seed)
        self.drive = [dict() for _ in range(plan.length)]
        self.expect = [dict() for _ in range(plan.length)]
        self.expect_first = [dict() for _ in range(plan.length)]
        self.every_cycle = {}
        # expectations of single clock cycles, by position in real_cycles(), over those of their contract cycle
        self.expect_real = {}

    def set_input(self, cycle, name, value):
        if 0 <= cycle < self.plan.length:
            self.drive[cycle][name] = value

    def set_expect(self, cycle, name, value):
        if 0 <= cycle < self.plan.length:
            self.expect[cycle][name] = value

    def set_expect_real(self, position, name, value):
        self.expect_real.setdefault(position, {})[name] = value

    def symbol_input(self, symbol, offsets, name, value):
        for offset in offsets:
            cycle = symbol.I + offset
            if self.plan.alive(symbol, cycle):
                self.set_input(cycle, name, value)

    def symbol_expect(self, symbol, offsets, name, value):
        for offset in offsets:
            cycle = symbol.I + offset
            if self.plan.alive(symbol, cycle):
                self.set_expect(cycle, name, value)

    def pack(self, fields, values):
        word = 0
        for name, width in fields:
            word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
        return word

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        stim_bits = sum(width for _, width in self.inputs)
        out_bits = sum(width for _, width in self.outputs)
        stim_lines, expect_lines, mask_lines = [], [], []
        cycles = self.plan.real_cycles()
        shared = {}
        for position, (contract, advance, restart, reset) in enumerate(cycles):
            first = position == 0 or cycles[position - 1][0] != contract
            if first:
                # inputs of held cycles repeat those of the cycle they belong to
                shared = {}
                for name, width in self.inputs:
                    if name in self.drive[contract]:
                        shared[name] = self.drive[contract][name]
                    elif name in self.controls:
                        shared[name] = 0
                    else:
                        shared[name] = self.rng.getrandbits(width)
            values = dict(shared)
            values["rst_n"] = 0 if reset else 1
            values["advance"] = advance
            values["restart"] = restart
            values["xchg"] = shared.get("xchg", 0) if advance else 0
            stim_lines.append(format(self.pack(self.inputs, values), "x"))
            checks = {}
            if not reset and not restart:
                checks.update(self.every_cycle)
                checks.update(self.expect[contract])
                if first:
                    checks.update(self.expect_first[contract])
                checks.update(self.expect_real.get(position, {}))
            mask = {name: (1 << width) - 1 for name, width in self.outputs if name in checks}
            expect_lines.append(format(self.pack(self.outputs, checks), "x"))
            mask_lines.append(format(self.pack(self.outputs, mask), "x"))
        (folder / "stim.hex").write_text("\n".join(stim_lines) + "\n")
        (folder / "expect.hex").write_text("\n".join(expect_lines) + "\n")
        (folder / "mask.hex").write_text("\n".join(mask_lines) + "\n")
        (folder / "count.hex").write_text(f"{len(stim_lines):08x}\n{stim_bits:08x}\n{out_bits:08x}\n")
        (folder / "fields.txt").write_text(
            "inputs " + " ".join(f"{n}:{w}" for n, w in self.inputs) + "\n"
            + "outputs " + " ".join(f"{n}:{w}" for n, w in self.outputs) + "\n")
        return len(stim_lines)
