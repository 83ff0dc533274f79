"""Stimulus of one run: resets, sample streams and AHB transfers, filled in by a case's build(s)."""

import random

# Clock and drive timing in picoseconds
DSP_PERIOD_PS = 6944
DSP_FIRST_EDGE_PS = DSP_PERIOD_PS // 2
HCLK_PERIOD_PS = 20000
HCLK_FIRST_EDGE_PS = 7300
DRIVE_DELAY_PS = 1000
HCLK_CHECK_PS = 10000

# Register offsets
CTRL = 0x000
STATUS = 0x004
THRESH = 0x008
LEN_A = 0x00C
LEN_B = 0x010
ID = 0x01C
PEAKS_A = 0x020
PEAKS_B = 0x024
DROPS_A = 0x028
DROPS_B = 0x02C
CADERR_A = 0x030
CADERR_B = 0x034
TABLE_A = 0x800
TABLE_B = 0xC00

HSIZE_WORD = 2
HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2

MIN_RST_DSP_CYCLES = 16
MIN_HRESET_CYCLES = 4

BUS_SIGNALS = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready")


def dsp_edge_ps(cycle):
    return DSP_FIRST_EDGE_PS + cycle * DSP_PERIOD_PS


def hclk_edge_ps(hcycle):
    return HCLK_FIRST_EDGE_PS + hcycle * HCLK_PERIOD_PS


class Transfer:
    """One AHB transfer as queued by a case; the model fills in what happened to it."""

    def __init__(self, index, write, addr, data, at, size):
        self.index = index
        self.write = write
        self.addr = addr
        self.data = data
        self.at = at
        self.size = size
        self.raw = False

        # results
        self.address_hcycle = None
        self.c1 = None
        self.done_hcycle = None
        self.response = None
        self.rdata = None

    def describe(self):
        kind = "write" if self.write else "read"
        text = f"{kind} 0x{self.addr:03X}"
        if self.write:
            text += f" data=0x{self.data:08X}"
        if self.size != HSIZE_WORD:
            text += f" hsize={self.size}"
        if self.raw:
            text += " raw"
        return text


class Stimulus:
    """What a case drives into the block. Cycles are clk_dsp cycles unless named hcycle."""

    def __init__(self, name="run", seed=0):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.length = 0
        self.rst_dsp_changes = {}
        self.hreset_changes = {}
        self.samples = {"a": {}, "b": {}}
        self.transfers = []
        self.raw = {}
        self.notes = []

    # run length and resets

    def dsp_cycles(self, count):
        self.length = int(count)

    def rst_dsp(self, cycle, level):
        self.rst_dsp_changes[int(cycle)] = 1 if level else 0

    def hreset(self, hcycle, level):
        self.hreset_changes[int(hcycle)] = 1 if level else 0

    # sample streams

    def sample(self, band, cycle, i, q):
        if band not in self.samples:
            raise ValueError(f"band must be 'a' or 'b', not {band!r}")
        for value in (i, q):
            if not -32768 <= value <= 32767:
                raise ValueError(f"sample {value} at cycle {cycle} is outside 16 bits")
        self.samples[band][int(cycle)] = (int(i), int(q))

    def stream(self, band, start, count, cadence, samples):
        """Queue count valids from start, one every cadence cycles; samples gives (i, q) pairs."""
        values = iter(samples)
        cycles = []
        for n in range(count):
            try:
                i, q = next(values)
            except StopIteration:
                raise ValueError(f"stream of band {band} at {start} ran out after {n} samples") from None
            cycle = start + n * cadence
            self.sample(band, cycle, i, q)
            cycles.append(cycle)
        return cycles

    # bus transfers

    def write(self, addr, data, at=None, size=HSIZE_WORD):
        return self._queue(True, addr, data & 0xFFFFFFFF, at, size)

    def read(self, addr, at=None, size=HSIZE_WORD):
        return self._queue(False, addr, 0, at, size)

    def _queue(self, write, addr, data, at, size):
        transfer = Transfer(len(self.transfers), write, addr & 0xFFF, data, at, size & 7)
        self.transfers.append(transfer)
        return transfer

    def bus_raw(self, hcycle, **signals):
        for key in signals:
            if key not in BUS_SIGNALS:
                raise ValueError(f"bus_raw knows {', '.join(BUS_SIGNALS)}, not {key}")
        self.raw.setdefault(int(hcycle), {}).update(signals)

    def table(self, band, taps, at=None):
        """Write a pulse table: 256 values, or a list of (entry, value) pairs."""
        base = {"a": TABLE_A, "b": TABLE_B}[band]
        taps = list(taps)
        if taps and not isinstance(taps[0], tuple):
            if len(taps) != 256:
                raise ValueError("a full table has 256 values")
            taps = list(enumerate(taps))
        written = []
        for entry, value in taps:
            written.append(self.write(base + 4 * entry, value & 0xFFFF, at=at))
            at = None
        return written

    def note(self, text):
        self.notes.append(str(text))

    # time conversions

    def hcycle_at(self, cycle):
        """First hclk cycle that starts at or after the start of clk_dsp cycle."""
        start = dsp_edge_ps(cycle)
        return max(0, -(-(start - HCLK_FIRST_EDGE_PS) // HCLK_PERIOD_PS))

    def cycle_at(self, hcycle):
        """First clk_dsp cycle that starts at or after the start of hclk cycle."""
        start = hclk_edge_ps(hcycle)
        return max(0, -(-(start - DSP_FIRST_EDGE_PS) // DSP_PERIOD_PS))

    def hclk_length(self):
        """hclk cycles whose check falls inside the clk_dsp run."""
        end = dsp_edge_ps(self.length)
        return max(0, (end - HCLK_FIRST_EDGE_PS - HCLK_CHECK_PS) // HCLK_PERIOD_PS + 1)

    # levels per cycle

    def rst_dsp_levels(self):
        return _levels(self.rst_dsp_changes, self.length)

    def hreset_levels(self):
        return _levels(self.hreset_changes, self.hclk_length())

    def check(self):
        """Reject what the specification does not define: resets shorter than their minimum."""
        _check_reset(self.rst_dsp_levels(), MIN_RST_DSP_CYCLES, "rst_dsp_n")
        _check_reset(self.hreset_levels(), MIN_HRESET_CYCLES, "hresetn")
        for band, cycles in self.samples.items():
            late = [cycle for cycle in cycles if cycle < 0 or cycle >= self.length]
            if late:
                raise ValueError(f"band {band} samples outside the run, first at {min(late)}")


def _levels(changes, count):
    levels = []
    level = 0
    for cycle in range(count):
        level = changes.get(cycle, level)
        levels.append(level)
    return levels


def _check_reset(levels, minimum, name):
    # the first low stretch counts from cycle 0, because both resets start asserted
    run = 0
    first = True
    for cycle, level in enumerate(levels):
        if level == 0:
            run += 1
            continue
        if (first or run > 0) and run < minimum:
            raise ValueError(f"{name} low for {run} cycles before cycle {cycle}, minimum {minimum}")
        run = 0
        first = False
