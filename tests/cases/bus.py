"""Register map over AHB-Lite: reset values, read and write, every ERROR case, counter clears."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from _common import FIRST_TRANSFER_HCYCLE, after_transfers, bring_up, c1_of, hcycle_after
from stimulus import (
    CADERR_A, CADERR_B, CTRL, DROPS_A, DROPS_B, HTRANS_BUSY, HTRANS_IDLE, HTRANS_NONSEQ, ID, LEN_A,
    LEN_B, PEAKS_A, PEAKS_B, STATUS, TABLE_A, TABLE_B, THRESH,
)

LENGTH = 4600
REGISTERS = [CTRL, STATUS, THRESH, LEN_A, LEN_B, PEAKS_A, PEAKS_B, DROPS_A, DROPS_B, CADERR_A, CADERR_B]
UNMAPPED = [0x014, 0x018, 0x038, 0x03C, 0x100, 0x400, 0x7FC]
SEQ = 3

# In the model the legal length in bits 7:0 of 0x139 and 0x1FF is taken, no ignored address phase
# changes CTRL, and the cadence-error counters read 0, 0, 1, 1, 1, 1 (band A) and 0, 1, 1 (band B)
# after their clears.


def registers(s):
    # reset values
    s.read(REGISTERS[0], at=FIRST_TRANSFER_HCYCLE)
    for register in REGISTERS[1:]:
        s.read(register)
    s.read(ID)

    # read and write, with undefined bits set
    for value in (0xFFFFFFFF, 0x2, 0x0):
        s.write(CTRL, value)
        s.read(CTRL)
    for value in (0xFFFFFFFF, 0x12345, 0x0, 0x3FFFF):
        s.write(THRESH, value)
        s.read(THRESH)

    # Lengths: the limits, then 135 and 129, so that every bit above bit 0 is written and read back
    # both low and high. Even values and out-of-range values get ERROR and leave the register as it
    # was. 0x139 and 0x1FF carry a legal length in bits 7:0.
    for register, values in (
        (LEN_A, (57, 255, 135, 56, 55, 59, 254, 0, 1, 0x101, 0x139, 253, 0x1FF)),
        (LEN_B, (113, 255, 129, 112, 111, 115, 254, 57, 0x171, 0x1FF)),
    ):
        for value in values:
            s.write(register, value)
            s.read(register)


def errors(s):
    # sizes other than a word
    for size in (0, 1, 3, 4):
        s.read(CTRL, size=size)
    s.write(THRESH, 5, size=1)
    s.write(CTRL, 3, size=0)
    s.read(THRESH)
    s.read(CTRL)

    # unaligned
    for address in (0x001, 0x002, 0x003, 0x00A, TABLE_A + 2, TABLE_B + 1):
        s.read(address)
    s.write(THRESH + 1, 7)
    s.write(TABLE_A + 6, 0x1234)
    s.read(THRESH)

    # unmapped, and STATUS and ID are read-only
    for address in UNMAPPED:
        s.read(address)
        s.write(address, 0xFFFFFFFF)
    s.write(STATUS, 0xF)
    s.read(STATUS)
    s.write(ID, 0xFFFFFFFF)
    s.write(ID, 0)
    s.read(ID)

    # table and length access per band: free while disabled, ERROR while enabled
    s.write(TABLE_A, 0x1111)
    s.write(TABLE_B, 0x2222)
    for ctrl in (1, 2, 3, 0):
        s.write(CTRL, ctrl)
        s.read(TABLE_A)
        s.write(TABLE_A, 0x3000 + ctrl)
        s.read(LEN_A)
        s.write(LEN_A, 57)
        s.read(TABLE_B)
        s.write(TABLE_B, 0x4000 + ctrl)
        s.read(LEN_B)
        s.write(LEN_B, 113)
    s.read(TABLE_A)
    s.read(TABLE_B)


def raw_phases(s, hcycle):
    """Address phases that the slave must ignore, then a SEQ read that it must take."""
    ignored = [
        dict(hsel=0, htrans=HTRANS_NONSEQ),
        dict(hsel=1, htrans=HTRANS_IDLE),
        dict(hsel=1, htrans=HTRANS_BUSY),
        dict(hsel=1, htrans=HTRANS_NONSEQ, hready=0),
    ]
    for signals in ignored:
        s.bus_raw(hcycle, haddr=CTRL, hwrite=1, hsize=2, hwdata=3, **signals)
        s.bus_raw(hcycle + 1, hsel=0, htrans=HTRANS_IDLE, hwdata=3)
        hcycle += 3
    s.bus_raw(hcycle, hsel=1, htrans=SEQ, haddr=THRESH, hwrite=0, hsize=2, hready=1)
    s.read(CTRL, at=hcycle + 12)


def counter_clears(s, start):
    """Clear the cadence-error counters with a single early valid just before or after c1.

    The counter reads 1 afterwards when the early valid is counted in c1 or later.
    """
    hcycle = s.hcycle_at(start + 200)
    early = {"a": [], "b": []}
    for band, register, offsets, cadence, phase in (
        ("a", CADERR_A, range(-4, 2), 2, 1),
        ("b", CADERR_B, range(-3, 0), 3, 2),
    ):
        for offset in offsets:
            while (c1_of(s, hcycle) + offset - start) % cadence != phase:
                hcycle += 1
            early[band].append(c1_of(s, hcycle) + offset)
            s.write(register, 0, at=hcycle)
            s.read(register)
            hcycle += 20
    return early, hcycle


def build(s):
    bring_up(s, LENGTH)

    registers(s)
    errors(s)
    hcycle = hcycle_after(FIRST_TRANSFER_HCYCLE, len(s.transfers)) + 10
    raw_phases(s, hcycle)

    # traffic with cancellation off and early valids aimed at the counter clears
    start = after_transfers(s, hcycle, 3)
    start += start % 2
    s.read(STATUS, at=s.hcycle_at(start + 100))
    early, hcycle = counter_clears(s, start)
    stop = s.cycle_at(hcycle) + 100
    for cycle in range(start, stop, 2):
        s.sample("a", cycle, 1000, -1000)
    for cycle in range(start, stop, 3):
        s.sample("b", cycle, -500, 500)
    for band in ("a", "b"):
        for cycle in early[band]:
            s.sample(band, cycle, 0x1234, 0x4321)
    s.read(STATUS, at=s.hcycle_at(stop + 20))
    s.read(ID)
    for register in REGISTERS[5:]:
        s.read(register)
    s.note(f"traffic from cycle {start} to {stop}, early valids {early}")
