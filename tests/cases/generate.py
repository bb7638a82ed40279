#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import gridasm_model as model
from gridasm_model import BEATS, FRAME, Block, Context, Symbol

SCRIPT = "tests/cases/generate.py"

# PLAN WORDS READ BY THE TESTBENCH
PLAN_GAP_PERCENT = 8
PLAN_READY_LOW_PERCENT = 9
PLAN_WATCHDOG = 10
PLAN_LONG_STALLS = 11
PLAN_CONTROL = 12
PLAN_PARAM = 16

GATE_NONE = 0
GATE_FED = 1
GATE_PHASE = 2
GATE_TIME = 3

FLAG_WINDOW = 1
FLAG_LATENCY = 2

CHECK_SKIP = 0
CHECK_EQUAL = 1
CHECK_AT_LEAST = 2

# Releases of past symbols are kept inside this many rf cycles after the frame start.
TIME_SPAN = 8000
WINDOW_EARLY = 2
WINDOW_LATE = 15

# Runs named here start with COUNT_HOLD set: the bench writes PLAN_CONTROL before the traffic.
HELD_RUNS = set()

# The runs of release 1.0 drew 15 reserved bits from bit 49 up. They still draw them, so that every
# later draw is unchanged, and then clear nr_priority (bit 49): those runs keep LTE's priority.


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.contexts = {}
        self.streams = {"lte": [], "nr": []}
        self.accepted = {"lte": 0, "nr": 0}
        self.feed = []
        self.checkpoints = []
        self.plan = {PLAN_WATCHDOG: 60000}
        self.block = Block()
        self.past_entries = []
        if name in HELD_RUNS:
            self.plan[PLAN_CONTROL] = model.CONTROL_COUNT_HOLD
            self.block.write_register(model.ADDRESS_CONTROL, model.CONTROL_COUNT_HOLD)

    # CONTEXTS

    def context(self, number, **fields):
        context = Context(**fields)
        self.contexts[number] = context
        self.block.write_context(number, context)
        return context

    # STIMULUS

    def make_symbol(self, context, symbol, subframe, owners="random", level="mixed"):
        pair = []
        lte_first, nr_first = self.owners(owners)
        for first in (lte_first, nr_first):
            data = [self.random_beat(level) for _ in range(BEATS)]
            owned = [self.random.getrandbits(1) for _ in range(BEATS)]
            for prb in range(100):
                owned[6 * prb] = first[prb]
            pair.append(Symbol(context, symbol, subframe, data, owned))
        return pair

    def owners(self, kind):
        bits = {
            "random": lambda p: (self.random.getrandbits(1), self.random.getrandbits(1)),
            "lte": lambda p: (1, 0),
            "nr": lambda p: (0, 1),
            "split": lambda p: (1 - p % 2, p % 2),
            "none": lambda p: (0, 0),
            "both": lambda p: (1, 1),
            "edges": lambda p: (1, 1) if p in (0, 99) else (self.random.getrandbits(1), self.random.getrandbits(1)),
        }[kind]
        pairs = [bits(p) for p in range(100)]
        return [a for a, _ in pairs], [b for _, b in pairs]

    def random_beat(self, level):
        values = []
        for _ in range(4):
            if level == "full":
                value = self.random.choice([-32768, 32767, -32767, self.random.randint(-32768, 32767)])
            elif level == "small":
                value = self.random.randint(-2048, 2047)
            else:
                value = self.random.randint(-32768, 32767)
            values.append(value)
        return model.pack_beat((values[0], values[1]), (values[2], values[3]))

    def send(self, stream, symbol, gate=(GATE_NONE, 0), pregap=0, tailgap=0):
        """Queue one whole symbol on a stream; returns its entry index."""
        entries = self.streams[stream]
        entries.append({"beats": symbol.beats(), "gate": gate, "pregap": pregap, "tailgap": tailgap})
        self.accepted[stream] += BEATS
        return len(entries) - 1

    def send_junk(self, stream, count, gate=(GATE_NONE, 0)):
        beats = []
        for _ in range(count):
            tag = self.random.getrandbits(15) & ~(1 << 15)
            beats.append((tag, self.random.getrandbits(64)))
        self.streams[stream].append({"beats": beats, "gate": gate, "pregap": 0, "tailgap": 0})
        self.accepted[stream] += count
        return len(self.streams[stream]) - 1

    def send_pair(self, pair, gate=(GATE_NONE, 0), lte_pregap=0, nr_pregap=0, lte_tailgap=0, nr_tailgap=0):
        lte_index = self.send("lte", pair[0], gate, lte_pregap, lte_tailgap)
        nr_index = self.send("nr", pair[1], gate, nr_pregap, nr_tailgap)
        return lte_index, nr_index

    # EXPECTED FEED

    def expect(self, entry, indices, flags=0, frame=0, window=None):
        low, high = window if window else (0, 0)
        self.feed.append({"beats": entry["beats"], "indices": indices, "flags": flags,
                          "frame": frame, "low": low, "high": high})

    def merge(self, pair):
        return self.block.merge(pair[0], pair[1])

    def past_in_order(self, pairs, indices, time, flags=0):
        """Symbols whose releases are past and rise in arrival order, so the feed keeps that order."""
        entries = []
        for pair, index in zip(pairs, indices):
            entry = self.merge(pair)
            if entry is None:
                continue
            self.block.make_waiting(entry, time)
            picked = self.block.pick(time)
            assert picked is entry, f"{self.name}: release order of {pair[0].key()} is not arrival order"
            self.expect(entry, index, flags)
            entries.append(entry)
        self.past_entries.extend(entries)
        return entries

    def check_past(self, entries):
        distances = [model.due_distance(0, entry["release"]) for entry in entries]
        for entry, distance in zip(entries, distances):
            assert distance >= TIME_SPAN, f"{self.name}: {entry['key']} is not past at T=0"
            assert distance + TIME_SPAN < model.HALF_FRAME, f"{self.name}: {entry['key']} leaves the due range"
        # Equal releases are fed in the order in which they became waiting, which is arrival order.
        assert all(a >= b for a, b in zip(distances, distances[1:])), \
            f"{self.name}: releases do not rise in arrival order"

    def checkpoint(self, modes=None):
        modes = modes or {}
        row = []
        for name in model.COUNTER_NAMES:
            # Bank collisions depend on the cycle timing of writer and reader, which the model does not follow.
            mode = modes.get(name, CHECK_SKIP if name == "BANK_COLLISION_COUNT" else CHECK_EQUAL)
            value = self.block.counters.values[name]
            if mode == CHECK_AT_LEAST:
                value = 1
            row.append((mode, value))
        self.checkpoints.append(row)

    # LEADS

    def order_leads(self, plan):
        """Per-context leads that make releases rise strictly in the given arrival order.

        plan: list of (context, subframe, symbol) in arrival order. Difference constraints
        lead[next] <= lead[previous] + (start[next] - start[previous] - 1), solved by
        relaxation, then shifted so that every release is at least TIME_SPAN rf cycles past.
        """
        starts = []
        for context, subframe, symbol in plan:
            offset = model.start_offset(self.contexts[context], subframe, symbol)
            starts.append((context, subframe * model.SUBFRAME + offset))
        lead = {context: 0 for context, _ in starts}
        for _ in range(len(lead) + 2):
            changed = False
            for (a, sa), (b, sb) in zip(starts, starts[1:]):
                limit = lead[a] + sb - sa - 1
                if lead[b] > limit:
                    lead[b] = limit
                    changed = True
            if not changed:
                break
        else:
            raise AssertionError(f"{self.name}: no leads give rising releases")
        latest = max(start - lead[context] for context, start in starts)
        shift = latest + TIME_SPAN
        for context in lead:
            value = lead[context] + shift
            assert 0 <= value < (1 << 20), f"{self.name}: lead {value} out of range"
            self.contexts[context].lead = value
        return lead

    # FILES

    def write(self, root):
        self.check_past(self.past_entries)
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by {SCRIPT} from model/gridasm_model.py, run {self.name}\n"

        def emit(name, width, words):
            digits = (width + 3) // 4
            lines = [header] + [f"{word:0{digits}x}\n" for word in words]
            lines.append("f" * digits + "\n")
            (folder / name).write_text("".join(lines))

        for stream in ("lte", "nr"):
            entries = self.streams[stream]
            symbol_words = []
            beat_words = []
            for entry in entries:
                kind, value = entry["gate"]
                word = kind << 88 | value << 64 | len(entry["beats"]) << 48
                word |= entry["pregap"] << 32 | entry["tailgap"] << 16
                symbol_words.append(word)
                beat_words.extend(tag << 64 | data for tag, data in entry["beats"])
            emit(f"{stream}_symbols.hex", 96, symbol_words)
            emit(f"{stream}_beats.hex", 80, beat_words)
        feed_words = []
        feed_symbols = []
        for item in self.feed:
            feed_words.extend(tag << 64 | data for tag, data in item["beats"])
            lte_index, nr_index = item["indices"]
            word = item["flags"] << 88 | item["frame"] << 80 | item["low"] << 56 | item["high"] << 32
            word |= lte_index << 16 | nr_index
            feed_symbols.append(word)
        emit("feed_beats.hex", 80, feed_words)
        emit("feed_symbols.hex", 96, feed_symbols)
        emit("contexts.hex", 136, [number << 128 | context.config_word() << 64 | context.timing_word()
                                   for number, context in sorted(self.contexts.items())])
        emit("counters.hex", 36, [mode << 32 | value for row in self.checkpoints for mode, value in row])
        plan = dict(self.plan)
        plan[0] = len(self.streams["lte"])
        plan[1] = len(self.streams["nr"])
        plan[2] = sum(len(entry["beats"]) for entry in self.streams["lte"])
        plan[3] = sum(len(entry["beats"]) for entry in self.streams["nr"])
        plan[4] = len(feed_words)
        plan[5] = len(self.feed)
        plan[6] = len(self.contexts)
        plan[7] = len(self.checkpoints)
        emit("plan.hex", 32, [plan.get(index, 0) for index in range(64)])


def varied_context(run, number, **fields):
    settings = dict(
        lte_gain=run.random.choice([0x2000, 0x1800, 0x3FFF, -0x2000, 0x0A00]),
        nr_gain=run.random.choice([0x2000, 0x2800, 0x1000, -0x1555, 0x7FFF]),
        cell_id=run.random.randint(0, 503),
        crs_shift=run.random.randint(0, 7),
        crs_ports=run.random.randint(0, 3),
        crs_port=run.random.randint(0, 3),
        crs_amp=run.random.choice([0x16A1, -0x16A1, 0x2D41, 0x7FFF, -0x7FFF]),
        config_reserved=run.random.getrandbits(15),
        timing_reserved=run.random.getrandbits(6),
        control_symbols=run.random.randint(0, 3),
    )
    drawn = settings["config_reserved"]
    settings["config_reserved"] = drawn >> 1
    settings["nr_priority"] = 0
    settings.update(fields)
    return run.context(number, **settings)


def past_sequence(run, plan, owners="random", level="mixed"):
    pairs = [run.make_symbol(c, l, sf, owners, level) for c, sf, l in plan]
    return pairs


# RUNS

def workload():
    run = Run("workload", 101)
    for number in range(6):
        varied_context(run, number)
    plan = [(c, c % 3, l) for l in (0, 1, 4, 7) for c in range(6)]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = []
    for position, pair in enumerate(pairs):
        gate = (GATE_PHASE, 1) if position == 0 else (GATE_NONE, 0)
        indices.append(run.send_pair(pair, gate, nr_pregap=2 if position == 0 else 0))
    run.block.time_base_valid = True
    run.past_in_order(pairs, indices, 100)
    run.checkpoint()
    run.plan[PLAN_PARAM] = 4
    run.plan[PLAN_PARAM + 1] = 20
    return run


def latency():
    run = Run("latency", 102)
    for number in range(3):
        varied_context(run, number)
    plan = [(i % 3, 1, l) for i, l in enumerate((0, 1, 2, 4, 7, 8, 11, 12))]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    shapes = [dict(), dict(nr_pregap=5), dict(lte_pregap=7), dict(lte_tailgap=40),
              dict(nr_tailgap=40), dict(lte_tailgap=25, nr_tailgap=25), dict(nr_pregap=20),
              dict(lte_pregap=3, lte_tailgap=60)]
    indices = []
    for position, (pair, shape) in enumerate(zip(pairs, shapes)):
        gate = (GATE_PHASE, 1) if position == 0 else (GATE_FED, position)
        indices.append(run.send_pair(pair, gate, **shape))
    run.block.time_base_valid = True
    run.past_in_order(pairs, indices, 100, FLAG_LATENCY)
    run.checkpoint()
    return run


def mode_switch():
    run = Run("mode_switch", 103)
    for number in range(4):
        varied_context(run, number)
    plan = [(i % 4, i // 7, (2 * i) % 14) for i in range(20)]
    plan = sorted(plan, key=lambda item: (item[1], item[2], item[0]))
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = []
    for position, pair in enumerate(pairs):
        gate = (GATE_PHASE, 1) if position == 0 else (GATE_NONE, 0)
        shape = {}
        if position == 0:
            shape = dict(nr_pregap=9)
        if position == 8:
            shape = dict(lte_pregap=16)
        indices.append(run.send_pair(pair, gate, **shape))
    run.block.time_base_valid = True
    run.past_in_order(pairs, indices, 100)
    run.checkpoint()
    run.plan[PLAN_PARAM] = 3 * BEATS + 300
    run.plan[PLAN_PARAM + 1] = 11 * BEATS + 200
    run.plan[PLAN_PARAM + 2] = 16 * BEATS + 100
    return run


def reset_core():
    run = Run("reset_core", 104)
    for number in range(4):
        varied_context(run, number)
    run.send_junk("lte", 5, (GATE_PHASE, 1))
    run.send_junk("nr", 3, (GATE_PHASE, 1))
    plan = [(i % 4, 0, l) for i, l in enumerate((0, 1, 2, 3, 4, 5, 6))]
    plan += [(i % 4, 1, l) for i, l in enumerate((0, 1))]
    plan += [(i % 4, 2, l) for i, l in enumerate((0, 1, 4, 7))]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    before, cut, stale, after = pairs[:6], pairs[6], pairs[7:9], pairs[9:]
    indices = []
    for position, pair in enumerate(before):
        gate = (GATE_PHASE, 1) if position == 0 else (GATE_NONE, 0)
        if position == 4:
            gate = (GATE_PHASE, 2)
        indices.append(run.send_pair(pair, gate))
    run.block.time_base_valid = True
    run.past_in_order(before, indices, 100)
    trigger = run.accepted["lte"] + 250
    run.send_pair(cut, (GATE_FED, 6))
    run.block.core_reset()

    # Before the next frame start the core time base is invalid, although the capture from before the
    # reset would have made these symbols due.
    for position, pair in enumerate(stale):
        context = run.contexts[pair[0].context]
        distance = model.due_distance(0, model.release_time(context, pair[0].subframe, pair[0].symbol))
        assert TIME_SPAN <= distance < model.HALF_FRAME - TIME_SPAN, "reset_core: stale symbol not due"
        run.send_pair(pair, (GATE_PHASE, 3) if position == 0 else (GATE_NONE, 0))
        assert run.merge(pair) is None
    end_of_stale = (run.accepted["lte"], run.accepted["nr"])
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_EQUAL})

    run.block.time_base_valid = True
    indices = []
    for position, pair in enumerate(after):
        gate = (GATE_PHASE, 4) if position == 0 else (GATE_NONE, 0)
        indices.append(run.send_pair(pair, gate))
    run.past_in_order(after, indices, 100)

    # releases in the frame after the reset, sent once T has passed 1500
    timed = []
    for number, symbol, release in ((4, 1, 1900), (5, 2, 2100)):
        context = varied_context(run, number)
        context.lead = (model.start_offset(context, 0, symbol) - release) % FRAME
        assert model.release_time(context, 0, symbol) == release
        pair = run.make_symbol(number, symbol, 0)
        gate = (GATE_TIME, 1500) if not timed else (GATE_NONE, 0)
        indices = run.send_pair(pair, gate)
        entry = run.merge(pair)
        run.block.make_waiting(entry, 1580 + 80 * len(timed))
        timed.append((entry, indices))
    for entry, indices in timed:
        assert run.block.pick(entry["release"] - 1) is None
        assert run.block.pick(entry["release"]) is entry
        run.expect(entry, indices, FLAG_WINDOW, 2,
                   (entry["release"] - WINDOW_EARLY, entry["release"] + WINDOW_LATE))
    run.checkpoint()
    run.plan[PLAN_PARAM] = trigger
    run.plan[PLAN_PARAM + 1] = 2 * BEATS + 100
    run.plan[PLAN_PARAM + 2] = end_of_stale[0]
    run.plan[PLAN_PARAM + 3] = end_of_stale[1]
    return run


def reset_rf():
    run = Run("reset_rf", 105)
    varied_context(run, 0)
    # b and c are released 1500 and 2100 rf cycles after a frame start, later than the rf reset. The run
    # lasts past both times in the frame after the reset, where a kept copy would go out a frame late.
    late_releases = (1500, 2100)
    varied_context(run, 1, lead=model.normal_offset(1) - late_releases[0])
    varied_context(run, 2, lead=model.normal_offset(2) - late_releases[1])
    plan = [(0, 0, l) for l in (0, 3, 4, 5, 6, 7, 8)]
    run.order_leads(plan)
    a = run.make_symbol(0, 0, 0)
    b = run.make_symbol(1, 1, 0, "split")
    c = run.make_symbol(2, 2, 0, "split")
    d, e, f, g = [run.make_symbol(0, l, 0, "split") for l in (3, 4, 5, 6)]
    h = run.make_symbol(0, 7, 0)
    i = run.make_symbol(0, 8, 0)
    block = run.block
    block.time_base_valid = True

    # a is read but held by ifft_ready low; b and c wait early; d waits due behind a
    index_a = run.send_pair(a, (GATE_PHASE, 1))
    entry_a = run.merge(a)
    block.make_waiting(entry_a, 50)
    assert block.pick(50) is entry_a
    run.expect(entry_a, index_a)
    for pair in (b, c, d):
        run.send_pair(pair)
        block.make_waiting(run.merge(pair), 100)

    # rf reset while e is in the merge; f and g meet the merge with no time base
    trigger = run.accepted["lte"] + 300
    run.send_pair(e)
    entry_e = run.merge(e)
    block.time_base_lost()
    block.make_waiting(entry_e, 200)
    for pair in (f, g):
        run.send_pair(pair)
        assert run.merge(pair) is None
    end_of_g = run.accepted["lte"]

    block.time_base_valid = True
    index_h = run.send_pair(h, (GATE_PHASE, 4))
    index_i = run.send_pair(i)
    run.past_in_order([h, i], [index_h, index_i], 100)
    run.past_entries.insert(0, entry_a)
    run.checkpoint()
    run.plan[PLAN_PARAM] = trigger
    run.plan[PLAN_PARAM + 1] = end_of_g
    run.plan[PLAN_PARAM + 2] = max(late_releases) + 50
    return run


def reset_ring():
    run = Run("reset_ring", 106)
    varied_context(run, 0)
    varied_context(run, 1)
    varied_context(run, 5)
    plan = [(i % 2, i // 7, (3 * i) % 14) for i in range(12)]
    plan = sorted(plan, key=lambda item: (item[1], item[2], item[0]))
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = [run.send_pair(pair, (GATE_PHASE, 1) if n == 0 else (GATE_NONE, 0)) for n, pair in enumerate(pairs)]
    run.block.time_base_valid = True
    run.past_in_order(pairs, indices, 100)
    run.checkpoint()
    run.plan[PLAN_PARAM] = 2 * BEATS
    staged = run.random.getrandbits(32)
    first_write = run.random.getrandbits(32)
    second_write = run.random.getrandbits(32)
    run.plan[PLAN_PARAM + 1] = staged
    run.plan[PLAN_PARAM + 2] = first_write
    run.plan[PLAN_PARAM + 3] = second_write
    return run


def frame_wrap():
    run = Run("frame_wrap", 107)
    wanted = {}

    def timed(number, subframe, symbol, release, **fields):
        context = varied_context(run, number, **fields)
        context.lead = (subframe * model.SUBFRAME + model.start_offset(context, subframe, symbol) - release) % FRAME
        assert model.release_time(context, subframe, symbol) == release
        wanted[number] = (subframe, symbol)
        return context

    timed(0, 0, 0, FRAME - 3000, mbsfn_mask=0)
    timed(1, 0, 1, 20, mbsfn_mask=0)
    timed(2, 9, 13, FRAME - 8868, mbsfn_mask=0)
    timed(3, 0, 0, FRAME - 609_400, mbsfn_mask=0)
    timed(4, 0, 2, 920, mbsfn_mask=0)
    timed(5, 0, 3, 610_000, mbsfn_mask=0)
    timed(6, 0, 4, 1120, mbsfn_mask=0)
    timed(7, 0, 5, 1040, mbsfn_mask=0)
    timed(8, 0, 0, FRAME - 50, mbsfn_mask=0)
    timed(9, 0, 1, 300, mbsfn_mask=0)
    pairs = {number: run.make_symbol(number, wanted[number][1], wanted[number][0]) for number in wanted}
    block = run.block
    block.time_base_valid = True
    index = {}
    for number in (0, 1, 2, 3, 4, 5, 6, 7):
        index[number] = run.send_pair(pairs[number], (GATE_PHASE, 1) if number == 0 else (GATE_NONE, 0))
    index[8] = run.send_pair(pairs[8], (GATE_PHASE, 3))
    index[9] = run.send_pair(pairs[9])
    entries = {number: run.merge(pairs[number]) for number in wanted}

    def waiting(number, time):
        block.make_waiting(entries[number], time)

    def pick(time, number, window=False, frame=1):
        chosen = block.pick(time)
        if number is None:
            assert chosen is None, f"frame_wrap: {chosen and chosen['key']} released at {time}"
            return
        assert chosen is entries[number], f"frame_wrap: expected context {number} at {time}"
        span = (chosen["release"] - WINDOW_EARLY, chosen["release"] + WINDOW_LATE) if window else None
        run.expect(chosen, index[number], FLAG_WINDOW if window else 0, frame, span)

    waiting(0, 100)
    pick(100, 0)
    for number, time in ((1, 170), (2, 250), (3, 320), (4, 400)):
        waiting(number, time)
    pick(650, 3)
    pick(720, 2)
    pick(800, 1)
    pick(880, None)
    waiting(5, 700)
    waiting(6, 750)
    waiting(7, 800)
    pick(910, None)
    pick(920, 4, window=True)
    pick(990, None)
    # second frame start at T = 1000 of the first frame
    waiting(8, 30)
    pick(40, 8, frame=2)
    waiting(9, 110)
    pick(200, None)
    pick(300, 9, window=True, frame=2)
    pick(1030, None)
    pick(1040, 7, window=True, frame=2)
    pick(1119, None)
    pick(1120, 6, window=True, frame=2)
    assert [entry["key"][0] for entry in block.waiting] == [5]
    run.checkpoint()
    run.plan[PLAN_PARAM] = 5 * BEATS
    run.plan[PLAN_PARAM + 1] = 1000
    return run


def subframes():
    run = Run("subframes", 108)
    run.context(0, crs_ports=0, crs_port=0, crs_shift=0, cell_id=0, crs_amp=0x1000)
    run.context(1, crs_ports=1, crs_port=1, crs_shift=3, cell_id=503, crs_amp=-0x2000,
                mbsfn_mask=0b0000000110, pmch_mask=0b0000000100, control_symbols=0,
                lte_gain=0x3000, nr_gain=-0x2000)
    run.context(2, crs_ports=2, crs_port=2, crs_shift=5, cell_id=255, crs_amp=0x7FFF,
                mbsfn_mask=0b0000001010, pmch_mask=0b0000001000, control_symbols=2,
                config_reserved=0x2D2D, timing_reserved=0x2A)
    run.context(3, crs_ports=3, crs_port=3, crs_shift=6, cell_id=1, crs_amp=-0x7FFF,
                mbsfn_mask=0b0000000100, control_symbols=3, lte_gain=0x1000, nr_gain=0x4000)
    run.context(4, crs_ports=0, crs_port=2, crs_shift=7, cell_id=100, crs_amp=12345,
                mbsfn_mask=0b0000000010, control_symbols=2)
    run.context(5, crs_ports=1, crs_port=3, crs_shift=1, cell_id=42, crs_amp=0x0800,
                lte_gain=-0x7FFF, nr_gain=0x7FFF)
    run.context(6, mbsfn_mask=0b100, pmch_mask=0b100, control_symbols=2, crs_ports=2, crs_port=0)
    run.context(7, mbsfn_mask=0b100, pmch_mask=0, control_symbols=2, crs_ports=2, crs_port=1)
    run.context(8, mbsfn_mask=0b010, pmch_mask=0b010, control_symbols=1, crs_ports=1, crs_port=0)
    run.context(9, mbsfn_mask=0b100, pmch_mask=0b100, control_symbols=1, crs_ports=2, crs_port=3)

    start = 300
    timed = [(6, 2, 3, start + 200), (7, 2, 3, start + 320), (8, 1, 7, start + 440), (9, 2, 1, start + 560)]
    block = run.block
    block.time_base_valid = True
    entries = []
    for position, (number, subframe, symbol, release) in enumerate(timed):
        context = run.contexts[number]
        context.lead = (subframe * model.SUBFRAME + model.start_offset(context, subframe, symbol) - release) % FRAME
        pair = run.make_symbol(number, symbol, subframe)
        gate = (GATE_TIME, start) if position == 0 else (GATE_NONE, 0)
        indices = run.send_pair(pair, gate)
        entry = run.merge(pair)
        block.make_waiting(entry, start + 100 * (position + 1))
        entries.append((entry, indices))
    for entry, indices in entries:
        assert block.pick(entry["release"] - 1) is None
        assert block.pick(entry["release"]) is entry
        run.expect(entry, indices, FLAG_WINDOW, 1,
                   (entry["release"] - WINDOW_EARLY, entry["release"] + WINDOW_LATE))

    wanted = {
        0: [(0, 0), (0, 1), (0, 2), (0, 4), (0, 7), (0, 8), (0, 11)],
        1: [(1, 0), (1, 1), (1, 4), (2, 0), (2, 6)],
        2: [(1, 1), (3, 0), (3, 1), (3, 2), (3, 7)],
        3: [(0, 8), (2, 0), (2, 1), (2, 8)],
        4: [(1, 0), (1, 1)],
        5: [(0, 0), (0, 4), (4, 7)],
    }
    plan = [(c, sf, l) for c, items in wanted.items() for sf, l in items]
    plan.sort(key=lambda item: (item[1] * model.SUBFRAME + model.start_offset(run.contexts[item[0]], item[1], item[2]), item[0]))
    run.order_leads(plan)
    pairs = []
    for c, sf, l in plan:
        owners = run.random.choice(["random", "lte", "nr", "split"])
        pairs.append(run.make_symbol(c, l, sf, owners, run.random.choice(["mixed", "full", "small"])))
    indices = []
    for position, pair in enumerate(pairs):
        gate = (GATE_FED, 4) if position == 0 else (GATE_NONE, 0)
        indices.append(run.send_pair(pair, gate))
    run.past_in_order(pairs, indices, 1000)
    run.checkpoint()
    return run


def stalls():
    run = Run("stalls", 109)
    for number in range(4):
        varied_context(run, number)
    plan = [(i % 4, i // 14, i % 14) for i in range(16)]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = []
    for position, pair in enumerate(pairs):
        gate = (GATE_PHASE, 1) if position == 0 else (GATE_NONE, 0)
        shape = dict(lte_pregap=run.random.choice([0, 0, 3, 11]), nr_pregap=run.random.choice([0, 0, 6, 17]))
        indices.append(run.send_pair(pair, gate, **shape))
    run.block.time_base_valid = True
    run.past_in_order(pairs, indices, 100)
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_AT_LEAST})
    run.plan[PLAN_GAP_PERCENT] = 15
    run.plan[PLAN_READY_LOW_PERCENT] = 35
    run.plan[PLAN_LONG_STALLS] = 1
    return run


def conflicts():
    run = Run("conflicts", 110)
    for number in (0, 5, 23, 30, 47):
        varied_context(run, number)
    varied_context(run, 7, mute=1)
    full = [(0, 0, 0, "both"), (0, 0, 1, "none"), (5, 0, 2, "random"), (7, 0, 3, "split"),
            (50, 0, 4, "split"), (30, 0, 5, "random"), (63, 0, 6, "split"), (0, 0, 7, "split")]
    eco = [(30, 1, 0, "split"), (5, 1, 1, "random"), (47, 1, 2, "split"), (48, 1, 3, "split"),
           (7, 1, 4, "split"), (23, 1, 5, "random"), (0, 1, 6, "both")]
    kept = [(c, sf, l) for c, sf, l, _ in full if c in (0, 5, 30)]
    kept += [(c, sf, l) for c, sf, l, _ in eco if c in (0, 5, 23)]
    run.order_leads(kept)
    block = run.block
    block.time_base_valid = True
    kept_full = 0
    for position, (c, sf, l, owners) in enumerate(full):
        pair = run.make_symbol(c, l, sf, owners)
        indices = run.send_pair(pair, (GATE_PHASE, 1) if position == 0 else (GATE_NONE, 0))
        kept_full += len(run.past_in_order([pair], [indices], 100))
    run.checkpoint()
    block.mode = 1
    for position, (c, sf, l, owners) in enumerate(eco):
        pair = run.make_symbol(c, l, sf, owners)
        indices = run.send_pair(pair, (GATE_PHASE, 2) if position == 0 else (GATE_NONE, 0))
        run.past_in_order([pair], [indices], 100)
    run.checkpoint()
    run.plan[PLAN_PARAM] = kept_full
    return run


def ring():
    run = Run("ring", 111)
    varied_context(run, 0)
    varied_context(run, 1)
    block = run.block
    block.time_base_valid = True
    plan = [(0, 0, 0), (0, 0, 1), (0, 0, 2), (0, 0, 3), (1, 1, 0), (1, 1, 1)]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = []
    indices.append(run.send_pair(pairs[0], (GATE_PHASE, 1)))
    indices.append(run.send_pair(pairs[1]))
    run.past_in_order(pairs[:2], indices, 100)
    old = run.contexts[0]
    new = Context.from_words(old.config_word(), old.timing_word())
    new.lte_gain = -old.lte_gain if old.lte_gain != -32768 else 0x1000
    new.nr_gain = 0x0F00
    new.cell_id = (old.cell_id + 17) % 504
    new.crs_ports = 2
    new.crs_port = (old.crs_port + 1) % 4
    new.config_reserved = old.config_reserved ^ 0x3FFF
    block.write_context(0, new)
    indices = [run.send_pair(pairs[2], (GATE_PHASE, 2)), run.send_pair(pairs[3])]
    run.past_in_order(pairs[2:4], indices, 100)
    run.checkpoint()
    block.counters.clear()
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_EQUAL})
    indices = [run.send_pair(pairs[4], (GATE_PHASE, 3)), run.send_pair(pairs[5])]
    run.past_in_order(pairs[4:6], indices, 100)
    run.checkpoint()
    word = new.config_word()
    run.plan[PLAN_PARAM] = BEATS + 100
    run.plan[PLAN_PARAM + 1] = word & 0xFFFFFFFF
    run.plan[PLAN_PARAM + 2] = word >> 32
    block.write_register(model.ADDRESS_REVISION, 0xFFFFFFFF)
    run.plan[PLAN_PARAM + 3] = block.read_register(model.ADDRESS_REVISION)[1]
    return run


def align():
    run = Run("align", 112)
    for number in range(3):
        varied_context(run, number)
    block = run.block
    block.time_base_valid = True
    run.send_junk("lte", 7, (GATE_PHASE, 1))
    run.send_junk("nr", 3, (GATE_PHASE, 1))
    plan = [(i % 3, 0, i) for i in range(7)]
    plan += [(1, 0, 9), (2, 0, 12), (0, 1, 0), (0, 1, 4), (1, 1, 5)]
    run.order_leads(plan)
    s = past_sequence(run, plan[:7])
    x = run.make_symbol(1, 8, 0)
    y = run.make_symbol(1, 9, 0)
    z = run.make_symbol(2, 11, 0)
    w = run.make_symbol(2, 12, 0)
    p = run.make_symbol(0, 0, 1)
    q = run.make_symbol(0, 13, 0)

    indices = [run.send_pair(s[0], nr_pregap=15), run.send_pair(s[1])]
    run.past_in_order(s[:2], indices, 100)
    run.send_pair(s[2], (GATE_FED, 2), nr_pregap=15)
    trigger = run.accepted["lte"] + 1
    run.send_pair(s[3])
    lte_ready = [s[4][0]]
    nr_ready = [s[3][1], s[4][1]]
    block.core_reset()
    block.time_base_valid = True
    pair = block.align(lte_ready, nr_ready)
    assert pair == (s[4][0], s[4][1]) and block.counters.values["ALIGN_DROP_COUNT"] == 1
    indices = [run.send_pair(s[4]), run.send_pair(s[5]), run.send_pair(s[6])]
    run.past_in_order(s[4:7], indices, 100)

    run.send("lte", x[0], (GATE_FED, 5))
    lte_y = run.send("lte", y[0])
    nr_y = run.send("nr", y[1], (GATE_FED, 5), pregap=100)
    assert block.align([x[0], y[0]], [y[1]]) == (y[0], y[1])
    run.past_in_order([y], [(lte_y, nr_y)], 100)

    run.send("nr", z[1], (GATE_FED, 6))
    nr_w = run.send("nr", w[1])
    lte_w = run.send("lte", w[0], (GATE_FED, 6), pregap=100)
    assert block.align([w[0]], [z[1], w[1]]) == (w[0], w[1])
    run.past_in_order([w], [(lte_w, nr_w)], 100)

    # LTE leaves out q, which NR sends one symbol time before p
    lte_p = run.send("lte", p[0], (GATE_FED, 7))
    run.send("nr", q[1], (GATE_FED, 7))
    nr_p = run.send("nr", p[1])
    assert block.align([p[0]], [q[1], p[1]]) == (p[0], p[1])
    run.past_in_order([p], [(lte_p, nr_p)], 100)
    run.checkpoint()

    # Second core reset with LTE a symbol ahead and held back by its full FIFO. NR waits before the
    # last beat of u, so LTE finishes u and fills its FIFO with the start of v.
    u = run.make_symbol(1, 2, 1)
    v = run.make_symbol(2, 3, 1)
    x2 = run.make_symbol(0, 4, 1)
    y2 = run.make_symbol(1, 5, 1)
    run.send_pair(u, (GATE_PHASE, 2), nr_tailgap=300)
    second_trigger = run.accepted["lte"] + 5
    nr_end_of_u = run.accepted["nr"]
    run.send_pair(v)
    block.core_reset()
    block.time_base_valid = True
    assert block.align([x2[0]], [v[1], x2[1]]) == (x2[0], x2[1])
    indices = [run.send_pair(x2), run.send_pair(y2)]
    run.past_in_order([x2, y2], indices, 100)
    run.checkpoint()
    run.plan[PLAN_PARAM] = trigger
    run.plan[PLAN_PARAM + 1] = 3 + 2 * BEATS
    run.plan[PLAN_PARAM + 2] = 3 + 3 * BEATS
    run.plan[PLAN_PARAM + 3] = second_trigger
    run.plan[PLAN_PARAM + 4] = nr_end_of_u
    return run


def nr_priority():
    run = Run("nr_priority", 113)
    block = run.block
    zero_reserved = dict(config_reserved=0, timing_reserved=0)
    varied_context(run, 2, nr_priority=1, lte_gain=0x1800, nr_gain=-0x1555, **zero_reserved)
    varied_context(run, 9, nr_priority=0, lte_gain=0x2000, nr_gain=0x2800, **zero_reserved)
    varied_context(run, 14, nr_priority=1, lte_gain=-0x2000, nr_gain=0x1000, **zero_reserved)
    varied_context(run, 21, nr_priority=0, **zero_reserved)
    varied_context(run, 30, nr_priority=1, lte_gain=0x0A00, nr_gain=0x7FFF, **zero_reserved)
    eco = [(2, 0, 2, "edges"), (9, 0, 3, "edges"), (2, 0, 5, "edges"), (30, 0, 6, "both"),
           (14, 0, 9, "both"), (21, 0, 10, "random")]
    stalled = [(21, 1, 2, "edges"), (2, 1, 3, "split"), (9, 1, 5, "edges"), (2, 1, 6, "nr"),
               (21, 1, 9, "both"), (14, 1, 10, "edges")]
    rewritten = [(14, 1, 12, "edges"), (2, 1, 13, "edges")]
    full = [(30, 2, 2, "edges"), (9, 2, 3, "edges"), (30, 2, 4, "both"), (2, 2, 5, "edges"),
            (14, 2, 7, "edges"), (21, 2, 9, "lte")]
    kept = [(c, sf, l) for c, sf, l, _ in eco + stalled + rewritten if c < model.ECO_CONTEXTS]
    kept += [(c, sf, l) for c, sf, l, _ in full]
    run.order_leads(kept)
    block.time_base_valid = True
    block.mode = 1

    # eco mode: both bit values back to back, conflicts on the first and last PRB
    fed = 0
    for position, (c, sf, l, owners) in enumerate(eco):
        pair = run.make_symbol(c, l, sf, owners)
        indices = run.send_pair(pair, (GATE_PHASE, 1) if position == 0 else (GATE_NONE, 0))
        fed += len(run.past_in_order([pair], [indices], 100))
    run.checkpoint()
    first_part = fed

    # The feed is held, so five symbols fill the slots and the last one waits at the merge with its
    # look-ahead read. Its context is then rewritten with the bit cleared, which only the next
    # symbol of that context may see.
    pairs = [run.make_symbol(c, l, sf, owners) for c, sf, l, owners in stalled]
    indices = [run.send_pair(pair, (GATE_PHASE, 2) if position == 0 else (GATE_NONE, 0))
               for position, pair in enumerate(pairs)]
    waiting_beat = run.accepted["lte"] - BEATS + 1
    fed += len(run.past_in_order(pairs, indices, 100))
    old = run.contexts[14]
    new = Context.from_words(old.config_word(), old.timing_word())
    new.nr_priority = 0
    block.write_context(14, new)
    for position, (c, sf, l, owners) in enumerate(rewritten):
        pair = run.make_symbol(c, l, sf, owners)
        indices = run.send_pair(pair, (GATE_PHASE, 3) if position == 0 else (GATE_NONE, 0))
        fed += len(run.past_in_order([pair], [indices], 100))
    run.checkpoint()
    second_part = fed

    # full mode, where context 30 is kept
    block.mode = 0
    for position, (c, sf, l, owners) in enumerate(full):
        pair = run.make_symbol(c, l, sf, owners)
        shape = dict(nr_pregap=25) if position == 3 else {}
        indices = run.send_pair(pair, (GATE_PHASE, 4) if position == 0 else (GATE_NONE, 0), **shape)
        run.past_in_order([pair], [indices], 100)
    run.checkpoint()

    word = new.config_word()
    run.plan[PLAN_PARAM] = waiting_beat
    run.plan[PLAN_PARAM + 1] = 14
    run.plan[PLAN_PARAM + 2] = word & 0xFFFFFFFF
    run.plan[PLAN_PARAM + 3] = word >> 32
    run.plan[PLAN_PARAM + 4] = first_part
    run.plan[PLAN_PARAM + 5] = second_part
    return run


def order():
    run = Run("order", 114)
    block = run.block
    block.time_base_valid = True
    for number in range(22):
        varied_context(run, number)

    def timed(number, subframe, symbol, release):
        context = run.contexts[number]
        context.lead = (subframe * model.SUBFRAME + model.start_offset(context, subframe, symbol) - release) % FRAME
        assert 0 <= context.lead < (1 << 20)
        assert model.release_time(context, subframe, symbol) == release
        return run.make_symbol(number, symbol, subframe)

    def waiting(pair, gate, time):
        indices = run.send_pair(pair, gate)
        entry = run.merge(pair)
        block.make_waiting(entry, time)
        return entry, indices

    def pick(time, expected):
        entry, indices = expected
        assert block.pick(time) is entry, f"order: {entry['key']} not picked at {time}"
        run.expect(entry, indices)

    # Slots are taken lowest first from those free when the previous one was taken, and freed as
    # they are fed; the slot of each symbol below follows from that.

    # Two past symbols in slots 0 and 1 are fed first, so the next five take slots 2, 0, 1, 3
    # and 4 and wait in that order for one release time.
    plan = [(0, 0, 0), (1, 0, 1)]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = [run.send_pair(pairs[0], (GATE_PHASE, 1)), run.send_pair(pairs[1])]
    run.past_in_order(pairs, indices, 100)
    release = 1600
    equal = []
    for position, number in enumerate((2, 3, 4, 5, 6)):
        gate = (GATE_FED, 2) if position == 0 else (GATE_NONE, 0)
        equal.append(waiting(timed(number, 0, 2 + position, release), gate, 400 + 80 * position))
    assert block.pick(release - 1) is None
    for position, expected in enumerate(equal):
        pick(release + 80 * position, expected)

    # Future releases in slots 2, 0, 1, 3 and 4. The bench holds ifft_ready low from before the
    # first comes due, which is slot 1, until all are due, and then slot 0 goes first.
    hold_end = 2800
    spread = [(7, 2620), (8, 2610), (9, 2600), (10, 2630), (11, 2640)]
    future = [waiting(timed(number, 1, 1 + position, time), (GATE_FED, 7) if position == 0 else (GATE_NONE, 0),
                      2000 + 80 * position)
              for position, (number, time) in enumerate(spread)]
    future_end = run.accepted["lte"]
    assert block.pick(2599) is None
    pick(2600, future[2])
    for expected in (future[1], future[0], future[3], future[4]):
        pick(hold_end, expected)

    # Past releases behind a symbol held in slot 1: slot 0 goes first and slot 4 next.
    held = waiting(timed(12, 2, 0, 100), (GATE_PHASE, 3), 3000)
    pick(3000, held)
    past = [waiting(timed(number, 2, 1 + position, time), (GATE_NONE, 0), 3080 + 80 * position)
            for position, (number, time) in enumerate([(13, 100), (14, 400), (15, 300), (16, 200)])]
    past_end = run.accepted["lte"]
    for position in (0, 3, 2, 1):
        pick(3500, past[position])

    # Past releases from both branches of the release sum, wrapped (subframe 0, symbol 0) and not
    # (subframe 9, symbol 13), in equal pairs, behind a symbol held in slot 1. The first pair has
    # few bits set and the wrapped one waits first, the second has many set and the other one
    # waits first. Slot 0 goes first and slot 3 next.
    low_bits = 0x128000
    high_bits = 0x1297FF
    held = waiting(timed(17, 3, 0, 100), (GATE_PHASE, 4), 4000)
    pick(4000, held)
    c1 = timed(18, 0, 0, low_bits)
    e1 = timed(19, 9, 13, low_bits)
    e2 = timed(20, 9, 13, high_bits)
    c2 = timed(21, 0, 0, high_bits)
    pairs = [waiting(pair, (GATE_NONE, 0), 4080 + 80 * n) for n, pair in enumerate((c1, e2, e1, c2))]
    for position in (0, 2, 1, 3):
        pick(4500, pairs[position])
    run.checkpoint()
    run.plan[PLAN_PARAM] = 7
    run.plan[PLAN_PARAM + 1] = future_end
    run.plan[PLAN_PARAM + 2] = hold_end
    run.plan[PLAN_PARAM + 3] = 12
    run.plan[PLAN_PARAM + 4] = past_end
    run.plan[PLAN_PARAM + 5] = 17
    run.plan[PLAN_PARAM + 6] = run.accepted["lte"]
    return run


def rf_edge():
    run = Run("rf_edge", 115)
    block = run.block
    block.time_base_valid = True
    for number in range(5):
        varied_context(run, number)

    # Three symbols wait for future releases, the last one in the highest of their slots and for
    # the earliest release. A 1 ns rf reset comes 1 ns after the rf edge at which T reaches that
    # release, which the grant reaches only some cycles later. The flag is cleared at once and held
    # through the synchronizer, so none of them is released.
    release = 500
    waiting = []
    for number, symbol, time in ((0, 1, 5000), (1, 2, 5100), (2, 3, release)):
        context = run.contexts[number]
        context.lead = model.start_offset(context, 0, symbol) - time
        assert model.release_time(context, 0, symbol) == time
        pair = run.make_symbol(number, symbol, 0)
        run.send_pair(pair, (GATE_PHASE, 1) if number == 0 else (GATE_NONE, 0))
        block.make_waiting(run.merge(pair), 100 + 80 * number)
    waiting_end = run.accepted["lte"]
    assert block.pick(release - 1) is None
    block.time_base_lost()

    # a new frame start, and two past symbols
    block.time_base_valid = True
    plan = [(3, 1, 0), (4, 1, 1)]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = [run.send_pair(pairs[0], (GATE_PHASE, 2)), run.send_pair(pairs[1])]
    run.past_in_order(pairs, indices, 100)
    run.checkpoint()
    run.plan[PLAN_PARAM] = release
    run.plan[PLAN_PARAM + 1] = waiting_end
    return run


def drop_switch():
    run = Run("drop_switch", 116)
    block = run.block
    block.time_base_valid = True
    for number in (0, 1):
        varied_context(run, number)
    varied_context(run, 7, mute=1)

    # A change to eco mode is asked for in the middle of a muted symbol that comes after the first
    # symbol is fed. The merge stops only after the drop, so both ports take the symbol's last beat
    # before the clock switches.
    plan = [(0, 0, 0), (1, 0, 1)]
    run.order_leads(plan)
    first, last = past_sequence(run, plan)
    muted = run.make_symbol(7, 2, 0)
    run.past_in_order([first], [run.send_pair(first, (GATE_PHASE, 1))], 100)
    muted_start = run.accepted["lte"]
    run.send_pair(muted, (GATE_FED, 1))
    assert run.merge(muted) is None
    muted_end = run.accepted["lte"]
    block.mode = 1
    run.past_in_order([last], [run.send_pair(last, (GATE_PHASE, 2))], 100)
    run.checkpoint()
    run.plan[PLAN_PARAM] = muted_start + 100
    run.plan[PLAN_PARAM + 1] = muted_end
    return run


def fifo_entries():
    run = Run("fifo_entries", 117)
    for number in range(6):
        varied_context(run, number)

    # One stream lags the other by more than a FIFO, so the leading FIFO stays full and each beat 0
    # lands two entries further on, 600 mod 23, in its circular store. 23 symbols put a beat 0 in
    # every entry after the first symbol of each half, first of the NR store and then of the LTE
    # store.
    plan = [(i % 6, i // 14, i % 14) for i in range(48)]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = []
    for position, pair in enumerate(pairs):
        shape = {}
        if position == 0:
            shape = dict(lte_pregap=40)
        if position == 24:
            shape = dict(nr_pregap=100)
        gate = (GATE_PHASE, 1) if position == 0 else (GATE_NONE, 0)
        indices.append(run.send_pair(pair, gate, **shape))
    run.block.time_base_valid = True
    run.past_in_order(pairs, indices, 100)
    run.checkpoint()
    return run


# RELEASE 1.3: COUNT_HOLD

def hold_round(run, subframe, phase, contexts, muted):
    """One round of traffic with an event for every counter but the bank collisions, which the
    sink's stalls give. The lone LTE symbol comes 100 cycles before its pair's NR symbol and is
    dropped by the alignment rule. The bench then resets the rf domain and opens the next phase, whose
    two pairs meet the merge with no time base."""
    block = run.block
    lone = run.make_symbol(contexts[0], 0, subframe)
    paired = run.make_symbol(contexts[0], 1, subframe, "both")
    past = [run.make_symbol(contexts[1], 2, subframe), run.make_symbol(contexts[2], 3, subframe, "edges")]
    muted_pair = run.make_symbol(muted, 4, subframe)
    invalid_pair = run.make_symbol(50, 5, subframe, "both")
    stale = [run.make_symbol(contexts[1], 6, subframe), run.make_symbol(contexts[2], 7, subframe)]

    run.send("lte", lone[0], (GATE_PHASE, phase))
    lte_index = run.send("lte", paired[0])
    nr_index = run.send("nr", paired[1], (GATE_PHASE, phase), pregap=100)
    assert block.align([lone[0], paired[0]], [paired[1]]) == (paired[0], paired[1])
    fed = len(run.past_in_order([paired], [(lte_index, nr_index)], 100))
    indices = [run.send_pair(pair) for pair in past]
    fed += len(run.past_in_order(past, indices, 100))
    for pair in (muted_pair, invalid_pair):
        run.send_pair(pair)
        assert run.merge(pair) is None
    block.time_base_lost()
    for position, pair in enumerate(stale):
        run.send_pair(pair, (GATE_PHASE, phase + 1) if position == 0 else (GATE_NONE, 0))
        assert run.merge(pair) is None
    block.time_base_valid = True
    return fed


def count_hold():
    run = Run("count_hold", 118)
    block = run.block
    block.time_base_valid = True
    contexts = (0, 1, 2)
    for number in contexts:
        varied_context(run, number)
    varied_context(run, 7, mute=1)
    keys = [(c, subframe, symbol) for subframe in range(3) for c, symbol in ((0, 1), (1, 2), (2, 3))]
    keys += [(1, 3, 0), (2, 3, 1), (0, 3, 2), (1, 3, 3), (2, 3, 4), (0, 3, 5)]
    run.order_leads(keys)

    # counted: one round, with its stale pairs after the first rf reset
    first = hold_round(run, 0, 1, contexts, 7)
    run.checkpoint()
    stale_ends = [(run.accepted["lte"], run.accepted["nr"])]

    # held: a second round, and clearing writes to three counters in its middle
    block.write_register(model.ADDRESS_CONTROL, model.CONTROL_COUNT_HOLD)
    second = hold_round(run, 1, 3, contexts, 7)
    stale_ends.append((run.accepted["lte"], run.accepted["nr"]))
    for name in ("CONFLICT_COUNT", "BANK_COLLISION_COUNT", "SYMBOL_COUNT"):
        block.write_register(model.ADDRESS_COUNTERS + model.COUNTER_NAMES.index(name), 0)
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_EQUAL})

    # counted again
    block.write_register(model.ADDRESS_CONTROL, 0)
    third = hold_round(run, 2, 5, contexts, 7)
    stale_ends.append((run.accepted["lte"], run.accepted["nr"]))
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_AT_LEAST})

    # A change to eco waits for the held feed. A write of full with the hold set comes during it: the
    # two symbols fed after it are not counted, and a change back to full follows.
    pairs = [run.make_symbol(c, l, sf) for c, sf, l in keys[9:11]]
    indices = [run.send_pair(pairs[0], (GATE_PHASE, 7)), run.send_pair(pairs[1])]
    held_ends = (run.accepted["lte"], run.accepted["nr"])
    entries = [run.merge(pair) for pair in pairs]
    for entry in entries:
        block.make_waiting(entry, 100)
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_SKIP})
    block.write_register(model.ADDRESS_CONTROL, model.CONTROL_MODE)
    block.write_register(model.ADDRESS_CONTROL, model.CONTROL_COUNT_HOLD)
    for entry, index in zip(entries, indices):
        assert block.pick(100) is entry
        run.expect(entry, index)
    run.past_entries.extend(entries)
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_SKIP})

    # eco mode with the hold set and then cleared, and two counted symbols
    block.write_register(model.ADDRESS_CONTROL, model.CONTROL_MODE | model.CONTROL_COUNT_HOLD)
    block.mode = 1
    block.write_register(model.ADDRESS_CONTROL, model.CONTROL_MODE)
    pairs = [run.make_symbol(c, l, sf) for c, sf, l in keys[11:13]]
    indices = [run.send_pair(pairs[0], (GATE_PHASE, 8)), run.send_pair(pairs[1])]
    run.past_in_order(pairs, indices, 100)
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_SKIP})

    # full mode, the hold set, and a core reset that clears it with the counters
    block.write_register(model.ADDRESS_CONTROL, 0)
    block.mode = 0
    block.write_register(model.ADDRESS_CONTROL, model.CONTROL_COUNT_HOLD)
    block.core_reset()
    block.time_base_valid = True
    pairs = [run.make_symbol(c, l, sf) for c, sf, l in keys[13:15]]
    indices = [run.send_pair(pairs[0], (GATE_PHASE, 9)), run.send_pair(pairs[1])]
    run.past_in_order(pairs, indices, 100)
    run.checkpoint({"BANK_COLLISION_COUNT": CHECK_SKIP})

    run.plan[PLAN_READY_LOW_PERCENT] = 30
    run.plan[PLAN_WATCHDOG] = 120000
    run.plan[PLAN_PARAM] = first
    run.plan[PLAN_PARAM + 1] = first + second
    run.plan[PLAN_PARAM + 2] = first + second + third
    run.plan[PLAN_PARAM + 3] = model.CONTROL_COUNT_HOLD
    run.plan[PLAN_PARAM + 4] = model.CONTROL_MODE
    run.plan[PLAN_PARAM + 5] = model.CONTROL_MODE | model.CONTROL_COUNT_HOLD
    for index, name in enumerate(("CONFLICT_COUNT", "BANK_COLLISION_COUNT", "SYMBOL_COUNT")):
        run.plan[PLAN_PARAM + 6 + index] = model.ADDRESS_COUNTERS + model.COUNTER_NAMES.index(name)
    for index, (lte_end, nr_end) in enumerate(stale_ends + [held_ends]):
        run.plan[PLAN_PARAM + 9 + 2 * index] = lte_end
        run.plan[PLAN_PARAM + 10 + 2 * index] = nr_end
    return run


def hold_edges():
    """Symbols for the bench's trials of events around CONTROL writes. The bench stops the feed at
    every symbol's first word and lets one symbol go at a chosen cycle after a write, so
    SYMBOL_COUNT shows on which side of the hold each event fell."""
    run = Run("hold_edges", 119)
    block = run.block
    block.time_base_valid = True
    for number in range(4):
        varied_context(run, number)
    plan = [(i % 4, i // 14, i % 14) for i in range(18)]
    run.order_leads(plan)
    pairs = [run.make_symbol(c, l, sf, "split") for c, sf, l in plan]
    indices = [run.send_pair(pair, (GATE_PHASE, 1) if position == 0 else (GATE_NONE, 0))
               for position, pair in enumerate(pairs)]
    run.past_in_order(pairs, indices, 100)
    run.checkpoint({"LATE_COUNT": CHECK_SKIP, "SYMBOL_COUNT": CHECK_SKIP})
    run.plan[PLAN_WATCHDOG] = 80000
    run.plan[PLAN_PARAM] = len(pairs)
    # From the execute cycle E of each write: the first held cycle of a setting write and the first
    # counted cycle after a clearing write. The bench finds both boundaries at the ports.
    run.plan[PLAN_PARAM + 1] = model.first_held_cycle(0)
    run.plan[PLAN_PARAM + 2] = model.last_held_cycle(0) + 1
    run.plan[PLAN_PARAM + 3] = model.CONTROL_COUNT_HOLD
    return run


def test_mode():
    """Two symbols after the bench has taken the block through test mode, capture mode resets and
    core resets across ring accesses."""
    run = Run("test_mode", 120)
    block = run.block
    for number in (0, 1):
        varied_context(run, number)

    # In capture mode with no time base, the first beats of a pair, each cut by a core reset at one
    # scan_clk edge a growing number of cycles after both ports took beat 0
    cut_beats = 24
    cuts = 14
    for cut in range(cuts):
        pair = run.make_symbol(0, cut % 14, 5 + cut // 14)
        for stream, symbol in zip(("lte", "nr"), pair):
            run.streams[stream].append({"beats": symbol.beats()[:cut_beats], "gate": (GATE_PHASE, 2 + cut),
                                        "pregap": 0, "tailgap": 0})
            run.accepted[stream] += cut_beats
    block.core_reset()

    block.time_base_valid = True
    plan = [(0, 0, 0), (1, 0, 1)]
    run.order_leads(plan)
    pairs = past_sequence(run, plan)
    indices = [run.send_pair(pairs[0], (GATE_PHASE, 2 + cuts)), run.send_pair(pairs[1])]
    run.past_in_order(pairs, indices, 100)
    run.checkpoint()

    # Rows written across core resets: a context of 32 or more and the one whose row differs from it
    # only in the highest row bit, with values that differ.
    run.plan[PLAN_PARAM] = 40
    run.plan[PLAN_PARAM + 1] = 40 - 32
    for index in range(4):
        run.plan[PLAN_PARAM + 2 + index] = run.random.getrandbits(32) | 1
    run.plan[PLAN_PARAM + 6] = cuts
    run.plan[PLAN_PARAM + 7] = cut_beats
    return run


# REALIGNMENT AND SHORT RESETS

def realign():
    """Both streams at full rate over three contexts a symbol time. A core reset cuts them a symbol
    apart with LTE far ahead, later NR leaves out one symbol that LTE sends, and then each leaves out
    symbols of one symbol time, with the stale copy arriving with, after or before the other
    stream's head; every symbol that both still send after each must be fed."""
    run = Run("realign", 121)
    block = run.block
    block.time_base_valid = True
    for number in range(3):
        varied_context(run, number)
    keys = [(c, 0, l) for l in range(14) for c in range(3)]
    cut = 4
    lte_resumes = 24
    left_out = 25
    lte_left_out = 31
    lte_left_out_late = 34
    nr_left_out_late = 37
    skipped = (left_out, lte_left_out, lte_left_out_late, nr_left_out_late)
    fed = [key for n, key in enumerate(keys) if n < cut or (cut + 2 <= n and n not in skipped)]
    run.order_leads(fed)
    pairs = past_sequence(run, keys)

    # fed before the core reset
    indices = [run.send_pair(pair, (GATE_PHASE, 1) if n == 0 else (GATE_NONE, 0))
               for n, pair in enumerate(pairs[:cut])]
    run.past_in_order(pairs[:cut], indices, 100)

    # NR waits before the last beat of the cut symbol and resumes about 1000 cycles after the
    # reset. LTE waits before the next symbol, so the feed is idle when its beat 0 is taken.
    run.send_pair(pairs[cut], nr_tailgap=1100)
    nr_waiting = run.accepted["nr"] - 1
    run.send_pair(pairs[cut + 1], lte_pregap=30)
    trigger = run.accepted["lte"] - BEATS + 1
    block.core_reset()

    # The hunting ports discard the rest of each interrupted symbol. LTE's next head waits at the
    # merge long before NR's head of the symbol before it arrives.
    block.time_base_valid = True
    ahead = pairs[cut + 2]
    assert block.align([ahead[0]], [pairs[cut + 1][1], ahead[1]]) == tuple(ahead)
    after = pairs[cut + 2:lte_resumes]
    indices = [run.send_pair(pair) for pair in after]
    run.past_in_order(after, indices, 100)
    run.checkpoint()
    fed_after_reset = len(run.feed)

    # NR leaves out a symbol of the same symbol time, and both ports then take a beat 0 in one cycle
    first = pairs[lte_resumes]
    run.past_in_order([first], [run.send_pair(first, (GATE_PHASE, 2))], 100)
    lte_start = run.accepted["lte"]
    nr_start = run.accepted["nr"]
    lte_index = run.send("lte", pairs[left_out][0])
    nr_index = len(run.streams["nr"])
    rest = pairs[left_out + 1:lte_left_out]
    indices = [run.send_pair(pair) for pair in rest]
    assert block.align([pairs[left_out][0], rest[0][0]], [rest[0][1]]) == tuple(rest[0])
    run.past_in_order(rest, indices, 100)

    # LTE leaves out a symbol of the same symbol time, so the stale head is NR's, of the lower
    # context. Its first beat comes with LTE's next one, then 100 cycles after it. Last, NR leaves
    # out one and LTE's stale copy comes 100 cycles after NR's next first beat.
    run.send("nr", pairs[lte_left_out][1])
    tail = pairs[lte_left_out + 1:lte_left_out_late]
    indices = [run.send_pair(pair) for pair in tail]
    assert block.align([tail[0][0]], [pairs[lte_left_out][1], tail[0][1]]) == tuple(tail[0])
    run.past_in_order(tail, indices, 100)

    run.send("nr", pairs[lte_left_out_late][1], pregap=100)
    tail = pairs[lte_left_out_late + 1:nr_left_out_late]
    indices = [run.send_pair(pair) for pair in tail]
    assert block.align([tail[0][0]], [pairs[lte_left_out_late][1], tail[0][1]]) == tuple(tail[0])
    run.past_in_order(tail, indices, 100)

    run.send("lte", pairs[nr_left_out_late][0], pregap=100)
    tail = pairs[nr_left_out_late + 1:]
    indices = [run.send_pair(pair) for pair in tail]
    assert block.align([pairs[nr_left_out_late][0], tail[0][0]], [tail[0][1]]) == tuple(tail[0])
    run.past_in_order(tail, indices, 100)
    run.checkpoint()

    run.plan[PLAN_PARAM] = trigger
    run.plan[PLAN_PARAM + 1] = nr_waiting
    run.plan[PLAN_PARAM + 2] = cut
    run.plan[PLAN_PARAM + 3] = fed_after_reset
    run.plan[PLAN_PARAM + 4] = lte_start
    run.plan[PLAN_PARAM + 5] = nr_start
    run.plan[PLAN_PARAM + 6] = lte_index
    run.plan[PLAN_PARAM + 7] = nr_index
    return run


# Start after a clk_core_out rise and width of each core reset pulse, in ps. Each ends before the
# next clk_eco rise.
CORE_PULSES = [(20, 1000), (20, 1900), (500, 1400)]


def reset_pulses():
    """Core reset pulses that hold no core clock edge in eco mode. Each comes right after the edge at
    which both ports took the last beat of a symbol, while the symbol before it is fed and both
    schedulers offer the next beat 0."""
    run = Run("reset_pulses", 122)
    block = run.block
    block.time_base_valid = True
    for number in (0, 1):
        varied_context(run, number)
    keys = [(n % 2, subframe, 3 * n) for subframe in range(len(CORE_PULSES)) for n in range(4)]
    run.order_leads([key for n, key in enumerate(keys) if n % 4 in (0, 3)])
    pairs = past_sequence(run, keys)
    for number, (start, width) in enumerate(CORE_PULSES):
        fed_first, lost, dropped, fed_last = pairs[4 * number:4 * number + 4]

        # The pulse cuts the feed of the first symbol and the second one is lost with the datapath.
        block.mode = 1
        index = run.send_pair(fed_first, (GATE_PHASE, 1 + 2 * number))
        run.past_in_order([fed_first], [index], 100)
        run.send_pair(lost)
        lost_end = run.accepted["lte"]
        block.core_reset()

        # dropped for the time base
        run.send_pair(dropped)
        assert run.merge(dropped) is None
        block.time_base_valid = True
        index = run.send_pair(fed_last, (GATE_PHASE, 2 + 2 * number))
        run.past_in_order([fed_last], [index], 100)
        run.checkpoint()
        run.plan[PLAN_PARAM + 1 + 3 * number] = lost_end
        run.plan[PLAN_PARAM + 2 + 3 * number] = start
        run.plan[PLAN_PARAM + 3 + 3 * number] = width
    run.plan[PLAN_PARAM] = len(CORE_PULSES)
    return run


# Time from the fall of each rf reset to the phase that lets its symbol go, in ps
RF_PULSE_STEPS = [6000, 8000, 10000, 12000, 14000, 16000, 18000]


def rf_pulses():
    """Short rf resets, each with the time base valid before it. The symbol let go at a stepped time
    after each reset meets the merge after the core has seen the flag low, and a frame start follows
    while it is still taken. Every one is dropped and counted and none is fed; two symbols after the
    last frame start are fed."""
    run = Run("rf_pulses", 123)
    block = run.block
    block.time_base_valid = True
    for number in (0, 1):
        varied_context(run, number)
    trials = len(RF_PULSE_STEPS)
    keys = [(n % 2, 0, n) for n in range(trials + 2)]
    run.order_leads(keys[trials:])
    pairs = past_sequence(run, keys)
    for number, pair in enumerate(pairs[:trials]):
        block.time_base_lost()
        run.send_pair(pair, (GATE_PHASE, 2 + number))
        assert run.merge(pair) is None
        block.time_base_valid = True
        run.plan[PLAN_PARAM + 1 + number] = RF_PULSE_STEPS[number]
    indices = [run.send_pair(pairs[trials], (GATE_PHASE, 2 + trials)), run.send_pair(pairs[trials + 1])]
    run.past_in_order(pairs[trials:], indices, 100)
    run.checkpoint()
    run.plan[PLAN_PARAM] = trials
    return run


# RELEASE ORDER WITH PER-CONTEXT LEADS

def release_ordered(run, starts, symbol_times):
    """Keys (context, subframe, symbol) of symbol_times consecutive symbols of each context from its
    start (subframe, symbol), in release order: rising R, and rising context at equal R."""
    keys = []
    for context, (subframe, symbol) in starts.items():
        position = 14 * subframe + symbol
        for step in range(symbol_times):
            subframe, symbol = divmod((position + step) % 140, 14)
            keys.append((context, subframe, symbol))
    releases = {key: model.release_time(run.contexts[key[0]], key[1], key[2]) for key in keys}
    ordered = sorted(keys, key=lambda key: (releases[key], key[0]))
    span = releases[ordered[-1]] - releases[ordered[0]]
    assert 0 < span < model.HALF_FRAME, f"{run.name}: releases wrap or spread over half a frame"
    return ordered


def slipped_streams(run, keys, lte_left_out, nr_left_out, gate):
    """Sends keys on both streams at full rate, each leaving out the symbols at its positions, and
    expects every symbol that both send to be fed; returns how many are fed."""
    pairs = past_sequence(run, keys)
    indices = {}
    for n, pair in enumerate(pairs):
        first = gate if n == 0 else (GATE_NONE, 0)
        lte_index = None if n in lte_left_out else run.send("lte", pair[0], first)
        nr_index = None if n in nr_left_out else run.send("nr", pair[1], first)
        indices[n] = (lte_index, nr_index)
    lte_queue = [pair[0] for n, pair in enumerate(pairs) if n not in lte_left_out]
    nr_queue = [pair[1] for n, pair in enumerate(pairs) if n not in nr_left_out]
    both = [n for n in range(len(keys)) if n not in lte_left_out and n not in nr_left_out]
    for n in both:
        assert run.block.align(lte_queue, nr_queue) == tuple(pairs[n]), f"{run.name}: {keys[n]} not paired"
        run.past_in_order([pairs[n]], [indices[n]], 100)
    assert not lte_queue and not nr_queue
    return len(both)


# Leads in clk_rf cycles that lie up to 906,600 apart (context: lead), and where each context's
# symbols start so that one symbol time carries them in this release order
LEADS_SIX = {10: 411_593, 40: 353_537, 20: 912_923, 28: 1_030_893, 26: 124_293, 12: 706_546}
STARTS_SIX = {12: (2, 0), 28: (4, 9), 40: (9, 2), 26: (7, 4), 20: (3, 10), 10: (9, 9)}
# 0, 3 and 72 symbol times apart
LEADS_THREE = {3: 56_861, 7: 83_195, 45: 688_877}
STARTS_THREE = {45: (2, 11), 7: (7, 12), 3: (7, 9)}
# Context 33 in a PMCH subframe, whose symbol 3 releases 16 rf cycles before context 34's symbol 5,
# and contexts 35 and 36 with one lead, so that their symbols release together, each start in the
# frame before its lead
LEADS_CLOSE = {33: 1_036_800, 34: 558_448, 35: 389_680, 36: 389_680}
STARTS_CLOSE = {33: (6, 3), 34: (2, 5), 35: (1, 0), 36: (1, 0)}


def realign_leads():
    """Both streams in release order over contexts whose leads lie more than half a frame apart, at
    full rate with every release past. Over six contexts LTE leaves out one symbol, then NR one, then
    NR two in a row; over three contexts LTE leaves out two in a row. Last, over four contexts, the
    heads differ where an extended-prefix symbol releases 16 rf cycles before the other head, and
    where two contexts release together, with a head whose start lies before its lead. Every symbol
    that both send is fed, and each left-out symbol costs one alignment drop."""
    run = Run("realign_leads", 124)
    block = run.block
    block.time_base_valid = True
    pmch = {33: dict(mbsfn_mask=1 << 6, pmch_mask=1 << 6, control_symbols=1)}
    for number, lead in list(LEADS_SIX.items()) + list(LEADS_THREE.items()) + list(LEADS_CLOSE.items()):
        varied_context(run, number, lead=lead, **pmch.get(number, {}))

    # The stream sources hold 54 symbols each: four symbol times of six contexts, six of three and
    # three of four
    six = release_ordered(run, STARTS_SIX, 4)
    assert six[:6] == [(c, sf, l) for c, (sf, l) in STARTS_SIX.items()]
    # NR's first slip leaves context 28 at its head, whose lead is larger than its start
    lte_slip = six.index((40, 9, 3))
    nr_slip = lte_slip + 4
    nr_pair = nr_slip + 7
    assert six[nr_slip + 1][0] == 28
    fed_six = slipped_streams(run, six, {lte_slip}, {nr_slip, nr_pair, nr_pair + 1}, (GATE_PHASE, 1))
    run.checkpoint()

    three = release_ordered(run, STARTS_THREE, 6)
    lte_pair = 6
    fed_three = slipped_streams(run, three, {lte_pair, lte_pair + 1}, set(), (GATE_PHASE, 2))
    run.checkpoint()

    close = release_ordered(run, STARTS_CLOSE, 3)
    releases = [model.release_time(run.contexts[c], sf, l) for c, sf, l in close]
    extended, after = close.index((33, 6, 3)), close.index((34, 2, 5))
    assert after == extended + 1 and releases[after] - releases[extended] == 16
    tie = close.index((35, 1, 0))
    assert close[tie + 1] == (36, 1, 0) and releases[tie] == releases[tie + 1]
    assert model.SUBFRAME + model.normal_offset(0) < LEADS_CLOSE[35], "the tied heads start before their lead"
    later_tie = close.index((35, 1, 1))
    assert close[later_tie + 1] == (36, 1, 1)
    fed_close = slipped_streams(run, close, {tie}, {extended, later_tie}, (GATE_PHASE, 3))
    run.checkpoint()

    run.plan[PLAN_WATCHDOG] = 80000
    run.plan[PLAN_PARAM] = fed_six
    run.plan[PLAN_PARAM + 1] = 700 * (len(six) + 4)
    run.plan[PLAN_PARAM + 2] = 700 * (len(three) + 4)
    run.plan[PLAN_PARAM + 3] = fed_six + fed_three
    run.plan[PLAN_PARAM + 4] = 700 * (len(close) + 4)
    return run


RUNS = [workload, latency, mode_switch, reset_core, reset_rf, reset_ring,
        frame_wrap, subframes, stalls, conflicts, ring, align,
        nr_priority, order, rf_edge, drop_switch, fifo_entries,
        count_hold, hold_edges, test_mode, realign, reset_pulses, rf_pulses, realign_leads]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("--out", type=Path, default=HERE)
    parser.add_argument("--held", action="append", default=[], metavar="RUN",
                        help="start the run with COUNT_HOLD set, as a bad copy for the vector check")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    HELD_RUNS.update(arguments.held)
    for build in RUNS:
        if arguments.runs and build.__name__ not in arguments.runs:
            continue
        run = build()
        run.write(arguments.out)
        print(f"{run.name}: {len(run.feed)} symbols fed, "
              f"{sum(len(e['beats']) for e in run.streams['lte'])} LTE beats")


if __name__ == "__main__":
    main()
