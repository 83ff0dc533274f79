"""Bit-exact, cycle-based reference model of Chuxiong-CFR (clk_dsp and hclk, event ordered)."""

import collections
import copy
import random

from stimulus import (
    DRIVE_DELAY_PS,
    HSIZE_WORD,
    Transfer,
    dsp_edge_ps,
    hclk_edge_ps,
)

NUM_GEN = 3
LATENCY = 300
CADENCE = {"a": 2, "b": 3}
TABLE_CENTRE = 127

# Cycle offsets from the tick in cycle t
T_READ_OFFSET = 15
ALLOC_OFFSET = 27
BUSY_START_OFFSET = 28

# Cadence errors reach their counter at the end of cycle n + 2
CADERR_COUNT_OFFSET = 2

# Register reset values
CTRL_RESET = 0x0
THRESH_RESET = 0x3FFFF
LEN_RESET = 0xFF
LEN_RANGE = {"a": (57, 255), "b": (113, 255)}
COUNTER_MASK = 0xFFFF

# Readings where the specification leaves a choice; search for the name to find where each acts

# A length write is judged on bits 7:0 alone, since undefined bits are ignored on a write.
READING_LENGTH_VALUE_MASK = 0xFF

# STATUS bits 0 and 1 include a slot that falls in cycle c1 itself (False: slots up to c1 - 1).
READING_STATUS_ON_INCLUDES_C1 = True

# A pulse tap or bus read of a table entry that was never written stops the model.
READING_UNWRITTEN_TABLE_IS_ERROR = True


class ModelError(Exception):
    pass


# Numeric pipeline

INTERP_TAPS = {
    1: (-2023, 24273, 12136, -1618),
    2: (-1618, 12136, 24273, -2023),
}


def round_half_up(value, fraction_bits):
    return (value + (1 << (fraction_bits - 1))) >> fraction_bits


def saturate16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def interpolate(phase, previous, current, following, second):
    if phase == 0:
        return current
    c0, c1, c2, c3 = INTERP_TAPS[phase]
    return round_half_up(c0 * previous + c1 * current + c2 * following + c3 * second, 15)


def cordic_envelope(i, q):
    x = i << 2
    y = q << 2

    # fold
    if x < 0:
        x = -x
        y = -y

    # iterations
    for shift in range(10):
        if y >= 0:
            x, y = x + (y >> shift), y - (x >> shift)
        else:
            x, y = x - (y >> shift), y + (x >> shift)

    if not -(1 << 19) <= x < (1 << 19) or not -(1 << 19) <= y < (1 << 19):
        raise ModelError(f"CORDIC left 20 bits for ({i}, {q})")
    return x >> 2


def reciprocal_k(total, threshold):
    """k = 1 - T/S in Q1.15, for S > T."""
    p = total.bit_length() - 1

    # normalize
    if p >= 15:
        m = total >> (p - 15)
    else:
        m = total << (15 - p)

    # seed
    index = (m >> 9) & 0x3F
    d = 129 + 2 * index
    r0 = ((1 << 18) + d) // (2 * d)

    # Newton step
    e = m * r0
    f = ((1 << 26) - e) >> 10
    r = (r0 * f + (1 << 9)) >> 10

    # quotient and k
    quotient = (threshold * r) >> p
    k = 32768 - quotient
    return 0 if k < 0 else 32767 if k > 32767 else k


def pulse_scale(k, sample):
    return round_half_up(k * sample, 15)


def cancel(sample, correction):
    return saturate16(round_half_up((sample << 15) - correction, 15))


# Sample path records


class Tick:
    __slots__ = ("t", "a_i", "a_q", "b_slot", "phase", "b_i", "b_q", "env_a", "env_b", "total", "threshold")

    def __init__(self, t, a_i, a_q, b_slot, phase):
        self.t = t
        self.a_i = a_i
        self.a_q = a_q
        self.b_slot = b_slot
        self.phase = phase
        self.b_i = self.b_q = None
        self.env_a = self.env_b = self.total = None
        self.threshold = None


class Pulse:
    __slots__ = ("t", "scale_i", "scale_q", "half_width")

    def __init__(self, t, scale_i, scale_q, half_width):
        self.t = t
        self.scale_i = scale_i
        self.scale_q = scale_q
        self.half_width = half_width


class Band:
    """Cadence, slots, on/off, accepted peaks and pulses of one band."""

    def __init__(self, name, num_gen):
        self.name = name
        self.cadence = CADENCE[name]
        self.num_gen = num_gen
        self.table = [None] * 256
        self.reset()

    def reset(self):
        self.last_slot = None
        self.last_accept = None
        self.on = False
        self.length = LEN_RESET
        self.accepted_ticks = collections.deque(maxlen=self.num_gen)
        self.next_generator = 0
        self.pulses = collections.deque()
        self.busy_from = None
        self.busy_until = None
        self.out_queue = collections.deque()
        self.out = (0, 0, 0)
        self.peaks = 0
        self.drops = 0
        self.caderr = 0

    def take(self, cycle, valid):
        """Cadence rule and slot rule for the input of one cycle: (accepted, slot, early)."""
        if self.last_slot is None:
            self.last_slot = cycle - 1

        accepted = False
        early = False
        if valid:
            if self.last_accept is not None and cycle - self.last_accept < self.cadence:
                early = True
            else:
                accepted = True

        slot = accepted or cycle - self.last_slot == self.cadence
        if slot:
            self.last_slot = cycle
            self.on = accepted
        if accepted:
            self.last_accept = cycle
        return accepted, slot, early

    # pulse windows

    def half_width(self, length):
        return length - 1 if self.name == "a" else (length - 1) // 2

    def entry(self, offset):
        return TABLE_CENTRE + (offset >> 1 if self.name == "a" else offset)

    def busy(self, cycle):
        return self.busy_from is not None and self.busy_from <= cycle <= self.busy_until

    def tap(self, entry):
        word = self.table[entry]
        if word is None:
            if READING_UNWRITTEN_TABLE_IS_ERROR:
                raise ModelError(f"band {self.name.upper()} table entry {entry} used before it was written")
            word = 0
        return signed16(word)

    def correction(self, cycle):
        """Exact sum of scale x tap over the pulses whose window holds the sample of this cycle."""
        while self.pulses and self.pulses[0].t + self.pulses[0].half_width < cycle:
            self.pulses.popleft()
        total_i = 0
        total_q = 0
        for pulse in self.pulses:
            offset = cycle - pulse.t
            if -pulse.half_width <= offset <= pulse.half_width:
                tap = self.tap(self.entry(offset))
                total_i += pulse.scale_i * tap
                total_q += pulse.scale_q * tap
        return total_i, total_q


# clk_dsp side


class DspSide:
    def __init__(self, model, num_gen):
        self.model = model
        self.num_gen = num_gen
        self.bands = {"a": Band("a", num_gen), "b": Band("b", num_gen)}

        # no reset: the request synchronizer and the held response
        self.req_sync = [0, 0]
        self.resp_held = 0
        self.rdata_held = 0

        # reset synchronizer
        self.rst_sync = [0, 0]
        self.in_reset = False
        self.reset()

    def reset(self):
        for band in self.bands.values():
            band.reset()
        self.ctrl = CTRL_RESET
        self.thresh = THRESH_RESET
        self.b_slots = []
        self.ticks = {}
        self.waiting_ticks = collections.deque()
        self.previous_sum = 0
        self.caderr_due = collections.deque()
        self.dsp_up = 0
        self.armed = 0
        self.ack = 0
        self.progress = None
        self.in_reset = True

    # edges

    def edge(self, cycle, port_level, inputs):
        """Rising edge that ends clk_dsp cycle `cycle`."""
        if self.rst_sync[1]:
            self.in_reset = False
            self.step(cycle, inputs)
        self.req_sync = [self.model.bus.req, self.req_sync[0]]
        self.rst_sync = [port_level, self.rst_sync[0]]

    def drive(self, port_level):
        if not port_level:
            self.rst_sync = [0, 0]
            if not self.in_reset:
                self.reset()

    def outputs(self):
        if not self.rst_sync[1]:
            return (0, 0, 0), (0, 0, 0)
        return self.bands["a"].out, self.bands["b"].out

    # one cycle

    def step(self, c, inputs):
        a_valid, a_i, a_q, b_valid, b_i, b_q = inputs
        band_a = self.bands["a"]
        band_b = self.bands["b"]
        increments = []

        # band B input and slots
        on_before = (band_a.on, band_b.on)
        accepted, slot, early = band_b.take(c, b_valid)
        if len(self.b_slots) == 0:
            self.b_slots = [(c - 4, 0, 0), (c - 1, 0, 0)]
        if early:
            self.caderr_due.append((c + CADERR_COUNT_OFFSET, "b"))
        if accepted:
            band_b.out_queue.append((c + LATENCY, c, b_i, b_q))
        if slot:
            self.b_slots.append((c, b_i, b_q) if accepted else (c, 0, 0))

        # band A input, slots and ticks
        accepted, slot, early = band_a.take(c, a_valid)
        if early:
            self.caderr_due.append((c + CADERR_COUNT_OFFSET, "a"))
        if accepted:
            band_a.out_queue.append((c + LATENCY, c, a_i, a_q))
        if slot:
            j = len(self.b_slots) - 1
            sample_i, sample_q = (a_i, a_q) if accepted else (0, 0)
            self.waiting_ticks.append(Tick(c, sample_i, sample_q, j, c - self.b_slots[j][0]))

        # envelopes once band B has slot j + 2
        while self.waiting_ticks and len(self.b_slots) > self.waiting_ticks[0].b_slot + 2:
            self.envelope(self.waiting_ticks.popleft())

        # T travels with S
        tick = self.ticks.get(c - T_READ_OFFSET)
        if tick is not None:
            tick.threshold = self.thresh

        # peak, k, scales and acceptance
        tick = self.ticks.pop(c - ALLOC_OFFSET, None)
        if tick is not None:
            increments += self.decide(tick, c)

        # cadence errors
        while self.caderr_due and self.caderr_due[0][0] == c:
            increments.append(("caderr", self.caderr_due.popleft()[1]))

        # output registers for cycle c + 1
        for band in (band_a, band_b):
            if band.out_queue and band.out_queue[0][0] == c + 1:
                _, sample_cycle, sample_i, sample_q = band.out_queue.popleft()
                correction_i, correction_q = band.correction(sample_cycle)
                band.out = (1, cancel(sample_i, correction_i), cancel(sample_q, correction_q))
            else:
                band.out = (0, 0, 0)

        # completion side, then counters, so that a clear in this cycle keeps this cycle's event
        self.complete(c, on_before)
        for counter, name in increments:
            band = self.bands[name]
            setattr(band, counter, (getattr(band, counter) + 1) & COUNTER_MASK)

        self.dsp_up = 1

    def envelope(self, tick):
        j = tick.b_slot
        previous, current, following, second = self.b_slots[j - 1 : j + 3]
        tick.b_i = interpolate(tick.phase, previous[1], current[1], following[1], second[1])
        tick.b_q = interpolate(tick.phase, previous[2], current[2], following[2], second[2])
        tick.env_a = cordic_envelope(tick.a_i, tick.a_q)
        tick.env_b = cordic_envelope(tick.b_i, tick.b_q)
        tick.total = tick.env_a + tick.env_b
        self.ticks[tick.t] = tick

    def decide(self, tick, c):
        """Peak rule, k, scales and per-band acceptance for the tick of cycle c - 27."""
        t = tick.t
        following = self.ticks.get(t + 1) or self.ticks.get(t + 2)
        if following is None or following.total is None:
            raise ModelError(f"tick {t} has no next tick by cycle {c}")

        total = tick.total
        threshold = tick.threshold
        local_maximum = total > self.previous_sum and total >= following.total
        self.previous_sum = total
        if self.model.sums is not None:
            self.model.sums.append((t, total, local_maximum))
        if total <= threshold:
            return []
        self.model.count("ticks_above_threshold")

        # peak rule
        peak = local_maximum
        k = reciprocal_k(total, threshold)
        self.model.log(t, f"tick {t} S=0x{total:05X} T=0x{threshold:05X} k=0x{k:04X}" + (" peak" if peak else ""))
        if not peak:
            return []

        # pulse scales
        scales = {
            "a": (pulse_scale(k, tick.a_i), pulse_scale(k, tick.a_q)),
            "b": (pulse_scale(k, tick.b_i), pulse_scale(k, tick.b_q)),
        }
        samples = {"a": (tick.a_i, tick.a_q), "b": (tick.b_i, tick.b_q)}
        self.model.log(
            t,
            f"peak {t} S=0x{total:05X} T=0x{threshold:05X} k=0x{k:04X} "
            f"env_a=0x{tick.env_a:05X} env_b=0x{tick.env_b:05X} phase={tick.phase} "
            f"a=({tick.a_i},{tick.a_q}) b=({tick.b_i},{tick.b_q}) "
            f"scale_a=({scales['a'][0]},{scales['a'][1]}) scale_b=({scales['b'][0]},{scales['b'][1]})",
        )

        # acceptance per band
        increments = []
        for bit, name in enumerate(("a", "b")):
            band = self.bands[name]
            enabled = (self.ctrl >> bit) & 1
            if not enabled or samples[name] == (0, 0):
                continue
            length = band.length
            history = band.accepted_ticks
            half_width = band.half_width(length)

            # window-end rule: the NUM_GEN-th most recent accepted window must end before this one starts
            if len(history) < self.num_gen or history[0][0] + band.half_width(history[0][1]) < t - half_width:
                generator = band.next_generator
                band.next_generator = (generator + 1) % self.num_gen
                history.append((t, length))
                band.pulses.append(Pulse(t, scales[name][0], scales[name][1], half_width))
                band.busy_from = t + BUSY_START_OFFSET
                band.busy_until = t + half_width + LATENCY
                increments.append(("peaks", name))
                self.model.log(
                    t,
                    f"accept {name} t={t} cycle={c} gen={generator} k=0x{k:04X} "
                    f"scale=({scales[name][0]},{scales[name][1]}) busy_until={band.busy_until}",
                )
                self.model.count(f"accepted_{name}")
            else:
                increments.append(("drops", name))
                self.model.log(t, f"drop {name} t={t} cycle={c} k=0x{k:04X} oldest={history[0][0]}")
                self.model.count(f"dropped_{name}")
        self.model.count("peaks")
        return increments

    # completion side of the bus handshake

    def complete(self, c, on_before):
        req_s = self.req_sync[1]
        is_c1 = req_s and not self.ack and self.armed and self.progress is None

        ack_next = self.ack
        if self.progress is not None and c == self.progress["c1"] + 2:
            self.resp_held, self.rdata_held = self.respond(self.progress, c)
            self.progress = None
            ack_next = 1
        elif self.ack and not req_s:
            ack_next = 0

        if is_c1:
            self.progress = self.judge(c, on_before)

        if not req_s:
            self.armed = 1
        self.ack = ack_next

    def judge(self, c, on_before):
        bus = self.model.bus
        offset = bus.addr_reg << 2
        write = bus.write_reg
        data = bus.wdata_reg
        transfer = bus.token
        if transfer is not None:
            transfer.c1 = c

        access = {"c1": c, "offset": offset, "write": write, "error": 0, "word": 0}
        table_band = "a" if 0x800 <= offset < 0xC00 else "b" if offset >= 0xC00 else None
        length_band = {0x00C: "a", 0x010: "b"}.get(offset)

        # address map and access rules
        if table_band or length_band:
            name = table_band or length_band
            bit = 0 if name == "a" else 1
            if (self.ctrl >> bit) & 1 or self.bands[name].busy(c):
                access["error"] = 1
        elif offset not in REGISTER_NAMES or (write and offset in READ_ONLY_REGISTERS):
            access["error"] = 1
        if write and length_band and not access["error"]:
            value = data & READING_LENGTH_VALUE_MASK
            low, high = LEN_RANGE[length_band]
            if value % 2 == 0 or not low <= value <= high:
                access["error"] = 1

        # bands on up to c1
        if READING_STATUS_ON_INCLUDES_C1:
            access["on"] = (self.bands["a"].on, self.bands["b"].on)
        else:
            access["on"] = on_before

        # write at the end of c1
        if write and not access["error"]:
            self.perform_write(offset, data)
        if not write and table_band and not access["error"]:
            band = self.bands[table_band]
            entry = (offset >> 2) & 0xFF
            if band.table[entry] is None and READING_UNWRITTEN_TABLE_IS_ERROR:
                raise ModelError(f"bus read of band {table_band.upper()} table entry {entry} before it was written")
            access["word"] = band.table[entry] or 0

        self.model.log_bus(c, transfer, access)
        return access

    def perform_write(self, offset, data):
        band_a = self.bands["a"]
        band_b = self.bands["b"]
        if offset == 0x000:
            self.ctrl = data & 0x3
        elif offset == 0x008:
            self.thresh = data & 0x3FFFF
        elif offset == 0x00C:
            band_a.length = data & 0xFF
        elif offset == 0x010:
            band_b.length = data & 0xFF
        elif offset in COUNTER_REGISTERS:
            counter, name = COUNTER_REGISTERS[offset]
            setattr(self.bands[name], counter, 0)
        elif offset >= 0x800:
            band = band_a if offset < 0xC00 else band_b
            band.table[(offset >> 2) & 0xFF] = data & 0xFFFF

    def respond(self, access, c):
        """Response and read data loaded at the end of c1 + 2, from the registers in cycle c1 + 2."""
        if access["error"] or access["write"]:
            return access["error"], 0
        offset = access["offset"]
        band_a = self.bands["a"]
        band_b = self.bands["b"]
        if offset == 0x000:
            data = self.ctrl
        elif offset == 0x004:
            on_a, on_b = access["on"]
            data = on_a | on_b << 1 | band_a.busy(c) << 2 | band_b.busy(c) << 3
        elif offset == 0x008:
            data = self.thresh
        elif offset == 0x00C:
            data = band_a.length
        elif offset == 0x010:
            data = band_b.length
        elif offset == 0x01C:
            data = ID_VALUE
        elif offset in COUNTER_REGISTERS:
            counter, name = COUNTER_REGISTERS[offset]
            data = getattr(self.bands[name], counter)
        else:
            data = access["word"]
        return 0, data


REGISTER_NAMES = {
    0x000: "CTRL",
    0x004: "STATUS",
    0x008: "THRESH",
    0x00C: "LEN_A",
    0x010: "LEN_B",
    0x01C: "ID",
    0x020: "PEAKS_A",
    0x024: "PEAKS_B",
    0x028: "DROPS_A",
    0x02C: "DROPS_B",
    0x030: "CADERR_A",
    0x034: "CADERR_B",
}

READ_ONLY_REGISTERS = (0x004, 0x01C)

# Block code 0xCFB2, base-layer revision 2, metal revision 0
ID_VALUE = 0xCFB2_0200

COUNTER_REGISTERS = {
    0x020: ("peaks", "a"),
    0x024: ("peaks", "b"),
    0x028: ("drops", "a"),
    0x02C: ("drops", "b"),
    0x030: ("caderr", "a"),
    0x034: ("caderr", "b"),
}


# hclk side

IDLE, WAIT, DONE, ERR1, ERR2 = "IDLE", "WAIT", "DONE", "ERR1", "ERR2"


class BusSide:
    def __init__(self, model):
        self.model = model

        # no reset: synchronizers and held fields
        self.ack_sync = [0, 0]
        self.up_sync = [0, 0]
        self.addr_reg = 0
        self.write_reg = 0
        self.wdata_reg = 0
        self.token = None
        self.reset()

    def reset(self):
        self.state = IDLE
        self.req = 0
        self.hrdata = 0

    def outputs(self):
        hreadyout = 0 if self.state in (WAIT, ERR1) else 1
        hresp = 1 if self.state in (ERR1, ERR2) else 0
        return hreadyout, hresp, self.hrdata

    def edge(self, active, signals, transfer):
        """Rising edge that ends an hclk cycle; active is hresetn in that cycle."""
        ack_s = self.ack_sync[1]
        dsp_up_s = self.up_sync[1]
        dsp = self.model.dsp
        if active:
            self.step(signals, transfer, ack_s, dsp_up_s, dsp)
        self.ack_sync = [dsp.ack, self.ack_sync[0]]
        self.up_sync = [dsp.dsp_up, self.up_sync[0]]

    def step(self, signals, transfer, ack_s, dsp_up_s, dsp):
        state = self.state
        hrdata = 0

        if state in (IDLE, DONE, ERR2):
            if signals["hsel"] and signals["htrans"] & 2 and signals["hready"]:
                if signals["hsize"] != HSIZE_WORD or signals["haddr"] & 3 or not dsp_up_s:
                    state = ERR1
                else:
                    self.addr_reg = signals["haddr"] >> 2
                    self.write_reg = signals["hwrite"]
                    self.token = transfer
                    state = WAIT
            else:
                state = IDLE

        elif state == WAIT:
            if self.req and ack_s:
                self.req = 0
                if dsp.resp_held:
                    state = ERR1
                else:
                    state = DONE
                    if not self.write_reg:
                        hrdata = dsp.rdata_held
            elif not dsp_up_s:
                self.req = 0
                state = ERR1
            elif not self.req and not ack_s:
                self.wdata_reg = signals["hwdata"]
                self.req = 1

        elif state == ERR1:
            state = ERR2

        self.state = state
        self.hrdata = hrdata


class Master:
    """Pipelined AHB-Lite master of the testbench, with hready = hreadyout."""

    def __init__(self, stimulus, rng):
        self.queue = collections.deque(stimulus.transfers)
        self.raw = stimulus.raw
        self.rng = rng
        self.data_phase = None
        self.raw_count = 0
        self.extra = []

    def drive(self, hcycle, active, hreadyout, hresp, hrdata):
        """Signals of one hclk cycle, and the queued transfer whose address phase it carries."""
        rng = self.rng
        signals = {
            "hsel": rng.getrandbits(1),
            "haddr": rng.getrandbits(12),
            "htrans": 0,
            "hwrite": rng.getrandbits(1),
            "hsize": rng.getrandbits(3),
            "hwdata": rng.getrandbits(32),
            "hready": hreadyout,
        }

        if not active:
            if self.data_phase is not None:
                self.data_phase.response = "RESET"
                self.data_phase.done_hcycle = hcycle
                self.data_phase = None
            return signals, None

        if self.data_phase is not None and self.data_phase.write:
            signals["hwdata"] = self.data_phase.data

        presented = None
        if self.queue and (self.queue[0].at is None or self.queue[0].at <= hcycle):
            presented = self.queue[0]
            signals.update(
                hsel=1,
                haddr=presented.addr,
                htrans=2,
                hwrite=int(presented.write),
                hsize=presented.size,
            )

        overrides = self.raw.get(hcycle)
        if overrides:
            signals.update(overrides)

        # data phase ends when hready is high
        if signals["hready"] and self.data_phase is not None:
            finished = self.data_phase
            finished.response = "ERROR" if hresp else "OKAY"
            finished.rdata = None if finished.write else hrdata
            finished.done_hcycle = hcycle
            self.data_phase = None

        # address phase
        taken = None
        if signals["hsel"] and signals["htrans"] & 2 and signals["hready"]:
            if presented is not None:
                self.queue.popleft()
                taken = presented
                if overrides:
                    taken.raw = True
                    taken.addr = signals["haddr"]
                    taken.write = bool(signals["hwrite"])
                    taken.size = signals["hsize"]
            else:
                taken = Transfer(-1 - self.raw_count, bool(signals["hwrite"]), signals["haddr"], 0, hcycle, signals["hsize"])
                taken.raw = True
                self.raw_count += 1
                self.extra.append(taken)
            taken.address_hcycle = hcycle
            self.data_phase = taken

        for key in ("haddr", "hwdata", "hsize", "htrans"):
            signals[key] &= {"haddr": 0xFFF, "hwdata": 0xFFFFFFFF, "hsize": 7, "htrans": 3}[key]
        return signals, taken


# whole block


class CfrModel:
    def __init__(self, stimulus, num_gen=NUM_GEN):
        stimulus.check()
        self.stimulus = stimulus
        self.num_gen = num_gen
        self.fill = random.Random(stimulus.seed * 7919 + 1)
        self.bus = BusSide(self)
        self.dsp = DspSide(self, num_gen)
        self.master = Master(stimulus, random.Random(stimulus.seed * 7919 + 2))
        self.events = []
        self.sums = None
        self.counts = collections.Counter()
        self.dsp_lines = []
        self.hclk_lines = []
        self.outputs = {"a": [], "b": []}

    def log(self, cycle, text):
        self.events.append((cycle, text))

    def count(self, name, amount=1):
        self.counts[name] += amount

    def log_bus(self, c, transfer, access):
        name = REGISTER_NAMES.get(access["offset"])
        if name is None:
            name = "TABLE_A" if 0x800 <= access["offset"] < 0xC00 else "TABLE_B" if access["offset"] >= 0xC00 else "unmapped"
        kind = "write" if access["write"] else "read"
        label = f"transfer {transfer.index}" if transfer is not None else "transfer ?"
        verdict = "ERROR" if access["error"] else "OKAY"
        self.log(c, f"c1 {c} {label} {kind} 0x{access['offset']:03X} {name} {verdict}")

    def run(self):
        stimulus = self.stimulus
        dsp_count = stimulus.length
        hclk_count = stimulus.hclk_length()
        dsp_levels = stimulus.rst_dsp_levels()
        hclk_levels = stimulus.hreset_levels()
        samples_a = stimulus.samples["a"]
        samples_b = stimulus.samples["b"]
        fill = self.fill
        never = float("inf")

        dsp_index = 0
        dsp_at_edge = True
        hclk_index = 0
        hclk_at_edge = True
        hclk_signals = None
        hclk_transfer = None
        inputs = None

        previous_level = dsp_levels[0] if dsp_levels else 0
        previous_hlevel = hclk_levels[0] if hclk_levels else 0
        while True:
            if dsp_index < dsp_count:
                dsp_time = dsp_edge_ps(dsp_index) + (0 if dsp_at_edge else DRIVE_DELAY_PS)
            else:
                dsp_time = never
            if hclk_index < hclk_count:
                hclk_time = hclk_edge_ps(hclk_index) + (0 if hclk_at_edge else DRIVE_DELAY_PS)
            else:
                hclk_time = never
            if dsp_time == never and hclk_time == never:
                break

            if dsp_time < hclk_time:
                if dsp_at_edge:
                    # edge that ends cycle dsp_index - 1
                    self.dsp.edge(dsp_index - 1, dsp_levels[max(dsp_index - 1, 0)], inputs)
                    dsp_at_edge = False
                else:
                    cycle = dsp_index
                    level = dsp_levels[cycle]
                    if level != previous_level:
                        self.log(cycle, f"rst_dsp_n {'released' if level else 'asserted'} in cycle {cycle}")
                        previous_level = level
                    self.dsp.drive(level)
                    inputs = self.dsp_inputs(cycle, samples_a, samples_b, fill)
                    out_a, out_b = self.dsp.outputs()
                    self.outputs["a"].append(out_a)
                    self.outputs["b"].append(out_b)
                    self.dsp_lines.append(
                        "%x %x %04x %04x %x %04x %04x %x %04x %04x %x %04x %04x"
                        % (
                            level,
                            inputs[0], inputs[1] & 0xFFFF, inputs[2] & 0xFFFF,
                            inputs[3], inputs[4] & 0xFFFF, inputs[5] & 0xFFFF,
                            out_a[0], out_a[1] & 0xFFFF, out_a[2] & 0xFFFF,
                            out_b[0], out_b[1] & 0xFFFF, out_b[2] & 0xFFFF,
                        )
                    )
                    dsp_index += 1
                    dsp_at_edge = True
            else:
                if hclk_at_edge:
                    active = hclk_levels[hclk_index - 1] if hclk_index > 0 else 0
                    self.bus.edge(active, hclk_signals, hclk_transfer)
                    hclk_at_edge = False
                else:
                    hcycle = hclk_index
                    level = hclk_levels[hcycle]
                    if level != previous_hlevel:
                        self.log(stimulus.cycle_at(hcycle), f"hresetn {'released' if level else 'asserted'} in hclk cycle {hcycle}")
                        previous_hlevel = level
                    if not level:
                        self.bus.reset()
                    hreadyout, hresp, hrdata = self.bus.outputs()
                    hclk_signals, hclk_transfer = self.master.drive(hcycle, level, hreadyout, hresp, hrdata)
                    s = hclk_signals
                    self.hclk_lines.append(
                        "%x %x %03x %x %x %x %08x %x %x %x %08x"
                        % (
                            level, s["hsel"], s["haddr"], s["htrans"], s["hwrite"], s["hsize"], s["hwdata"],
                            s["hready"], hreadyout, hresp, hrdata,
                        )
                    )
                    hclk_index += 1
                    hclk_at_edge = True

        self.summarize()
        return self

    def dsp_inputs(self, cycle, samples_a, samples_b, fill):
        a = samples_a.get(cycle)
        b = samples_b.get(cycle)
        if a is None:
            a_valid, a_i, a_q = 0, signed16(fill.getrandbits(16)), signed16(fill.getrandbits(16))
        else:
            a_valid, (a_i, a_q) = 1, a
        if b is None:
            b_valid, b_i, b_q = 0, signed16(fill.getrandbits(16)), signed16(fill.getrandbits(16))
        else:
            b_valid, (b_i, b_q) = 1, b
        return (a_valid, a_i, a_q, b_valid, b_i, b_q)

    def summarize(self):
        counts = self.counts
        counts["dsp_cycles"] = len(self.dsp_lines)
        counts["hclk_cycles"] = len(self.hclk_lines)
        for name in ("a", "b"):
            counts[f"valid_in_{name}"] = len(self.stimulus.samples[name])
            counts[f"valid_out_{name}"] = sum(1 for out in self.outputs[name] if out[0])
        transfers = self.stimulus.transfers + self.master.extra
        counts["transfers"] = sum(1 for transfer in transfers if transfer.response is not None)
        counts["bus_errors"] = sum(1 for transfer in transfers if transfer.response == "ERROR")


def tick_sums(stimulus, num_gen=NUM_GEN):
    """(t, S, local maximum) of every tick, from a run of the stimulus without its bus transfers."""
    quiet = copy.copy(stimulus)
    quiet.transfers = []
    quiet.raw = {}
    model = CfrModel(quiet, num_gen)
    model.sums = []
    model.run()
    return model.sums


def peak_threshold(stimulus, peaks, first=0, last=None):
    """T that leaves about `peaks` peaks among the ticks from cycle first to last."""
    maxima = sorted(
        total
        for t, total, local_maximum in tick_sums(stimulus)
        if local_maximum and t >= first and (last is None or t <= last)
    )
    if len(maxima) < peaks:
        return 0
    return maxima[-peaks] - 1
