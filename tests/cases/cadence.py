"""Early valids, bands stopping and rephasing with pulses in flight, band B alone, rephased peaks."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from _common import FIRST_TRANSFER_HCYCLE, after_transfers, bring_up, configure, scattered, write_pulse
from stimulus import CADERR_A, CADERR_B, CTRL, DROPS_A, DROPS_B, ID, PEAKS_A, PEAKS_B, STATUS, TABLE_B, THRESH

LENGTH = 9600
BACKGROUND_A = (800, -600)
SPIKE = (16000, -9000)
NEW_CENTRE_B = 0x7000
LOW = -32768
HIGH = 32767

# Band B carries noise-like samples of up to 0.15 full scale, which keeps every sum without a
# spike below T = 0.5.
QUIET_B = 4900

# Valid cycles after the start of traffic. Band A runs on even cycles, takes a burst of valids in
# every cycle, restarts on odd cycles with an early valid right behind, goes back to even cycles
# inside a pulse, and is off while band B alone has a peak.
A_VALIDS = (
    list(range(0, 600, 2)) + [301, 401]
    + list(range(600, 621))
    + list(range(622, 690, 2))
    + [701, 702] + list(range(703, 2420, 2))
    + list(range(2424, 2700, 2))
    + list(range(3201, 3900, 2))
)
A_SPIKES = [200, 400, 1001, 1011, 1191, 1501, 1701, 2401, 2450, 3301]

# Band B starts on cycles 1 mod 3 with early valids at 302, 303 and 402, rephases to 0 mod 3
# inside the pulses of 1001 and 1011, comes one cycle late at 1207, stops inside the pulse of
# 1501 and resumes at 2001.
B_VALIDS = (
    list(range(1, 1019, 3)) + [302, 303, 402]
    + list(range(1032, 1204, 3))
    + list(range(1207, 1520, 3))
    + list(range(2001, 3900, 3))
)
B_SPIKES = [2901]

# The model counts 13 early valids in band A and 3 in band B, gives tick 1701 to band A alone and
# tick 2900 to band B alone, reads STATUS 0x5 while band B is off, and takes the table
# write.

# Rephased peaks: band B restarts on another phase right at a peak tick t, so that both slots after
# the tick's own slot j fall within the interpolator's look-ahead. These are the band B valid
# cycles around t, with the empty slot that lets the restart in:
#   j empty at t - 1, restart at t + 1 (phase 1)
#   j at t - 1, j + 1 empty at t + 2, restart at t + 3 or t + 4 (phase 1)
#   j at t, j + 1 empty at t + 3, restart at t + 4 (phase 0)
# Band B samples reach 0.45 full scale and band A peaks at a corner of the I/Q square, so T = 1.4
# finds only the spikes, with k from 0.4 to 0.6.
REPHASE_START = 4000
REPHASE_SPACING = 40
REPHASE_PATTERNS = [(-7, -4, 1, 4, 7), (-7, -4, -1, 3, 6), (-7, -4, -1, 4, 7), (-6, -3, 0, 4, 7)]
REPHASE_PEAKS = 24
REPHASE_THRESH = 0xB333
REPHASE_LIMIT = 14745
CORNERS = [(LOW, LOW), (HIGH, LOW), (HIGH, HIGH), (LOW, HIGH)]

# Peaks next to a one-cycle tick gap: band A is off, so ticks run on in their old parity, and a
# single band A valid one cycle after a tick t flips the parity. A band B spike on a slot at t
# makes t a peak when the band A sample at t + 1 is small, and t + 1 the peak when it sits on a
# corner of the I/Q square.
#
# In the model both bands take all 24 rephased peaks, and the gap cases peak at t in band B alone
# and at t + 1 in both bands.
GAP_START = 5100
GAP_SPACING = 60
GAP_PEAKS = 6
GAP_END = 5580


def gap_ticks():
    """The ticks t of the gap cases, each on a band B slot and on the tick parity of its time."""
    ticks = []
    parity = 0
    for number in range(GAP_PEAKS):
        tick = GAP_START + 30 + GAP_SPACING * number
        while tick % 2 != parity or (tick - GAP_START) % 3 != 0:
            tick += 1
        ticks.append(tick)
        parity = (tick + 1) % 2
    return ticks


def rephase_valids():
    """Band B valid cycles of the rephased peaks, kept at cadence between them."""
    cycles = []
    for number in range(REPHASE_PEAKS):
        tick = REPHASE_START + REPHASE_SPACING * number
        pattern = [tick + offset for offset in REPHASE_PATTERNS[number % len(REPHASE_PATTERNS)]]
        if cycles:
            # Up to five cycles between two valids keep the slot grid of the earlier one, or
            # restart after one empty slot.
            while pattern[0] - cycles[-1] > 5:
                cycles.append(cycles[-1] + 3)
        cycles += pattern
    return cycles + [cycles[-1] + 3 * n for n in range(1, 20)]


def build(s):
    bring_up(s, LENGTH)

    write_pulse(s, "a", 57, at=FIRST_TRANSFER_HCYCLE)
    write_pulse(s, "b", 113)
    configure(s, 57, 113, 16384, 3)
    start = after_transfers(s, FIRST_TRANSFER_HCYCLE, len(s.transfers))
    start += start % 2

    for cycle in A_VALIDS:
        s.sample("a", start + cycle, *(SPIKE if cycle in A_SPIKES else BACKGROUND_A))
    for cycle, sample in zip(B_VALIDS, scattered(len(B_VALIDS), QUIET_B, seed=31)):
        s.sample("b", start + cycle, *(SPIKE if cycle in B_SPIKES else sample))

    # Band B went off inside a pulse, so once that pulse has left (tick 1501 + 56 + 300) its
    # table must take a write again.
    s.write(CTRL, 1, at=s.hcycle_at(start + 1600))
    s.read(STATUS, at=s.hcycle_at(start + 1870))
    s.write(TABLE_B + 4 * 127, NEW_CENTRE_B)
    s.read(TABLE_B + 4 * 127)
    s.write(CTRL, 3)

    s.read(CADERR_A, at=s.hcycle_at(start + 3700))
    for register in (CADERR_B, PEAKS_A, PEAKS_B, DROPS_A, DROPS_B, STATUS, ID):
        s.read(register)

    # rephased peaks
    s.write(THRESH, REPHASE_THRESH, at=s.hcycle_at(start + REPHASE_START - 60))
    b_valids = rephase_valids()
    for cycle, sample in zip(b_valids, scattered(len(b_valids), REPHASE_LIMIT, seed=32)):
        s.sample("b", start + cycle, *sample)
    for cycle in range(REPHASE_START - 40, b_valids[-1], 2):
        s.sample("a", start + cycle, *BACKGROUND_A)
    for number in range(REPHASE_PEAKS):
        s.sample("a", start + REPHASE_START + REPHASE_SPACING * number, *CORNERS[number % len(CORNERS)])

    # peaks next to a one-cycle tick gap
    b_valids = list(range(GAP_START, GAP_END, 3))
    spikes = {tick: CORNERS[number % len(CORNERS)] for number, tick in enumerate(gap_ticks())}
    for cycle, sample in zip(b_valids, scattered(len(b_valids), QUIET_B, seed=33)):
        s.sample("b", start + cycle, *spikes.get(cycle, sample))
    for number, tick in enumerate(gap_ticks()):
        s.sample("a", start + tick + 1, *(CORNERS[0] if number % 2 else BACKGROUND_A))
    s.note(f"traffic from cycle {start}")
