"""Direct checks of the Redstart-CORR model."""

import pathlib
import random
import sys
import unittest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import corr_model as cm
from corr_model import LAGS

TAIL = LAGS - 1
import make_cases

ALL = (1, 1, 1, 1)


def block(lags=LAGS, auto_drain=True):
    registers = cm.corr_block(lags, auto_drain)
    return registers, registers.engine


def write_bank(registers, bank, words):
    base = cm.ADDR_BANK_B if bank else cm.ADDR_BANK_A
    for index, word in enumerate(words):
        assert registers.write(base + 4 * index, word) == cm.OKAY


def settle(registers, rx_en, code_seq=0xE4, periods=1):
    registers.write(cm.ADDR_RX_EN, rx_en)
    registers.write(cm.ADDR_CODE_SEQ, code_seq)
    registers.write(cm.ADDR_PERIODS, periods)


def chip(bank, code, index):
    return bank[64 * code + index // 32] >> (index % 32) & 1


def words_of(bits):
    """Sample bits of one period (2,048 list entries) as 256 bytes."""
    return [sum(bits[8 * word + j] << j for j in range(8)) for word in range(256)]


def run_frame(engine, rows):
    """frame_sync, the 16-cycle lead, then one (data, valid) row per cycle."""
    engine.clock(frame_sync=True)
    for _ in range(cm.LEAD - 1):
        engine.clock()
    for data, valid in rows:
        engine.clock(False, data, valid)


def rows_of(per_rx_words, valid=None):
    """per_rx_words: one list of 16-bit words per receiver."""
    count = len(per_rx_words[0])
    rows = []
    for word in range(count):
        data = tuple(words[word] for words in per_rx_words)
        flags = valid[word] if valid else ALL
        rows.append((data, flags))
    return rows


def bins_of(words, lags=LAGS):
    """Bins of one receiver's profile from its stream words."""
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value

    bins = []
    for word in words:
        for half in (0, 32):
            bins.append((signed(word.data >> half & 0xFFFF), signed(word.data >> (half + 16) & 0xFFFF)))
    return bins


def profiles(words, lags=LAGS):
    per = lags // 2
    return {(chunk[0].frame, chunk[0].period, chunk[0].rx): bins_of(chunk)
            for chunk in (words[n:n + per] for n in range(0, len(words), per))}


class Arithmetic(unittest.TestCase):

    def test_all_ones(self):
        registers, engine = block()
        write_bank(registers, 1, [0xFFFF_FFFF] * 256)
        registers.write(cm.ADDR_BANK, 1)
        settle(registers, rx_en=0x1, periods=2)
        i_only = [0x00FF] * 256

        valid = [ALL] * 512
        valid[256 + 100] = (0, 1, 1, 1)
        run_frame(engine, rows_of([i_only * 2, [0] * 512, [0] * 512, [0] * 512], valid))

        result = profiles(engine.sent)
        self.assertEqual(set(result[(0, 0, 0)]), {(2048, -2048)})
        self.assertEqual(set(result[(0, 1, 0)]), {(2040, -2040)})

    def test_echo_lag_40_with_alternating_codes(self):
        rng = random.Random(7)
        bank = [rng.getrandbits(32) for _ in range(256)]
        registers, engine = block()
        write_bank(registers, 1, bank)
        registers.write(cm.ADDR_BANK, 1)
        settle(registers, rx_en=0x1, code_seq=0x44, periods=2)

        # Period 1 sends code 1, and its first 40 echo chips are the end of code 0.
        echo = [chip(bank, 0, 2048 + n - 40) if n < 40 else chip(bank, 1, n - 40)
                for n in range(2048)]
        noise = [rng.getrandbits(16) for _ in range(256)]
        rx0 = noise + [word | word << 8 for word in words_of(echo)]
        run_frame(engine, rows_of([rx0, [0] * 512, [0] * 512, [0] * 512]))

        result = profiles(engine.sent)
        self.assertEqual(result[(0, 1, 0)][40], (2048, 2048))
        self.assertLess(max(abs(i) for i, _ in result[(0, 1, 0)][:40]), 300)
        self.assertLess(abs(result[(0, 0, 0)][40][0]), 300)

    def test_first_window_from_tail_of_period_0(self):
        rng = random.Random(8)
        bank = [rng.getrandbits(32) for _ in range(256)]
        correlator = cm.Correlator(LAGS)
        code = cm.Correlator.code_chips(bank, 2)
        run = correlator.chip_run(code, code)

        # Window 0: the last LAGS - 1 chips of the code, then chips 0..7.
        window = correlator.window(run, 0)
        expected = [chip(bank, 2, 2048 - TAIL + i) for i in range(TAIL)] + [chip(bank, 2, i) for i in range(8)]
        self.assertEqual([window >> i & 1 for i in range(LAGS + 7)], expected)

        registers, engine = block()
        write_bank(registers, 1, bank)
        registers.write(cm.ADDR_BANK, 1)
        settle(registers, rx_en=0x3, code_seq=0x02, periods=1)
        lag_tail = [chip(bank, 2, 2048 + n - TAIL) if n < TAIL else chip(bank, 2, n - TAIL) for n in range(2048)]
        lag1 = [chip(bank, 2, 2047) if n < 1 else chip(bank, 2, n - 1) for n in range(2048)]
        run_frame(engine, rows_of([[w | w << 8 for w in words_of(lag_tail)],
                                   [w | w << 8 for w in words_of(lag1)], [0] * 256, [0] * 256]))
        result = profiles(engine.sent)
        self.assertEqual(result[(0, 0, 0)][TAIL], (2048, 2048))
        self.assertEqual(result[(0, 0, 1)][1], (2048, 2048))

    def test_window_form_matches_definition(self):
        rng = random.Random(9)
        for lags in (64, 48):
            correlator = cm.Correlator(lags)
            code = [rng.getrandbits(1) for _ in range(2048)]
            previous = [rng.getrandbits(1) for _ in range(2048)]
            words = [rng.getrandbits(16) for _ in range(256)]
            valid = [rng.random() > 0.1 for _ in range(256)]
            run = correlator.chip_run(sum(b << n for n, b in enumerate(code)),
                                      sum(b << n for n, b in enumerate(previous)))

            def sign(bit):
                return 1 if bit else -1

            def chip_at(m):
                return code[m] if m >= 0 else previous[2048 + m]

            reference = []
            for lag in range(lags):
                sums = [0, 0]
                for n in range(2048):
                    if valid[n // 8]:
                        for part in (0, 1):
                            bit = words[n // 8] >> (8 * part + n % 8) & 1
                            sums[part] += sign(bit) * sign(chip_at(n - lag))
                reference.append(tuple(sums))
            self.assertEqual(correlator.profile(words, valid, run), reference)
            self.assertEqual(correlator.profile_by_window(words, valid, run), reference)

    def test_word_layout(self):
        correlator = cm.Correlator(48)
        bins = [(2048, -2048), (-1, 5)] + [(0, 0)] * 46
        words = correlator.pack(bins)
        self.assertEqual(len(words), 24)
        self.assertEqual(words[0], 0x0005_FFFF_F800_0800)


class Frames(unittest.TestCase):

    def setUp(self):
        self.registers, self.engine = block(auto_drain=False)
        write_bank(self.registers, 1, [0x1234_5678] * 256)
        self.registers.write(cm.ADDR_BANK, 1)

    def test_stream_order_and_sideband(self):
        settle(self.registers, rx_en=0x5, periods=2)
        run_frame(self.engine, rows_of([[0] * 512] * 4))
        self.assertEqual(self.engine.held_slots(), [0, 1])
        words = self.engine.slot_taken(0) + self.engine.slot_taken(1)

        order = [(w.frame, w.period, w.rx) for w in words[::LAGS // 2]]
        self.assertEqual(order, [(0, 0, 0), (0, 0, 2), (0, 1, 0), (0, 1, 2)])
        self.assertEqual([n for n, w in enumerate(words) if w.last],
                         [(k + 1) * (LAGS // 2) - 1 for k in range(4)])

    def test_overflow_drops_ninth_period(self):
        settle(self.registers, rx_en=0x3, periods=10)
        rows = rows_of([[0] * 256] * 4)
        self.engine.clock(frame_sync=True)
        for _ in range(cm.LEAD - 1):
            self.engine.clock()
        for period in range(10):
            for data, valid in rows:
                self.engine.clock(False, data, valid)
            if period == 8:
                self.assertEqual(self.engine.dropped, [(0, 8)])
                self.engine.slot_taken(0)

        self.assertTrue(self.registers.status & cm.OVERFLOW)
        periods = [self.engine.slots[s].period for s in self.engine.held_slots()]
        self.assertEqual(periods, [1, 2, 3, 4, 5, 6, 7, 9])

    def test_zero_mask_frame(self):
        settle(self.registers, rx_en=0x0, periods=4)
        self.engine.clock(frame_sync=True)
        self.assertEqual(self.engine.held, 0)
        self.assertFalse(self.engine.busy)
        bank, _ = self.registers.read(cm.ADDR_BANK)
        self.assertEqual(bank & (cm.BANK_ACTIVE | cm.BANK_PENDING), cm.BANK_ACTIVE)
        self.assertTrue(self.registers.status & cm.FRAME_DONE)

        # The next frame counts the zero-mask one.
        settle(self.registers, rx_en=0x1, periods=1)
        run_frame(self.engine, rows_of([[0] * 256] * 4))
        self.assertEqual(self.engine.slots[self.engine.held_slots()[0]].frame, 1)

    def test_sync_during_frame_ignored(self):
        settle(self.registers, rx_en=0x1, periods=1)
        self.engine.clock(frame_sync=True)
        for cycle in range(1, cm.LEAD + 256):
            self.engine.clock(frame_sync=cycle in (5, 100, cm.LEAD + 255))
        self.assertTrue(self.registers.status & cm.SYNC_IGNORED)
        self.assertEqual(self.engine.held, 1)
        self.assertEqual(self.engine.frame_count, 1)

        # One cycle after the last word a frame_sync is taken.
        self.engine.clock(frame_sync=True)
        self.assertEqual(self.engine.frame_count, 2)
        self.assertTrue(self.engine.busy)

    def test_gap_status(self):
        settle(self.registers, rx_en=0x5, periods=1)
        self.engine.clock(frame_sync=True)
        for _ in range(cm.LEAD - 1):
            self.engine.clock(False, (0,) * 4, (0, 0, 0, 0))
        self.assertEqual(self.registers.status & cm.GAP_MASK, 0)
        for word in range(256):
            self.engine.clock(False, (0,) * 4, (1, 0, 1, 1) if word != 9 else (1, 0, 0, 1))
        self.assertEqual(self.registers.status & cm.GAP_MASK, 0x4)


class RegisterMap(unittest.TestCase):

    def test_reset_values_and_access(self):
        registers, _ = block(lags=56)
        expected = {cm.ADDR_ID: 0x5243_0238, cm.ADDR_RX_EN: 0, cm.ADDR_CODE_SEQ: 0xE4,
                    cm.ADDR_PERIODS: 1, cm.ADDR_BANK: cm.BANK_READY, cm.ADDR_STATUS: 0,
                    cm.ADDR_IRQ_EN: 0, 0x01C: 0, 0xC00: 0}
        for address, value in expected.items():
            self.assertEqual(registers.read(address), (value, cm.OKAY), hex(address))

        self.assertEqual(registers.write(cm.ADDR_PERIODS, 0xFFFF_FFFF), cm.OKAY)
        self.assertEqual(registers.read(cm.ADDR_PERIODS)[0], 0x3FF)
        self.assertEqual(registers.write(cm.ADDR_RX_EN, 0x3, size=1), cm.ERROR)
        self.assertEqual(registers.write(cm.ADDR_RX_EN + 2, 0x3), cm.ERROR)
        self.assertEqual(registers.read(cm.ADDR_RX_EN)[0], 0)
        self.assertEqual(registers.write(cm.ADDR_ID, 0), cm.OKAY)
        self.assertEqual(registers.read(cm.ADDR_ID)[0], 0x5243_0238)

    def test_bank_levels_with_the_commit(self):
        registers, engine = block()
        write_bank(registers, 1, [0x0F0F_0F0F] * 256)
        settle(registers, rx_en=0x1, periods=1)
        registers.write(cm.ADDR_BANK, 1)
        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_PENDING | cm.BANK_READY)

        # a frame that runs: PENDING clears with the new ACTIVE and BUSY set
        engine.clock(frame_sync=True)
        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_ACTIVE | cm.BANK_READY | cm.BANK_BUSY)
        for _ in range(cm.LEAD - 1 + cm.PERIOD_WORDS - 1):
            engine.clock()
        self.assertEqual(registers.read(cm.ADDR_BANK)[0] & cm.BANK_BUSY, cm.BANK_BUSY)
        engine.clock()
        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_ACTIVE | cm.BANK_READY)

        # an empty frame right after the last word commits the next swap
        registers.write(cm.ADDR_RX_EN, 0)
        registers.write(cm.ADDR_BANK, 1)
        engine.clock(frame_sync=True)
        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_READY)

        # from READY's fall ACTIVE and BUSY read 0
        registers.write(cm.ADDR_RX_EN, 0x1)
        registers.write(cm.ADDR_BANK, 1)
        engine.clock(frame_sync=True)
        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_ACTIVE | cm.BANK_READY | cm.BANK_BUSY)
        engine.assert_reset()
        self.assertEqual(registers.read(cm.ADDR_BANK)[0], 0)

    def test_status_rw1c_and_irq(self):
        registers, engine = block()
        engine.clock(frame_sync=True)
        self.assertEqual(registers.status, cm.FRAME_DONE)
        self.assertEqual(registers.irq, 0)
        registers.write(cm.ADDR_IRQ_EN, cm.FRAME_DONE | cm.OVERFLOW)
        self.assertEqual(registers.irq, 1)
        registers.write(cm.ADDR_STATUS, cm.OVERFLOW)
        self.assertEqual(registers.irq, 1)
        registers.write(cm.ADDR_STATUS, cm.FRAME_DONE)
        self.assertEqual((registers.status, registers.irq), (0, 0))

    def test_code_access_rules(self):
        registers, engine = block()
        # Bank A is active after reset.
        self.assertEqual(registers.write(cm.ADDR_BANK_A, 1), cm.ERROR)
        self.assertEqual(registers.read(cm.ADDR_BANK_A), (0, cm.ERROR))
        self.assertEqual(registers.write(cm.ADDR_BANK_B + 8, 0xCAFE), cm.OKAY)
        self.assertEqual(registers.read(cm.ADDR_BANK_B + 8), (0xCAFE, cm.OKAY))

        registers.write(cm.ADDR_BANK, 1)
        self.assertEqual(registers.read(cm.ADDR_BANK)[0] & cm.BANK_PENDING, cm.BANK_PENDING)
        self.assertEqual(registers.read(cm.ADDR_BANK_B + 8), (0xCAFE, cm.OKAY))
        self.assertEqual(registers.write(cm.ADDR_BANK_B + 8, 1), cm.ERROR)
        self.assertEqual(registers.write(cm.ADDR_BANK_A, 1), cm.ERROR)
        self.assertEqual(registers.read(cm.ADDR_BANK_B + 8)[0], 0xCAFE)

        engine.clock(frame_sync=True)
        self.assertEqual(registers.read(cm.ADDR_BANK)[0] & 0x3, cm.BANK_ACTIVE)
        self.assertEqual(registers.read(cm.ADDR_BANK_B + 8), (0, cm.ERROR))
        self.assertEqual(registers.write(cm.ADDR_BANK_A + 4, 0xBEEF), cm.OKAY)

        engine.assert_reset()
        self.assertEqual(registers.read(cm.ADDR_BANK_A + 4), (0, cm.ERROR))
        self.assertEqual(registers.read(cm.ADDR_BANK)[0], 0)


class Resets(unittest.TestCase):

    def setUp(self):
        self.registers, self.engine = block(auto_drain=False)
        write_bank(self.registers, 1, [0x0F0F_0F0F] * 256)
        self.registers.write(cm.ADDR_BANK, 1)
        settle(self.registers, rx_en=0x3, code_seq=0x1B, periods=3)
        self.registers.write(cm.ADDR_IRQ_EN, 0x7F)
        self.rows = rows_of([[0xA5A5] * 768] * 4)

    def test_rst_n_alone(self):
        run_frame(self.engine, self.rows[:400])
        self.assertEqual(self.engine.held, 1)
        self.registers.write(cm.ADDR_BANK_A, 0x55)
        self.registers.write(cm.ADDR_BANK, 1)

        self.engine.assert_reset()
        self.assertEqual(self.registers.read(cm.ADDR_BANK)[0], 0)
        self.assertEqual((self.engine.held, self.engine.busy, self.engine.frame_count), (0, False, 0))
        self.assertEqual(self.registers.write(cm.ADDR_BANK_B, 1), cm.ERROR)
        for _ in range(5):
            self.engine.clock(frame_sync=True)
        self.assertEqual(self.engine.frame_count, 0)

        # Registers are kept and sent again, and the pins are taken from the third edge.
        self.engine.release_reset()
        self.assertEqual(self.registers.read(cm.ADDR_CODE_SEQ)[0], 0x1B)
        self.assertEqual(self.registers.read(cm.ADDR_BANK)[0], cm.BANK_READY)
        self.engine.clock(frame_sync=True)
        self.engine.clock(frame_sync=True)
        self.assertEqual(self.engine.frame_count, 0)
        self.assertEqual(self.registers.read(cm.ADDR_BANK_B)[0], 0x0F0F_0F0F)
        self.assertEqual(self.engine.banks[0][0], 0x55)

        run_frame(self.engine, self.rows)
        self.assertEqual(self.engine.slots[0].frame, 0)
        self.assertEqual(self.engine.slots[0].mask, 0x3)
        self.assertEqual(self.registers.read(cm.ADDR_BANK)[0] & cm.BANK_ACTIVE, 0)

    def test_rst_n_release_before_snapshot(self):
        self.engine.assert_reset()
        self.engine.release_reset(snapshot=False)
        for _ in range(3):
            self.engine.clock(frame_sync=True)
        self.assertEqual((self.engine.frame_count, self.engine.busy), (1, False))

        self.registers.ready_rose()
        self.engine.clock(frame_sync=True)
        self.assertEqual((self.engine.frame_count, self.engine.busy), (2, True))

    def test_hresetn_alone(self):
        run_frame(self.engine, self.rows[:300])
        self.engine.clock(frame_sync=True)
        self.assertEqual((self.registers.status, self.registers.irq), (cm.SYNC_IGNORED, 1))
        self.registers.reset()
        expected = {cm.ADDR_RX_EN: 0, cm.ADDR_CODE_SEQ: 0xE4, cm.ADDR_PERIODS: 1,
                    cm.ADDR_STATUS: 0, cm.ADDR_IRQ_EN: 0}
        for address, value in expected.items():
            self.assertEqual(self.registers.read(address)[0], value, hex(address))
        self.assertEqual(self.registers.irq, 0)

        # The running frame goes on with its own settings.
        for data, valid in self.rows[301:]:
            self.engine.clock(False, data, valid)
        self.assertEqual(self.engine.held, 3)
        self.assertEqual(self.registers.status, cm.FRAME_DONE)
        self.assertEqual(self.registers.read(cm.ADDR_BANK)[0] & cm.BANK_ACTIVE, cm.BANK_ACTIVE)

        # The reset values apply to the next frame, which runs no period.
        self.engine.clock(frame_sync=True)
        self.assertEqual((self.engine.frame_count, self.engine.busy), (2, False))


class SharedCases(unittest.TestCase):

    def test_cases_are_current(self):
        folder = HERE.parent / "tests" / "cases"
        # A patched copy of model/ has no tests/ beside it, and is run from
        # the project root, whose cases it must still reproduce
        if not folder.exists():
            folder = pathlib.Path("tests") / "cases"
        for name in make_cases.CASES:
            files, _ = make_cases.build_case(name)
            for file_name, text in files.items():
                path = folder / name / file_name
                self.assertTrue(path.exists(), f"{path} is missing")
                self.assertEqual(path.read_text(), text, f"{path} is stale")

    def test_case_peaks(self):
        cases = {"alt_codes": [(0, 1, 0, 40, 2048)],
                 "swap_frames": [(1, 4, 1, TAIL, 2048), (1, 3, 2, 17, 2048),
                                 (2, 2, 0, 50, 2048), (2, 0, 2, 5, 2048)],
                 "tail": [(0, 0, 0, TAIL, 2048), (0, 0, 1, 1, 2048), (0, 0, 2, 33, 2048),
                          (0, 0, 3, 8, 2048)]}
        for name, peaks in cases.items():
            maker, seed = make_cases.CASES[name]
            codes, frames, rows = maker(random.Random(seed))
            words, _ = cm.play_case(LAGS, codes, frames, rows)
            result = profiles(words)
            for frame, period, rx, lag, value in peaks:
                self.assertEqual(result[(frame, period, rx)][lag], (value, value), name)


if __name__ == "__main__":
    unittest.main()
