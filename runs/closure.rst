Closure of the route-2 misses
=============================

This record follows the seven classes of misses that the routed layout of record ``route-2``
(``closure_second``) left, through ``route-3``, the first release build ``route-4`` (ECO stage
``eco-5``) and the release build ``route-5`` (ECO stage ``eco-6``). Classes 1 to 7 below give, for
each class, the tool's own lines before and after, the cause that was found, the fix and a table
as far as ``route-4``; the section *Route-5* at the end gives what changed in the last build and
its results. Figures name their run; ``route-2`` and ``route-3`` are described in
``closure_second`` and in the runs table, and ``route-5`` is the run of ``make signoff`` recorded in
the README. The traces were made with scratch OpenSTA and OpenROAD sessions on the databases and
SPEF files named; those scripts are not part of the repository, and what they read is quoted here.

1. Setup at the slow corner
---------------------------

Before (``route-2`` sign-off, and the flow's own routed report of ``route-3``)::

    slack:setup/func/slow_1p08V_125C  -0.156 ns on 4 endpoints (route-2)
    6_route: slow setup worst -0.303                              (route-3)

The worst path of both runs starts at ``u_bank_b.g_gen[0].u_gen.tap_digits[11]`` and ends at
``product_sum_i[14]``, and passes a delay gate ``hold20742`` (``sg13g2_dlygate4sd3_1``, 0.85 ns at
the slow corner) that sits ahead of the register's whole fanout.

**Trace.** The endpoint that ``hold20742`` serves is a shift-mode endpoint, not a functional one:
``tap_digits[11]``'s Q net drives the delay gate and one functional gate; the gate drives a fanout
buffer of the placement's repair (``fanout17437``), and that buffer drives
``u_front.g_cand_delay[19].sample_a_q[4]/SCD`` (the next flop of its scan chain) together with
functional ``a22oi`` loads of the product sum. In shift mode, with ``scan_en`` at 1, the scan input
was clocked at 2.105 ns against a launch at 1.647 ns at the fast corner (the two flops hang on
different gated branches), and its hold slack, routed, was +0.433 ns only with the delay gate.

**Cause.** The placement and clock-tree repairs run with ``scan_en`` free, so that shift paths get
hold repair (as the sign-off notes on scan advise). The placement's fanout trees then serve scan
inputs and functional loads alike, and the hold repair of the clock-tree stage, which buffers at
the driver, delayed the shared tree for one scan input. Every functional load of the register got
0.85 ns more delay. The routed path also ends in a ``sg13g2_nor3_1`` driving 0.072 pF (1.4 ns of
slew) into ``product_sum_i[20]``, the load that the repair of electrical rules had left.

**Fix.** ``repair_shift_hold`` in ``flow/backend.tcl`` (clock-tree and global-route stages): with
``scan_en`` at 1, each scan input (``SCD``) whose hold slack is under the margin at either corner
gets its own delay gate at its pin, named ``shifthold_<stage>_N``, in up to four rounds; the common
hold repair then runs with ``scan_en`` at 0, so no hold delay goes onto a net that also carries
functional loads. The tap digits keep the synthesized fanout structure; the RTL stays frozen.

**Result in route-4.** The flow's own lines (slow corner, sign-off's wire model)::

    [INFO FLW-0050] 6_route: slow setup worst -0.089 total -0.17, ... fast hold worst 0.028
    [INFO FLW-0079] _56578_: sg13g2_nor3_1 to sg13g2_nor3_2, u_bank_b.g_gen[0].u_gen.product_sum_i[14]$_SDFF_PP0_/D from -0.089 to 0.324 ns
    [INFO FLW-0079] fanout17437: sg13g2_buf_1 to sg13g2_buf_8, u_bank_b.g_gen[0].u_gen.product_sum_i[20]$_SDFF_PP0_/D from -0.080 to 0.708 ns
    [INFO FLW-0074] 6_eco: setup 0.257 ns at slow (0 endpoints), hold 0.028 ns at fast and 0.123 at slow (0 endpoints)

The clock-tree stage put 867 delay gates at scan inputs and global route 67 more. The fix at the
cause is not complete, though: the routed database still holds a delay gate ``hold21135`` between
``tap_digits[11]`` and ``fanout17437``, and the path through it ends at the same scan input
``u_front.g_cand_delay[19].sample_a_q[4]/SCD`` (hold slack 0.237 ns through it, with ``scan_en``
at 0 and at 1 alike: OpenSTA times the scan input's hold check in functional mode too). So the
common hold repair, which runs with ``scan_en`` at 0, still sees scan-input misses and fixes them
at the driver. The path met setup only once the ECO stage sized the ``sg13g2_buf_1`` fanout buffer
and the ``sg13g2_nor3_1`` at its end. What remains to do is to leave scan inputs out of the common
hold repair. Sign-off's ``slack`` check passed all 36 items, with a worst setup slack of
+0.257 ns and a worst hold slack of +0.017 ns.

========================= ============ ============ ============================
figure                    route-2      route-3      route-4 (after ECO)
========================= ============ ============ ============================
setup, slow corner (ns)   -0.156       -0.303       +0.257 (sign-off)
========================= ============ ============ ============================

2. Clock tree
-------------

Before (``route-2`` sign-off)::

    clocks:slew/*                 257 ps at typical against 150 ps on 12 of 6,338 clock pins
    electrical:fanout/*           clkbuf_0_u_front.cand_clk_at[17] drives 16 against 8
    clocks:port_skew/.../clk_dsp  0.604 ns against 0.5 ns, 36 of 147 port registers over

``route-3`` (the flow's final clock report, ``7_clock_tree.txt``): clock-pin slew 208.9 ps slow,
159.8 ps typical, 128.2 ps fast; port registers 0.595 ns (slow) from the mean arrival of 4.555
ns; no fanout miss.

**Causes.**

- *Slew.* The pins over the bar were not at leaf nets: the nets with the highest slew were the
  tree's internal nets, driven by ``sg13g2_buf_4`` across 380 to 670 um with 0.10 to 0.18 pF
  once routed (for example ``clkbuf_2_0_1_g_root[0].u_gate_root.gated_clk``, 196 ps at the
  typical corner, and ``clkbuf_3_0__f_u_front.a_clk_at[3]``, 224 ps). The flow sized those
  buffers from placement estimates, which read such nets at a third to a half of their routed
  load. The worst single clock pin of ``route-3`` was an antenna diode on a tree net.
- *Fanout.* ``route-2``'s scripts had no split of wide clock nets at all; the split added in
  45ebea8 (``split_wide_clock_nets``) covers every clock buffer, and ``route-3`` had no
  clock fanout miss.
- *Port registers.* The tree builder balances gated branches coarsely, and band A's output
  registers hang on a short branch; nothing in the flow measured the port window.

**Fixes.** After the global route, ``size_clock_buffers`` grows each tree buffer (never shrinks
it) until its loads see at most 130 ps at the slow corner with global-route wires (about 100 ps
at the typical corner). ``balance_port_registers`` measures each port register's clock arrival
with sign-off's own measure (the mean arrival of all registers of ``clk_dsp`` at the slow
corner) and puts a buffer ahead of the clock pins of the early ones, one net at a time, until they
are within 0.3 ns, at the clock-tree stage and again after global route. It does not delay late
registers; on the clock-tree database of ``route-3`` the latest port register was 0.44 ns after
the mean.

**Result in route-4.** The flow's clock report of the final database (extracted wires)::

    clk_dsp: 6282 register clock pins, 6 SRAM clock pins, 10050 pins on the tree
    corner      mean     min     max    skew   pin slew  tree slew   port off
    slow       4.473   3.722   5.297   1.575      208.9      355.2      0.579
    typical    2.762   2.294   3.302   1.008      124.8      217.4      0.369

and sign-off::

    fail port_skew/func/slow_1p08V_125C/clk_dsp: 0.5792 ns (at most 0.5), u_band_in_a.port_i[0]$_DFF_P_/CLK at 5.052, mean 4.473; 67 of 147 port registers over

Clock-pin slew at the typical corner and clock fanout are met (``clocks`` 15 of 16 items,
``electrical`` 19 of 19). The port window is still missed, now on the late side, and by a fault of
the new balancing: both bands' input registers sit behind their port clock gates
(``u_band_in_a.u_gate_port``, ``u_band_in_b.u_gate_port``). The gates' clock pins count as port
registers in ``port_register_clock_pins`` (a gate's enable is timed from an input port), they
read early because they sit above their own subtrees, and the balancing put three buffers (0.4 ns)
ahead of band A's gate and one ahead of band B's. A trace of ``u_band_in_a.port_q[7]``'s clock
path on the final database shows ``clkport_cts_119217``, ``clkport_cts_1819234`` and
``clkport_cts_1919235`` between ``clknet_leaf_4_clk_dsp`` and the gate. The fix, leaving clock
gates out of the balanced set, was found after the release build and has not been run. This is
the third attempt on this item, so it stays pending with its best figure.

========================= ============ ============ ============================
figure                    route-2      route-3      route-4
========================= ============ ============ ============================
clock-pin slew, typical   257 ps       160 ps       125 ps (met)
clock fanout              16           8            8 (met)
port window, slow         0.604 ns     0.595 ns     0.579 ns (missed, late side)
========================= ============ ============ ============================

The ``route-3`` figures are the flow's own; that layout had no sign-off run.

**Power.** The partial-load ratio, which had 0.6 points of margin, is now missed (re-measured on
the final database with the ECO stage's SPEF)::

    full     workload     76.36 to 197.90      46.483       6.995
    partial  partial      39.64 to 149.30      21.006       3.630
    partial / full   45.2% (at most 45%)

Against ``route-2`` (45.267 and 20.103 mW) full load rose by 1.22 mW and partial load by 0.90
mW. A scratch split of the partial-load run by cell name (``report_power -instances`` on the same
SAIF and SPEF) gave 0.28 mW in the 934 scan-input delay gates (0.49 mW at full load), 6.22 mW in
the clock tree's buffers (4.67 in ``clkbuf_*``, 0.61 in leaf buffers, 0.85 in the 256 delay
buffers, 0.10 in the 28 port-balancing buffers) and 0.87 mW in 838 hold buffers. Without the
scan-input delay gates the ratio would be 45.05%, so no single class explains the miss. The
split of ``route-2`` was not measured in the same way, so the shares of the increase are not
known.

3. SRAM read pins
-----------------

Before: four read pins over the macro's 64 fF in ``route-2`` (worst
``u_bank_b.u_table1.u_macro/A_DOUT[3]``, 66.46 fF); in ``route-3``
``u_delay_a.u_sram.u_macro/A_DOUT[15]`` carried 0.08 pF and ``u_bank_b.u_table1`` ``A_DOUT[3]``
0.07 pF.

**Cause.** The read registers spread over the macro's width, so some read pins drive a long net;
the global route's estimate, with a 30% margin, read them under the limit.

**Fix.** ``buffer_sram_outputs`` puts a ``sg13g2_buf_4`` at each of the 128 read pins before the
clock tree, so each pin's load is a stub and one input.

**Result in route-4.** The ECO stage's routed report lists no capacitance miss, and sign-off's
``electrical`` check passed all 19 items.

4. Shift-mode constraints
-------------------------

Before: ``constraints/shift.sdc`` set ``set_false_path -hold`` both ways between ``clk_dsp`` and
``hclk`` and bounded the crossing by a clock-level ``set_max_delay``, so chain 0's crossing
through ``scan_lockup_0`` had no hold check and a setup bound without clock latency.

**Fix** (commit 8087d37). The clock-level exceptions are gone; in shift both clocks are timed as
one synchronous tester clock. Hold exceptions remain only on the functional crossing endpoints
(``hclk`` to the register file, the root gates, the pulse banks and the table SRAMs' inputs, and
``clk_dsp`` to the bus interface), each with its reason in the file. On ``route-2``, chain 0's
crossing (``scan_lockup_0/Q`` to ``u_front.u_cordic_a.g_rotate[4].x_held[7]/SCD``) then had 21.0
ns of setup slack and 18.6 ns of hold slack; without the remaining exceptions, functional
crossings read -0.76 ns of hold in shift mode. ``signoff --only sdc,constrained,exceptions,crossings``
passed on that database (excepted endpoints 1,226 to 920, exceptions 16 to 14).

5. ECO stage
------------

Before: ``flow/eco.tcl`` called ``repair_timing`` on the routed database and stopped with
RSZ-0074, and with SIGSEGV in ``grt::GlobalRouter::getPinGridPositions`` without incremental
global routing (``eco-2`` to ``eco-4``).

**Fix.** The stage is now written as explicit edits: it reads the route stage's SPEF, lists the
misses (setup at slow, hold at both corners with ``scan_en`` free too, slew, capacitance, fanout,
and clock-pin slew at the typical corner), and, when there are none, writes ``6_eco.odb`` as
``6_route.odb`` unchanged and says so (FLW-0070). Otherwise it opens incremental global routing,
sizes or buffers the cells that the report names (found by query), places only new and resized
cells with the others locked, destroys the wires of the touched nets, closes incremental routing,
runs ``detailed_route`` and the antenna rounds, and extracts again. ``make finish`` now reads
``6_eco.odb``.

**Result.** In ``route-4`` the stage found two setup endpoints, sized two cells, destroyed and
routed six nets again; detailed routing ended with no violation and the antenna check found none
(``FLW-0084``, ``FLW-0086`` above). The ``nothing to fix`` branch has not been run on a database.
Failed attempts on the way, all in the route stage of the release build: the clock buffer
sizing after global route left the parasitics inconsistent (``EST-0104``) twice, with and
without incremental global routing around it, and ``insert_buffer`` under global-route
parasitics crashed in the detailed placer (``SIGSEGV`` in ``Opendp::pointOffMacro``); the
committed route stage estimates from placement and then from global routes after the sizing,
and inserts buffers under placement estimates inside incremental global routing.

6. Mutants
----------

Before and after: 25 of 30 caught on the default draw (bar 85%). The resets run from a random start
state (``resets_random``) was added, and the draws of seeds 1, 2 and 3 catch 29, 26 and 26 of 30.
The survivors in the band root gate's hold counter (one in the draw of 30, one in the control
draw) change only the cycle in which a band's root clock stops; sign-off's bench rules keep the
bench at the ports, so it cannot read the gate's enable or its gated clock, and the item stays
pending (testbench runs document).

7. CI
-----

``.ci/run`` now ends on the line ``N passed, N failed`` that ``scripts/test_summary`` counts from the
test command's ``report.json``, and keeps the exit code of a failing flow check or test.

Route-5
-------

The release build ``route-5`` (runs ``place-5`` to ``eco-6``) carried the fixes below, all judged
at the clock tree and global route before detailed routing. Its ``make signoff`` run ended
``SIGNOFF OPEN chuxiong_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record``. The power comparisons at the clock tree and global route were made in scratch
OpenROAD sessions with placement estimates and the activity of ``route-4``'s testbench runs, so
they compare databases with each other and are not the release figures.

**Setup and the scan-input hold (class 1).** The scan inputs that miss hold are now found with
global-route wires at the global-route stage, as the functional hold repair that follows sees
them, and that repair runs with ``set_false_path -hold`` to every scan input, taken back once it
is done. On the clock-tree database of ``route-4`` the exception took the 3,309 scan inputs under
0.2 ns of hold slack at the fast corner out of the timer's view, and ``unset_path_exceptions``
brought all 3,309 back. A scratch walk of each ``hold*`` buffer's loads on the routed databases::

    route-4: 838 hold buffers, 106 serving scan inputs only, 2 serving scan inputs and functional loads (hold21135, hold21270)
    route-5: 752 hold buffers, none serving scan inputs only, 1 serving both (hold20669)

``hold20669`` was put in for a functional endpoint, and a scan input hangs on the same fanout
tree below it. The clock-tree stage put 874 delay gates at scan inputs and global route 153
(with global-route wires, against 67 in ``route-4``). Setup was +0.234 ns at the slow corner as
routed, before any ECO edit, and sign-off read +0.240 ns (hold +0.055 ns at the fast corner).

**Port window (class 2).** ``port_register_clock_pins`` now keeps flip-flops only, so the port
clock gates get no buffer ahead of them. The tree stage put 17 buffers ahead of early port
registers and global route 8. As routed, three port registers were within 0.05 ns of the window
on the late side, which the tree stage cannot mend, so the ECO stage now moves such a register's
clock pin up its own gated branch to a tree buffer's net::

    [INFO FLW-0076] 6_eco_before: port register u_front.g_a_delay[3].sample_q[2]$_DFF_P_/CLK +0.500 ns from the mean arrival of clk_dsp at slow, window 0.500 ns
    [INFO FLW-0093] port register u_front.u_recip.error_sum_3[3]$_DFF_P_/CLK +0.479 ns late at slow: clock pin moved to clknet_3_0_0_u_front.u_recip.g_gate\[3\].u_gate.gated_clk, about +0.299 ns
    [INFO FLW-0093] port register u_front.g_a_delay[3].sample_q[2]$_DFF_P_/CLK +0.500 ns late at slow: clock pin moved to clknet_2_1_0_u_front.a_clk_at\[3\], about +0.331 ns
    [INFO FLW-0093] port register u_front.u_cordic_b.y_fold[17]$_DFF_P_/CLK +0.450 ns late at slow: clock pin moved to clknet_0_u_front.u_cordic_b.g_gate\[0\].u_gate.gated_clk, about +0.078 ns
    [INFO FLW-0086] ECO: no miss left

A first version of the edit, run on ``eco-5``'s database (``eco-6b``), moved 17 of the 67 late
registers there, seven of them onto band A's port clock gate output, and left 14 clock pins at up
to 265 ps of slew at the typical corner. The committed edit takes only a net driven by a tree
buffer of ``sg13g2_buf_4`` or stronger within 150 um of the register. Sign-off::

    pass port_skew/func/slow_1p08V_125C/clk_dsp 0.44425 ns (at most 0.5), u_front.u_recip.norm_2[4]$_DFF_P_/CLK at 4.743, mean 4.299; 0 of 147 port registers over

The pending row went with it.

**Clock tree and partial-load power (class 2).** The trees are now built at the kit's fanout of 8
instead of 6. The builder halves each region until it holds no more sinks than the limit, so at 6
a net of 32 sinks ended in leaves of four, and ``route-4``'s 2,548 ``clkbuf_*`` buffers averaged
3.5 loads. A split of ``route-4``'s partial-load run by module and cell name had put 4.67 mW
(8.76 at full load) in those buffers, 0.85 mW (1.09) in the delay buffers and 0.87 mW (1.08) in
hold buffers, while the delay line of band A drew 4.6 mW in both runs. Tree buffers as built:

========================= ============ ============
cells                     route-4      route-5
========================= ============ ============
``clkbuf_*``              2,548        2,212
leaf buffers              358          438
delay buffers             256          193
port-balancing buffers    28           25
dummy loads (builder's)   430          415
hold buffers              838          752
scan-input delay gates    934          1,027
========================= ============ ============

Partial over full load, estimated on each database (placement wires, ``route-4``'s activity):

========================= =========== ===========
database                  clock tree  global route
========================= =========== ===========
route-4                   45.52%      45.86%
cts-5a (fanout 6)         45.45%      -
cts-5b (no dummy loads)   45.26%      -
route-5                   45.23%      45.46%
========================= =========== ===========

``cts-5b`` lowered both loads alike and was not taken. The release figures, from the final
database with the ECO stage's SPEF and the testbench runs of the final netlist::

    full     workload     76.36 to 197.90      45.672       6.995
    idle     idle          0.77 to  41.66       5.096       0.001
    partial  partial      39.64 to 149.30      20.413       3.630
    idle / full      11.2% (at most 15%)
    partial / full   44.7% (at most 45%)

========================= ============ ============ ============ ============
figure                    route-2      route-4      route-5      bar
========================= ============ ============ ============ ============
partial / full load       44.4%        45.2%        44.7%        45%
idle / full load          -            11.9%        11.2%        15%
port window, slow         0.604 ns     0.579 ns     0.444 ns     0.5 ns
clock-pin slew, typical   257 ps       125 ps       112 ps       150 ps
setup, slow               -0.156 ns    +0.257 ns    +0.240 ns    0
hold, worst corner        -            +0.017 ns    +0.055 ns    0
========================= ============ ============ ============ ============

The margin on the partial load is 0.3 points. The delay line of band A, which runs at full rate in
both runs, sets most of what is left; its SRAM macro's own power is not counted in the figures.

**ECO stage (class 5).** The nothing-to-fix branch has now run twice: on ``eco-5``'s database
(``eco-6a``) and in the first ``make finish`` of ``route-5``::

    [INFO FLW-0074] 6_eco_before: setup 0.234 ns at slow (0 endpoints), hold 0.046 ns at fast and 0.153 at slow (0 endpoints)
    [INFO FLW-0075] 6_eco_before: 0 clock pins over 150 ps at typical (worst 112.4 ps), 0 slew, 0 capacitance and 0 fanout misses
    [INFO FLW-0070] ECO: nothing to fix, 6_eco.odb is 6_route.odb unchanged

**Mutants (class 6).** Unchanged at 25 of 30 on the default draw, pending.
