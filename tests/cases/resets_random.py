"""Both resets at their minimum length from a random start, then each alone in mid-traffic."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from _common import (
    after_transfers, configure, first_hcycle_after_rise, hreset_pulse, rst_dsp_pulse, spike_train, write_pulse,
)
from stimulus import (
    CTRL, DROPS_A, DROPS_B, ID, LEN_A, MIN_HRESET_CYCLES, MIN_RST_DSP_CYCLES, PEAKS_A, PEAKS_B, STATUS,
    THRESH,
)

# The testbench starts this run with every flop and SRAM word at a random value, so nothing may be
# read before it has been written after the reset.

LENGTH = 6000
THRESH_VALUE = 16384
BACKGROUND_A = (-700, 900)
BACKGROUND_B = (500, -400)
SPIKE = (-15000, 11000)
SPIKE_SPACING = 150

# Both bands send from before the release, so the first sample that can be taken (cycle 18) is.
TRAFFIC_START = 12
COUNTER_READS_BEFORE_END = 300


def build(s):
    s.dsp_cycles(LENGTH)

    # power-up reset, both at their minimum length
    s.rst_dsp(MIN_RST_DSP_CYCLES, 1)
    s.hreset(MIN_HRESET_CYCLES, 1)

    # An access in the first hclk cycle after each release. The first meets the clk_dsp side still
    # in reset and the second is the first after its release, so both get ERROR.
    s.read(STATUS, at=MIN_HRESET_CYCLES)
    s.read(STATUS, at=first_hcycle_after_rise(MIN_RST_DSP_CYCLES))

    # reset values, then the tables, which come up random
    s.read(CTRL)
    s.read(THRESH)
    s.read(LEN_A)
    write_pulse(s, "a", 57)
    write_pulse(s, "b", 113)
    configure(s, 57, 113, THRESH_VALUE, 3)
    start = after_transfers(s, MIN_HRESET_CYCLES, len(s.transfers))

    # rst_dsp_n alone with pulses in flight, then the configuration again, the tables being kept
    cycle = start + 400
    after = rst_dsp_pulse(s, cycle)
    s.read(STATUS, at=after)
    s.read(ID)
    configure(s, 57, 113, THRESH_VALUE, 3)

    # hresetn alone in mid-traffic, with an access as it ends
    band_b_stop = cycle + 700
    hcycle = s.hcycle_at(band_b_stop)
    s.read(THRESH, at=hreset_pulse(s, hcycle))
    s.read(CTRL)

    # Band B stops at the hresetn, so the later peaks find its sample zero and must take no band B
    # generator. The counters show it.
    s.read(PEAKS_A, at=s.hcycle_at(LENGTH - COUNTER_READS_BEFORE_END))
    for counter in (PEAKS_B, DROPS_A, DROPS_B):
        s.read(counter)

    # traffic, with peaks once the first configuration is in
    count_a = (LENGTH - TRAFFIC_START) // 2
    count_b = (band_b_stop - TRAFFIC_START) // 3
    first_spike = start + (start - TRAFFIC_START) % 2
    spikes = {tick: SPIKE for tick in range(first_spike, LENGTH - 400, SPIKE_SPACING)}
    s.stream("a", TRAFFIC_START, count_a, 2, spike_train(TRAFFIC_START, count_a, 2, BACKGROUND_A, spikes))
    s.stream("b", TRAFFIC_START, count_b, 3, [BACKGROUND_B] * count_b)
    s.note(f"configured from cycle {start}, rst_dsp_n in cycle {cycle}, hresetn in hclk cycle {hcycle}")
