Chuxiong-CFR interface
======================

This page gives what the block shows at its ports and registers: the pins and their order, the
register map, the bus handshake cycle by cycle, and the outcome wherever two requests meet on one
address or resource. Sample processing itself is in *Chuxiong-CFR specification*.

Ports
-----

======================== === ===== ===== ====================================================
port                     dir width edge  use
======================== === ===== ===== ====================================================
``clk_dsp``              in  1     west  144 MHz sample clock
``hclk``                 in  1     west  50 MHz fabric clock, asynchronous to ``clk_dsp``
``rst_dsp_n``            in  1     west  ``clk_dsp`` domain reset, active low, asynchronous
``hresetn``              in  1     west  bus reset, active low, released on ``hclk``
``a_in_valid``           in  1     north band A sample valid
``a_in_i``, ``a_in_q``   in  16    north band A sample, Q1.15
``b_in_valid``           in  1     north band B sample valid
``b_in_i``, ``b_in_q``   in  16    north band B sample, Q1.15
``b_out_valid``          out 1     north band B output valid
``b_out_i``, ``b_out_q`` out 16    north band B output, Q1.15, zero while the valid is low
``a_out_valid``          out 1     north band A output valid
``a_out_i``, ``a_out_q`` out 16    north band A output, Q1.15, zero while the valid is low
``hsel``                 in  1     west  AHB-Lite slave select
``haddr``                in  12    west  byte address in the block's 4 KB window
``htrans``               in  2     west  transfer type
``hwrite``               in  1     west  write
``hsize``                in  3     west  transfer size; only words (``3'b010``) are accepted
``hwdata``               in  32    west  write data
``hready``               in  1     west  bus ready
``hrdata``               out 32    west  read data, zero except in the last cycle of a read
``hreadyout``            out 1     west  slave ready
``hresp``                out 1     west  response, 1 for ERROR
``scan_en``              in  1     west  scan shift enable, also the clock gates' test enable
``scan_mode``            in  1     west  scan mode; bypasses the reset synchronizer
``scan_in``              in  8     west  scan chain inputs
``scan_out``             out 8     west  scan chain outputs
======================== === ===== ===== ====================================================

On the north edge the groups run A in, B in, B out, A out from west to east. Inside a group the
order is valid, then I from bit 15 to bit 0, then Q from bit 15 to bit 0. The fabric decodes the
address above bit 11, and HBURST, HPROT and HMASTLOCK carry nothing that the block uses, so they are
not ports.

Every sample port is registered at the boundary. A valid of band A may come every 2nd cycle at the
closest and one of band B every 3rd. A closer valid is dropped and counted (*Chuxiong-CFR
specification*, section Sample streams).

Register map
------------

Only aligned word transfers are accepted. Bits that a register does not define read as zero and are
ignored on a write.

====== ============ ====== ======= =======================================================
offset name         access reset   contents
====== ============ ====== ======= =======================================================
0x000  ``CTRL``     RW     0x0     bit 0: band A cancellation enable; bit 1: band B
0x004  ``STATUS``   RO     0x0     bit 0: band A on; bit 1: band B on; bit 2: band A busy;
                                   bit 3: band B busy
0x008  ``THRESH``   RW     0x3FFFF bits 17:0: *T*, unsigned, 15 fraction bits
0x00C  ``LEN_A``    RW     0xFF    bits 7:0: band A pulse length *N*, odd, 57 to 255
0x010  ``LEN_B``    RW     0xFF    bits 7:0: band B pulse length *M*, odd, 113 to 255
0x01C  ``ID``       RO     fixed   bits 31:16: block code 0xCFB2; bits 15:8: base-layer
                                   revision; bits 7:0: metal revision
0x020  ``PEAKS_A``  RC     0x0     bits 15:0: peaks accepted in band A
0x024  ``PEAKS_B``  RC     0x0     bits 15:0: peaks accepted in band B
0x028  ``DROPS_A``  RC     0x0     bits 15:0: peaks dropped in band A
0x02C  ``DROPS_B``  RC     0x0     bits 15:0: peaks dropped in band B
0x030  ``CADERR_A`` RC     0x0     bits 15:0: band A valids dropped for the cadence rule
0x034  ``CADERR_B`` RC     0x0     bits 15:0: band B valids dropped for the cadence rule
0x800  ``TABLE_A``  RW     (SRAM)  256 words, bits 15:0: band A pulse taps, Q1.15
0xC00  ``TABLE_B``  RW     (SRAM)  256 words, bits 15:0: band B pulse taps, Q1.15
====== ============ ====== ======= =======================================================

RC registers are counters that read their value and are cleared by a write of any value. They wrap
at 16 bits. An event counted in the cycle in which the counter is cleared is kept, so the counter then
reads 1.

The reset value of ``THRESH`` is above any envelope sum, so no peak is found until software lowers it.

``ID`` tells one mask set of the block from another. Release 1.3 reads 0xCFB20200: base-layer
revision 2 and metal revision 0. A fix made in the metal layers alone raises the metal revision
and leaves the base-layer revision as it is, while a new base-layer set raises the base-layer
revision and starts the metal revision at 0 again. ``ID`` has no reset and reads the same value
in every cycle (*Chuxiong-CFR specification*, section Identity and metal revision).

A transfer gets an ERROR response and changes nothing when:

- ``hsize`` is not a word or ``haddr[1:0]`` is not zero,
- the ``clk_dsp`` domain is in reset, as the bus side sees it,
- the offset is not in the table above (0x014, 0x018, 0x038 to 0x7FC), or it writes ``STATUS`` or
  ``ID``,
- it writes ``LEN_A`` or ``LEN_B`` with a value outside the stated range or an even one,
- it reads or writes ``TABLE_X`` or ``LEN_X`` while band X's cancellation is enabled or band X is busy.

A table write stores bits 15:0 in both copies of the band's table, and a table read returns copy 0.
The table is in SRAM and has no reset value.

Register timing
~~~~~~~~~~~~~~~

The completion side judges and performs a transfer in one ``clk_dsp`` cycle, called *c1* below. A
write changes its register at the end of *c1*, so the new value holds from cycle *c1* + 1. A register
read returns the value that the register holds in cycle *c1* + 2. The table-access rule is judged in
*c1*. In ``STATUS``, bits 0 and 1 tell whether the band's latest slot up to cycle *c1* carried a
valid, and bits 2 and 3 whether the band is busy in *c1* + 2 (*Chuxiong-CFR specification*, section
Generators and queue). A peak or drop counter read includes the peaks of ticks up to *c1* - 26, and a
cadence-error counter the early valids of cycles up to *c1* - 1.

Bus handshake
-------------

The ``hclk`` side (``cfr_ahb``) and the ``clk_dsp`` side (``cfr_regs``) exchange a request ``req``
and an acknowledge ``ack``, each a flip-flop of its own domain that the other side reads through a
two-flop synchronizer (``req_s`` and ``ack_s``). The ``clk_dsp`` side also publishes ``dsp_up``, which
is cleared by its reset and set at the third rising edge of ``clk_dsp`` after ``rst_dsp_n`` rises,
the first edge after the domain leaves reset. The bus side reads it as
``dsp_up_s``. The synchronizers of the bus side have no reset.

The address, write flag and write data on the ``hclk`` side, and the read data and response on the
``clk_dsp`` side, are registers without reset. They are loaded before the signal that announces them
rises, and they stay unchanged while the other side may sample them, so a reset of the other domain
never changes them.

Bus side
~~~~~~~~

The bus side has the states IDLE, WAIT, DONE, ERR1 and ERR2. Its outputs are registered:
``hreadyout`` is low in WAIT and ERR1, ``hresp`` is high in ERR1 and ERR2, and ``hrdata`` carries the
read data in DONE after a read and is zero otherwise. At each rising edge of ``hclk``:

- In IDLE, DONE or ERR2, an address phase is taken when ``hsel``, ``htrans[1]`` and ``hready`` are
  high. If ``hsize`` is not a word, ``haddr[1:0]`` is not zero or ``dsp_up_s`` is low, the state
  goes to ERR1. Otherwise the address bits 11:2 and ``hwrite`` are stored and the state goes to WAIT.
  With no address phase the state goes to IDLE.
- In WAIT, the first rule that holds applies:

  1. ``req`` and ``ack_s`` are high: ``req`` falls, and the state goes to DONE, or to ERR1 when the
     returned response is ERROR. A read's data is loaded into ``hrdata`` at the same edge.
  2. ``dsp_up_s`` is low: ``req`` falls (if high) and the state goes to ERR1.
  3. ``req`` and ``ack_s`` are low: ``hwdata`` is stored and ``req`` rises.
  4. Otherwise the state stays in WAIT.

- ERR1 goes to ERR2.

So ``req`` never rises while ``ack_s`` still shows the previous transfer's acknowledge. A transfer
takes about six ``hclk`` cycles, most of them in the two synchronizers each way.

Completion side
~~~~~~~~~~~~~~~

The completion side is *armed* at the end of any cycle in which ``req_s`` is low, and is disarmed by
its reset. Cycle *c1* is a cycle in which ``req_s`` is high, ``ack`` is low, the side is armed and no
transfer is in progress. In *c1* the address is decoded and the access is judged. A write is carried
out at the end of *c1*. A table read addresses copy 0 in *c1*, and the copy's read register
captures the word at the end of *c1* + 1. At the end of *c1* + 2 the response and the read data
(the register's value in *c1* + 2, or the table word) are loaded and ``ack`` rises, in every case.
``ack`` falls at the end of the first cycle in
which ``req_s`` is low while ``ack`` is high.

Collisions and resets
---------------------

=========================================== =======================================================
case                                        outcome
=========================================== =======================================================
table or length access while the band's     ERROR, nothing changes. The generators own the table
cancellation is enabled or the band is busy ports then, so a bus access never meets a tap read.
two peaks on one generator                  cannot happen: acceptance keeps at most ``NUM_GEN``
                                            pulses of a band overlapping, generators are taken in
                                            turn, and an accepted peak waits in the band's queue
                                            until its generator's previous pulse has ended
more than ``NUM_GEN`` overlapping peaks     the later ones are dropped in that band and counted
a write and a read on one delay-line port   the read goes first and the write waits one cycle;
                                            the cadence rule leaves a free cycle before the next
``rst_dsp_n`` before ``ack_s`` is seen      ERROR once ``dsp_up_s`` is low; a write already carried
                                            out at the end of *c1* may have changed its word of a
                                            table, since the SRAM is not reset, but every register
                                            is reset. No other table word changes, in either copy
``rst_dsp_n`` after the first stage of      the transfer completes with its held response and
``ack_s`` has caught ``ack`` high           data, even if ``dsp_up_s`` is low by then. If the reset
                                            clears ``ack`` before that stage catches it, the
                                            transfer gets ERROR by the row above
an address phase while ``dsp_up_s`` is low  ERROR
first address phase after ``rst_dsp_n``     ERROR until ``dsp_up_s`` rises, two ``hclk`` edges
ends                                        after ``dsp_up``; then taken, and the completion side
                                            waits to see ``req`` low once
``hresetn`` during a transfer               the bus side returns to IDLE with ``req`` low. A write
                                            whose request the completion side has already seen is
                                            carried out once, with its own held fields
first address phase after ``hresetn`` ends  taken, because the bus side leaves reset at the same
                                            edge; its request waits until ``ack_s`` is low
``hresetn`` and ``rst_dsp_n`` together      both sides reset; the first transfer after both end
                                            follows the two rows above
=========================================== =======================================================

A reset must last at least its minimum length: 16 ``clk_dsp`` cycles for ``rst_dsp_n`` and 4
``hclk`` cycles for ``hresetn``. A reset of one domain alone never stops the other's clock.
