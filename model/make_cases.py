#!/usr/bin/env python3
"""Writes the shared Redstart-CORR test cases from the model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from corr_model import (BANK_WORDS, CHIPS, CODE_WORDS, LAGS, PERIOD_WORDS, RECEIVERS, Correlator,
                        FrameSetting, code_of_period, encode_sample, format_hex, play_case,
                        stream_lines)

HISTORY = 64
TAIL = LAGS - 1
CHIP_MASK = (1 << CHIPS) - 1


def code_words(chips):
    return [(chips >> (32 * index)) & 0xFFFF_FFFF for index in range(CODE_WORDS)]


def random_bank(rng):
    return [rng.getrandbits(32) for _ in range(BANK_WORDS)]


def tailed_bank(rng):
    # The tail chips (1985..2047 with 64 lags) are the complement of the head
    # chips, so a first window built from the head of the code instead of its
    # tail flips them.
    head_mask = (1 << TAIL) - 1
    words = []
    for _ in range(4):
        chips = rng.getrandbits(CHIPS)
        tail = ~chips & head_mask
        chips = (chips & ((1 << (CHIPS - TAIL)) - 1)) | tail << (CHIPS - TAIL)
        words.extend(code_words(chips))
    return words


def echo(bank, code_seq, period, lag):
    """The chip sequence sent in a period, delayed by lag chips."""
    code = Correlator.code_chips(bank, code_of_period(code_seq, period))
    previous = code
    if period:
        previous = Correlator.code_chips(bank, code_of_period(code_seq, period - 1))
    run = previous >> (CHIPS - HISTORY) | code << HISTORY
    return (run >> (HISTORY - lag)) & CHIP_MASK


def frame_rows(rng, bank, setting, echoes, gap_rate=0.0):
    """Sample lines of one frame. echoes maps (period, rx) to a lag."""
    rows = []
    for period in range(setting.periods):
        streams = []
        for rx in range(RECEIVERS):
            lag = echoes.get((period, rx))
            if lag is None:
                streams.append((rng.getrandbits(CHIPS), rng.getrandbits(CHIPS)))
            else:
                chips = echo(bank, setting.code_seq, period, lag)
                streams.append((chips, chips))

        for word in range(PERIOD_WORDS):
            data = tuple((i >> (8 * word) & 0xFF) | (q >> (8 * word) & 0xFF) << 8
                         for i, q in streams)
            valid = tuple(int(rng.random() >= gap_rate) for _ in range(RECEIVERS))
            rows.append(encode_sample(data, valid))
    return rows


def alt_codes(rng):
    codes = [0] * BANK_WORDS + random_bank(rng)
    frame = FrameSetting(rx_en=0xF, code_seq=0x44, periods=3, bank=1, idle=16)
    rows = frame_rows(rng, codes[BANK_WORDS:], frame, {(1, 0): 40})
    return codes, [frame], rows


def swap_frames(rng):
    # Writing a whole bank takes longer than a frame of five periods, so both
    # banks are loaded first. An empty frame makes bank B active, bank A is
    # written behind it, and the two frames then swap with one request.
    codes = random_bank(rng) + random_bank(rng)
    empty = FrameSetting(rx_en=0x0, code_seq=0xE4, periods=0, bank=1, idle=16)
    first = FrameSetting(rx_en=0xF, code_seq=0xE4, periods=5, bank=0, idle=10000)
    second = FrameSetting(rx_en=0x5, code_seq=0x1B, periods=3, bank=1, idle=16)
    rows = frame_rows(rng, codes[:BANK_WORDS], first, {(4, 1): TAIL, (3, 2): 17})
    rows += frame_rows(rng, codes[BANK_WORDS:], second, {(2, 0): 50, (0, 2): 5})
    return codes, [empty, first, second], rows


def gaps(rng):
    codes = [0] * BANK_WORDS + random_bank(rng)
    frame = FrameSetting(rx_en=0xB, code_seq=0xE4, periods=2, bank=1, idle=16)
    rows = frame_rows(rng, codes[BANK_WORDS:], frame, {(0, 3): 20, (1, 0): 45}, gap_rate=0.05)
    return codes, [frame], rows


def tail(rng):
    codes = [0] * BANK_WORDS + tailed_bank(rng)
    frame = FrameSetting(rx_en=0xF, code_seq=0x36, periods=2, bank=1, idle=16)
    echoes = {(0, 0): TAIL, (0, 1): 1, (0, 2): 33, (0, 3): 8,
              (1, 0): TAIL - 6, (1, 1): 2, (1, 2): 48, (1, 3): 15}
    rows = frame_rows(rng, codes[BANK_WORDS:], frame, echoes)
    return codes, [frame], rows


CASES = {"alt_codes": (alt_codes, 1), "swap_frames": (swap_frames, 2), "gaps": (gaps, 3),
         "tail": (tail, 4)}


def build_case(name, lags=LAGS):
    """File texts of one case, and a summary line."""
    maker, seed = CASES[name]
    codes, frames, rows = maker(random.Random(seed))
    words, registers = play_case(lags, codes, frames, rows)
    profiles = len(words) // (lags // 2)
    files = {
        "codes.hex": format_hex(codes, 8),
        "frames.hex": format_hex([frame.encode() for frame in frames], 16),
        "samples.hex": format_hex(rows, 17),
        "expected.hex": format_hex(stream_lines(words, lags), 16),
        "meta.hex": format_hex([lags, len(frames), len(rows), profiles], 8),
    }
    summary = (f"{name:12s} {len(frames):2d} frames {len(rows):5d} sample lines "
               f"{profiles:3d} profiles {profiles * (lags // 2 + 1):5d} expected lines "
               f"STATUS 0x{registers.status:02x}")
    return files, summary


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the shared Redstart-CORR test cases.")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    parser.add_argument("--lags", type=int, default=LAGS)
    args = parser.parse_args(argv)

    for name in CASES:
        files, summary = build_case(name, args.lags)
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
