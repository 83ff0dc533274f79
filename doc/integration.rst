Chuxiong-CFR integration
========================

Chuxiong-CFR is delivered to chip integration as a hard block of 2,017.44 by 1,020.60 um on IHP
SG13G2. It sits with its long edge north, where the transmit-path neighbor abuts it and exchanges
the samples of both bands on 132 pins. The bus, clocks, resets and scan enter on the west edge. The
block holds its own clock trees, its power grid up to TopMetal1 and six SRAM macros, and the chip
reaches it through the views listed at the end of this page.

The hand-off views are those of release 1.3, built by ``make views`` from the release build
``route-8`` (the RTL of commit b7b3742 and the flow scripts of commit 4e1bcfb, built into an empty
build directory) and committed in c9b06d6. Figures name the run they come from. A figure that
names no run is from ``route-6``, the release build of release 1.1, and was not read again on
``route-7`` or ``route-8``. The block is not signed off on any of these builds, because the
sign-off run leaves the mutant score open (25 of 30 caught against a bar of 85%).
*Chuxiong-CFR release notes*, sections Release 1.3, Release 1.2 and Release 1.1, give the
verdicts. Setup and hold, the port windows, clock-pin slew, the electrical checks (clock fanout
and the SRAM read-pin load among them) and static IR drop passed in each run.

Pin map
-------

All signal pins touch the die edge. The north pins are on Metal2 (0.26 by 1.0 um) at a pitch of
2.4 um, and the west pins on Metal3 (1.0 by 0.26 um) at a pitch of 4.2 um. The north groups follow
the neighbor's order from west to east: A in, B in, B out, A out, each as valid, then I from bit 15
to bit 0, then Q from bit 15 to bit 0. Each group is centered over the logic that serves it, so
there are gaps between the groups. On the west edge the pins run from north to south.

The table below is generated from the LEF view of ``route-5``, which ``route-6``, ``route-7`` and
``route-8`` give byte for byte, by ``tclsh flow/views_pins.tcl views/chuxiong_cfr.lef``.
Coordinates are pin centers in um from the block's lower left corner, and the order counts along
the edge (west to east on the north edge, north to south on the west edge).

===== ========= ================ ====== ================== ================== =====
side  order     pins             layer  first (x, y)       last (x, y)        pitch
===== ========= ================ ====== ================== ================== =====
north 1         a_in_valid       Metal2 174.72, 1020.10
north 2-17      a_in_i[15:0]     Metal2 177.12, 1020.10    213.12, 1020.10    2.4
north 18-33     a_in_q[15:0]     Metal2 215.52, 1020.10    251.52, 1020.10    2.4
north 34        b_in_valid       Metal2 865.92, 1020.10
north 35-50     b_in_i[15:0]     Metal2 868.32, 1020.10    904.32, 1020.10    2.4
north 51-66     b_in_q[15:0]     Metal2 906.72, 1020.10    942.72, 1020.10    2.4
north 67        b_out_valid      Metal2 1074.24, 1020.10
north 68-83     b_out_i[15:0]    Metal2 1076.64, 1020.10   1112.64, 1020.10   2.4
north 84-99     b_out_q[15:0]    Metal2 1115.04, 1020.10   1151.04, 1020.10   2.4
north 100       a_out_valid      Metal2 1765.92, 1020.10
north 101-116   a_out_i[15:0]    Metal2 1768.32, 1020.10   1804.32, 1020.10   2.4
north 117-132   a_out_q[15:0]    Metal2 1806.72, 1020.10   1842.72, 1020.10   2.4
west  1         hsel             Metal3 0.50, 620.34
west  2-3       htrans[1:0]      Metal3 0.50, 616.14       0.50, 611.94       4.2
west  4         hwrite           Metal3 0.50, 607.74
west  5-7       hsize[2:0]       Metal3 0.50, 603.54       0.50, 595.14       4.2
west  8-19      haddr[11:0]      Metal3 0.50, 590.94       0.50, 544.74       4.2
west  20-51     hwdata[31:0]     Metal3 0.50, 540.54       0.50, 410.34       4.2
west  52        hready           Metal3 0.50, 406.14
west  53-84     hrdata[31:0]     Metal3 0.50, 401.94       0.50, 271.74       4.2
west  85        hreadyout        Metal3 0.50, 267.54
west  86        hresp            Metal3 0.50, 263.34
west  87        hclk             Metal3 0.50, 259.14
west  88        hresetn          Metal3 0.50, 254.94
west  89        clk_dsp          Metal3 0.50, 250.74
west  90        rst_dsp_n        Metal3 0.50, 246.54
west  91        scan_en          Metal3 0.50, 242.34
west  92        scan_mode        Metal3 0.50, 238.14
west  93-100    scan_in[7:0]     Metal3 0.50, 233.94       0.50, 204.54       4.2
west  101-108   scan_out[7:0]    Metal3 0.50, 200.34       0.50, 170.94       4.2
===== ========= ================ ====== ================== ================== =====

What each port does is in *Chuxiong-CFR interface*, section Ports.

Port budgets
------------

The block is timed against the budgets below, which come from the specification's limits and the
sign-off configuration. A budget is the time that the chip takes outside the block. For an input it
runs from the launching register's clock edge to the pin, and for an output from the pin to the
capturing register's edge. Both count from the clock arrival at the block's own registers (next
section), so the neighbor's and the fabric's registers must be clocked at that time.

=========================================== ======= ============ ============ ============ =====
ports                                       clock   input (ns)   output (ns)  driver       load
=========================================== ======= ============ ============ ============ =====
``a_in_*``, ``b_in_*``                      clk_dsp 0.0 to 2.6                sg13g2_buf_2 10 fF
``a_out_*``, ``b_out_*``                    clk_dsp              0.0 to 2.8                10 fF
``hsel``, ``haddr``, ``htrans``, ``hwrite`` hclk    0.0 to 10.0               sg13g2_buf_4 20 fF
``hsize``, ``hwdata``, ``hready``           hclk    0.0 to 10.0               sg13g2_buf_4 20 fF
``hrdata``, ``hreadyout``, ``hresp``        hclk                 0.0 to 10.0               20 fF
``hresetn``                                 hclk    0.0 to 10.0               sg13g2_buf_4 20 fF
``rst_dsp_n``                               none    asynchronous              sg13g2_buf_4 20 fF
``scan_in[0]``                              hclk    0.0 to 3.472              sg13g2_buf_4 20 fF
``scan_in[7:1]``                            clk_dsp 0.0 to 3.472              sg13g2_buf_4 20 fF
``scan_out``                                clk_dsp              0.0 to 3.472              20 fF
``scan_en``, ``scan_mode``                  none    held at 0                 sg13g2_buf_4 20 fF
``clk_dsp``, ``hclk``                       clocks                            sg13g2_buf_8 10 fF
=========================================== ======= ============ ============ ============ =====

The scan ports carry no data in functional mode. Their half-period budget only keeps the last flop
of each chain timed. In the shift mode both clocks run at 25 MHz from one tester clock, and every
input and output, scan and functional, takes 10 ns at each end of the 40 ns period. ``rst_dsp_n``
has no budget against a clock, but its wire to the reset synchronizer is held within one
``clk_dsp`` period (6.944 ns).

The block's own worst port slacks on ``route-8`` (``scripts/check_views``, block side, in ns) show
what is left for the chip beyond these budgets:

=================== ============ ============ ============ ============
ports               slow setup   slow hold    fast setup   fast hold
=================== ============ ============ ============ ============
sample inputs       1.879        0.685        3.277        0.242
sample outputs      3.022        0.283        3.620        0.092
AHB inputs          6.508        0.302        8.361        0.081
AHB outputs         8.328        0.438        8.984        0.133
``hresetn``         7.409        0.382        8.618        0.111
``scan_in``         1.167        0.476        2.465        0.156
``scan_out``        1.562        0.470        2.657        0.157
=================== ============ ============ ============ ============

Bits 31 to 18 of ``hwdata`` and ``htrans[0]`` have no timed path in the block, so they have no
slack. From release 1.2, bits 20, 21, 23 to 27, 30 and 31 of ``hrdata`` carry the block code of
``ID`` from one register, and bits 18, 19, 22, 28 and 29 are still tied to zero.

Clocks
------

``clk_dsp`` (144 MHz, 6.944 ns) and ``hclk`` (50 MHz, 20 ns) are asynchronous, and each has its
own tree inside the block. The chip's tree must deliver each clock to its pin early by the block's
insertion delay, so that the block's registers and the neighbor's port registers are clocked
together. The mean arrival is the figure to balance to. The port budgets count from one reference
register near the mean, at its early arrival for hold and its late arrival for setup (5% OCV).
The Liberty views carry the earliest and latest arrival as ``min_clock_tree_path`` and
``max_clock_tree_path``, and the clock files of the views carry the mean and the reference register.
All times are from the block's clock pin with an ideal edge there, in ns.

======= =================== ======== ====== ===== ================ ===============
clock   corner              earliest latest mean  reference, early reference, late
======= =================== ======== ====== ===== ================ ===============
clk_dsp slow, 1.08 V, 125 C 2.086    2.605  2.335 2.218            2.452
hclk    slow, 1.08 V, 125 C 0.691    0.965  0.911 0.871            0.963
clk_dsp fast, 1.32 V, -40 C 0.880    1.105  0.987 0.937            1.036
hclk    fast, 1.32 V, -40 C 0.298    0.414  0.392 0.377            0.417
======= =================== ======== ====== ===== ================ ===============

The figures are those of ``route-8`` (release 1.3), read from its views, and the earliest and
latest are rising edges. The mean insertion of ``clk_dsp`` moves by 1.35 ns between the corners
(2.335 ns slow, 0.987 ns fast), against 2.49 ns in release 1.0, so the chip's tree has that much
less to absorb between the corners at the sample ports. The spread of ``clk_dsp`` in the views is
0.519 ns at the slow corner, the latest minus the earliest arrival in the table above (0.518 ns in
release 1.2, 0.574 ns in release 1.1). The timing model takes them over every pin that launches data on the clock, the
6,285 register clock pins and the six SRAM clock pins, each midway between early and late without
the 5% derate. Over the register clock pins alone the spread is 0.476 ns, the README's figure,
which the flow's clock report measures with the chip's clock buffer at the port, about 0.04 ns
later throughout. In that report the clock pins of the SRAMs ``u_bank_a.u_table0`` (2.126 ns) and
``u_bank_a.u_table1`` (2.156 ns) are the only ones earlier than every register (2.169 ns), which
makes the difference. The mean of the clocks file (2.335 ns) also counts only register pins. The
spread is skew between branches inside the block and is already in the block's own timing. Each
clock pin drives the first trunk buffer 10 um inside the edge, so it loads the chip's driver with
0.019 pF (``clk_dsp``) and 0.018 pF (``hclk``) at the slow corner in ``route-6``, against 0.122 pF
and 0.044 pF in release 1.0.

The sign-off run allows a port window of 0.5 ns for ``clk_dsp`` and 0.6 ns for ``hclk``, so every
port register must be clocked within that time of its clock's mean arrival. It measures the window
against its own mean over the tree's clock pins (2.375 ns
for ``clk_dsp`` at the slow corner), which is a little later than the mean of the clock file. The
sign-off run gives these windows on ``route-8``, and no port register is outside them:

======= ======== =========== ========== ==============
clock   corner   window (ns) limit (ns) port registers
======= ======== =========== ========== ==============
clk_dsp slow     0.177       0.5        0 of 147 over
clk_dsp typical  0.103       0.5        0 of 147 over
clk_dsp fast     0.060       0.5        0 of 147 over
hclk    slow     0.219       0.6        0 of 52 over
======= ======== =========== ========== ==============

With the spread of ``clk_dsp`` down to about 0.5 ns, the port registers sit well inside the window
without any balancing: the flow put no buffer ahead of a port register, and the ECO stage found
nothing to move. In release 1.0 the window was 0.444 ns and needed both.

The Liberty views are traced through the block's real tree, so their setup and hold arcs already
contain each port register's own arrival inside the window, and so do the port slacks above. The
chip needs no extra margin for it.

Resets
------

Both resets are active low and asserted asynchronously. The rules are those of *Chuxiong-CFR
specification*, section Resets, and are repeated here for the chip's reset controller.

============= ============ ========================================== ====================================
reset         domain       release                                    minimum length
============= ============ ========================================== ====================================
``rst_dsp_n`` ``clk_dsp``  any time, through a two-flop synchronizer  16 ``clk_dsp`` cycles (111.1 ns)
``hresetn``   ``hclk``     on an ``hclk`` edge, within the bus budget 4 ``hclk`` cycles (80 ns)
============= ============ ========================================== ====================================

Either reset can be asserted alone. A ``clk_dsp`` reset clears the sample path and the registers
and drops both output valids, while the bus side answers with ERROR until it ends. An ``hclk``
reset clears only the bus interface, and the samples keep flowing. The ``clk_dsp`` domain leaves
reset at the second rising edge of ``clk_dsp`` after ``rst_dsp_n`` rises. ``hresetn`` goes to the
bus flops without a synchronizer, so its release is timed like a bus input (recovery and removal)
and must meet the 10 ns budget. In ``scan_mode`` the reset synchronizer is bypassed, and the tester
holds both resets high during shift.

Scan
----

The block has eight scan chains, stitched by placement. Every clock gate has ``scan_en`` as its
test enable. Chain 0 starts with the 52 ``hclk`` flops and goes on through the lockup latch
``scan_lockup_0`` into 740 ``clk_dsp`` flops. The latch is an ``sg13g2_dllrq_1`` that is open while
the clock of the last ``hclk`` flop is low. The other seven chains hold ``clk_dsp`` flops only. The
eight synchronizer flops and the 144 spare flops are left off the chains. Each chain takes the
registers of one clock net after another, so neighbors share a leaf tree of the clock except where
the chain passes to the next net; the column nets counts the clock nets of each chain, and no net
is split between two chains. Chain lengths, wire and nets are from the flow's scan report of
``route-8``.

===== ============== =============== ====== ========= ====== =====================================
chain input          output          flops  wire (um) nets   clocks
===== ============== =============== ====== ========= ====== =====================================
0     ``scan_in[0]`` ``scan_out[0]`` 792       20,309     34 ``hclk`` 52, latch, ``clk_dsp`` 740
1     ``scan_in[1]`` ``scan_out[1]`` 791       17,326     37 ``clk_dsp``
2     ``scan_in[2]`` ``scan_out[2]`` 791       17,018     12 ``clk_dsp``
3     ``scan_in[3]`` ``scan_out[3]`` 792       23,923     22 ``clk_dsp``
4     ``scan_in[4]`` ``scan_out[4]`` 792       24,405     20 ``clk_dsp``
5     ``scan_in[5]`` ``scan_out[5]`` 791       17,670     14 ``clk_dsp``
6     ``scan_in[6]`` ``scan_out[6]`` 792       22,012     31 ``clk_dsp``
7     ``scan_in[7]`` ``scan_out[7]`` 792       18,937     21 ``clk_dsp``
===== ============== =============== ====== ========= ====== =====================================

========== =========== ============= ===============================================================
mode       ``scan_en`` ``scan_mode`` clocks and resets
========== =========== ============= ===============================================================
functional 0           0             ``clk_dsp`` 144 MHz, ``hclk`` 50 MHz, resets free
shift      1           1             both clocks 25 MHz from one tester clock, both resets held high
========== =========== ============= ===============================================================

Only the functional and shift modes are constrained and timed by the sign-off run. Capture cycles
(``scan_en`` low with ``scan_mode`` high) are not a timed mode of this release.

Power hook-up
-------------

The supply pins are the block's TopMetal1 straps, 53 for ``VDD`` and 53 for ``VSS`` in the LEF of
``route-5``. Each strap is 2.2 um wide and runs north to south over the core, from about y = 7 um
to 1013.5 um. The straps of one net are 37.8 um apart and the two nets alternate every 18.9 um,
starting with ``VSS`` at x = 17.3 um and ``VDD`` at x = 36.2 um (left edges). TopMetal2 is not used
inside the block and belongs to the chip. The chip's grid should cross every strap with TopMetal2
and connect to it through TopVia2, because the block's own drop below was computed with every strap
fed.

The static IR budget of the specification is 2.5% on each rail for the whole path from the chip's
supply to the cells, so the chip's grid and the block share it. The block's own worst drop on
``route-6`` was computed by the sign-off run with every TopMetal1 pin shape as an ideal source and
the 30.6 mW that the run takes from its own simulation of the workload at the typical corner. It
is 0.054% on ``VDD`` (0.645 mV) and 0.039% on ``VSS`` (0.467 mV). Static drop scales with the
current, so at the 41.5 mW of the full-load figure below it would be about 0.073%. That leaves
2.4% of each rail for the chip's grid up to the block's TopMetal1 pins.

Keep-outs and halos
-------------------

The LEF view obstructs Metal1 to Metal5 and TopMetal1 from the west edge to x = 2,012.64 um and
from y = 6.93 um to the north edge, so nothing of the chip may be routed across the block below
TopMetal2. This leaves a strip of 6.93 um along the south edge and one of 4.8 um along the east
edge without obstruction in the view.

We checked both strips against the layout of ``route-5``. In its GDS, every layer was clipped to
each strip with KLayout, and in its final DEF we took the lowest y and the highest x of every
component, pin, signal wire and special wire. Neither strip holds a shape on any metal or via
layer, and no cell or macro crosses into them. The south strip holds nothing but the outline
layer. In the east strip, the NWell and pSD of the row-end cells reach in by up to 0.24 um. The
table gives the shapes nearest to the strips.

===================================== ==================== =====================
shapes (``route-5``)                  lowest y (um)        highest x (um)
===================================== ==================== =====================
signal wires, DEF (centerlines)       27.72                2,011.68
TopMetal1 supply straps               6.93                 2,004.00
Metal1 (rails and cells)              7.34                 2,012.64
Metal2 to Metal5                      7.25 (Metal5)        2,012.32 (Metal3)
standard cells and SRAM macros        7.56                 2,012.64
NWell and pSD of the cells            7.38                 2,012.88
===================================== ==================== =====================

The TopMetal1 straps stop at y = 6.93 um at the lowest, and the Metal1 rails and the last cell of
each row at x = 2,012.64 um, exactly on the edges of the obstruction. The strips are therefore free
for the chip's wires at the kit's spacing from the obstruction. The wells that reach into the east
strip matter only to something placed against that edge.

Rows start 4.8 um inside the east and west edges and 7.56 um inside the north and south edges.
Inside, each SRAM macro keeps a halo of 10 um without rows, and the two 40 um channels between the
copies of each band's pulse table carry soft placement blockages. The macros, mirrored so that
their pins face north, are placed as follows in ``route-5``.

================================ ================= ============== ===============
instance                         macro             origin (um)    size (um)
================================ ================= ============== ===============
``u_delay_a.u_sram.u_macro``     256x32            4.80, 793.80   416.64 x 118.78
``u_delay_b.u_sram.u_macro``     256x32            800.16, 793.80 416.64 x 118.78
``u_bank_b.u_table0.u_macro``    256x16            751.68, 7.56   236.80 x 118.78
``u_bank_b.u_table1.u_macro``    256x16            1028.64, 7.56  236.80 x 118.78
``u_bank_a.u_table0.u_macro``    256x16            1498.56, 7.56  236.80 x 118.78
``u_bank_a.u_table1.u_macro``    256x16            1775.52, 7.56  236.80 x 118.78
================================ ================= ============== ===============

The 256x32 macro is ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and the 256x16 macro
``RM_IHPSG13_1P_256x16_c2_bm_bist``, both from the kit. The block's GDS already contains their
layouts, so the chip merges nothing for them. The block's own DRC and LVS treated them as black
boxes.

SRAM tie-offs
-------------

The SRAM wrappers tie every test and option pin, so the macros' BIST cannot be reached from the
block's ports. The pulse tables can be written and read back over the bus while their band is idle,
and the delay lines are reached only through the sample path.

============================================== ========= ======================================================
pin                                            tied to   reason
============================================== ========= ======================================================
``A_DLY``                                      1         the setting that the SRAM datasheet asks for
``A_BM``                                       all ones  the write mask is active high, so every bit is written
``A_BIST_EN``, ``A_BIST_MEN``                  0         BIST port unused
``A_BIST_WEN``, ``A_BIST_REN``                 0         BIST port unused
``A_BIST_CLK``                                 0         BIST clock unused
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` all zeros BIST port unused
============================================== ========= ======================================================

Power figures
-------------

The three figures are standard-cell power of the final netlist at the typical corner (1.20 V,
25 C), with the flow's extracted typical parasitics and activity from three testbench runs. The
full load run (``workload``) has both bands at rate with noise-like samples, full-length pulses and
a threshold that gives about one peak per 85 band A samples, which is what three generators can
cancel. The idle run has both valids low, and the partial load run has band B off and band A at
rate with one peak per 1,000 samples. The SRAM macros are left out of every figure, and their own
power is in the last column.

======= ============= ========== ============ ==========
load    testbench run cells (mW) of full load SRAMs (mW)
======= ============= ========== ============ ==========
full    ``workload``  41.548     100%         7.001
idle    ``idle``      3.820      9.2%         0.001
partial ``partial``   17.938     43.2%        3.631
======= ============= ========== ============ ==========

The specification's limits are 15% for idle and 45% for partial load, and both are met, partial
load by 1.8 points (release 1.1's own target of 44.0% by 0.8 points). Activity is recorded from
the point where each run is steady to its end (76.4 to 197.9 us for full load). The figures come
from ``scripts/power_ratios`` on ``route-8`` with the SPEF of the flow's ECO stage, and are the
ones in the power view (release 1.1's ``route-6``: 41.421, 3.752 and 17.945 mW). The sign-off
command measures power on its own simulation of the whole workload run
(30.7 mW at the typical corner on ``route-8``, 30.6 mW on ``route-7``
and ``route-6``, 33.7 mW on ``route-5``), which is not comparable with the full-load figure above.

Views
-----

``make views`` builds every view into ``build/views/`` from the final database
(``$(FLOW_DIR)/7_final.odb``), its GDS and the flow's SPEF files, and ``make signoff`` builds them
before the sign-off run. The small text views are committed under ``views/``, and the sign-off run
compares each of them with the one just built.

========================================= ========================== ==================================== =========
view                                      built by                   from                                 committed
========================================= ========================== ==================================== =========
``chuxiong_cfr.gds``                      copy                       streamed final layout                no
``chuxiong_cfr.lef``                      ``flow/views.tcl``         final database                       yes
``chuxiong_cfr.v``, ``chuxiong_cfr_pg.v`` ``flow/views.tcl``         final database                       no
``chuxiong_cfr_<corner>.lib``             ``flow/views_liberty.tcl`` final database, SPEF of the corner   yes
``chuxiong_cfr_<corner>_clocks.txt``      ``flow/views_liberty.tcl`` final database, SPEF of the corner   yes
``chuxiong_cfr_<corner>.spef``            copy                       flow extraction, scaled per corner   no
``chuxiong_cfr_<mode>.sdc``               ``flow/views_sdc.tcl``     final database, SPEF of both corners yes
``chuxiong_cfr_power.txt``                ``flow/views_power.tcl``   report of ``scripts/power_ratios``   yes
========================================= ========================== ==================================== =========

The Liberty views are written from the functional constraints without any driver or load at the
ports. With the clock ports' driver in place, every arc would contain the chip's clock buffer,
which the chip's own timing counts again at the clock pin. With a load in place, OpenROAD keeps
timing it after ``write_timing_model`` sets it aside, and every clock-to-output arc would carry it
twice. Each corner is written in a session of its own, since with both corners loaded the fast
view gets the slow clock-to-output (4.90 instead of 1.99 ns on ``a_out_valid`` in a trial on the
earlier layout ``route-2``).

The written SDC files stand alone. The reference pins of the port budgets are resolved into
register pins and every exception is expanded, but the comments are lost, so the reasons for the
exceptions are read in ``constraints/``.

What the timing views leave out
-------------------------------

- Functional mode only. ``scan_en`` and ``scan_mode`` are held at 0, so they have no arcs, and the
  shift mode is timed flat on the netlist with the SPEF and the shift SDC. ``rst_dsp_n`` has only
  its recovery arc, since its removal is not checked.
- No OCV on the setup and hold arcs. ``write_timing_model`` traces them with the derates set
  aside, so at an input the view is optimistic by 5% of the capture latency and of the data delay.
  On ``route-6`` that is up to 0.187 ns at the slow corner and 0.076 ns at the fast
  corner on the sample inputs, up to 0.191 ns on the bus inputs and up to 0.186 ns on
  ``scan_in``, about half of release 1.0's, since the clock insertion is shorter. The chip should time the neighbor's launch paths with that margin, or flat.
  Clock-to-output arcs are derated at the top like any cell.
- One clock-to-output arc per output, at its latest path. Hold at the neighbor's inputs is then
  read from the latest path, which on ``route-5`` was within 1 ps of the block's own hold
  timing on the sample and bus outputs and within 8 ps on ``scan_out``, since each output
  comes from one register.
- The supply pins ``VDD`` and ``VSS`` appear in the Liberty views as inputs without arcs, which is
  how ``write_timing_model`` writes them. They are not ``pg_pin`` groups.

``scripts/check_views`` holds the views to the block, and ``make signoff`` runs it. It checks the
LEF (every port on the side that the floorplan gives it, the north order, supplies on TopMetal1
alone, obstructions on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2) and the voltage and
temperature of each Liberty view. It then times a top that holds the block by its Liberty view in
OpenSTA, with the budgets, drivers and loads of the table above and the reference arrivals of the
clock files, and compares every budgeted port's worst setup and hold slack at both corners with the
block's own routed timing (routed netlist, SPEF and functional SDC). An output must agree within
50 ps, and an input within 50 ps plus the OCV share above. A missing view, a file that cannot be
read or an error of OpenSTA fails the check too. On ``route-8`` the check compared 940 port
slacks and passed, with a largest difference of 33 ps beyond the OCV share against the 50 ps
tolerance (32 ps on ``route-7`` and ``route-6``, 34 ps on ``route-5``). The slacks of the ports
without a timed path (116 on ``route-6``, see Port budgets) have no path in the view either, and
were counted but not compared.

In trials on ``route-2``, damaged views failed the check: a slow view with the rising
clock-to-output table of ``a_out_valid`` scaled by 1.1 (0.50 ns off), a fast view written with both
corners loaded (it carries the slow corner's conditions, and 188 of its port slacks were off by up
to 4.1 ns), and a LEF with two north pins swapped. These trials were not repeated on ``route-4``
or ``route-5``.

Metal-only ECO
--------------

From release 1.2 a logic fix found after tape-out can be made on the metal masks alone. The base
layers hold 72 spare cell clusters over the standard-cell area and a pair of tie cells for each bit
of the metal revision in ``ID`` (*Chuxiong-CFR specification*, sections Spare cells and Identity
and metal revision), and the flow has a stage that changes connections only. The chip team keeps
the base masks of the release and orders new masks from Metal1 up.

Running the stage
~~~~~~~~~~~~~~~~~

The stage starts from the release's final database, which ``make`` rebuilds from the committed
files, and applies a change list written for that database to it::

    make metal-eco ECO_CHANGES=LIST
    make base-layer-check

``ECO_CHANGES`` names the change list (``LIST`` above) and must be given on the command line.
It has no default, and ``make metal-eco`` stops without it, because a change list names the cells
of the one build that it was written for (section The change list).

``make metal-eco`` runs ``flow/metal_eco.tcl`` on ``build/flow/7_final.odb`` and writes
``build/flow/eco/``: the changed database and DEF (``7_eco.odb``, ``7_eco.def``), the GDS
(``7_eco.gds``, streamed as ``7_final.gds`` is), the netlist without fill (``7_eco.v``), the SPEF
at both corners, the stage report ``metal_eco.rpt``, the router's markers and antenna report, and
every instance with its master, place, orientation and status before and after.

The stage applies the whole list with odb and checks that every changed net has one driver and
that no input was left open. It compares every instance, fill included, with the start, and stops
without writing anything if one was added, removed, moved, turned or given another master. Only
the changed nets lose their wires. They are routed again by incremental global routing and the
detailed router, and the fill stays where it is, because it carries only its supply rails on
Metal1. Nets that the list leaves with no pin are removed. The database is then written, streamed
and extracted, and timing is reported in functional mode at the slow and fast corners before and
after. The stage fails if the router leaves a marker or a net breaks an antenna rule, since
antenna diodes would be new cells. Note that the router may also move the wires of a net next to
a changed one, and the report lists such nets as moved.

A metal ECO is signed off with its own configuration, ``signoff/chuxiong_cfr_eco.toml``. It points
at the stage's outputs, holds ports, pins, outline, placement, clock tree and base layers to the
release's final database by the ``frozen`` check, and proves the new netlist against the RTL at
the new metal revision, which ``design_eco.json`` sets through the define ``CFR_METAL_REVISION``::

    signoff run signoff/chuxiong_cfr_eco.toml --only lock,frozen,structure,timing,routing,antenna,rtl,lvs,drc --out build/signoff/eco

``-D flow=DIR`` points it at another build folder. The ``equiv`` check is left out, because it
compares with the release's synthesized netlist, whose metal revision is 0, and so is ``record``,
since ``runs/signoff.csv`` holds the release's figures.

The change list
~~~~~~~~~~~~~~~

A change list holds one change a line, applied in order, and ``#`` starts a comment.

================================== ============================================================
line                               change
================================== ============================================================
``net NAME``                       creates a signal net, which must not exist yet
``disconnect INST PIN [NET]``      takes a connected signal pin off its net, and checks that
                                   the net is ``NET`` where one is named
``connect INST PIN NET``           puts an open signal pin on an existing net
================================== ============================================================

Names are those of the database, as ``7_final.v`` gives them, and brackets may be written with or
without their backslash. A pin must be disconnected before it is connected elsewhere. Supply pins
and nets cannot be named and any other word stops the stage, so a change list cannot add, remove,
move or resize a cell. We name the net on every ``disconnect``, so that a list written for one
database stops on another. A fix that needs more gates than the clusters near it hold needs new
base masks.

Spare cells are named ``spare_COLUMN_ROW_TYPE_INDEX`` and their tie cells ``spare_tie_*``. A spare
gate is used by taking its inputs off the tie net and connecting them and its output to the logic.
Bit *N* of the metal revision is set by moving its net (``metal_revision[N]``) from
``u_revision.g_bit[N].u_low`` (pin ``L_LO``) to ``u_revision.g_bit[N].u_high`` (pin ``L_HI``),
which stands beside it with its output open. Every metal fix should count the value up, so that
software can tell the masks apart.

The rehearsal's list, ``eco/metal_rev1.eco``, sets the metal revision to 1 and puts two spare
inverters of cluster 1 1 in series ahead of one input of the ``hclk``-side decode of ``ID`` from
the held address bit 4. That input stays within ``hclk`` and has more slack than any other load of
the address bits at both corners (17.0 ns of setup at the slow corner and 0.58 ns of hold at the
fast corner on ``route-7``), while their loads on the ``clk_dsp`` side have 1.2 to 3.5 ns. The
register's other loads, its scan path among them, stay on the bit. The list names cells of
``route-7`` (the decode gate is ``_43012_``), so it runs at commit c8c7a44 on the final database
of ``route-7`` and on no other build. In the netlist of ``route-8``, ``_43012_`` is another gate,
whose pin B is not on ``req_addr[4]``. A list for another build must be checked against that
build and written again where the names differ. The rehearsal's list was written for the
development build ``d12`` and applied unchanged to ``route-7``, whose netlist is the same byte for
byte.

The base-layer check
~~~~~~~~~~~~~~~~~~~~

``make base-layer-check`` runs ``scripts/compare_base_layers`` on ``build/flow/eco/7_eco.gds``
against ``build/flow/7_final.gds``. It reads both files with KLayout, requires one top cell of the
same name in each, and takes the XOR of every layer that either file holds over the whole top
cell, cell by cell where the hierarchies agree and flattened where they do not. It prints each
layer with its class, result and XOR area, and passes only if every layer outside the wiring is
equal. It fails when a file cannot be read, when the top cells differ, or when it has no verdict
after 40 minutes.

The base layers are the front-end layers that the kit's KLayout layer table lists ahead of
Metal1, contacts included, in every datatype: Substrate (40), Activ (1), GatPoly (5), PolyRes
(128), NWell (31), nBuLay (32), PWell (46), pSD (14), nSD (7), SalBlock (28), ThickGateOx (44) and
Cont (6). The block's GDS holds five of them: Activ (1/0), GatPoly (5/0), Cont (6/0), pSD (14/0)
and NWell (31/0). The wiring layers are Metal1 to Metal5, TopMetal1 and TopMetal2 and the vias
between them in every datatype, and the check names those that changed. Every other layer must be
equal too, such as the cell boundaries (189/4), the SRAM and digital markers (25/0, 16/0, 63/0)
and the diode marker (99/31).

Rehearsal
~~~~~~~~~

The rehearsal ran on the final database of ``route-7``, the release build of release 1.2
(``runs/metal_eco_rehearsal.rst``), and was not repeated on ``route-8``. The stage took 22 minutes
on 4 threads. An earlier run of the
same list on a development build (``spare-1`` after ``eco-try``) gave the same bytes twice.

========================= ============ ============
net                       before (um)  after (um)
========================= ============ ============
``metal_revision[0]``     33.60        33.36
``spare_low_1_1_1``       9.48         6.60
``eco1_addr4_inverted``   -            0.96
``eco1_addr4_restored``   -            30.72
``req_addr[4]``           688.50       726.30
========================= ============ ============

The net of ``u_high``'s open output was removed, and no other net moved. Over these nets the wire
grew by 32.70 um on Metal2, 34.80 um on Metal4 and 2.28 um on Metal5 and fell by 3.42 um on Metal3,
with two more Via1, one Via2 and one Via3 fewer and four more Via4. All 281,937 instances kept their
master, place, orientation and status, and the router left no marker and no antenna violation. The
worst slacks of the block did not change (setup +0.141 ns slow, hold +0.067 ns fast). The decode
input went from 17.018 to 17.203 ns of setup at the slow corner and from 0.575 to 0.517 ns of hold
at the fast corner, because the rerouted ``req_addr[4]`` arrives sooner and the two inverters add
delay.

The base-layer check passed in 261 s: the five base layers and every marker layer are equal, and
Metal1 to Metal5 and Via1 to Via4 changed. Release 1.1's GDS against release 1.2's fails on all
five base layers and on the diode marker, in 23 minutes. The sign-off run of the
rehearsal (``--only lock,frozen,drc,lvs,timing,rtl,structure,routing,antenna``, 6 threads, 139
minutes) ended ``SIGNOFF PARTIAL`` with all 16 checks passed: DRC with no marker (862 rules in
8,340 s, density not checked), LVS 11 of 11, timing in both modes at every corner (setup
+0.141 ns, hold +0.067 ns, shift setup +17.55 ns), frozen 7 of 7 with no change, and rtl. The rtl
check proved the changed netlist against the RTL at metal revision 1, with 6 of 19,862 compare
points resting on random cycles. Against revision 0 the development rehearsal's netlist failed at
``u_regs.rdata[0]``, the read register that takes the bit. The ``record`` check was left out,
since ``runs/signoff.csv`` has no row for the ECO configuration and ``--record`` would rewrite it.
Neither the testbench nor gate-level simulation has been run at metal revision 1.
