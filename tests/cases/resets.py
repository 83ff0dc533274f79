"""Each reset alone and both together, in mid-traffic and in every cycle of a transfer."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from _common import (
    FIRST_TRANSFER_HCYCLE, RST_DSP_RELEASE_CYCLE, after_transfers, bring_up, configure, first_hcycle_after_rise,
    hreset_pulse, rst_dsp_pulse, scattered, spike_train, write_pulse,
)
from stimulus import CTRL, ID, MIN_RST_DSP_CYCLES, STATUS, TABLE_A, THRESH

LENGTH = 12500
THRESH_VALUE = 16384
BACKGROUND_A = (800, -600)
BACKGROUND_B = (400, 300)
SPIKE = (16000, -9000)
SPIKE_SPACING = 150
EARLY_CYCLES = 300

# Entry 200 lies outside the 57-tap window, so the sweeps can write it while pulses use the rest.
PROBE = TABLE_A + 4 * 200
RST_DSP_OFFSETS = range(-2, 22)
HRESET_OFFSETS = range(0, 8)

# In the model the sweeps reach every outcome of the handshake. hresetn before c1 loses the write,
# after c1 the write is carried out once though the bus sees the reset. rst_dsp_n before c1 gives
# ERROR and no write, between c1 and the caught acknowledge ERROR with the table written, and
# after it OKAY. The first access after each rst_dsp_n release gets ERROR.


def reconfigure(s, hcycle):
    configure(s, 57, 113, THRESH_VALUE, 3, at=hcycle)


def build(s):
    bring_up(s, LENGTH)

    write_pulse(s, "a", 57, at=FIRST_TRANSFER_HCYCLE)
    write_pulse(s, "b", 113)
    s.write(PROBE, 0x0FFF)
    configure(s, 57, 113, THRESH_VALUE, 3)
    start = after_transfers(s, FIRST_TRANSFER_HCYCLE, len(s.transfers))
    start += start % 2

    # Both bands send from the first cycle that can take a sample after the power-up reset, so
    # that any state of the delay lines left from before the reset shows as a lost sample.
    first = RST_DSP_RELEASE_CYCLE + 2
    s.stream("a", first, EARLY_CYCLES // 2, 2, scattered(EARLY_CYCLES // 2, 30000, seed=31))
    s.stream("b", first, EARLY_CYCLES // 3, 3, scattered(EARLY_CYCLES // 3, 30000, seed=32))

    # hresetn alone, with a write and pulses in flight. The sample path runs on with its
    # configuration.
    hcycle = s.hcycle_at(start + 600)
    s.write(THRESH, THRESH_VALUE, at=hcycle - 2)
    s.read(THRESH, at=hreset_pulse(s, hcycle))
    s.read(CTRL)

    # rst_dsp_n alone, with pulses in flight. The first access after it gets ERROR.
    s.read(STATUS, at=rst_dsp_pulse(s, start + 1000))
    s.read(STATUS)
    s.read(ID)
    reconfigure(s, s.hcycle_at(start + 1100))

    # both together, hresetn released first
    cycle = start + 1600
    after_hreset = hreset_pulse(s, s.hcycle_at(cycle))
    s.write(THRESH, THRESH_VALUE, at=s.hcycle_at(cycle) - 3)
    s.read(STATUS, at=after_hreset)
    s.read(STATUS, at=rst_dsp_pulse(s, cycle))
    s.read(CTRL, at=first_hcycle_after_rise(cycle + MIN_RST_DSP_CYCLES) + 8)

    # hresetn in each hclk cycle of a write and of a read, then an access as it ends
    hcycle = s.hcycle_at(start + 2000)
    for write in (True, False):
        for offset in HRESET_OFFSETS:
            if write:
                s.write(THRESH, 0x100 + offset, at=hcycle)
            else:
                s.read(THRESH, at=hcycle)
            s.read(THRESH, at=hreset_pulse(s, hcycle + offset))
            hcycle += 20

    # rst_dsp_n in each clk_dsp cycle from just before the address phase of a table write, and
    # of a table read, to past its end. The probe entry shows whether the write was carried out.
    for write in (True, False):
        for number, offset in enumerate(RST_DSP_OFFSETS):
            if write:
                s.write(PROBE, 0x1000 + number, at=hcycle)
            else:
                s.read(PROBE, at=hcycle)
            after = rst_dsp_pulse(s, s.cycle_at(hcycle) + offset)
            s.read(PROBE, at=after)
            s.read(PROBE, at=after + 8)
            hcycle += 40

    # both at their minimum length inside one write
    s.write(PROBE, 0x2000, at=hcycle)
    after_hreset = hreset_pulse(s, hcycle + 2)
    after_rst_dsp = rst_dsp_pulse(s, s.cycle_at(hcycle + 2))
    s.read(PROBE, at=after_hreset)
    s.read(PROBE, at=after_rst_dsp)
    s.read(PROBE, at=after_rst_dsp + 8)

    # traffic throughout, with cancellation until the both-together reset clears CTRL
    count_a = (LENGTH - start) // 2
    count_b = (LENGTH - start) // 3
    spikes = {start + tick: SPIKE for tick in range(100, LENGTH - start, SPIKE_SPACING)}
    s.stream("a", start, count_a, 2, spike_train(start, count_a, 2, BACKGROUND_A, spikes))
    s.stream("b", start, count_b, 3, [BACKGROUND_B] * count_b)
    s.note(f"traffic from cycle {start}, sweeps end in hclk cycle {hcycle}")
