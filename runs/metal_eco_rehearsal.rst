Metal-only ECO rehearsal on release 1.2
=======================================

The rehearsal ran ``make metal-eco`` with ``eco/metal_rev1.eco`` on the final database of
``route-7``, the release build of release 1.2. It sets the metal revision in ``ID`` to 1 and puts
two spare inverters of cluster 1 1 in series ahead of input B of ``_43012_``, the ``hclk``-side
decode of ``ID`` from the held address bit 4. ``route-7``'s netlist is byte for byte the one of the
development build ``d12``, so the list written for that build applied unchanged.

The stage ran on copies of ``route-7``'s ``1_synth.v``, ``6_eco*`` and ``7_final.*`` in a folder of
its own (``FLOW_DIR``), because ``make`` in the release checkout was still running the sign-off.
It took 22.4 minutes on 4 threads, beside the release build's sign-off run.

Change list
-----------

======================================================================= ====================================
change                                                                  purpose
======================================================================= ====================================
``disconnect u_revision.g_bit[0].u_low L_LO metal_revision[0]``         metal revision bit 0 from 0 to 1
``disconnect u_revision.g_bit[0].u_high L_HI u_revision.g_bit[0].high``
``connect u_revision.g_bit[0].u_high L_HI metal_revision[0]``
``disconnect spare_1_1_inv_0 A spare_low_1_1_1``                        two spare inverters off their tie
``disconnect spare_1_1_inv_1 A spare_low_1_1_1``
``net eco1_addr4_inverted``                                             two new nets
``net eco1_addr4_restored``
``disconnect _43012_ B req_addr[4]``                                    the inverters in series between
``connect spare_1_1_inv_0 A req_addr[4]``                               the held address bit and the
``connect spare_1_1_inv_0 Y eco1_addr4_inverted``                       decode
``connect spare_1_1_inv_1 A eco1_addr4_inverted``
``connect spare_1_1_inv_1 Y eco1_addr4_restored``
``connect _43012_ B eco1_addr4_restored``
======================================================================= ====================================

Nets and wire
-------------

Five nets were routed again and the net of ``u_high``'s open output, left with no pin, was removed.
The router moved no other net. All 281,937 instances, fill included, kept their master, place,
orientation and status (the same SHA-256 of the instance list before and after), and the router
left no marker and no net over an antenna rule.

========================= ============ ============
net                       before (um)  after (um)
========================= ============ ============
``metal_revision[0]``     33.60        33.36
``spare_low_1_1_1``       9.48         6.60
``eco1_addr4_inverted``   -            0.96
``eco1_addr4_restored``   -            30.72
``req_addr[4]``           688.50       726.30
========================= ============ ============

Over these nets the wire grew by 32.70 um on Metal2, 34.80 um on Metal4 and 2.28 um on Metal5 and
fell by 3.42 um on Metal3, with two more Via1, one Via2 and one Via3 fewer and four more Via4.

Timing
------

The stage's report times functional mode at the slow and fast corners, before on the flow's SPEF
and after on its own extraction.

=================================== ======= ======= ========= =========
pin                                 corner  check   before    after
=================================== ======= ======= ========= =========
worst of the block                  slow    setup   +0.141    +0.141
worst of the block                  slow    hold    +0.248    +0.248
worst of the block                  fast    setup   +2.494    +2.494
worst of the block                  fast    hold    +0.067    +0.067
``_43012_/B``                       slow    setup   +17.018   +17.203
``_43012_/B``                       fast    hold    +0.575    +0.517
``spare_1_1_inv_0/A``               fast    hold    -         +0.517
``u_ahb.addr[7]`` flop, pin SCD     fast    hold    +0.444    +0.386
=================================== ======= ======= ========= =========

The decode input gains setup because the rerouted ``req_addr[4]`` arrives sooner, and loses 58 ps
of hold through the two inverters, which leaves it above 0.5 ns.

Base layers
-----------

``scripts/compare_base_layers`` compared the ECO'd GDS with ``route-7``'s ``7_final.gds`` in 261 s
and passed:

::

       1/0   Activ.drawing          base     equal            0.0000     9.0
       5/0   GatPoly.drawing        base     equal            0.0000     4.1
       6/0   Cont.drawing           base     equal            0.0000     2.6
      14/0   pSD.drawing            base     equal            0.0000     3.0
      31/0   NWell.drawing          base     equal            0.0000     3.1
       8/0   Metal1.drawing         wiring   changed          0.0044    21.6
      10/0   Metal2.drawing         wiring   changed         10.5551    44.9
      19/0   Via1.drawing           wiring   changed          0.1444    16.8
      29/0   Via2.drawing           wiring   changed          0.3249    14.6
      30/0   Metal3.drawing         wiring   changed         13.9623    29.5
      49/0   Via3.drawing           wiring   changed          0.2527     8.0
      50/0   Metal4.drawing         wiring   changed         12.4882    10.2
      66/0   Via4.drawing           wiring   changed          0.2888     7.0
      67/0   Metal5.drawing         wiring   changed        200.6360     8.8
    compare_base_layers: PASS

The pin, text and resistor datatypes of every metal, TopVia1, TopMetal1 and the marker layers
(16/0, 25/0, 63/0, 99/31, 189/4) were equal. The change on Metal1 drawing is 0.0044 um2.
Release 1.1's GDS (``route-6``) against release 1.2's fails, as it must, in 1,350 s::

    compare_base_layers: FAIL: 6 layers below Metal1 or outside the wiring differ: Activ.drawing (1/0, base) by 462477.7486 um2; GatPoly.drawing (5/0, base) by 400545.8763 um2; Cont.drawing (6/0, base) by 72767.6004 um2; pSD.drawing (14/0, base) by 19303.4669 um2; NWell.drawing (31/0, base) by 19217.9106 um2; Recog.diode (99/31, other) by 220.4164 um2

Sign-off
--------

The rehearsal was signed off with its own configuration and output folder, on 6 threads beside
the release build's sign-off run, in 139 minutes::

    signoff run signoff/chuxiong_cfr_eco.toml -D flow=FOLDER --only lock,frozen,drc,lvs,timing,rtl,structure,routing,antenna -j 6 --out FOLDER/signoff

    signoff 1.6d: chuxiong_cfr_eco (block, ihp-sg13g2); logs in /var/cache/chuxiong_cfr/rel12_eco/signoff
    PASS  lock         1 of 1 items passed, 0 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 175 s
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  corners      12 of 12 items passed, 190 s
    PASS  antenna      1 of 1 items passed, 216 s
    PASS  clocks       16 of 16 items passed, 334 s
    PASS  constrained  19 of 19 items passed, 334 s
    PASS  exceptions   3 of 3 items passed, 334 s
    PASS  sdc          21 of 21 items passed, 337 s
    PASS  frozen       7 of 7 items passed, 352 s
    PASS  routing      6 of 6 items passed, 565 s
    PASS  rtl          7 of 7 items passed, 794 s
    PASS  lvs          11 of 11 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 8340 s
    SIGNOFF PARTIAL chuxiong_cfr_eco (not signed off): 16 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, crossings, placement, macros, grid, power, ir, rebuilt, levels, goals, faults, record

Every one of the 16 checks passed. DRC ran the kit's 862 rules, main and extra, with no marker in
8,340 s (density not checked, SRAM macros black boxes). LVS compared 281,937 instances, 62,534
nets and 242 ports. The ``frozen`` check found no change of ports, clock tree, placement, base
layers, pins, pin order or outline against ``route-7``'s final database. The ``rtl`` check proved
the ECO'd netlist against the RTL at metal revision 1 (100 of 100 outputs, 6,378 of 6,384
registers' next states, the other six resting on 64 random runs of 20,000 cycles, as on the
release). Timing in both modes at every corner is the release's: setup +0.141 ns (slow) and hold
+0.067 ns (fast) in functional mode, shift setup +17.55 ns. On the development database of the
earlier rehearsal, the same ECO'd netlist checked against the RTL at metal revision 0 failed at
``u_regs.rdata[0]``, the read register that takes the bit; that run was not repeated on
``route-7``.

What was not run
----------------

The ``equiv`` check was left out, since it compares with the release's synthesized netlist at
metal revision 0, and so was ``record``, because ``runs/signoff.csv`` holds the release's figures
and has no row for the ECO configuration. Neither the testbench nor a gate-level simulation ran at
metal revision 1. The spare report was not run on the ECO'd database, since it holds the final
layout to the placement, where the two inverters were still tied.
