Chuxiong-CFR specification
==========================

Chuxiong-CFR is the crest factor reduction engine of the radio-unit transmit ASIC. It takes two band
streams from the transmit-path neighbor, finds the peaks of their composite envelope, and subtracts
scaled cancellation pulses from a delayed copy of each band before the samples go back to the
neighbor. Band A runs at 72 MS/s and band B at 48 MS/s, both as 16-bit I/Q on a 144 MHz clock. The
block is hardened flat on IHP SG13G2 with six SRAM macros and is configured over AHB-Lite.

Everything that the ports and registers show is fixed here or in the interface description
(*Chuxiong-CFR interface*). The reference model under ``model/`` follows this document bit for bit
and cycle for cycle, and the testbench compares every output in every cycle against it.

Clocks and cycle numbering
--------------------------

=========== ========= ======== =================================================
clock       frequency period   domain
=========== ========= ======== =================================================
``clk_dsp`` 144 MHz   6.944 ns sample path, registers, pulse tables, delay lines
``hclk``    50 MHz    20 ns    AHB-Lite slave only
=========== ========= ======== =================================================

The two clocks are asynchronous. Cycle *n* of a clock is the time between its rising edges *n* and
*n* + 1. An input that is driven in cycle *n* is taken by the port register at edge *n* + 1, and an
output register loaded at edge *n* shows its value in cycle *n*. All times below are ``clk_dsp``
cycles counted at the ports unless they say otherwise.

Sample streams
--------------

Cadence, slots and band on/off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band has a cadence *C*: 2 cycles for band A and 3 for band B. A valid of band X in cycle *n*
is *accepted* when no valid of band X was accepted in cycles *n* - *C* + 1 to *n* - 1. A valid that
comes closer breaks the interface rule. It is dropped, counted in the band's cadence-error counter,
and the sample is neither processed nor delayed, so its output slot 300 cycles later stays low.

Each band also has *slots*, the grid on which its samples are processed. A slot falls in cycle *n*
when a valid is accepted in cycle *n*, or when the previous slot was in cycle *n* - *C* and no valid
is accepted in *n*. A slot without an accepted valid is *empty* and carries the sample zero. So
while a band runs at its cadence every valid is a slot, and when it stops, empty slots continue at
the old phase until the next accepted valid, which starts a new phase. Two slots are 1, 2 or 3
cycles apart.

A band is *on* while its slots carry valids and goes *off* at its first empty slot.

Ticks
~~~~~

Peak detection runs on *ticks*, which are the slots of band A. While band A is on, ticks are band A's
valids. While it is off, ticks continue every 2 cycles, so that band B alone is still reduced. The
sample of band A at a tick is the accepted sample, or zero for an empty slot. Consecutive ticks are
1 or 2 cycles apart (1 only where band A restarts on the other parity).

Reset state
~~~~~~~~~~~

When ``rst_dsp_n`` rises in cycle *n*\ :sub:`0`, the first input that can be accepted is the one of
cycle *n*\ :sub:`0` + 2. Each band starts as if its last slot, an empty one, fell in cycle
*n*\ :sub:`0` + 1, with no accepted valid within its cadence. Band B samples before the reset count
as zero, the previous tick's envelope sum counts as zero, and no peak, pulse or delayed sample
survives the reset.

Latency
~~~~~~~

The output valid of each band is its accepted input valid delayed by exactly 300 cycles, with gaps
and bursts kept. A sample accepted in cycle *n* leaves in cycle *n* + 300, on both bands. While an
output valid is low, that band's output I and Q are zero.

Numeric pipeline
----------------

Samples and coefficients are two's complement Q1.15 unless stated. The shift ``>>>`` is arithmetic
(it rounds toward minus infinity), and *round half up* of a value *v* with *f* fraction bits to zero
fraction bits is ``(v + 2^(f-1)) >>> f``.

Band B interpolation
~~~~~~~~~~~~~~~~~~~~

Band B is interpolated onto the tick grid by a four-tap Lagrange cubic. For a tick in cycle *t*, let
slot *j* be the latest band B slot at or before *t*, and *x*\ :sub:`j` its sample (zero when empty).
The phase is φ = *t* - *t*\ :sub:`j`, which is 0, 1 or 2. The coefficients are (-5, 60, 30, -4)/81
in Q1.15, rounded to the nearest integer:

======= ====== ===== ====== ======
phase φ x(j-1) x(j)  x(j+1) x(j+2)
======= ====== ===== ====== ======
1       -2023  24273 12136  -1618
2       -1618  12136 24273  -2023
======= ====== ===== ====== ======

For φ = 0 the result is *x*\ :sub:`j` itself. For φ = 1 or 2 the products of the table are summed
exactly and rounded half up by 15 bits. The coefficients add up to exactly 32768. The result is
kept in Q2.15 (17 bits), because the cubic overshoots full scale by up to 23% (samples -1, 1, 1, -1
give 1.222 at φ = 1). I and Q are interpolated alike.

Envelope CORDIC
~~~~~~~~~~~~~~~

Each band's envelope comes from a vectoring CORDIC with 10 iterations and its gain of about 1.6468
kept. The datapath is 20 bits wide with 17 fraction bits.

1. Input: *x* = I << 2, *y* = Q << 2, from band A's Q1.15 sample at the tick or from band B's Q2.15
   interpolated sample.
2. Fold: if *x* < 0, then *x* = -*x* and *y* = -*y*.
3. For *i* = 0 to 9: if *y* >= 0, then *x*' = *x* + (*y* >>> *i*) and *y*' = *y* - (*x* >>> *i*);
   otherwise *x*' = *x* - (*y* >>> *i*) and *y*' = *y* + (*x* >>> *i*). Both use the old *x* and *y*.
4. Envelope: *env* = *x*\ :sub:`10` >>> 2, unsigned with 15 fraction bits (17 bits, below 4.0).

Envelope sum and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~

*S* = *env*\ :sub:`A` + *env*\ :sub:`B` is unsigned with three integer bits and 15 fraction bits
(18 bits, at most about 5.2). The threshold *T* is programmed on the same scale. *T* is registered
together with *S*: the tick in cycle *t* uses the value that the threshold register holds in cycle
*t* + 15. A write that takes effect in cycle *w* therefore applies from the tick with *t* + 15 >= *w*
onwards, and the compare and the reciprocal of one tick always use the same *T*.

Peak rule
~~~~~~~~~

A tick is a *peak* when *S* > *T*, *S* is greater than the previous tick's *S*, and *S* is at least
the next tick's *S*. On a flat top of equal sums the first tick is the peak and the
others are not, so a plateau gives one peak. The first tick after reset compares with zero.

Reciprocal and k
~~~~~~~~~~~~~~~~

For every tick with *S* > *T* the reciprocal unit computes *k* = 1 - *T*/*S*, in integers:

1. *p* is the position of the leading one of *S* (0 to 17; *S* >= 1 because *S* > *T* >= 0).
2. Normalize: *m* = *S* >> (*p* - 15) if *p* >= 15, else *S* << (15 - *p*). *m* is 16 bits,
   from 32768 to 65535 (1.0 to 2.0 with 15 fraction bits).
3. Seed: *idx* = bits 14 to 9 of *m*, *d* = 129 + 2 *idx*, *r0* = (2\ :sup:`18` + *d*) div 2\ *d*
   (2\ :sup:`17`/*d* rounded half up, 10 fraction bits, 514 to 1016).
4. Newton step: *e* = *m* × *r0*, *f* = (2\ :sup:`26` - *e*) >> 10, *r* = (*r0* × *f* + 2\ :sup:`9`)
   >> 10. *r* is 1/*m* with 15 fraction bits.
5. Quotient: *q* = (*T* × *r*) >> *p*, which is *T*/*S* with 15 fraction bits.
6. *k* = 32768 - *q*, saturated to 0 to 32767. With *T* = 0, *k* is 32767 (0x7FFF).

Pulse scale
~~~~~~~~~~~

A peak's scale in band A is *k* times band A's sample at the tick, and in band B *k* times the
interpolated band B sample, for I and Q alike, rounded half up by 15 bits: ``(k*x + 2^14) >>> 15``.
Band A's scale is Q1.15 (16 bits) and band B's is Q2.15 (17 bits).

Allocation and pulses
---------------------

Pulse windows and tap addressing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band has a pulse table of 256 words of Q1.15 taps with its centre at entry 127, and a pulse
length. A pulse covers every accepted sample of its band whose cycle *c* lies in a window around the
peak tick *t*. With *d* = *c* - *t*:

==== ============================ ================================= ==================
band length register              window                            table entry
==== ============================ ================================= ==================
A    *N* taps, odd, 57 to 255     \|d\| <= *N* - 1                  127 + floor(*d*/2)
B    *M* entries, odd, 113 to 255 \|d\| <= (*M* - 1)/2          127 + *d*
==== ============================ ================================= ==================

Band A's table holds its pulse at the tick rate, so in a steady cadence every entry from 127 -
(*N* - 1)/2 to 127 + (*N* - 1)/2 is used once. Band B's table holds its pulse at the 144 MHz grid,
and a steady band B cadence uses every third entry. Because both bands address the table from each
accepted sample's own cycle offset, a cadence break, a restart on another phase or parity, or a band
going off in mid-pulse keeps every later tap aligned with the peak. A pulse ends at a fixed time
after its peak, whatever the valids do. The tables are real; software writes a symmetric pulse.

Acceptance
~~~~~~~~~~

A band takes part in a peak when its cancellation is enabled in cycle *t* + 27 and its sample at the
tick (band A's sample, or band B's interpolated sample) has I or Q non-zero. *N* and *M* are read
in cycle *t* + 27, together with the enable, for the peak's window, its acceptance, its taps and
its busy time. Each band then decides on its own whether to *accept* the peak. The window of a peak at tick *t* runs from *t* - *L* to
*t* + *L*, with the half-width *L* = *N* - 1 in band A and (*M* - 1)/2 in band B. The peak is
accepted when fewer than ``NUM_GEN`` earlier peaks have been accepted in the band since reset, or
when the window of the ``NUM_GEN``-th most recent accepted peak of the band ends before this peak's
window starts (its *t* + *L* is below this peak's *t* - *L*). Each accepted peak keeps the end of its
own window for this compare, so a length written while the band was idle never drops a peak. With
one length throughout, peaks whose ticks are *W* = 2 *L* + 1 or more cycles apart have disjoint
windows. Otherwise the peak is *dropped* in that band. At most ``NUM_GEN`` accepted pulses of a band
therefore overlap at any time, which is what the band's generators can carry.

Each accepted peak adds one to the band's peak counter and each dropped one adds one to its drop
counter, both at the end of cycle *t* + 27. A peak in which a band takes no part changes neither.

Generators and queue
~~~~~~~~~~~~~~~~~~~~

Each band has ``NUM_GEN`` pulse generators, 3 or 4. The first synthesis gave 52,583 cells with four
and 46,313 with three, so the block is built with three, the nearer to the planned 32,000 (``runs/``,
first synthesis). Accepted peaks of a band are assigned to its generators in turn (0, 1, ..., ``NUM_GEN`` - 1, 0, ...), and the acceptance rule
makes sure that a generator's previous pulse has ended before the window of its next one starts.

An accepted peak waits in a queue of its band, with its scale and tick, until its first tap is due,
and only then loads its generator. The wait is up to 272 - *L* cycles, with *L* the window's
half-width (*N* - 1 in band A, (*M* - 1)/2 in band B). Any ``NUM_GEN`` + 1 accepted peaks span at
least *W* = 2 *L* + 1 cycles, so with *L* >= 56 at most 2 ``NUM_GEN`` peaks wait at once. The queue
holds 2 ``NUM_GEN`` entries, and the lower limits of the length registers (57 and 113) come from
this bound.

A band is *busy* from cycle *t* + 28 of its latest accepted peak until that peak's last window sample
has left, which is cycle *t* + *L* + 300 inclusive.

Pulse tables
~~~~~~~~~~~~

Each band keeps two equal copies of its table. Copy 0 serves generators 0 and 1, and copy 1
generators 2 and 3, with each copy giving one read per cycle. Each generator has its own tap
register behind the read register of its copy, loaded in its own read slot, so that all products
of one sample reach the correction sum in the same cycle.

Cancellation
~~~~~~~~~~~~

For every accepted sample *x* of band X in cycle *c*, the correction *K* is the exact sum of
scale × tap over the accepted peaks of band X whose window contains *c* (at most ``NUM_GEN``). With
*x* in Q1.15 and *K* in Q2.30 (band A) or Q3.30 (band B), the output is

    *y* = ((*x* << 15) - *K* + 2\ :sup:`14`) >>> 15, saturated to -32768 to 32767,

for I and Q alike, and it leaves in cycle *c* + 300 with its valid.

Pipeline
--------

The budget from port to subtract is 46 cycles, because 254 of the 300 cycles go to the lead of the
longest band A pulse (127 ticks). The stages below are the ones that the registers see. The rest of
the schedule belongs to the RTL and is described there.

============================================================ ===================
event for the tick in cycle *t*                              cycle
============================================================ ===================
port register                                                *t* + 1
band B look-ahead to slot *j* + 2 complete                   *t* + 7
interpolated band B sample                                   *t* + 9
envelopes of both bands                                      *t* + 15
*S* and *T* registered together                              *t* + 15 (*T* read)
peak decided (next tick is at *t* + 1 or *t* + 2)            *t* + 19
*k* ready                                                    *t* + 25
scales ready, cancellation enables, *N* and *M* read         *t* + 27
allocation                                                   *t* + 27
============================================================ ===================

Each 16-bit multiply has two pipeline stages, because a single multiply takes most of the 6.944 ns
period at the slow corner. For the longest band A pulse the first window sample leaves in cycle
*t* + 46, so its tap must be read by about cycle *t* + 38, which leaves 10 cycles after allocation.

Memories
--------

=================================== ===== =================== =============================================
macro                               count use                 port schedule
=================================== ===== =================== =============================================
``RM_IHPSG13_1P_256x32_c2_bm_bist`` 2     delay line per band one write and one read per sample; a write
                                          (I in bits 31:16,   that meets a read waits one cycle
                                          Q in 15:0)
``RM_IHPSG13_1P_256x16_c2_bm_bist`` 4     two copies of each  one read per cycle per copy; bus writes go to
                                          band's pulse table  both copies, bus reads come from copy 0
=================================== ===== =================== =============================================

The macros are reached through wrappers. ``A_BM`` is an active-high bit write mask and is tied to all
ones, ``A_BIST_EN`` and the other BIST inputs are tied low, and ``A_DLY`` is tied high. The read data
is registered at the macro pins with no logic in front of it, because the clock-to-output is 5.13 ns
at the slow corner.

The delay lines hold up to 150 samples of band A and 100 of band B in flight, well inside 256 words.
The minimum valid spacing of 2 and 3 cycles keeps each delay line within one write and one read per
cadence period. The 300-cycle valid record of each band is 296 flip-flops: the newest flag, a ring of
285 flags that one pointer walks, and a shift register of the last 10, which the read, the
generators' sample flag and the output valid tap. The ring entry under the pointer holds the flag of
285 cycles ago and takes the newest in its place, and it is written only when the two differ. Its 15
groups of 19 entries are gated, so that a group's clock runs only for such a write, and a steady
cadence or an idle band writes nothing. (A shift register, as first built, clocked all its groups
in every cycle at a steady cadence: band A's delay-line flip-flops drew 5.1 of the 25.8 mW of
partial load in the clock-tree trial cts-v3.)

The pulse tables and the pulse lengths of a band can be written or read over the bus only while that
band's cancellation is disabled and the band is not busy. Any other table or length access gets an
ERROR response and changes nothing.

Registers and the bus
---------------------

Every register that controls the sample path is in the ``clk_dsp`` domain. The ``hclk`` side holds
only the AHB-Lite slave. Each transfer crosses by a four-phase request and acknowledge through
two-flop synchronizers. The register map, the handshake cycle by cycle and the outcome of every
collision are in *Chuxiong-CFR interface*.

Identity and metal revision
---------------------------

``ID`` (offset 0x01C) reads 0xCFB2 in bits 31:16, the base-layer revision in bits 15:8 and the
metal revision in bits 7:0. Release 1.3 is base-layer revision 2, metal revision 0. The block
code and the base-layer revision are constants of the RTL. A write gets ERROR as a write of
``STATUS`` does. Bits 17:0 come through the ``clk_dsp`` read mux like any other register, and
bits 31:18 are added on the ``hclk`` side from the held address, since only this register is
wider than 18 bits.

Each metal revision bit must stay a net of its own that a metal change can move from 0 to 1, so
that any value from 0 to 255 can be set without new base layers. In the RTL, ``cfr_metal_revision``
instantiates a pair of kit tie cells for each bit (``sg13g2_tiehi`` and ``sg13g2_tielo``) and
connects the bit to one of them, chosen by ``CFR_METAL_REVISION``; the other cell's output is
left open. Synthesis takes kit cells as black boxes, so the value of a bit is never known to it
and cannot be folded into the read logic, and the ``keep`` attribute keeps the open cell. The
flow marks the sixteen cells and their nets as not to be touched by repair, places each pair
side by side in one row next to the read mux and fixes them there (section Spare cells). To change bit *i*, its
net is disconnected from ``u_revision.g_bit[i].u_low`` and connected to ``u_high``, or the
other way round, which changes Metal1 and the layers above only (*Chuxiong-CFR integration
notes*, section Metal-only ECO).

Resets
------

Both resets are active low and asserted asynchronously.

``rst_dsp_n`` is released through a two-flop reset synchronizer, so the ``clk_dsp`` domain leaves
reset at the second rising edge of ``clk_dsp`` after the port rises. It clears the sample path, the
registers and the generators, drops both output valids at once, and returns the configuration to its
reset values. The pulse tables and delay lines are SRAM and are not reset. An assertion during a
table write changes no word but the one that the write addresses: a table macro's address follows
the generators' read flag, so it stays on the bus word while the write enable falls, and the table
strobes and the load of the transfer record are ANDs of flops that the reset clears, so the reset
can only lower them. Every other table word keeps its value. A delay line reads no word that was
written before the reset. The ``hclk`` side
sees this reset through a synchronizer and answers with ERROR (see the interface description). The
minimum length of ``rst_dsp_n`` is 16 ``clk_dsp`` cycles, which covers the two synchronizer stages on
each side of the bus handshake with margin.

``hresetn`` follows the AHB rule: it is asserted asynchronously and released synchronously to
``hclk``. It resets the bus interface directly, without a release synchronizer, so an address phase
in the first ``hclk`` cycle after the release is taken. Recovery and removal are timed from the port.
It clears only the bus interface, and the sample path runs on with its configuration. Its minimum
length is 4 ``hclk`` cycles, which lets an acknowledge already raised on the ``clk_dsp`` side fall and
be seen as low before the next request.

In ``scan_mode`` the reset synchronizer is bypassed, so the scan flops reset straight from the port.

Clock gating and power
----------------------

Clock gates are instantiated in the RTL through ``cfr_clock_gate`` (``sg13g2_slgcp_1``), whose test
enable is ``scan_en``. There is a gate at the root of each band's logic, below it one per unit or
pipeline stage, and one per generator. A band's root gate clocks its delay line, pulse bank and
subtract stage. It is open while the band accepts a sample, pushes a peak, is busy or takes a table
access, and for 511 cycles after the last of these; a sample leaves the subtract stage 300 cycles
after its acceptance, and the busy flag spans a pulse's queue wait and taps. The hold counter is
full at reset. A generator's active flag drives its gates a cycle ahead and
is never used as a mux or AND in the datapath. An idle generator's product register is cleared once
and then stopped, so the correction sum needs no masking. At least 90% of the flip-flops sit behind a
gate. When both bands are off, only the cadence trackers, the reset synchronizers, the bus interface
and the root of the clock tree toggle.

The three power figures are standard-cell power on the final netlist with extracted parasitics, from
three testbench runs:

========= ============================================================== ================
workload  activity                                                       target
========= ============================================================== ================
full load both bands at rate with noise-like samples, full-length pulses reference
          (*N* = *M* = 255), *T* set for peaks at about the generators'
          capacity (one every 85 band A samples with three generators)
idle      both valids low, configuration as for full load                15% of full load
partial   band B off, band A at rate, one peak per 1,000 band A samples  45% of full load
========= ============================================================== ================

Floorplan and clocking
----------------------

The outline is a 2:1 rectangle with its long edge north. Its size comes from the first synthesis at
53% starting utilization and is fixed at RTL freeze. The RTL was frozen at commit 7252bba, whose
first synthesis (50,138 cells, 856,780 um2 of cells with scan flops and 211,485 um2 of macros) gives
a core of 2,007.84 by 1,005.48 um (2,018,843 um2) inside a die of 2,017.44 by 1,020.60 um
(2,058,999 um2); the core edges keep 4.80 um to the die on the east and west and 7.56 um on the
north and south. Later RTL changes need a reason from a report, a review or a failing test. All sample ports are on the north edge in the
neighbor's order, west to east: A in, B in, B out, A out, each group as valid, then I from bit 15 to
0, then Q from bit 15 to 0. The bus, clocks, resets and scan are on the west edge.

The data flow runs along the north edge from west to east. A band of logic along the north edge
holds the port registers, the delay-line registers and the subtract and output stages. The two delay
lines sit in a row just below it with their pins facing north, band A's under the A in pins and band
B's under the B pins. The four pulse tables sit along the south edge with their pins facing north,
band B's pair under the middle and band A's pair under the east end. The front end fills the west
and middle between the rows, and the bus interface is at the west edge. The valid records (600
flip-flops) are placed below the macro row, so that only their last bit reaches the output registers.
Channels between macros are at least 40 um wide and carry soft placement blockages.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 horizontal straps, which also
cross the SRAMs' Metal4 supply pins, and TopMetal1 vertical straps, which are the block's supply
pins. TopMetal2 is left to the chip. The static drop budget is 2.5% on each rail.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each clock has its own distribution, built by the flow from the placed design in three parts: a
trunk from the pin, the clock gates with a buffer tree below each, and leaf buffers at the
registers. Every part is found by query from the netlist and the placement, and the stage count
from the pin to every register and SRAM clock pin is the same by construction.

``clk_dsp`` enters at the west edge at y = 251 um. Its loads are 6,282 register clock pins, six
SRAM clock pins and 186 clock gates. Below the two band root gates sit 102 unit gates with about
3,200 registers and the bands' six SRAMs, 82 unit gates with about 2,900 registers hang directly
on the clock, and 143 registers have no gate at all (the cadence trackers and reset synchronizers
among them). A band's registers are spread over most of the die, because its delay line is at the
north-west (band A) or the middle (band B) and its pulse bank at the south. Weighted by register,
band A's logic centers at (1273, 459) um and band B's at (1365, 668) um, while the front end
centers at (623, 549) um.

Trunk
    The trunk runs east from the pin along the row at y = 251 um, between the pulse tables (top edge
    126 um) and the delay lines (bottom edge 794 um), so it crosses no macro, then north to a hub
    midway between the two root gates. It is made of ``sg13g2_buf_16`` spaced evenly along that
    path, at most 450 um apart: four from the pin, then the hub. On the routed trunk of ``route-6``
    each stage takes 0.14 to 0.16 ns at the slow corner, and the hub's output follows the pin by
    0.76 ns over the 1,630 um. Clock nets route with the signals on Metal2 to Metal5 and have no
    non-default rule. A 400 um segment is estimated at 1.0 kohm and 58 fF, about 45 ps of its stage,
    so the cells set the trunk's delay.
Gates
    Each band root gate stands at the end of the trunk, at its band's register centroid, and each
    unit gate at the centroid of the registers that it drives. The first buffer below a gate sits
    next to it, so that the gate (``sg13g2_slgcp_1``, a weak cell) drives a stub. The hub drives
    the two root gates and one tree over the 82 other gates and the ungated registers.
Leaves
    The registers below a gate are split by recursive bisection of their placement into groups
    of at most 8, the kit's fanout limit, with a leaf buffer at the middle of each group, and the
    leaf buffers likewise into groups of 8 until one remains. The 6,282 register pins need at
    least 786 leaf buffers; 64 registers need two levels and up to 512 three.
Balance
    Every edge of the trees that is longer than 550 um gets repeaters, and every child of a buffer
    gets as many buffers on its edge as bring its stage count to its deepest sibling's. The leaf
    trees are all brought to the stage count of the deepest one (three stages below the gate), so a
    gate with 8 registers gets two buffers between the gate and its leaf buffer. Registers that
    share a net with gates (the 143 ungated registers, and the few directly below each root gate)
    are grouped by 64 behind an ``sg13g2_buf_2`` in the place of a gate. An SRAM clock pin gets a
    run of buffers in place of a unit gate and its leaf tree, so that the SRAM is clocked with the
    registers that feed and read it. These two delay runs are there because those loads have no gate
    of their own. Where the SRAM's clock pin is on the far edge from the run's start, the run goes
    round the nearer end of the macro, 15 um clear of it, in ``sg13g2_buf_8``. A straight run put
    its buffers on both sides of band A's delay line in ``route-6``, whose wire then went 624 um
    round the macro, and the SRAM was clocked 0.15 ns after its read registers.
Sizes
    Trunk buffers are ``sg13g2_buf_16``, tree buffers ``sg13g2_buf_8``, and leaf buffers and the
    balancing buffers ``sg13g2_buf_2``. After legalization each buffer grows (never shrinks) until
    its clock pins see at most 170 ps at the slow corner, which keeps sign-off's 150 ps at the
    typical corner, and the other tree pins 200 ps, under the constraints' clock-path limit of
    300 ps. After global route the same sizing runs again with 150 ps and 200 ps on the routed
    estimate.
Trim
    Equal stage counts still leave a gate with a few registers, whose stages are light, up to
    0.5 ns ahead of one with 200 registers, whose stages drive long wires. So each leaf tree whose
    mean arrival at the slow corner is over 0.1 ns after the mean of all gated registers gets its
    buffers above the leaves one size larger, and each that is over 0.2 ns before it gets one
    more ``sg13g2_buf_2`` after its gate, in two rounds. These added buffers are the third kind
    of delay run, and the flow log names how many there are.
Stages and insertion
    From the ``clk_dsp`` pin to a register there are fourteen stages: four trunk buffers, the hub, a
    root gate, four tree stages (the buffer beside the gate, two levels and a repeater or a
    balancing buffer), a unit gate and three leaf-tree stages, or the same count of tree stages,
    repeaters and balancing buffers for a branch without a root gate. At 0.18 ns a stage at the slow
    corner, the insertion delay is about 2.5 ns there, and the spread between branches is set by the
    wire on each stage rather than by their number.

``hclk`` gets the same structure with its 56 registers and 3 gates, in six stages.

Scan has eight chains of equal length, stitched by placement, each within one clock domain or
joined through a lockup latch. The chains are cut between clock nets, and each chain takes a clock
net's registers one after another, so that two neighbors in a chain share a leaf tree except where
the chain passes from one net to the next. On the placement of ``route-5`` that leaves 183 links
between registers on different nets, the least possible with 191 nets in eight chains, against
2,768 for chains ordered by location alone, for 45% more scan wire (167.5 against 115.8 mm).

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The figures in this part come from the release build ``route-8`` of release 1.3 (flow scripts of
4e1bcfb), as the flow's clock report of the final database measures them with extracted wires
(``7_clock_tree.txt``). The sign-off figures are in the README.

The distribution holds 1,396 tree buffers, the trunk included, and the 189 clock gates, and no
dummy load. By size there are 57 ``sg13g2_buf_16``, 279 ``sg13g2_buf_8``, 495 ``sg13g2_buf_4``
and 565 ``sg13g2_buf_2``. The clock tree stage grew 209 buffers for slew and 54 in late leaf trees
and put 18 buffers after the gates of early ones, and the sizing after global route made 351
larger, most of them ``sg13g2_buf_2``. No port register needed a buffer for the port window.

======= ======== ========= ========= ======== ========= ============== ===============
clock   corner   mean (ns) skew (ns) pin slew tree slew port window    bar
======= ======== ========= ========= ======== ========= ============== ===============
clk_dsp slow     2.375     0.476     202 ps   211 ps    0.177 ns       0.5 ns
clk_dsp typical  1.497     0.289     123 ps   139 ps    0.103 ns       150 ps slew
clk_dsp fast     1.001     0.194     90 ps    104 ps    0.060 ns
hclk    slow     0.951     0.274     130 ps   130 ps    0.219 ns       0.6 ns
hclk    typical  0.598     0.173     83 ps    83 ps     0.139 ns
======= ======== ========= ========= ======== ========= ============== ===============

The skew is the spread between the earliest and the latest of the 6,285 register clock pins of
``clk_dsp`` (57 of ``hclk``), each taken midway between its early and late arrival. The six SRAM
clock pins are left out and compared with the mean of their read registers instead. At the slow
corner they arrive 0.055 to 0.222 ns before it, the most at ``u_delay_b``'s SRAM. Band A's delay
line arrives 0.15 ns before its read registers, since its clock run goes round the macro (0.15 ns
after them in ``route-6``, with a straight run). The tree slew is the slowest pin of the tree,
buffers and gates included, which the constraints limit to 300 ps.

Spare cells
-----------

The base layers carry clusters of spare cells, so that a logic fix after tape-out can be made by
changing Metal1 and the layers above only (*Chuxiong-CFR integration notes*, section Metal-only
ECO). A fix in this design is most often a changed enable or decode term, a missing qualifier on
a control bit, an inverted polarity or a state bit one cycle early or late, so each cluster holds
what such a fix needs:

=================== ===== ================================================================
cell                count use
=================== ===== ================================================================
``sg13g2_dfrbpq_1``   2   a delayed or held control bit, or a new state bit, often an I and
                          Q pair; the plain twin of the functional scan flop
``sg13g2_nand2_1``    2   qualifying an enable or a decode term
``sg13g2_nor2_1``     2   the same with active-low terms
``sg13g2_inv_2``      2   a polarity fix, or a pair that buffers a net over the reach
``sg13g2_mux2_1``     1   choosing between the old and the new value of a signal
``sg13g2_xor2_1``     1   a conditional inversion or one bit of a compare
``sg13g2_a22oi_1``    1   an AND-OR of two terms, as a small decode needs
=================== ===== ================================================================

The spare flops are not scan flops. The scan shift check counts every scan flop into a chain, so
a scan flop left outside the chains would fail it. A fix that needs a new register therefore
leaves that register off the chains. The clock-gating share counts the spare flops as ungated,
which takes it from 97.6% to 95.4%, still over the 90% that the design asks for.

Seventy-two clusters of these eleven cells stand on a grid of 12 by 6 over the core, 167.3 um
apart east to west and 167.6 um north to south, each cluster in two abutting rows of 28.8 um. A
cluster is put at the free legal place nearest its grid point that keeps 20 um clear of every
macro halo and channel blockage, so no cluster takes the rows along an SRAM pin edge, where the
read registers and hold buffers go; the largest move is 71 um. A grid of this pitch leaves every
row point within 120 um of a cluster, and the moved clusters add to that. In the release build
``route-8`` the farthest row point is 111.5 um from a spare cell, against the limit of 150 um,
and the 792 spare cells are 1.46% of the 54,340 standard cells that the final netlist holds
without fill, tie cells, clock tree buffers and the spares themselves.

Every input of a spare cell, the flops' clock and reset included, is tied low through tie cells
of the cluster (four ``sg13g2_tielo`` a cluster, at most eight inputs each, the kit's fanout
limit), so a spare flop is held in reset. Every output is left open. The spares, their tie cells and
the metal revision's tie pairs are placed after the scan chains are stitched and before any
repair, fixed in place and marked as not to be touched. So no repair sizes, moves or removes them,
the scan stitcher never sees them, and the clock distribution takes no spare flop as a sink, since
its clock pin is tied low. Without the marks, the tie repair removed all 304 of their tie cells
in a trial. The flow stops if one of them moved or changed during placement, and the spare report
(``make spare-report``) compares the final database with the placed one.

The metal revision's eight tie pairs stand in a stack of eight rows, bit 0 at the bottom, each
``u_high`` abutting its ``u_low`` on the west, within about 25 um of the eight read-mux gates
that take the bits.

