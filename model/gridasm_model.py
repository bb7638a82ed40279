from dataclasses import dataclass, field

# FRAME AND SYMBOL TIMING

FRAME = 1_228_800
HALF_FRAME = FRAME // 2
SUBFRAME = 122_880
SLOT = 61_440
NORMAL_OFFSETS = [0, 8832, 17600, 26368, 35136, 43904, 52672]
EXTENDED_SYMBOL = 10_240

BEATS = 600
HALF_BEATS = 300
CONTEXTS = 48
ECO_CONTEXTS = 24

COUNTER_NAMES = [
    "CONFLICT_COUNT",
    "LATE_COUNT",
    "DROP_COUNT",
    "ALIGN_DROP_COUNT",
    "TB_DROP_COUNT",
    "BANK_COLLISION_COUNT",
    "SYMBOL_COUNT",
]


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


# CONTEXT WORDS

@dataclass
class Context:
    lte_gain: int = 0x2000
    nr_gain: int = 0x2000
    cell_id: int = 0
    crs_shift: int = 0
    crs_port: int = 0
    crs_ports: int = 0
    mute: int = 0
    nr_priority: int = 0
    config_reserved: int = 0
    mbsfn_mask: int = 0
    pmch_mask: int = 0
    control_symbols: int = 1
    lead: int = 0
    crs_amp: int = 0x1000
    timing_reserved: int = 0

    def config_word(self):
        word = self.lte_gain & 0xFFFF
        word |= (self.nr_gain & 0xFFFF) << 16
        word |= (self.cell_id & 0x1FF) << 32
        word |= (self.crs_shift & 0x7) << 41
        word |= (self.crs_port & 0x3) << 44
        word |= (self.crs_ports & 0x3) << 46
        word |= (self.mute & 0x1) << 48
        word |= (self.nr_priority & 0x1) << 49
        word |= (self.config_reserved & 0x3FFF) << 50
        return word

    def timing_word(self):
        word = self.mbsfn_mask & 0x3FF
        word |= (self.pmch_mask & 0x3FF) << 10
        word |= (self.control_symbols & 0x3) << 20
        word |= (self.lead & 0xFFFFF) << 22
        word |= (self.crs_amp & 0xFFFF) << 42
        word |= (self.timing_reserved & 0x3F) << 58
        return word

    @classmethod
    def from_words(cls, config, timing):
        return cls(
            lte_gain=wrap16(config),
            nr_gain=wrap16(config >> 16),
            cell_id=(config >> 32) & 0x1FF,
            crs_shift=(config >> 41) & 0x7,
            crs_port=(config >> 44) & 0x3,
            crs_ports=(config >> 46) & 0x3,
            mute=(config >> 48) & 0x1,
            nr_priority=(config >> 49) & 0x1,
            config_reserved=(config >> 50) & 0x3FFF,
            mbsfn_mask=timing & 0x3FF,
            pmch_mask=(timing >> 10) & 0x3FF,
            control_symbols=(timing >> 20) & 0x3,
            lead=(timing >> 22) & 0xFFFFF,
            crs_amp=wrap16(timing >> 42),
            timing_reserved=(timing >> 58) & 0x3F,
        )

    def shift(self):
        return self.crs_shift if self.crs_shift < 6 else 0

    def ports_in_use(self):
        return {0: 1, 1: 2}.get(self.crs_ports, 4)

    def control_count(self):
        return 1 if self.control_symbols <= 1 else 2

    def is_mbsfn(self, subframe):
        return (self.mbsfn_mask >> subframe) & 1 == 1

    def is_pmch(self, subframe):
        return self.is_mbsfn(subframe) and (self.pmch_mask >> subframe) & 1 == 1


# START OFFSETS AND RELEASE

def normal_offset(symbol):
    return NORMAL_OFFSETS[symbol % 7] + (SLOT if symbol >= 7 else 0)


def start_offset(context, subframe, symbol):
    if not context.is_pmch(subframe):
        return normal_offset(symbol)
    if symbol < context.control_count():
        return normal_offset(symbol)
    if symbol <= 5:
        return EXTENDED_SYMBOL * symbol
    if symbol <= 11:
        return SLOT + EXTENDED_SYMBOL * (symbol - 6)
    return normal_offset(symbol)


def release_time(context, subframe, symbol):
    return (subframe * SUBFRAME + start_offset(context, subframe, symbol) - context.lead) % FRAME


def due_distance(time, release):
    return (time - release) % FRAME


def is_due(time, release):
    return due_distance(time, release) < HALF_FRAME


# GOLD SEQUENCE

GOLD_OFFSET = 1600
REFERENCE_SKIP = 20
MASK31 = (1 << 31) - 1


def x1_step(state):
    bit = (state ^ (state >> 3)) & 1
    return (state >> 1) | (bit << 30)


def x2_step(state):
    bit = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (bit << 30)


def step_matrix(step):
    return [step(1 << column) for column in range(31)]


def apply_matrix(matrix, state):
    result = 0
    column = 0
    while state:
        if state & 1:
            result ^= matrix[column]
        state >>= 1
        column += 1
    return result


def multiply_matrix(outer, inner):
    return [apply_matrix(outer, column) for column in inner]


def power_matrix(matrix, exponent):
    result = [1 << column for column in range(31)]
    while exponent:
        if exponent & 1:
            result = multiply_matrix(matrix, result)
        matrix = multiply_matrix(matrix, matrix)
        exponent >>= 1
    return result


# The hardware jumps both registers over 1620 steps with one constant matrix,
# so the model does the same and the self-test compares it with the plain recursion.
X1_JUMP = power_matrix(step_matrix(x1_step), GOLD_OFFSET + REFERENCE_SKIP)
X2_JUMP = power_matrix(step_matrix(x2_step), GOLD_OFFSET + REFERENCE_SKIP)
X1_START = apply_matrix(X1_JUMP, 1)


def gold_after_skip(c_init, count):
    """c(20) .. c(20 + count - 1)."""
    x1 = X1_START
    x2 = apply_matrix(X2_JUMP, c_init & MASK31)
    bits = []
    for _ in range(count):
        bits.append((x1 ^ x2) & 1)
        x1 = x1_step(x1)
        x2 = x2_step(x2)
    return bits


def crs_c_init(slot_number, symbol_in_slot, cell_id):
    value = (1 << 10) * (7 * (slot_number + 1) + symbol_in_slot + 1) * (2 * cell_id + 1)
    value += 2 * cell_id + 1
    return value % (1 << 31)


# CRS MAP

def crs_symbol(context, subframe, symbol):
    """Map of subcarrier k to (I, Q) for the CRS and blanked REs of one symbol."""
    slot_number = 2 * subframe + (1 if symbol >= 7 else 0)
    symbol_in_slot = symbol % 7
    if context.is_mbsfn(subframe):
        if symbol >= context.control_count():
            return {}
    ports = []
    for port in range(context.ports_in_use()):
        if port < 2 and symbol_in_slot in (0, 4):
            ports.append(port)
        if port >= 2 and symbol_in_slot == 1:
            ports.append(port)
    result = {}
    for port in ports:
        if port == 0:
            v = 0 if symbol_in_slot == 0 else 3
        elif port == 1:
            v = 3 if symbol_in_slot == 0 else 0
        elif port == 2:
            v = 3 * (slot_number % 2)
        else:
            v = 3 + 3 * (slot_number % 2)
        offset = (v + context.shift()) % 6
        if port == context.crs_port:
            bits = gold_after_skip(crs_c_init(slot_number, symbol_in_slot, context.cell_id), 400)
            amplitude = context.crs_amp
            negative = wrap16(-amplitude)
            for m in range(200):
                i_value = negative if bits[2 * m] else amplitude
                q_value = negative if bits[2 * m + 1] else amplitude
                result[6 * m + offset] = (i_value, q_value)
        else:
            for m in range(200):
                result[6 * m + offset] = (0, 0)
    return result


# BEATS AND TAGS

def pack_beat(re0, re1):
    return ((re0[0] & 0xFFFF) | (re0[1] & 0xFFFF) << 16
            | (re1[0] & 0xFFFF) << 32 | (re1[1] & 0xFFFF) << 48)


def unpack_beat(data):
    return ((wrap16(data), wrap16(data >> 16)), (wrap16(data >> 32), wrap16(data >> 48)))


def ingress_tag(context, symbol, subframe, owned, first):
    return ((context & 0x3F) | (symbol & 0xF) << 6 | (subframe & 0xF) << 10
            | (owned & 1) << 14 | (first & 1) << 15)


def feed_tag(context, symbol, subframe, word):
    half = 1 if word < HALF_BEATS else 0
    first = 1 if word == HALF_BEATS else 0
    return ((context & 0x3F) | (symbol & 0xF) << 6 | (subframe & 0xF) << 10
            | half << 14 | first << 15)


def feed_order():
    return list(range(HALF_BEATS, BEATS)) + list(range(HALF_BEATS))


# GAIN, MERGE AND CRS

def scale(value, gain):
    return sat16((value * gain + (1 << 12)) >> 13)


def scale_beat(data, gain):
    re0, re1 = unpack_beat(data)
    return (scale(re0[0], gain), scale(re0[1], gain)), (scale(re1[0], gain), scale(re1[1], gain))


@dataclass
class Symbol:
    """One symbol of one stream: tag fields and 600 beats of (data, owned bit)."""
    context: int
    symbol: int
    subframe: int
    data: list
    owned: list

    def key(self):
        return (self.context, self.symbol, self.subframe)

    def beats(self):
        return [(ingress_tag(self.context, self.symbol, self.subframe, self.owned[w], w == 0),
                 self.data[w]) for w in range(BEATS)]


def assemble(context, lte, nr):
    """Merged symbol in feed order as (tag, data) beats, and its conflict count."""
    conflicts = 0
    merged = []
    for prb in range(100):
        lte_owned = lte.owned[6 * prb]
        nr_owned = nr.owned[6 * prb]
        if lte_owned and nr_owned:
            conflicts += 1
        nr_wins = nr_owned and (not lte_owned or context.nr_priority)
        for w in range(6 * prb, 6 * prb + 6):
            if nr_wins:
                merged.extend(scale_beat(nr.data[w], context.nr_gain))
            elif lte_owned:
                merged.extend(scale_beat(lte.data[w], context.lte_gain))
            else:
                merged.extend([(0, 0), (0, 0)])
    for k, value in crs_symbol(context, lte.subframe, lte.symbol).items():
        merged[k] = value
    beats = []
    for w in feed_order():
        tag = feed_tag(lte.context, lte.symbol, lte.subframe, w)
        beats.append((tag, pack_beat(merged[2 * w], merged[2 * w + 1])))
    return beats, conflicts


# SYMBOL ORDER
# Both schedulers send their symbols in release order: rising release time R, each with its own
# context's lead, and rising context at equal R. Of two heads that differ, the one that comes first in
# that order is stale. A context of 48 or more counts with lead 0 and normal subframes.


def order_release(table, symbol):
    context = table[symbol.context] if symbol.context < CONTEXTS else Context()
    return release_time(context, symbol.subframe, symbol.symbol)


def lte_is_stale(table, lte, nr):
    """True when the LTE head comes before the NR head, so the LTE symbol is dropped."""
    forward = (order_release(table, nr) - order_release(table, lte)) % FRAME
    if forward == 0:
        return lte.context < nr.context
    return forward < HALF_FRAME


# REGISTER MAP

BLOCK_ID = 0x47524431
REVISION = 0x20

ADDRESS_ID = 0x0000
ADDRESS_CONTROL = 0x0001
ADDRESS_STATUS = 0x0002
ADDRESS_TIME = 0x0003
ADDRESS_REVISION = 0x0004
ADDRESS_COUNTERS = 0x0010
ADDRESS_CONTEXTS = 0x1000

STATUS_OK = 0
STATUS_CORE_RESET = 1
STATUS_BAD_ADDRESS = 2

CONTROL_MODE = 0x1
CONTROL_COUNT_HOLD = 0x2


def register_name(address):
    """The register at a ring address, or None for a bad address."""
    fixed = {ADDRESS_ID: "ID", ADDRESS_CONTROL: "CONTROL", ADDRESS_STATUS: "STATUS",
             ADDRESS_TIME: "TIME", ADDRESS_REVISION: "REVISION"}
    if address in fixed:
        return fixed[address]
    if ADDRESS_COUNTERS <= address < ADDRESS_COUNTERS + len(COUNTER_NAMES):
        return COUNTER_NAMES[address - ADDRESS_COUNTERS]
    if ADDRESS_CONTEXTS <= address < ADDRESS_CONTEXTS + 4 * CONTEXTS:
        return "CONTEXT"
    return None


# BLOCK MODEL

@dataclass
class Counters:
    values: dict = field(default_factory=lambda: {name: 0 for name in COUNTER_NAMES})
    held: bool = False

    def add(self, name, amount=1):
        if self.held:
            return
        self.values[name] = min(self.values[name] + amount, 0xFFFFFFFF)

    def clear(self, name=None):
        for key in ([name] if name else COUNTER_NAMES):
            self.values[key] = 0


class Block:
    """Symbol-level model of the block: alignment, drops, merge, release order and counters.

    Timing enters only through what the caller states: which symbol heads meet at the
    merge, whether the time base is valid when a symbol meets the merge or becomes waiting,
    and the time base value used to order waiting slots.
    """

    def __init__(self):
        self.table = {c: Context() for c in range(CONTEXTS)}
        self.mode = 0
        self.control = 0
        self.staging = 0
        self.time_base_valid = False
        self.counters = Counters()
        self.waiting = []
        self.fed = []

    def write_context(self, number, context):
        self.table[number] = context

    # RING ACCESSES
    # STATUS and TIME follow the cycle timing, which the model leaves out, so they read as None.

    def read_register(self, address):
        """(status, value) of a ring read."""
        name = register_name(address)
        if name is None:
            return STATUS_BAD_ADDRESS, 0
        if name == "ID":
            return STATUS_OK, BLOCK_ID
        if name == "REVISION":
            return STATUS_OK, REVISION
        if name == "CONTROL":
            return STATUS_OK, self.control
        if name in ("STATUS", "TIME"):
            return STATUS_OK, None
        if name == "CONTEXT":
            number, half = divmod(address - ADDRESS_CONTEXTS, 4)
            context = self.table[number]
            word = context.config_word() if half < 2 else context.timing_word()
            return STATUS_OK, (word >> 32 if half % 2 else word) & 0xFFFFFFFF
        return STATUS_OK, self.counters.values[name]

    def write_register(self, address, value):
        """Status of a ring write. ID, STATUS, TIME and REVISION keep their values."""
        name = register_name(address)
        if name is None:
            return STATUS_BAD_ADDRESS
        value &= 0xFFFFFFFF
        if name == "CONTROL":
            self.control = value & (CONTROL_MODE | CONTROL_COUNT_HOLD)
            self.counters.held = bool(self.control & CONTROL_COUNT_HOLD)
        elif name in COUNTER_NAMES:
            self.counters.clear(name)
        elif name == "CONTEXT":
            number, half = divmod(address - ADDRESS_CONTEXTS, 4)
            if half % 2 == 0:
                self.staging = value
            else:
                word = value << 32 | self.staging
                context = self.table[number]
                if half == 1:
                    self.table[number] = Context.from_words(word, context.timing_word())
                else:
                    self.table[number] = Context.from_words(context.config_word(), word)
        return STATUS_OK

    def core_reset(self):
        self.mode = 0
        self.control = 0
        self.counters.held = False
        self.staging = 0
        self.time_base_valid = False
        self.counters.clear()
        self.waiting = []

    def drop_reason(self, number):
        if number >= CONTEXTS:
            return "DROP_COUNT"
        if self.table[number].mute:
            return "DROP_COUNT"
        if self.mode == 1 and number >= ECO_CONTEXTS:
            return "DROP_COUNT"
        if not self.time_base_valid:
            return "TB_DROP_COUNT"
        return None

    def align(self, lte_queue, nr_queue):
        """Pairs the heads of both queues of Symbols; returns the pair or None."""
        while lte_queue and nr_queue:
            lte = lte_queue[0]
            nr = nr_queue[0]
            if lte.key() == nr.key():
                lte_queue.pop(0)
                nr_queue.pop(0)
                return lte, nr
            if lte_is_stale(self.table, lte, nr):
                lte_queue.pop(0)
            else:
                nr_queue.pop(0)
            self.counters.add("ALIGN_DROP_COUNT")
        return None

    def merge(self, lte, nr):
        """Merge a symbol pair; returns the waiting entry or None when dropped."""
        reason = self.drop_reason(lte.context)
        if reason:
            self.counters.add(reason)
            return None
        context = self.table[lte.context]
        beats, conflicts = assemble(context, lte, nr)
        self.counters.add("CONFLICT_COUNT", conflicts)
        release = release_time(context, lte.subframe, lte.symbol)
        return {"key": lte.key(), "beats": beats, "release": release}

    def make_waiting(self, entry, time):
        if not self.time_base_valid:
            self.counters.add("TB_DROP_COUNT")
            return
        if is_due(time, entry["release"]):
            self.counters.add("LATE_COUNT")
        self.waiting.append(entry)

    def pick(self, time):
        """The waiting slot the reader takes next at this time, or None."""
        due = [entry for entry in self.waiting if is_due(time, entry["release"])]
        if not due:
            return None
        best = max(due, key=lambda entry: (due_distance(time, entry["release"]), -self.waiting.index(entry)))
        self.waiting.remove(best)
        self.fed.append(best)
        self.counters.add("SYMBOL_COUNT")
        return best

    def time_base_lost(self):
        self.time_base_valid = False
        for _ in self.waiting:
            self.counters.add("TB_DROP_COUNT")
        self.waiting = []


# COUNT HOLD IN CORE CYCLES
# E is the execute cycle of a CONTROL write: the register block takes the written value at its end.
# Events pass one event register before they reach a counter, so a counter shows the events of cycle
# c from cycle c + 2.

def first_held_cycle(set_execute):
    """First cycle whose events a write that sets COUNT_HOLD in cycle set_execute drops."""
    return set_execute + 1


def last_held_cycle(clear_execute):
    """Last cycle whose events a write that clears COUNT_HOLD in cycle clear_execute drops."""
    return clear_execute


class CycleCounter:
    """One counter cycle by cycle: events, clearing writes and CONTROL writes by execute cycle.

    events maps a cycle to the amount of its event (0 to 2), clears is a set of execute cycles of
    clearing writes to the counter, and control maps execute cycles to written CONTROL values.
    """

    def __init__(self, events=None, clears=(), control=None, start=0):
        self.events = dict(events or {})
        self.clears = set(clears)
        self.control = dict(control or {})
        self.start = start

    def held(self, cycle):
        """True when the events of this cycle are dropped."""
        hold = False
        for execute in sorted(self.control):
            if execute < cycle:
                hold = bool(self.control[execute] & CONTROL_COUNT_HOLD)
        return hold

    def values(self, cycles):
        """The value the counter shows in each cycle 0 .. cycles - 1."""
        value = self.start
        amount = 0
        shown = []
        for cycle in range(cycles):
            shown.append(value)
            if cycle in self.clears:
                value = amount
            else:
                value = min(value + amount, 0xFFFFFFFF)
            amount = 0 if self.held(cycle) else self.events.get(cycle, 0)
        return shown
