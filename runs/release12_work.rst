Work toward release 1.2
=======================

Release 1.2 adds the ``ID`` register with its metal revision tie pairs, spare cell clusters and a
metal-only ECO stage to release 1.1. This record covers the development builds of 2026-12-25. The
release build itself has not been made yet.

Worst paths of route-6
----------------------

Setup slack fell from +0.240 ns (``route-5``) to +0.098 ns (``route-6``). We timed ``route-6``'s
final database as sign-off does (slow corner, its SPEF, 5% OCV, CRPR) and followed the clock of
the ten worst paths from the pin. Nine of them start at ``u_front.u_interp.tap_source[8]`` or
``[6]``, and their launch and capture branches split after ``clkupper_75``, with four cells on
each side. The launch arrives 0.165 ns after the capture, but that is the derate on the 1.80 ns
shared part, and CRPR returns 0.172 ns of it. Without derates the capture branch is the slower
one by 0.089 ns, which helps setup. So the clock distribution does not cause the loss.

=========================================== ======= ======= ===================
worst path, slow corner                     route-5 route-6 difference
=========================================== ======= ======= ===================
clock, launch minus capture minus CRPR      +0.113  -0.007  0.120 ns better
data path, clock pin to D                   5.907   6.309   0.402 ns worse
slack                                       +0.375  +0.098
=========================================== ======= ======= ===================

The data path lost the time. In ``route-5`` the clock stage's repair had sized the launch flop
(``sg13g2_sdfrbpq_1``) up to ``_2``, since the old tree's OCV made the path look short of time
there. In ``route-6`` it looked fine at that stage and stayed small, and its Q net runs 400 um
west to the tap mux: 150 fF extracted against 78 fF in the global-route estimate. Sizing the 15
``tap_source`` flops up on the final database with the same wires gave +0.199 ns. We did not put
that into the flow. The ECO stage now counts any setup path under its 0.1 ns margin as a miss
(0fcc70d), so it sizes such a path on the routed database with extracted wires.

One of the ten paths is caused by the distribution: band A's delay-line SRAM was clocked 0.15 ns
after its 32 read registers. Its run of balancing buffers went straight from south of the macro to
its clock pin on the north edge, so legalization put the buffers on both sides of the macro, and
the wire between them ran 624 um round it (134 fF, 244 ps at ``clkedge_113/A``, the block's worst
tree pin). The same SRAM set the worst hold (+0.054 ns fast at ``A_ADDR[4]``). Such runs now go
round the nearer end of the macro in ``sg13g2_buf_8`` (c5e1c81). On ``route-6``'s placement at
global route the SRAM then comes 0.06 ns before its registers (was 0.08 ns after), read-data setup
is +0.54 against +0.39 ns and the fast hold at ``A_ADDR[4]`` 0.17 against 0.12 ns.

Spare cells
-----------

``spare-1`` put the clusters at the nearest free place to their grid points, which was often
right at a table's halo, in the rows along the SRAM pin edge where read registers and hold
buffers go. That build had a slew miss at ``A_DIN[15]`` at placement and the clock tree, which a
clearance of 20 um beyond the halos removed (``spare-2``). Without the ``dont_touch`` marks, the tie
repair in the place stage deleted all 304 tie cells of the spares and the metal revision in a
trial. Against a control build of the new RTL without spares, the spares cost 21 ps of setup and
3 hold buffers at the clock tree stage.

The spare flops count as ungated in the clock-gating share, which falls from 97.6% to 95.4%. Their
open outputs also made the power-ratio check fail in ``d12`` (815 of 62,532 drivers without
parasitics, over its 1% bar, on a SPEF that did belong to the database). The check now leaves out
outputs on no net (1eda4e9) and still fails on release 1.1's SPEF against ``d12``'s database.

Build d12
---------

``d12`` ran ``make signoff`` in a copy of the tree (RTL and flow of 471c3a4, with the ECO stage's
older miss rule) at 8 threads from 16:14 UTC. Flow to GDS took 1 h 45 min. Global route ended at
-0.002 ns after repair, detailed route at +0.054 ns, and the ECO stage fixed a slew miss with one
buffer and sized two cells, which left +0.141 ns and hold +0.067 ns fast.

============================================= ============= ============= ============
figure                                        route-6 (1.1) d12           limit
============================================= ============= ============= ============
setup, slow (flow's ECO stage)                +0.098        +0.141        >= 0
hold, fast (flow's ECO stage)                 +0.054        +0.067        >= 0
``clk_dsp`` mean insertion, slow              2.354         2.338         3.0 ns
``clk_dsp`` spread over register pins, slow   0.524         0.512         0.6 ns
slowest tree pin, slow                        243.8 ps      192.9 ps      300 ps
clock-pin slew, typical                       128.5 ps      111.4 ps      150 ps
full-load power                               41.421 mW     41.441 mW     42.0 mW
partial / full                                43.3%         43.3%         44.0%
idle / full                                   9.1%          9.2%          15%
scan-input delay gates + hold buffers         17 + 356      20 + 334      889
tree buffers                                  1,391         1,401
final utilization                             58.5%         59.3%         70%
spare cells, share, reach                     none          792, 1.46%,   1%, 150 um
                                                            111.5 um
============================================= ============= ============= ============

Its sign-off run passed every check that had ended by 19:30 UTC, DRC excepted, which was still
running: equivalence with the synthesized netlist and with the RTL, gate-level simulation of all
eleven runs on both netlists (so ``ID`` reads 0xCFB20100 at gate level), LVS, crossings, structure,
timing in both modes at every corner, IR, power and the rest. The views changed with the design,
so its ``rebuilt`` check is expected to fail against the committed release 1.1 views. Its project
checks, run by hand on its final database, all passed: scan shift (6,330 flops), four-state,
gating share 95.4%, utilization 59.3%, power ratios (with 1eda4e9), clock-path slew in both modes
(9,527 pins) and the spare report.

The figures of ``spare-1`` and ``spare-2`` come from their flow logs at 4 threads under load, and
``d12``'s from its flow's reports (``7_clock_tree.txt``, the ECO stage's log) and from the checks
above; none of them is a sign-off figure of a release.

Release build route-7
---------------------

``route-7`` ran one ``make signoff SIGNOFF_ARGS=--record`` at 62a215a into an empty ``build/``, 8
threads, from 21:09 UTC. The flow reached GDS in 1 h 14 min and repeated ``d12`` exactly: the
placement report, the clock tree database, the final netlist and the DEF are byte for byte the
same, so every flow figure in the table above holds for ``route-7`` too. The ECO stage of
0fcc70d, which counts setup under 0.1 ns as a miss, found the slew miss and the two setup paths
that ``d12``'s stage had fixed and made the same edits. The release notes, section Release 1.2,
give the sign-off figures.
