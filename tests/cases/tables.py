"""Both copies of both pulse tables, access while busy, and the peak and drop counters."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from _common import FIRST_TRANSFER_HCYCLE, after_transfers, bring_up, c1_of, hcycle_after, spike_train
from stimulus import (
    CTRL, DROPS_A, DROPS_B, ID, LEN_A, LEN_B, PEAKS_A, PEAKS_B, STATUS, TABLE_A, TABLE_B, THRESH,
)

LENGTH = 24600
THRESH_VALUE = 40000
BACKGROUND_A = (800, -600)
BACKGROUND_B = (12000, 9000)
SPIKE = (16000, -9000)
CORNERS = [0x0000, 0xFFFF, 0x8000, 0x7FFF, 0x5555, 0xAAAA, 0x0001, 0xFFFE]
REFUSED = 0x1357

# Three rounds of three peaks, 520 cycles apart so that each round finds every generator free.
# Generator 2 (copy 1) gets ticks in all three residues mod 3, so it reads every band B entry,
# and a fourth peak after the last round is dropped.
ROUNDS = [0, 520, 1040]
IN_ROUND = [0, 10, 20]
DROPPED = 1040 + 30

# In the model all nine round peaks are accepted in both bands and the fourth peak after the
# last round is dropped. While both bands are busy every access gets ERROR, band B's table answers before
# band A's, and PEAKS_A reads 0, 1, 1 after the three aimed clears.


def table_values(seed):
    generator = random.Random(seed)
    return CORNERS + [generator.randrange(0x10000) for _ in range(256 - len(CORNERS))]


def build(s):
    bring_up(s, LENGTH)

    # every entry of both tables, with junk in the undefined upper half, then read back
    values = {"a": table_values(1), "b": table_values(2)}
    for band, base, junk in (("a", TABLE_A, 0x5A5A0000), ("b", TABLE_B, 0xA5A50000)):
        for entry, value in enumerate(values[band]):
            at = FIRST_TRANSFER_HCYCLE if not s.transfers else None
            s.write(base + 4 * entry, junk | value, at=at)
    for base in (TABLE_A, TABLE_B):
        for entry in range(256):
            s.read(base + 4 * entry)

    # full-length pulses over those tables
    s.write(LEN_A, 255)
    s.write(LEN_B, 255)
    s.write(THRESH, THRESH_VALUE)
    s.write(CTRL, 3)
    start = after_transfers(s, FIRST_TRANSFER_HCYCLE, len(s.transfers))
    start += start % 2
    base = start + 100
    ticks = [base + first + offset for first in ROUNDS for offset in IN_ROUND] + [base + DROPPED]
    last_accepted = base + ROUNDS[-1] + IN_ROUND[-1]

    # Access while busy: band B is busy until its last tick + 127 + 300 and band A until
    # + 254 + 300, so in between only band B's table answers. Each band's last transfer before it
    # goes idle is a refused table write, whose entry must still read its old value afterwards.
    s.write(CTRL, 0, at=s.hcycle_at(base + DROPPED + 40))
    for address in (TABLE_A + 40, TABLE_B + 40, LEN_A, LEN_B, STATUS):
        s.read(address)
    s.write(LEN_B, 113)
    s.write(TABLE_B + 40, REFUSED)
    s.read(TABLE_B + 40, at=s.hcycle_at(last_accepted + 440))
    s.read(TABLE_A + 40)
    s.read(STATUS)
    s.write(TABLE_A + 40, REFUSED)
    quiet = s.hcycle_at(last_accepted + 570)
    s.read(TABLE_A + 40, at=quiet)
    s.read(STATUS)
    s.read(ID)

    # counters read, cleared and read again
    for counter in (PEAKS_A, PEAKS_B, DROPS_A, DROPS_B):
        s.read(counter)
        s.write(counter, 0xFFFF)
        s.read(counter)

    # Lengths with bits 3 to 6 low, and a PEAKS_A clear aimed at one cycle before, at and after
    # the cycle in which a peak is counted (tick + 27). Only the first clear loses the peak.
    s.write(LEN_A, 135)
    s.write(LEN_B, 129)
    s.write(CTRL, 3)
    hcycle = hcycle_after(quiet, 17) + 5
    for offset in (-1, 0, 1):
        while (c1_of(s, hcycle) - 27 + offset) % 2:
            hcycle += 1
        ticks.append(c1_of(s, hcycle) - 27 + offset)
        s.write(PEAKS_A, 0, at=hcycle)
        s.read(PEAKS_A)
        hcycle += 50
    s.read(PEAKS_B)

    count_a = (LENGTH - start) // 2
    count_b = (LENGTH - start) // 3
    spikes = {tick: SPIKE for tick in ticks}
    s.stream("a", start, count_a, 2, spike_train(start, count_a, 2, BACKGROUND_A, spikes))
    s.stream("b", start, count_b, 3, [BACKGROUND_B] * count_b)
    s.note(f"traffic from cycle {start}, peak ticks {ticks}")
