import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gridasm_model as model


def gold_by_definition(c_init, length):
    """c(0) .. c(length - 1) straight from the recursions, one bit at a time."""
    total = length + model.GOLD_OFFSET + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + model.GOLD_OFFSET] + x2[n + model.GOLD_OFFSET]) % 2 for n in range(length)]


class GoldSequence(unittest.TestCase):
    def test_matches_definition(self):
        generator = random.Random(11)
        starts = [0, 1, (1 << 31) - 1, 0x2AAAAAAA]
        starts += [generator.getrandbits(31) for _ in range(6)]
        starts += [model.crs_c_init(ns, l, cell) for ns, l, cell in ((0, 0, 0), (19, 4, 503), (7, 1, 301))]
        for c_init in starts:
            with self.subTest(c_init=c_init):
                reference = gold_by_definition(c_init, 420)
                self.assertEqual(model.gold_after_skip(c_init, 400), reference[20:420])

    def test_jump_is_1620_steps(self):
        state = 1
        for _ in range(1620):
            state = model.x1_step(state)
        self.assertEqual(model.X1_START, state)

    def test_c_init(self):
        self.assertEqual(model.crs_c_init(0, 0, 0), 1024 * 8 + 1)
        self.assertEqual(model.crs_c_init(3, 2, 10), (1024 * (7 * 4 + 3) * 21 + 21) % (1 << 31))
        self.assertLess(model.crs_c_init(19, 6, 503), 1 << 31)


class StartOffsets(unittest.TestCase):
    def test_normal_schedule_sums(self):
        lengths = [(160 + 2048) * 4] + [(144 + 2048) * 4] * 6
        position = 0
        for symbol in range(14):
            self.assertEqual(model.normal_offset(symbol), position)
            position += lengths[symbol % 7]
        self.assertEqual(position, model.SUBFRAME)
        self.assertEqual(2 * model.SLOT, model.SUBFRAME)
        self.assertEqual(10 * model.SUBFRAME, model.FRAME)
        self.assertEqual(4 * 30_720 * 10, model.FRAME)

    def test_pmch_schedule(self):
        for control in (1, 2):
            context = model.Context(mbsfn_mask=0b10, pmch_mask=0b10, control_symbols=control)
            extended = (512 + 2048) * 4
            self.assertEqual(6 * extended, model.SLOT)
            for symbol in range(12):
                offset = model.start_offset(context, 1, symbol)
                if symbol < control:
                    self.assertEqual(offset, model.normal_offset(symbol))
                else:
                    self.assertEqual(offset, (symbol // 6) * model.SLOT + (symbol % 6) * extended)
        context = model.Context(mbsfn_mask=0b10, pmch_mask=0b10, control_symbols=2)
        self.assertEqual(model.start_offset(context, 1, 2) - model.normal_offset(2), 720 * 4)

    def test_pmch_needs_mbsfn(self):
        context = model.Context(mbsfn_mask=0b0, pmch_mask=0b10, control_symbols=2)
        self.assertEqual(model.start_offset(context, 1, 3), model.normal_offset(3))
        context = model.Context(mbsfn_mask=0b10, pmch_mask=0, control_symbols=2)
        self.assertEqual(model.start_offset(context, 1, 3), model.normal_offset(3))

    def test_control_symbol_codes(self):
        for code, count in ((0, 1), (1, 1), (2, 2), (3, 2)):
            self.assertEqual(model.Context(control_symbols=code).control_count(), count)

    def test_release_and_due(self):
        context = model.Context(lead=6144)
        self.assertEqual(model.release_time(context, 0, 0), model.FRAME - 6144)
        self.assertTrue(model.is_due(10, model.FRAME - 6144))
        self.assertFalse(model.is_due(10, 11))
        self.assertTrue(model.is_due(11, 11))
        self.assertTrue(model.is_due(0, model.HALF_FRAME + 1))
        self.assertFalse(model.is_due(0, model.HALF_FRAME))


class Gain(unittest.TestCase):
    def test_against_exact_rounding(self):
        generator = random.Random(5)
        edges = [-32768, -32767, -1, 0, 1, 32767, 4096, -4096]
        pairs = [(x, g) for x in edges for g in edges]
        pairs += [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(2000)]
        for x, g in pairs:
            exact = Fraction(x * g, 8192) + Fraction(1, 2)
            rounded = exact.numerator // exact.denominator
            self.assertEqual(model.scale(x, g), max(-32768, min(32767, rounded)), (x, g))

    def test_unity(self):
        for x in (-32768, -5, 0, 7, 32767):
            self.assertEqual(model.scale(x, 0x2000), x)


class CrsMap(unittest.TestCase):
    def test_positions(self):
        context = model.Context(crs_ports=2, crs_port=1, crs_shift=2, cell_id=77, crs_amp=1234)
        zero = model.crs_symbol(context, 0, 0)
        self.assertEqual(len(zero), 400)
        self.assertEqual(sorted({k % 6 for k in zero}), [2, 5])
        own = [value for k, value in zero.items() if k % 6 == 5]
        self.assertTrue(all(abs(i) == 1234 and abs(q) == 1234 for i, q in own))
        self.assertTrue(all(value == (0, 0) for k, value in zero.items() if k % 6 == 2))
        self.assertEqual(sorted({k % 6 for k in model.crs_symbol(context, 0, 8)}), [2, 5])
        self.assertEqual(model.crs_symbol(context, 0, 2), {})

    def test_mbsfn_only_control(self):
        context = model.Context(crs_ports=2, mbsfn_mask=0b100, control_symbols=1)
        self.assertEqual(len(model.crs_symbol(context, 2, 0)), 400)
        self.assertEqual(model.crs_symbol(context, 2, 1), {})
        self.assertEqual(model.crs_symbol(context, 2, 4), {})
        context.control_symbols = 2
        self.assertEqual(len(model.crs_symbol(context, 2, 1)), 400)
        self.assertEqual(len(model.crs_symbol(context, 3, 4)), 400)

    def test_shift_codes(self):
        for code in (6, 7):
            context = model.Context(crs_shift=code)
            self.assertEqual(sorted({k % 6 for k in model.crs_symbol(context, 0, 0)}), [0])

    def test_own_port_values(self):
        context = model.Context(crs_ports=0, crs_port=0, cell_id=5, crs_amp=-300)
        crs = model.crs_symbol(context, 4, 11)
        bits = gold_by_definition(model.crs_c_init(9, 4, 5), 420)
        for m in range(200):
            k = 6 * m + 3
            expected = (300 if bits[2 * (m + 10)] else -300, 300 if bits[2 * (m + 10) + 1] else -300)
            self.assertEqual(crs[k], expected)


class Assembly(unittest.TestCase):
    def symbol(self, owned_first, seed):
        generator = random.Random(seed)
        data = [generator.getrandbits(64) for _ in range(600)]
        owned = [generator.getrandbits(1) for _ in range(600)]
        for prb, bit in enumerate(owned_first):
            owned[6 * prb] = bit
        return model.Symbol(3, 2, 1, data, owned)

    def test_merge_rules(self):
        lte_first = [p % 2 for p in range(100)]
        nr_first = [1 if p % 3 == 0 else 0 for p in range(100)]
        lte = self.symbol(lte_first, 1)
        nr = self.symbol(nr_first, 2)
        context = model.Context(lte_gain=0x2000, nr_gain=0x1000, crs_ports=0, crs_port=3)
        beats, conflicts = model.assemble(context, lte, nr)
        self.assertEqual(conflicts, sum(1 for p in range(100) if lte_first[p] and nr_first[p]))
        self.assertEqual(len(beats), 600)
        self.assertEqual(beats[0][0] >> 14, 0b10)
        self.assertEqual(beats[300][0] >> 14, 0b01)
        by_word = dict(zip(model.feed_order(), beats))
        for w in (7, 13, 300, 599):
            prb = w // 6
            tag, data = by_word[w]
            if lte_first[prb]:
                self.assertEqual(data, lte.data[w])
            elif nr_first[prb]:
                self.assertEqual(model.unpack_beat(data), model.scale_beat(nr.data[w], 0x1000))
            else:
                self.assertEqual(data, 0)


    def test_nr_priority(self):
        lte_first = [1 if p % 4 in (0, 1) else 0 for p in range(100)]
        nr_first = [1 if p % 4 in (0, 2) else 0 for p in range(100)]
        lte = self.symbol(lte_first, 3)
        nr = self.symbol(nr_first, 4)
        for priority in (0, 1):
            with self.subTest(nr_priority=priority):
                context = model.Context(lte_gain=0x1800, nr_gain=-0x1555, crs_ports=0, crs_port=3,
                                        nr_priority=priority)
                beats, conflicts = model.assemble(context, lte, nr)
                self.assertEqual(conflicts, 25)
                by_word = dict(zip(model.feed_order(), beats))
                for w in range(600):
                    prb = w // 6
                    if lte_first[prb] and nr_first[prb]:
                        source, gain = (nr, -0x1555) if priority else (lte, 0x1800)
                    elif lte_first[prb]:
                        source, gain = lte, 0x1800
                    elif nr_first[prb]:
                        source, gain = nr, -0x1555
                    else:
                        source = None
                    data = by_word[w][1]
                    if source is None:
                        self.assertEqual(data, 0, w)
                    else:
                        self.assertEqual(model.unpack_beat(data), model.scale_beat(source.data[w], gain), w)

    def test_symbol_takes_bit_at_merge(self):
        block = model.Block()
        block.time_base_valid = True
        lte = self.symbol([1] * 100, 5)
        nr = self.symbol([1] * 100, 6)
        block.write_context(3, model.Context(nr_priority=1, crs_ports=0, crs_port=3))
        first = block.merge(lte, nr)
        block.write_context(3, model.Context(nr_priority=0, crs_ports=0, crs_port=3))
        second = block.merge(lte, nr)
        for w in (1, 300, 599):
            position = model.feed_order().index(w)
            self.assertEqual(first["beats"][position][1], nr.data[w])
            self.assertEqual(second["beats"][position][1], lte.data[w])
        self.assertEqual(block.counters.values["CONFLICT_COUNT"], 200)


class ConfigurationWord(unittest.TestCase):
    def test_fields(self):
        context = model.Context(lte_gain=-1, nr_gain=0x1234, cell_id=503, crs_shift=7, crs_port=2, crs_ports=3,
                                mute=1, nr_priority=1, config_reserved=0x2AAA)
        word = context.config_word()
        self.assertEqual((word >> 48) & 1, 1)
        self.assertEqual((word >> 49) & 1, 1)
        self.assertEqual(word >> 50, 0x2AAA)
        self.assertEqual(model.Context.from_words(word, 0).config_word(), word)

    def test_bit_49_alone(self):
        self.assertEqual(model.Context(nr_priority=1, lte_gain=0, nr_gain=0).config_word(), 1 << 49)
        self.assertEqual(model.Context(config_reserved=0x3FFF, lte_gain=0, nr_gain=0).config_word(), 0x3FFF << 50)
        every = (1 << 64) - 1
        back = model.Context.from_words(every, 0)
        self.assertEqual((back.nr_priority, back.config_reserved), (1, 0x3FFF))
        self.assertEqual(back.config_word(), every)


class Registers(unittest.TestCase):
    def test_identification(self):
        block = model.Block()
        self.assertEqual(block.read_register(0x0000), (model.STATUS_OK, 0x47524431))
        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x00000020))

    def test_read_only_writes_answer_ok(self):
        block = model.Block()
        for address, value in ((0x0004, 0xFFFFFFFF), (0x0004, 0x0), (0x0000, 0x12345678)):
            self.assertEqual(block.write_register(address, value), model.STATUS_OK)
        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x20))
        self.assertEqual(block.read_register(0x0000), (model.STATUS_OK, 0x47524431))

    def test_bad_addresses(self):
        block = model.Block()
        for address in (0x0005, 0x0007, 0x000F, 0x0017, 0x0100, 0x0FFF, 0x10C0, 0x10FF, 0x2000, 0xFFFF):
            with self.subTest(address=hex(address)):
                self.assertEqual(block.read_register(address), (model.STATUS_BAD_ADDRESS, 0))
                self.assertEqual(block.write_register(address, 0xDEADBEEF), model.STATUS_BAD_ADDRESS)

    def test_control_and_counters(self):
        block = model.Block()
        block.write_register(0x0001, 0xFFFFFFFD)
        self.assertEqual(block.read_register(0x0001), (model.STATUS_OK, 1))
        block.counters.add("LATE_COUNT", 3)
        block.counters.add("SYMBOL_COUNT", 2)
        block.write_register(0x0011, 0x5)
        self.assertEqual(block.read_register(0x0011), (model.STATUS_OK, 0))
        self.assertEqual(block.read_register(0x0016), (model.STATUS_OK, 2))
        block.core_reset()
        self.assertEqual(block.read_register(0x0001), (model.STATUS_OK, 0))
        self.assertEqual(block.read_register(0x0004), (model.STATUS_OK, 0x20))

    def test_context_window(self):
        block = model.Block()
        block.write_register(0x1014, 0xAAAA0001)
        self.assertEqual(block.read_register(0x1014)[1], model.Context().config_word() & 0xFFFFFFFF)
        block.write_register(0x1015, 0xBBBB0002)
        block.write_register(0x1016, 0xCCCC0003)
        block.write_register(0x1017, 0xDDDD0004)
        self.assertEqual([block.read_register(0x1014 + k)[1] for k in range(4)],
                         [0xAAAA0001, 0xBBBB0002, 0xCCCC0003, 0xDDDD0004])
        self.assertEqual(block.table[5].config_word(), 0xBBBB0002AAAA0001)
        self.assertEqual(block.table[5].timing_word(), 0xDDDD0004CCCC0003)
        block.write_register(0x10BE, 0x5555AAAA)
        block.write_register(0x10B1, 0x3C3CC3C3)
        self.assertEqual(block.table[44].config_word(), 0x3C3CC3C35555AAAA)


class CountHold(unittest.TestCase):
    def test_control_bits(self):
        block = model.Block()
        for written, read in ((0x2, 0x2), (0x3, 0x3), (0x1, 0x1), (0xFFFFFFFE, 0x2), (0xFFFFFFFF, 0x3), (0x0, 0x0)):
            with self.subTest(written=hex(written)):
                block.write_register(model.ADDRESS_CONTROL, written)
                self.assertEqual(block.read_register(model.ADDRESS_CONTROL), (model.STATUS_OK, read))
                self.assertEqual(block.counters.held, bool(read & 2))

    def test_held_events_are_lost(self):
        block = model.Block()
        for name in model.COUNTER_NAMES:
            block.counters.add(name, 4)
        block.write_register(model.ADDRESS_CONTROL, 0x2)
        for name in model.COUNTER_NAMES:
            block.counters.add(name, 7)
        self.assertEqual(block.counters.values, {name: 4 for name in model.COUNTER_NAMES})
        block.write_register(model.ADDRESS_CONTROL, 0x0)
        block.counters.add("SYMBOL_COUNT")
        self.assertEqual(block.read_register(0x0016), (model.STATUS_OK, 5))

    def test_clear_while_held(self):
        block = model.Block()
        block.counters.add("CONFLICT_COUNT", 9)
        block.counters.add("LATE_COUNT", 2)
        block.write_register(model.ADDRESS_CONTROL, 0x3)
        block.write_register(0x0010, 0x0)
        block.counters.add("CONFLICT_COUNT", 5)
        self.assertEqual(block.read_register(0x0010), (model.STATUS_OK, 0))
        self.assertEqual(block.read_register(0x0011), (model.STATUS_OK, 2))
        block.write_register(model.ADDRESS_CONTROL, 0x1)
        block.counters.add("CONFLICT_COUNT", 5)
        self.assertEqual(block.read_register(0x0010), (model.STATUS_OK, 5))

    def test_core_reset_clears_hold(self):
        block = model.Block()
        block.write_register(model.ADDRESS_CONTROL, 0x2)
        block.core_reset()
        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), (model.STATUS_OK, 0))
        block.counters.add("DROP_COUNT")
        self.assertEqual(block.read_register(0x0012), (model.STATUS_OK, 1))

    def test_cycle_rule(self):
        self.assertEqual(model.first_held_cycle(40), 41)
        self.assertEqual(model.last_held_cycle(90), 90)
        # one event in every cycle, hold set in cycle 40 and cleared in cycle 90
        counter = model.CycleCounter(events={cycle: 1 for cycle in range(200)}, control={40: 0x2, 90: 0x0})
        held = [cycle for cycle in range(200) if counter.held(cycle)]
        self.assertEqual(held, list(range(41, 91)))
        shown = counter.values(200)
        # events of cycles 0 to 40 are counted, the last of them shown from cycle 42
        self.assertEqual(shown[41], 40)
        self.assertEqual(shown[42], 41)
        self.assertEqual(set(shown[42:93]), {41})
        # events from cycle 91 on are counted again
        self.assertEqual(shown[93], 42)
        self.assertEqual(shown[199], 41 + len(range(91, 198)))

    def test_single_events_at_the_edges(self):
        for cycle, counted in ((39, True), (40, True), (41, False), (60, False), (90, False), (91, True)):
            with self.subTest(cycle=cycle):
                counter = model.CycleCounter(events={cycle: 1}, control={40: 0x2, 90: 0x0})
                self.assertEqual(counter.values(120)[-1], 1 if counted else 0)

    def test_counter_changes_in_the_cycle_after_the_setting_write(self):
        counter = model.CycleCounter(events={40: 2}, control={40: 0x2}, start=7)
        shown = counter.values(50)
        self.assertEqual(shown[41], 7)
        self.assertEqual(shown[42], 9)
        self.assertEqual(set(shown[42:]), {9})

    def test_clearing_write_while_held(self):
        counter = model.CycleCounter(events={cycle: 1 for cycle in range(100)}, clears={60},
                                     control={30: 0x2, 80: 0x0}, start=100)
        shown = counter.values(100)
        self.assertEqual(shown[40], 131)
        self.assertEqual(shown[61], 0)
        self.assertEqual(set(shown[61:82]), {0})
        self.assertEqual(shown[82], 0)
        self.assertEqual(shown[83], 1)

    def test_saturation_is_kept_while_held(self):
        counter = model.CycleCounter(events={cycle: 2 for cycle in range(20)}, control={10: 0x2},
                                     start=0xFFFFFFF0)
        self.assertEqual(counter.values(30)[-1], 0xFFFFFFFF)


class Alignment(unittest.TestCase):
    def symbol(self, context, symbol, subframe):
        return model.Symbol(context, symbol, subframe, [0] * 600, [0] * 600)

    def stale(self, lte, nr, table=None):
        return model.lte_is_stale(table or model.Block().table, lte, nr)

    def test_release_order_with_leads(self):
        # Six contexts whose leads lie up to 906,600 rf cycles apart, one symbol time in release order,
        # the releases 768,014 to 773,367
        leads = {10: 411_593, 40: 353_537, 20: 912_923, 28: 1_030_893, 26: 124_293, 12: 706_546}
        block = model.Block()
        for context, lead in leads.items():
            block.write_context(context, model.Context(lead=lead))
        sent = [self.symbol(12, 0, 2), self.symbol(28, 9, 4), self.symbol(40, 2, 9),
                self.symbol(26, 4, 7), self.symbol(20, 10, 3), self.symbol(10, 9, 9)]
        releases = [model.order_release(block.table, symbol) for symbol in sent]
        self.assertEqual(releases, [768_014, 768_467, 769_983, 771_003, 772_325, 773_367])
        for first, second in zip(sent, sent[1:]):
            self.assertTrue(self.stale(first, second, block.table))
            self.assertFalse(self.stale(second, first, block.table))
        # LTE leaves out context 40's symbol: NR's copy is dropped alone and the rest pair up
        lte = [s for s in sent if s.context != 40]
        nr = list(sent)
        for symbol in list(lte):
            self.assertEqual(block.align(lte, nr), (symbol, symbol))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 1)

    def test_release_time_of_tables_contexts_only(self):
        # A context of 48 or more counts with lead 0 and normal subframes
        block = model.Block()
        self.assertEqual(model.order_release(block.table, self.symbol(50, 3, 1)),
                         model.SUBFRAME + model.normal_offset(3))
        block.write_context(5, model.Context(lead=1000, mbsfn_mask=2, pmch_mask=2, control_symbols=1))
        self.assertEqual(model.order_release(block.table, self.symbol(5, 3, 1)),
                         model.SUBFRAME + 3 * model.EXTENDED_SYMBOL - 1000)
        self.assertTrue(self.stale(self.symbol(50, 3, 1), self.symbol(5, 3, 1), block.table))

    def test_stale_head_of_either_stream(self):
        block = model.Block()
        a = self.symbol(1, 0, 0)
        b = self.symbol(1, 1, 0)
        self.assertEqual(block.align([a, b], [b]), (b, b))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 1)
        lte = [a]
        nr = [b, a]
        self.assertEqual(block.align(lte, nr), None)
        self.assertEqual((lte, nr), ([], [b, a]))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 2)

    def test_back_pressure(self):
        # After a core reset LTE's port takes beat 0 of symbol 6 long before NR's port takes beat 0 of
        # symbol 5. The earlier acceptance would drop LTE's 6, then NR's 5 and so on without end; the
        # release order drops NR's 5 alone.
        block = model.Block()
        symbols = [self.symbol(0, l, 0) for l in range(5, 12)]
        lte = symbols[1:]
        nr = symbols[:]
        self.assertEqual(block.align(lte, nr), (symbols[1], symbols[1]))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 1)
        for symbol in symbols[2:]:
            self.assertEqual(block.align(lte, nr), (symbol, symbol))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 1)

    def test_equal_first_beat_cycles(self):
        # NR leaves out b and both beats 0 come in one cycle. Equal acceptance dropped NR's c; b is
        # stale and LTE's alone is dropped.
        block = model.Block()
        a, b, c, d = (self.symbol(0, l, 3) for l in (4, 5, 6, 7))
        lte = [a, b, c, d]
        nr = [a, c, d]
        self.assertEqual(block.align(lte, nr), (a, a))
        self.assertEqual(block.align(lte, nr), (c, c))
        self.assertEqual(block.align(lte, nr), (d, d))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 1)

    def test_frame_wrap(self):
        last = self.symbol(2, 13, 9)
        first = self.symbol(2, 0, 0)
        self.assertTrue(self.stale(last, first))
        self.assertFalse(self.stale(first, last))
        block = model.Block()
        self.assertEqual(block.align([first], [last, first]), (first, first))
        self.assertEqual(block.align([last, first], [first]), (first, first))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 2)

    def test_half_frame(self):
        lte = self.symbol(0, 0, 0)
        self.assertTrue(self.stale(lte, self.symbol(0, 69 % 14, 69 // 14)))
        self.assertFalse(self.stale(lte, self.symbol(0, 70 % 14, 70 // 14)))
        self.assertTrue(self.stale(lte, self.symbol(0, 1, 0)))
        self.assertFalse(self.stale(lte, self.symbol(0, 13, 9)))

    def test_contexts_in_one_symbol_time(self):
        low = self.symbol(3, 6, 2)
        high = self.symbol(17, 6, 2)
        self.assertTrue(self.stale(low, high))
        self.assertFalse(self.stale(high, low))
        block = model.Block()
        self.assertEqual(block.align([low, high], [high]), (high, high))
        self.assertEqual(block.align([high], [low, high]), (high, high))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 2)
        first, left_out, last = (self.symbol(c, 6, 2) for c in (0, 1, 2))
        lte = [first, left_out, last]
        nr = [first, last]
        self.assertEqual(block.align(lte, nr), (first, first))
        self.assertEqual(block.align(lte, nr), (last, last))
        self.assertEqual(block.counters.values["ALIGN_DROP_COUNT"], 3)


if __name__ == "__main__":
    unittest.main()
