Release 1.3: table writes cut by the reset
==========================================

Release 1.3 mends the table writes that an assertion of ``rst_dsp_n`` could move to another word,
and is laid out once more. This record covers the mend, its tests and the release build
``route-8`` of 2026-12-26.

Cause
-----

The table macros' address was ``bus_access ? tbl_addr : address``, so it followed the bus strobes.
The strobes were ``start && ... && !locked``, with ``start = req_s && !ack && armed && !stage1 &&
!stage2`` and ``locked = cancel_en || busy``, all flops that ``rst_dsp_n`` clears. At the slow
corner the 256x16 macro takes its write enable around the clock edge (setup +0.31 to +0.45 ns, hold
+0.37 ns) and its address 0.74 to 0.85 ns after it. A reset that came within that gap after the
edge ending *c1* of a table write dropped the write enable while the address moved from the bus
word to the generators' last tap word, so the data could land in another word of both copies. No
timing check covers it, since the reset's clear-to-output arcs are not timed against the SRAM
clock. Flops that clear along paths of different lengths could also raise ``start`` (``ack`` or a
stage flop cleared before ``armed``) or a refused access's strobes (the lock cleared before
``start``) for a moment.

Mend
----

The address follows the generators' read flag (``reading ? address : tbl_addr``). ``start`` is
``req_s && ready``, where ``ready`` is one reset flop loaded from the next values of ``armed``,
``ack``, ``stage1`` and ``stage2``, and the lock is kept inverted in ``open_a`` and ``open_b``,
loaded from the next values of the cancellation enable and the busy flag. Each strobe and the
record's gate enable is then an AND of held bus fields and flops that the reset clears. Three flops
were added, and the block has 50,173 synthesized cells as sign-off counts them (50,162 in release
1.2).

=============================================== ============================== ===========================
check                                           release 1.2 RTL (c8c7a44)      release 1.3 RTL (b7b3742)
=============================================== ============================== ===========================
``make reset-race`` (Icarus, RTL)               FAIL, 148 errors               PASS
``make reset-polarity``, synthesized netlist    FAIL, 9 of 9 pins              PASS, 9 pins, 25 flop outputs
``make reset-polarity``, final netlist          not run (no route-7 database)  PASS on route-8
=============================================== ============================== ===========================

The failing bench run of release 1.2 reported, among others::

    ERROR band A, accepted write of word 4, rst_dsp_n in c1, rst_dsp_n asserted: A_ADDR of macro 0 moved from 4 to 254 while its A_WEN was high
    ERROR band A,  refused write of word 36, rst_dsp_n in c1, cancel_en[0] cleared first: A_WEN of macro 0 rose
    ERROR band A,  refused write of word 36, rst_dsp_n in c4, ack cleared first: the transfer record's load enable rose

and the netlist check on its synthesized netlist::

    FAIL u_regs.u_gate_record.u_cell.GATE: the reset can raise it through u_regs.ack$_DFFE_PN0P_.Q (up), u_regs.stage1$_DFF_PN0_.Q (up), u_regs.stage2$_DFF_PN0_.Q (up)

The bench, the coverage and the mutants of the sign-off command gave the same results on the new
RTL as on release 1.2's: 15 of 15 bench runs, 3 of 3 coverage items, 25 of 30 mutants caught with
the same survivors.

Release build route-8
---------------------

``route-8`` ran ``make finish`` at 8 threads into an empty ``build/`` from 06:47 UTC with the RTL
and flow of b7b3742. The route stage wrote its database at 08:03 UTC, 1 h 16 min after the start.

============ ========= ====== ====== ========== ========== ==========
stage        WNS (ns)  TNS    hold   overflow   DRC        area (um2)
============ ========= ====== ====== ========== ========== ==========
place-8      +0.03     0      -0.55  -          -          1,165,668
cts-8        +0.260    0      +0.090 -          -          1,192,481
grt-8        +0.101    0      +0.090 0          -          1,197,104
route-8      +0.050    0      +0.060 0          0 (router) 1,197,218
eco-8        +0.096    0      +0.062 -          0 (router) 1,197,249
============ ========= ====== ====== ========== ========== ==========

Global route read -0.494 ns before its repair, which took it to +0.101 ns. The route stage's
three rounds of antenna repair after detailed routing left one net::

    Net: net18381
      Pin:   fanout18330/A (sg13g2_buf_1)
        Layer: Metal3
          Cumulative area ratio:  277.48
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

``net18381`` is a repair buffer's net with four sinks over 250 by 525 um. ``repair_antennas``
works from the global route, and its diodes went beside other sinks, while the detailed wires put a
long Metal3 run on this pin. The ECO stage of b7b3742 would have passed the database on with the
violation, because it did not count antennas. 4e1bcfb makes it count the pins that
``check_antennas`` names and put a diode beside each. ``make finish`` ran again from the route
stage's database (08:19 to 08:34 UTC)::

    [INFO FLW-0076] 6_eco_before: antenna rule broken at fanout18330/A
    [INFO FLW-0077] clknet_22: sg13g2_buf_8 to sg13g2_buf_16, 0 of 8 sinks still over 135 ps
    [INFO FLW-0079] _72824_: sg13g2_or3_1 to sg13g2_or3_2, u_front.u_interp.sum_q[16]$_DFF_P_/D from 0.055 to 0.074 ns
    [INFO FLW-0109] antenna: diode ecodiode_0 beside fanout18330/A on net18381
    [INFO FLW-0084] ECO: 1 new cells, 2 cells sized for setup, 9 nets to route again
    [INFO ANT-0002] Found 0 net violations.

The stage also sized the driver of two clock pins over 150 ps at the typical corner and two cells
on the worst setup path of its first look. One endpoint stayed under the stage's 0.1 ns margin
(+0.096 ns in the flow's report), and the stage said so (FLW-0085). ``eco-8`` is the database that the finish stage
streamed, and ``route-8`` names the release build as a whole.

``make views`` then built the views (08:36 to 08:50 UTC), which were committed in c9b06d6 before
the sign-off run read them. The LEF came out byte for byte equal to release 1.2's.

Project checks on route-8
~~~~~~~~~~~~~~~~~~~~~~~~~

These ran side by side on the final database after ``make finish``, before the sign-off run:

================================= ==============================================================
check                             result
================================= ==============================================================
``make scan-sim``                 PASS, 6,333 scan flops in 8 chains of 791 or 792, all shift
``make four-state``               PASS
``make reset-race``               PASS
``make reset-polarity`` (final)   PASS, 9 pins, 25 reset flop outputs
``make gating-share`` (final)     PASS, 95.4% (6,187 of 6,485)
``make utilization``              PASS, 59.3%
``make power-ratios``             PASS, full load 41.548 mW, idle 9.2%, partial 43.2%
``make clock-slew``               PASS in both modes, worst 210.9 ps at the slow corner
``make spare-report``             PASS, 792 spares (1.46% of 54,340), reach 111.5 um, 0 of 1,096 moved
================================= ==============================================================

The flow's clock report of the final database: ``clk_dsp`` mean insertion 2.375 ns at the slow
corner, spread 0.476 ns over the 6,285 register clock pins, tree slew 210.9 ps, 1,396 tree
buffers, 369 hold buffers and 15 scan-input delay gates.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran on the same build from 09:24 UTC, with the views of
c9b06d6, and ``signoff run signoff/chuxiong_cfr.toml --release`` ran on it once the first had
written ``runs/signoff.csv``. ``route8_signoff.txt`` and ``route8_release.txt`` in this folder are
excerpts of their logs.

=============================================== ============ ============
figure (sign-off)                               route-7      route-8
=============================================== ============ ============
setup, slow corner                              +0.141 ns    +0.096 ns
hold, worst corner (fast)                       +0.067 ns    +0.062 ns
shift mode setup, slow corner                   +17.55 ns    +17.74 ns
port window, ``clk_dsp``, slow                  0.153 ns     0.177 ns
port window, ``hclk``, slow                     0.210 ns     0.219 ns
clock-pin slew, typical                         111.4 ps     122.9 ps
SRAM read-pin load, worst                       11.5 fF      10.1 fF
static IR drop, worst rail                      0.040%       0.037%
power of the workload run, typical              30.6 mW      30.7 mW
DRC, 862 rules with the extra ones              0, 8,151 s   0, 7,664 s
LVS                                             clean        clean
=============================================== ============ ============

The worst setup path of ``route-8`` runs from ``u_delay_b.ring_offset[1]`` to the enable of a
delay-line group's clock gate. The ECO stage sized the path that its first look found worst (to
``u_front.u_interp.sum_q[16]``) and ended with one endpoint under its 0.1 ns margin at +0.096 ns,
the figure of sign-off's worst path, since it makes one round of edits. The worst hold path ends
at the scan data pin of ``u_bank_b.correction_q[33]`` at the fast corner.

