#!/usr/bin/env python3
"""Bit-exact transaction model of Redstart-CORR."""

import argparse
import pathlib
import re
import sys
from dataclasses import dataclass, field

CHIPS = 2048
PERIOD_WORDS = 256
CODE_WORDS = 64
BANK_WORDS = 256
SLOTS = 8
LEAD = 16
RECEIVERS = 4
SUPPORTED_LAGS = (48, 56, 64)


def design_lags():
    """LAGS as the RTL package sets it, so that model and design agree."""
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "corr_pkg.sv"
    match = re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise RuntimeError(f"no LAGS in {package}")
    return int(match.group(1))


LAGS = design_lags()

OKAY = 0
ERROR = 1

# register map
ADDR_ID = 0x000
ADDR_RX_EN = 0x004
ADDR_CODE_SEQ = 0x008
ADDR_PERIODS = 0x00C
ADDR_BANK = 0x010
ADDR_STATUS = 0x014
ADDR_IRQ_EN = 0x018
ADDR_BANK_A = 0x400
ADDR_BANK_B = 0x800
VERSION = 0x02
ID_UPPER = 0x5243_0000 | VERSION << 8

# STATUS bits
GAP_MASK = 0x0F
OVERFLOW = 1 << 4
SYNC_IGNORED = 1 << 5
FRAME_DONE = 1 << 6

# BANK read bits
BANK_ACTIVE = 1 << 0
BANK_PENDING = 1 << 1
BANK_READY = 1 << 2
BANK_BUSY = 1 << 3

RESET_RX_EN = 0x0
RESET_CODE_SEQ = 0xE4
RESET_PERIODS = 1


def wrap13(value):
    value &= 0x1FFF
    return value - 0x2000 if value & 0x1000 else value


def code_of_period(code_seq, period):
    return (code_seq >> (2 * (period % 4))) & 0x3


class Correlator:
    """Range correlation of one receiver over one code period."""

    def __init__(self, lags=LAGS):
        if lags not in SUPPORTED_LAGS:
            raise ValueError(f"LAGS must be one of {SUPPORTED_LAGS}, not {lags}")
        self.lags = lags
        self.window_bits = lags + 7

    @staticmethod
    def code_chips(bank, code):
        chips = 0
        for index in range(CODE_WORDS):
            chips |= (bank[CODE_WORDS * code + index] & 0xFFFF_FFFF) << (32 * index)
        return chips

    def chip_run(self, code, previous):
        """Chips -(LAGS-1) .. 2047 of a period as one integer, bit 0 the earliest.

        previous is the code sent just before the period: the code of the
        previous period, or the period's own code for period 0 of a frame.
        """
        tail = previous >> (CHIPS - (self.lags - 1))
        return tail | (code << (self.lags - 1))

    def window(self, run, word):
        return (run >> (8 * word)) & ((1 << self.window_bits) - 1)

    def profile(self, words, valid, run):
        """Bins of one period as a list of LAGS (I, Q) pairs."""
        samples_i = 0
        samples_q = 0
        taken = 0
        for index, word in enumerate(words):
            samples_i |= (word & 0xFF) << (8 * index)
            samples_q |= ((word >> 8) & 0xFF) << (8 * index)
            if valid[index]:
                taken |= 0xFF << (8 * index)
        count = taken.bit_count()
        period_mask = (1 << CHIPS) - 1

        bins = []
        for lag in range(self.lags):
            chips = (run >> (self.lags - 1 - lag)) & period_mask
            i = count - 2 * ((samples_i ^ chips) & taken).bit_count()
            q = count - 2 * ((samples_q ^ chips) & taken).bit_count()
            bins.append((wrap13(i), wrap13(q)))
        return bins

    def profile_by_window(self, words, valid, run):
        """Same bins, formed word by word from the sliding window as a tile does."""
        accumulators = [[0, 0] for _ in range(self.lags)]
        for index, word in enumerate(words):
            if not valid[index]:
                continue
            window = self.window(run, index)
            for lag in range(self.lags):
                chips = (window >> (self.lags - 1 - lag)) & 0xFF
                for part in (0, 1):
                    sample = (word >> (8 * part)) & 0xFF
                    count = 2 * (~(sample ^ chips) & 0xFF).bit_count() - 8
                    accumulators[lag][part] = wrap13(accumulators[lag][part] + count)
        return [tuple(pair) for pair in accumulators]

    def pack(self, bins):
        words = []
        for first in range(0, self.lags, 2):
            word = 0
            for position, (i, q) in enumerate(bins[first:first + 2]):
                word |= (i & 0xFFFF) << (32 * position)
                word |= (q & 0xFFFF) << (32 * position + 16)
            words.append(word)
        return words


@dataclass
class StreamWord:
    data: int
    last: bool
    rx: int
    period: int
    frame: int


@dataclass
class Slot:
    frame: int
    period: int
    mask: int
    bins: dict


@dataclass
class Frame:
    number: int
    rx_en: int
    code_seq: int
    periods: int
    bank: int
    first_cycle: int
    period: int = 0
    words: list = field(default_factory=list)
    valid: list = field(default_factory=list)

    @property
    def last_cycle(self):
        return self.first_cycle + PERIOD_WORDS * self.periods - 1


class FrameEngine:
    """Correlator domain: frames, code banks, result slots and the stream."""

    def __init__(self, lags=LAGS, auto_drain=True):
        self.correlator = Correlator(lags)
        self.lags = lags
        self.auto_drain = auto_drain
        self.banks = [[0] * BANK_WORDS, [0] * BANK_WORDS]
        self.listener = None
        self.cycle = 0
        self.sent = []
        self.dropped = []
        self.ready = True
        self._clear()

    def _clear(self):
        self.active = 0
        self.swap_pending = False
        self.rx_en = RESET_RX_EN
        self.code_seq = RESET_CODE_SEQ
        self.periods = RESET_PERIODS
        self.frame_count = 0
        self.frame = None
        self.slots = [None] * SLOTS
        self.write_pointer = 0
        self.read_pointer = 0
        self.startup_cycles = 0

    def _post(self, bits):
        if self.listener is not None and bits:
            self.listener.status_event(bits)

    @property
    def busy(self):
        return self.frame is not None

    # control snapshot from the hclk domain
    def load_snapshot(self, rx_en, code_seq, periods, swap):
        # The swap request travels as the level of BANK.PENDING, so the reset
        # values sent after hresetn cancel a swap that is not yet committed.
        if not self.ready:
            return
        self.rx_en = rx_en & 0xF
        self.code_seq = code_seq & 0xFF
        self.periods = periods & 0x3FF
        self.swap_pending = bool(swap)

    # code memory port, after the hclk side has refused writes while a swap is pending
    def code_access(self, bank, index, write, data=0):
        if not self.ready or bank == self.active:
            return 0, ERROR
        if write:
            self.banks[bank][index] = data & 0xFFFF_FFFF
            return 0, OKAY
        return self.banks[bank][index], OKAY

    # rst_n
    def assert_reset(self):
        self.ready = False
        self._clear()
        if self.listener is not None:
            self.listener.ready_fell()

    def release_reset(self, snapshot=True):
        """snapshot=False leaves the reset values in place until the registers are sent."""
        # The domain leaves reset on the second clk edge, so the pins are taken from the third.
        self.ready = True
        self.startup_cycles = 2
        if snapshot and self.listener is not None:
            self.listener.ready_rose()

    # one clk cycle at the pins
    def clock(self, frame_sync=False, data=(0, 0, 0, 0), valid=(1, 1, 1, 1)):
        cycle = self.cycle
        self.cycle += 1
        if not self.ready:
            return
        if self.startup_cycles:
            self.startup_cycles -= 1
            return

        if frame_sync:
            if self.frame is None:
                self._start_frame(cycle)
            else:
                self._post(SYNC_IGNORED)

        frame = self.frame
        if frame is None or cycle < frame.first_cycle:
            return
        gaps = 0
        for rx in range(RECEIVERS):
            if frame.rx_en >> rx & 1 and not valid[rx]:
                gaps |= 1 << rx
        self._post(gaps)
        frame.words.append(tuple(word & 0xFFFF for word in data))
        frame.valid.append(tuple(bool(flag) for flag in valid))
        if len(frame.words) == PERIOD_WORDS:
            self._end_period(frame)
        if cycle == frame.last_cycle:
            self.frame = None
            self._post(FRAME_DONE)

    def _start_frame(self, cycle):
        number = self.frame_count % 16
        self.frame_count += 1
        if self.swap_pending:
            self.active ^= 1
            self.swap_pending = False
            if self.listener is not None:
                self.listener.swap_committed()
        # A frame that runs no period is never busy, so the next frame_sync is
        # taken in any later cycle.
        if self.rx_en == 0 or self.periods == 0:
            self._post(FRAME_DONE)
            return
        self.frame = Frame(number, self.rx_en, self.code_seq, self.periods, self.active,
                           cycle + LEAD)

    def _end_period(self, frame):
        period = frame.period
        frame.period += 1
        words, frame.words = frame.words, []
        valid, frame.valid = frame.valid, []

        if self.held == SLOTS:
            self.dropped.append((frame.number, period))
            self._post(OVERFLOW)
            return

        bank = self.banks[frame.bank]
        code = Correlator.code_chips(bank, code_of_period(frame.code_seq, period))
        previous = code
        if period:
            previous = Correlator.code_chips(bank, code_of_period(frame.code_seq, period - 1))
        run = self.correlator.chip_run(code, previous)
        bins = {}
        for rx in range(RECEIVERS):
            if frame.rx_en >> rx & 1:
                bins[rx] = self.correlator.profile([word[rx] for word in words],
                                                   [flag[rx] for flag in valid], run)

        index = self.write_pointer % SLOTS
        self.slots[index] = Slot(frame.number, period, frame.rx_en, bins)
        self.write_pointer = (self.write_pointer + 1) % (2 * SLOTS)
        if self.auto_drain:
            self.slot_taken(index)

    # result slots and stream
    @property
    def held(self):
        return (self.write_pointer - self.read_pointer) % (2 * SLOTS)

    def held_slots(self):
        return [(self.read_pointer + step) % SLOTS for step in range(self.held)]

    def slot_words(self, index):
        slot = self.slots[index]
        if slot is None:
            raise ValueError(f"slot {index} is not held")
        words = []
        last = self.lags // 2 - 1
        for rx in sorted(slot.bins):
            for position, data in enumerate(self.correlator.pack(slot.bins[rx])):
                words.append(StreamWord(data, position == last, rx, slot.period, slot.frame))
        return words

    def slot_taken(self, index):
        """The DSP has taken every word of slot index, which must be the oldest held."""
        if self.held == 0 or index != self.read_pointer % SLOTS:
            raise ValueError(f"slot {index} is not the next one to stream")
        words = self.slot_words(index)
        self.sent.extend(words)
        self.slots[index] = None
        self.read_pointer = (self.read_pointer + 1) % (2 * SLOTS)
        return words


class Registers:
    """hclk domain: AHB-Lite registers, STATUS, irq and the code memory path."""

    def __init__(self, engine):
        self.engine = engine
        engine.listener = self
        self._clear()

    def _clear(self):
        self.rx_en = RESET_RX_EN
        self.code_seq = RESET_CODE_SEQ
        self.periods = RESET_PERIODS
        self.irq_en = 0
        self.status = 0
        self.pending = False

    def _send_snapshot(self):
        self.engine.load_snapshot(self.rx_en, self.code_seq, self.periods, self.pending)

    # hresetn
    def reset(self):
        self._clear()
        self._send_snapshot()

    @property
    def irq(self):
        return int(bool(self.status & self.irq_en))

    # events from the correlator domain
    def status_event(self, bits):
        self.status |= bits & 0x7F

    def swap_committed(self):
        self.pending = False

    def ready_fell(self):
        self.pending = False

    def ready_rose(self):
        self._send_snapshot()

    def _bank_of(self, address):
        if ADDR_BANK_A <= address < ADDR_BANK_B:
            return 0, (address - ADDR_BANK_A) // 4
        if ADDR_BANK_B <= address < ADDR_BANK_B + 4 * BANK_WORDS:
            return 1, (address - ADDR_BANK_B) // 4
        return None, None

    def read(self, address, size=2):
        """Returns (hrdata, hresp)."""
        address &= 0xFFF
        if size != 2 or address % 4:
            return 0, ERROR
        bank, index = self._bank_of(address)
        if bank is not None:
            return self.engine.code_access(bank, index, write=False)
        engine = self.engine
        values = {
            ADDR_ID: ID_UPPER | engine.lags,
            ADDR_RX_EN: self.rx_en,
            ADDR_CODE_SEQ: self.code_seq,
            ADDR_PERIODS: self.periods,
            # Untimed, so a read shows a commit's ACTIVE and BUSY together
            # with PENDING clear, as version 0x02 does in the cycle of the commit
            ADDR_BANK: (engine.active * BANK_ACTIVE
                        | self.pending * BANK_PENDING
                        | engine.ready * BANK_READY
                        | engine.busy * BANK_BUSY),
            ADDR_STATUS: self.status,
            ADDR_IRQ_EN: self.irq_en,
        }
        return values.get(address, 0), OKAY

    def write(self, address, data, size=2):
        """Returns hresp."""
        address &= 0xFFF
        data &= 0xFFFF_FFFF
        if size != 2 or address % 4:
            return ERROR
        bank, index = self._bank_of(address)
        if bank is not None:
            # The hclk side refuses every code write while a swap is pending.
            if self.pending:
                return ERROR
            return self.engine.code_access(bank, index, write=True, data=data)[1]

        if address == ADDR_RX_EN:
            self.rx_en = data & 0xF
        elif address == ADDR_CODE_SEQ:
            self.code_seq = data & 0xFF
        elif address == ADDR_PERIODS:
            self.periods = data & 0x3FF
        elif address == ADDR_BANK:
            # A request while the correlator domain is in reset is dropped.
            if not data & 1 or not self.engine.ready:
                return OKAY
            self.pending = True
        elif address == ADDR_STATUS:
            self.status &= ~data & 0x7F
            return OKAY
        elif address == ADDR_IRQ_EN:
            self.irq_en = data & 0x7F
            return OKAY
        else:
            return OKAY
        self._send_snapshot()
        return OKAY


def corr_block(lags=LAGS, auto_drain=True):
    return Registers(FrameEngine(lags, auto_drain))


# case files
@dataclass
class FrameSetting:
    rx_en: int
    code_seq: int
    periods: int
    bank: int
    idle: int

    def encode(self):
        return (self.rx_en & 0xF | (self.code_seq & 0xFF) << 4 | (self.periods & 0x3FF) << 12
                | (self.bank & 1) << 22 | (self.idle & 0xFFFF_FFFF) << 32)

    @classmethod
    def decode(cls, value):
        return cls(value & 0xF, value >> 4 & 0xFF, value >> 12 & 0x3FF, value >> 22 & 1,
                   value >> 32 & 0xFFFF_FFFF)


def encode_sample(data, valid):
    value = 0
    for rx in range(RECEIVERS):
        value |= (data[rx] & 0xFFFF) << (16 * rx)
        value |= bool(valid[rx]) << (64 + rx)
    return value


def decode_sample(value):
    data = tuple(value >> (16 * rx) & 0xFFFF for rx in range(RECEIVERS))
    valid = tuple(value >> (64 + rx) & 1 for rx in range(RECEIVERS))
    return data, valid


def encode_header(word):
    return (word.frame & 0xF) | (word.rx & 0x3) << 8 | (word.period & 0x3FF) << 16


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def format_hex(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def stream_lines(words, lags):
    """The stream in the layout of expected.hex: a header, then the profile's words."""
    lines = []
    per_profile = lags // 2
    for start in range(0, len(words), per_profile):
        profile = words[start:start + per_profile]
        lines.append(encode_header(profile[0]))
        lines.extend(word.data for word in profile)
    return lines


def play_case(lags, codes, frames, samples):
    """Run a case as the testbench does it, with res_ready always high.

    Before frame 0 bank B is written and a swap requested. Right after every
    accepted frame_sync the settings of the next frame are written. If that
    frame uses the other bank, the bank is written (only the first time) and
    a swap is requested.
    """
    registers = corr_block(lags)
    engine = registers.engine
    active = 0
    loaded = set()

    def program(setting):
        nonlocal active
        for address, value in ((ADDR_RX_EN, setting.rx_en), (ADDR_CODE_SEQ, setting.code_seq),
                               (ADDR_PERIODS, setting.periods)):
            assert registers.write(address, value) == OKAY
        if setting.bank == active:
            return
        if setting.bank not in loaded:
            base = ADDR_BANK_B if setting.bank else ADDR_BANK_A
            for index in range(BANK_WORDS):
                word = codes[BANK_WORDS * setting.bank + index]
                if registers.write(base + 4 * index, word) != OKAY:
                    raise RuntimeError(f"code write to bank {setting.bank} refused")
            loaded.add(setting.bank)
        assert registers.write(ADDR_BANK, 1) == OKAY
        active = setting.bank

    if frames and frames[0].bank != 1:
        raise ValueError("frame 0 must use bank B, since bank A is active after reset")
    if frames:
        program(frames[0])

    line = 0
    quiet = ((0,) * RECEIVERS, (0,) * RECEIVERS)
    for number, setting in enumerate(frames):
        if setting.idle < LEAD:
            raise ValueError(f"frame {number}: {setting.idle} idle cycles, at least {LEAD} needed")
        for _ in range(setting.idle - LEAD):
            engine.clock(False, *quiet)
        engine.clock(True, *quiet)
        if number + 1 < len(frames):
            program(frames[number + 1])
        for _ in range(LEAD - 1):
            engine.clock(False, *quiet)
        for _ in range(PERIOD_WORDS * setting.periods):
            engine.clock(False, *decode_sample(samples[line]))
            line += 1
    if line != len(samples):
        raise ValueError(f"{len(samples)} sample lines, the frames use {line}")
    return engine.sent, registers


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a Redstart-CORR case through the model.")
    parser.add_argument("case", type=pathlib.Path, help="case folder, such as tests/cases/gaps")
    parser.add_argument("--out", type=pathlib.Path,
                        help="write the stream in the layout of expected.hex")
    parser.add_argument("--check", action="store_true",
                        help="compare the stream with the case's expected.hex")
    args = parser.parse_args(argv)

    meta = read_hex(args.case / "meta.hex")
    lags = meta[0]
    codes = read_hex(args.case / "codes.hex")
    frames = [FrameSetting.decode(value) for value in read_hex(args.case / "frames.hex")]
    samples = read_hex(args.case / "samples.hex")
    words, registers = play_case(lags, codes, frames, samples)
    lines = stream_lines(words, lags)
    profiles = len(words) // (lags // 2)

    print(f"{args.case.name}: LAGS {lags}, {len(frames)} frames, {len(samples)} sample words, "
          f"{profiles} profiles, STATUS 0x{registers.status:02x}")
    if args.out:
        args.out.write_text(format_hex(lines, 16))
    if args.check:
        expected = read_hex(args.case / "expected.hex")
        if meta[1:] != [len(frames), len(samples), profiles]:
            print(f"meta.hex disagrees: {meta}")
            return 1
        if expected != lines:
            mismatch = next((n for n, pair in enumerate(zip(expected, lines)) if pair[0] != pair[1]),
                            min(len(expected), len(lines)))
            print(f"expected.hex differs from line {mismatch}")
            return 1
        print("matches expected.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
