Chuxiong-CFR release notes
==========================

Release 1.3
-----------

Release 1.3 mends table writes cut by ``rst_dsp_n`` (specification, section Resets), as built by
the release build ``route-8``. In release 1.2 a reset that came just after the edge ending *c1* of
a table write could move the table macros' address while they could still take the write enable,
and write the data into another word of both copies. The table address now follows the
generators' read flag, and the table strobes and the transfer record's load are ANDs of held bus
fields and flops that the reset clears, so a reset can only lower them (b7b3742). The new base
layers raise ``ID``'s base-layer revision to 2, so ``ID`` reads 0xCFB20200. The ECO stage puts a
diode beside each gate pin that the detailed wires still break the antenna rule at (4e1bcfb).
Its README, these notes, the committed views and ``runs/signoff.csv`` all come from that one
build. The block is **not signed off**: the mutant score stands open as in the earlier releases,
and every other sign-off check, every project check and every target of release 1.2 passed on its
final database. Release 1.3 replaces release 1.2 as the current release.

============================ ===========================================================
item                         value
============================ ===========================================================
commit                       c9b06d6 (RTL, flow, constraints, checks and views of the
                             build)
RTL                          b7b3742 (102412e with the mend of table writes cut by the
                             reset)
build                        an empty ``build/`` on 2026-12-26 from 06:47 UTC, 8
                             threads: ``make finish`` with the flow of b7b3742, then the
                             ECO stage and finish again from the routed database with
                             the ECO stage of 4e1bcfb, ``make views`` (committed in
                             c9b06d6) and one ``make signoff SIGNOFF_ARGS=--record``
verdict of ``signoff run``   ``SIGNOFF OPEN chuxiong_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record``
                             (``--record``, 2 h 19 min for ``make signoff`` on the built flow)
verdict with ``--release``   ``SIGNOFF FAIL chuxiong_cfr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults``
                             on the same build (19 min), with ``record`` passing 22 of 22
                             figures against the new ``runs/signoff.csv`` and DRC running
                             590 rules with no marker
project checks               the view check, scan shift, four-state, the reset bench, the
                             reset polarity check, clock-gating share (95.4%),
                             utilization (59.3%), power ratios, the clock-path slew in
                             both modes and the spare report passed
============================ ===========================================================

The reset bench (``make reset-race``) fails on release 1.2's RTL with 148 errors and passes on
release 1.3's. The reset polarity check (``make reset-polarity``) fails on all nine pins of release
1.2's synthesized netlist and passes on release 1.3's synthesized and final netlists
(``runs/release13_work.rst``). The LEF view is byte for byte release 1.2's, since the pins and the
outline did not change.

=========================================== ============ ================================================================ =========
view                                        size (bytes) SHA-256                                                          committed
=========================================== ============ ================================================================ =========
``chuxiong_cfr.gds``                            78473008 04c126815376cf46ee42dcbdc9527d79add7c616c02cf88c5ad6b0488ec12920 no
``chuxiong_cfr.lef``                               41328 1223aa60162ff139c556bb20d960ae650e01575ae590d2a2fc26a1e6dd56420e yes
``chuxiong_cfr.v``                               7443380 a743b4cfee7f3954e7e2bb03dd8a71594b01d3c837abc4345d5b5f95e59b349e no
``chuxiong_cfr_pg.v``                            9315176 b0bf04daab18a060df92f4b521c34e5303e12f81095c7ec71a8e8e56f6e18fad no
``chuxiong_cfr_slow_1p08V_125C.lib``              176304 f2c47d1d87e619a42d31bfd75f9ef9a04901ecbab424e050e296e91452332980 yes
``chuxiong_cfr_fast_1p32V_m40C.lib``              176300 642279d584aa27f215e14d81568833015e3127e98931b26fc3caf2896e7b452b yes
``chuxiong_cfr_slow_1p08V_125C_clocks.txt``          312 90a49fe2ba652dded067fed3a70dea7791436efb831595d6b45d3a934ef370f9 yes
``chuxiong_cfr_fast_1p32V_m40C_clocks.txt``          312 d3338c37d5e44d78614f4a283344d667da4942619c580ba17a6dd60d065cfe45 yes
``chuxiong_cfr_slow_1p08V_125C.spef``           57116395 c2af05cbe7bfd2ce7a49b812da5b1d78a8d6ea8bdb58f18e7ca2f0326426ce37 no
``chuxiong_cfr_fast_1p32V_m40C.spef``           57116395 61920ac4d7da3c7bd18bfbca24c8b46a9b03f9451fd55f96db4f6e18f18fb8da no
``chuxiong_cfr_func.sdc``                         108421 a2d9b87e95c13f949e745f3c20bbfd1aed7ae733c3b7b11cf3d67d527aece1cc yes
``chuxiong_cfr_shift.sdc``                        297603 2781bcad490bfe6fc34eb93f1540abd18e18e1162858dbf395a4560d21f8a36f yes
``chuxiong_cfr_power.txt``                           579 eed2b528facbd2719712cf6d4d00608d6ed1f6f79909a400958ee291c73b16aa yes
=========================================== ============ ================================================================ =========

=============================================== ============ ============ ============
figure                                          release 1.2  release 1.3  target 1.3
=============================================== ============ ============ ============
``clk_dsp`` mean insertion, slow                2.338 ns     2.375 ns     3.0 ns
``clk_dsp`` spread over register clock pins     0.512 ns     0.476 ns     0.6 ns
slowest clock tree pin, slow                    193 ps       211 ps       300 ps
clock-pin slew, typical (sign-off)              111 ps       123 ps       150 ps
full-load power, typical, cells                 41.441 mW    41.548 mW    42.0 mW
partial load / full load                        43.3%        43.2%        44.0%
idle / full load                                9.2%         9.2%         15%
scan-input delay gates and hold buffers         354          384          889
spare cells, share of counted cells             792, 1.46%   792, 1.46%   1%
farthest row point from a spare cluster         111.5 um     111.5 um     150 um
spare cells moved after placement               0 of 1,096   0 of 1,096   0
setup, slow corner (sign-off)                   +0.141 ns    +0.096 ns    0
hold, worst corner (fast, sign-off)             +0.067 ns    +0.062 ns    0
port window, ``clk_dsp``, slow (sign-off)       0.153 ns     0.177 ns     0.5 ns
DRC markers (main and extra rules)              0            0            0
LVS                                             clean        clean        clean
IR drop, static, worst rail                     0.040%       0.037%       2.5%
``ID`` value, bench and gate level              0xCFB20100   0xCFB20200   0xCFB20200
=============================================== ============ ============ ============

The clock figures are the flow's clock report of the final database with extracted wires, the
power figures ``scripts/power_ratios`` with the ECO stage's parasitics, the spare figures
``scripts/report_spares``, and the rest sign-off's. ``runs/route8_signoff.txt`` holds an excerpt
of the build's log with the verdict lines, ``runs/route8_release.txt`` the check lines of the
``--release`` run, and ``runs/spares_route8.txt`` the spare report.

What was not run
~~~~~~~~~~~~~~~~

Density was not checked, and the SRAM macros are black boxes for DRC and LVS. The ``--release``
run skips the kit's extra DRC rules at this size; the ``--record`` run ran them. The metal-only ECO
was not rehearsed on ``route-8``: its change list ``eco/metal_rev1.eco`` names cells of ``route-7``
and runs at commit c8c7a44. The spare flops are outside the scan chains, as the specification
requires, so the scan flush does not reach them.

Known weaknesses
~~~~~~~~~~~~~~~~

- The reset bench clears the flops that release 1.2's strobes and record enable came from, one at
  a time and all but one, by force. The three flops that the mend adds are cleared only by the
  real assertion, and the generators' read flags are not forced, because Icarus refuses a force on
  them. Its lock comes from the cancellation enable; a band made busy by peaks is not cut.
- The reset polarity check judges the write and memory enables and the record gate's enable. The
  address pins have the generators' read flag in their cone by design, so they are checked only
  by the reset bench, in a simulation without delays.
- The route stage's antenna repair works from the global route and can leave a violation that the
  detailed wires make; the ECO stage now mends it with a diode beside the pin, as on ``route-8``.
- The ECO stage makes one round of edits. On ``route-8`` it left one setup endpoint under its
  0.1 ns margin, at +0.096 ns, which is sign-off's worst setup slack (a delay-line group's clock
  gate enable).
- The power-ratio check and the Liberty view step count the eight open outputs of the metal
  revision's tie-high cells as drivers without parasitics, because their escaped names are not
  matched.
- The flow's final report lists two nets over the fanout limit of 8 (the Q net of
  ``u_band_in_a.acc`` with 10 loads and ``fanout17323`` with 9), because it counts the antenna
  diodes on them as loads. Without the diodes each drives at most eight cells, as the ECO stage
  counts them, and sign-off counts diodes as capacitance.
- The mutant survivors were argued by reading the RTL and by Python models of parts of it. None
  was proved formally.


Release 1.2
-----------

Release 1.2 makes the base layers ready for a fix on the metal masks alone, as built by the
release build ``route-7``. It adds the ``ID`` register at 0x01C, whose metal revision comes from
a pair of tie cells for each bit (specification, section Identity and metal revision), 72
clusters of spare cells over the core (section Spare cells), and the metal-only ECO stage with its
base-layer check and sign-off configuration (integration notes, section Metal-only ECO). The RTL
freeze was lifted for the ``ID`` register alone (102412e). Its README, these notes, the committed
views and ``runs/signoff.csv`` all come from that one build. The block is **not signed off**: the
mutant score stands open as in releases 1.0 and 1.1, and every other sign-off check, every
project check and every target of release 1.2 passed on its final database. Release
1.2 replaces release 1.1 as the current release.

============================ ===========================================================
item                         value
============================ ===========================================================
commit                       62a215a (RTL, flow, constraints and checks of the build);
                             e454ae7 changed documents and the pending list's reason
                             before the sign-off run; views committed in 8b04315
RTL                          102412e (7252bba with the ``ID`` register)
build                        an empty ``build/`` on 2026-12-25 from 21:09 UTC, 8 threads,
                             one ``make signoff SIGNOFF_ARGS=--record``; its views were
                             copied into ``views/`` as ``make views`` built them, before
                             the sign-off run read them
verdict of ``signoff run``   ``SIGNOFF OPEN chuxiong_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record``
                             (``--record``, 3 h 57 min for the whole ``make signoff``)
verdict with ``--release``   ``SIGNOFF FAIL chuxiong_cfr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults``
                             on the same build (18 min), with ``record`` passing 22 of 22
                             figures against the new ``runs/signoff.csv`` and DRC running
                             590 rules with no marker
project checks               the view check, scan shift, four-state, clock-gating share
                             (95.4%), utilization (59.3%), power ratios, the clock-path
                             slew in both modes and the spare report passed
============================ ===========================================================

The flow of ``route-7`` gave the same netlist and DEF, byte for byte, as the development build
``d12`` (``runs/release12_work.rst``), whose ECO stage ran the older miss rule, because that rule
and the new one both sized the same cells there.

The GDS and SPEF views carry no date, so a rebuild of this release can be compared with the
checksums below for every view.

=========================================== ============ ================================================================ =========
view                                        size (bytes) SHA-256                                                          committed
=========================================== ============ ================================================================ =========
``chuxiong_cfr.gds``                            78445360 f3c0411a58f608c99805c988c2f48822ec8a4f05a617e84e862245b78ee6060b no
``chuxiong_cfr.lef``                               41328 1223aa60162ff139c556bb20d960ae650e01575ae590d2a2fc26a1e6dd56420e yes
``chuxiong_cfr.v``                               7438261 b4710902f6efcd851a32ab38e18301f59f02665e900b7369f1ef8073088fe1be no
``chuxiong_cfr_pg.v``                            9308377 fe0004e2808056614a74f34334af8b72598ab013ef7ac8f6c6082abf39dfa660 no
``chuxiong_cfr_slow_1p08V_125C.lib``              176305 d64e05a4c34f471964211fd1eedc4568286af9f1fb266218355552e727252f98 yes
``chuxiong_cfr_fast_1p32V_m40C.lib``              176305 d47b5386835f1dfa0f502441a0e0837624c21ab1378f41cf1bd28200e54cc9f7 yes
``chuxiong_cfr_slow_1p08V_125C_clocks.txt``          323 5e1e03e11d99a9974bbcf06e7094941f841ff432419b1152f69ceefa275de944 yes
``chuxiong_cfr_fast_1p32V_m40C_clocks.txt``          319 87f43e1c6dcd6807bc99b36ab2c6f03c1aa0545168d50986da0b9f0f4aeb5fbd yes
``chuxiong_cfr_slow_1p08V_125C.spef``           57117902 b65cabe2a23e09a0a3b83bfb6ea2d52a79419ec0e2e4b1dfb33cd9fb8c2fbf50 no
``chuxiong_cfr_fast_1p32V_m40C.spef``           57117902 e33d2d8b63d3614839e3e5a44aeef31fcff30e99f80b05382d93318fa50a9896 no
``chuxiong_cfr_func.sdc``                         110538 7ff10f2d1fb981ea4074bf78e8c61a24793ed6a7e1a8c5cb69bb273fbd488374 yes
``chuxiong_cfr_shift.sdc``                        299551 23bb64787ad294e66bc765be9f62a35e76f0ed3f0a47ae9b0b15552b047f3dc3 yes
``chuxiong_cfr_power.txt``                           579 5da1a01fdca47831836b7c805258b3be43012d4696955d481840b3988c829847 yes
=========================================== ============ ================================================================ =========

=============================================== ============ ============ ============
figure                                          release 1.1  release 1.2  target 1.2
=============================================== ============ ============ ============
``clk_dsp`` mean insertion, slow                2.354 ns     2.338 ns     3.0 ns
``clk_dsp`` spread over register clock pins     0.524 ns     0.512 ns     0.6 ns
slowest clock tree pin, slow                    244 ps       193 ps       300 ps
clock-pin slew, typical (sign-off)              129 ps       111 ps       150 ps
full-load power, typical, cells                 41.421 mW    41.441 mW    42.0 mW
partial load / full load                        43.3%        43.3%        44.0%
idle / full load                                9.1%         9.2%         15%
scan-input delay gates and hold buffers         373          354          889
spare cells, share of counted cells             none         792, 1.46%   1%
farthest row point from a spare cluster         -            111.5 um     150 um
spare cells moved after placement               -            0 of 1,096   0
setup, slow corner (sign-off)                   +0.098 ns    +0.141 ns    0
hold, worst corner (fast, sign-off)             +0.054 ns    +0.067 ns    0
port window, ``clk_dsp``, slow (sign-off)       0.168 ns     0.153 ns     0.5 ns
DRC markers (main and extra rules)              0            0            0
LVS                                             clean        clean        clean
IR drop, static, worst rail                     0.054%       0.040%       2.5%
``ID`` value, bench and gate level              -            0xCFB20100   0xCFB20100
=============================================== ============ ============ ============

The clock figures are the flow's clock report of the final database with extracted wires, the
power figures ``scripts/power_ratios`` with the ECO stage's parasitics, the spare figures
``scripts/report_spares``, and the rest sign-off's. ``runs/route7_signoff.txt`` holds an excerpt
of the build's log with the verdict lines, ``runs/route7_release.txt`` the check lines of the
``--release`` run, and ``runs/spares_route7.txt`` the spare report.

Metal-only ECO rehearsal
~~~~~~~~~~~~~~~~~~~~~~~~

The rehearsal ran ``make metal-eco`` with ``eco/metal_rev1.eco`` on ``route-7``'s final database
(``runs/metal_eco_rehearsal.rst``). It set the metal revision to 1 and put two spare inverters in
series ahead of one input of the ``hclk``-side ``ID`` decode: 13 changes, five nets routed again
and one removed, 281,937 instances unchanged, no router marker and no antenna violation, and the
block's worst slacks unchanged. The base-layer check passed (five base layers equal, Metal1 to
Metal5 and Via1 to Via4 changed), and release 1.1's GDS against release 1.2's fails on all five
base layers. Its own sign-off run passed all 16 checks it ran (DRC with no marker in 8,340 s, LVS, timing in both modes at every corner, frozen, and rtl against the RTL at metal revision 1). It is recorded, not released.

What was not run
~~~~~~~~~~~~~~~~

Density was not checked, and the SRAM macros are black boxes for DRC and LVS. The ``--release``
run skips the kit's extra DRC rules at this size; the ``--record`` run ran them. No simulation ran
at metal revision 1. The spare flops are outside the scan chains, as the specification requires,
so the scan flush does not reach them.

Known weaknesses
~~~~~~~~~~~~~~~~

- The power-ratio check and the Liberty view step count the eight open outputs of the metal
  revision's tie-high cells as drivers without parasitics (23 of 62,532 drivers in all, under the
  1% bar), because their escaped names are not matched. Both still fail on a SPEF that belongs to
  another database.
- ``scripts/report_spares`` holds the final layout to the placed one, so a layout whose ECO has
  used spare cells needs its own reference. It was not run on the rehearsal's database.
- The change list names cells of one build (``_43012_``, ``spare_1_1_inv_*``). It applied to
  ``route-7`` because that build repeated ``d12`` exactly, and must be checked again for any
  other build.
- The flow's final report lists three nets over the fanout limit of 8, because it counts the
  antenna diodes on them as loads. Sign-off counts them as capacitance and passes them.
- The worst setup path's launch flop is left at its smallest size by repair after global route,
  whose estimate of that net is optimistic. The ECO stage's 0.1 ns margin rule sizes such paths,
  and on ``route-7`` it took setup from +0.054 ns after detailed routing to +0.141 ns.
- The mutant survivors were argued by reading the RTL and by Python models of parts of it. None
  was proved formally.


Release 1.1
-----------

Release 1.1 is the block with its clock distribution designed from the floorplan (specification,
section Clock distribution), restitched scan chains and dateless GDS and SPEF, as built by the
release build ``route-6``. The RTL is still 7252bba. Its README, these notes, the committed views
and ``runs/signoff.csv`` all come from that one build. The block is **not signed off**: the
mutant score stands open as in release 1.0, and every other sign-off check and every project
check passed.

============================ ===========================================================
item                         value
============================ ===========================================================
commit                       3f8edae (RTL, flow, constraints and checks of the build);
                             views committed in 945a1f7
RTL                          7252bba (frozen)
build                        an empty ``build/`` on 2026-12-25 from 09:58 UTC, 8 threads,
                             one ``make signoff SIGNOFF_ARGS=--record``; its views were
                             copied into ``views/`` as ``make views`` built them, before
                             the sign-off run read them
verdict of ``signoff run``   ``SIGNOFF OPEN chuxiong_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record``
                             (``--record``, 3 h 46 min for the whole ``make signoff``)
verdict with ``--release``   ``SIGNOFF FAIL chuxiong_cfr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults``
                             on the same build, with ``record`` passing 22 of 22
                             figures against the new ``runs/signoff.csv``
project checks               scan shift, four-state, clock-gating share (97.6%),
                             utilization (58.5%), power ratios, the view check and the
                             clock-path slew in both modes passed
============================ ===========================================================

The GDS and SPEF views are written without dates, so a rebuild of this release can be compared
with the checksums below for every view. A second build of release 1.1 (``rebuild-1.1``) was made
on 2026-12-25 from a clean clone at 3f8edae in an empty folder of its own, with 8 threads, by
``make views`` (1 h 38 min). All thirteen views, the GDS, both SPEF files and both netlists
included, are byte for byte equal to the checksums below (``runs/rebuild11_views.txt``).

=========================================== ============ ================================================================ =========
view                                        size (bytes) SHA-256                                                          committed
=========================================== ============ ================================================================ =========
``chuxiong_cfr.gds``                            78381426 49548b785f1e32b4beb10ac1a1c01e7cfac447bd3eb7c2e469caa35cd1aecf37 no
``chuxiong_cfr.lef``                               41328 1223aa60162ff139c556bb20d960ae650e01575ae590d2a2fc26a1e6dd56420e yes
``chuxiong_cfr.v``                               7344465 9c0cb76616cdae5cf489df268674692a1a5b860df1f80050e7de924a0c2a2187 no
``chuxiong_cfr_pg.v``                            9181521 d3fa8a0155dc4e15905b164a2f72ecaf8fc15287d493ac14bc458a116224022d no
``chuxiong_cfr_slow_1p08V_125C.lib``              167861 bf96b1c2973d7beaaca491314ccef82191f3f8080b08c481154db4a843d2b5ee yes
``chuxiong_cfr_fast_1p32V_m40C.lib``              167859 2935dfd6fff9ab16c4b687dae3db1ea36bff93b8ad35698c5056949154253884 yes
``chuxiong_cfr_slow_1p08V_125C_clocks.txt``          309 41ff9ab0087f13e0242dc57d5460368dd5dc72ad90f3b87ee5c72b37bf04ef3b yes
``chuxiong_cfr_fast_1p32V_m40C_clocks.txt``          310 e59cbc35a1183965e9a479c8eae6637336266737fa4f50c915ce6280251e0bce yes
``chuxiong_cfr_slow_1p08V_125C.spef``           56838432 65b0698e38dff42def16755b2bbf8edfc7268150c76e59c897802f0823f3dd13 no
``chuxiong_cfr_fast_1p32V_m40C.spef``           56838432 c4f40960c6935619c36182bb62f1102c38b5188ade467e857178bf4139b0f4df no
``chuxiong_cfr_func.sdc``                         105818 17248c0e1d79791d644ed79b44475a35e8b7ce91f55a98bfd74250ab5867ed49 yes
``chuxiong_cfr_shift.sdc``                        294796 a098d1afa1af9310277489c9ea3e9e820e885adc55fd1c1160bee0793c746417 yes
``chuxiong_cfr_power.txt``                           579 208640b716be46c4627a0abe5e16eba34925d9022a39dbf82119fc2454542c14 yes
=========================================== ============ ================================================================ =========

=============================================== ============ ============ ============
figure                                          release 1.0  release 1.1  target 1.1
=============================================== ============ ============ ============
``clk_dsp`` mean insertion, slow                4.299 ns     2.354 ns     3.0 ns
``clk_dsp`` spread over register and SRAM pins  1.630 ns     0.524 ns     0.6 ns
slowest clock tree pin, slow                    588 ps       244 ps       300 ps
clock-pin slew, typical                         112 ps       129 ps       150 ps
full-load power, typical, cells                 45.672 mW    41.421 mW    42.0 mW
partial load / full load                        44.7%        43.3%        44.0%
idle / full load                                11.2%        9.1%         15%
scan-input delay gates and hold buffers         1,779        373          889
setup, slow corner (sign-off)                   +0.240 ns    +0.098 ns    0
hold, worst corner (fast, sign-off)             +0.055 ns    +0.054 ns    0
port window, ``clk_dsp``, slow (sign-off)       0.444 ns     0.168 ns     0.5 ns
DRC markers (main deck)                         0            0            0
LVS                                             clean        clean        clean
IR drop, static, worst rail                     0.043%       0.054%       2.5%
=============================================== ============ ============ ============

The clock figures are the flow's clock report of the final database with extracted wires, the
power figures ``scripts/power_ratios`` with the ECO stage's parasitics, and the rest sign-off's.
``runs/clock_distribution.rst`` records how the distribution was judged and built, and
``runs/route6_signoff.txt`` holds an excerpt of the build's log with the verdict lines.

A first ``--release`` run on the same build was started while the ``--record`` run was still in
its DRC, so its ``record`` check compared the new figures with release 1.0's ``runs/signoff.csv``
and failed on three (cell area, sign-off power and setup slack). It was run again once the
``--record`` run had written the file, and that run's verdict is the one above. The ``--release``
runs skip the kit's extra DRC rules at this size; the ``--record`` run ran them (862 rules, no
marker). Density was not checked, and the SRAM macros are black boxes for DRC and LVS.


Release 1.0
-----------

Release 1.0 of Chuxiong-CFR is the block as built by the release build ``route-5``. Its README,
these notes, the committed views and ``runs/signoff.csv`` all come from that one build and its one
whole sign-off run. The block is **not signed off**: the mutant score stands open (see *Open
items*), and every other sign-off check and every project check passed.

============================ ===========================================================
item                         value
============================ ===========================================================
commit                       30c8787 (30c878714c41d69edf8d412b27b86df3c964b5f0), which
                             records this release; the build used the RTL, flow scripts,
                             constraints and checks of 3d4a1ea, the ECO stage of 964ce06
                             and the views committed in 9ce3bae
rebuild                      ``git checkout 30c8787`` in a clean clone, then
                             ``make signoff SIGNOFF_ARGS=--release``, as ``rebuild-5``
                             did (recorded in c6a48f2, see *Rebuild*)
RTL                          7252bba (frozen)
build                        an empty ``build/`` on 2026-12-24, 21:11 UTC to 2026-12-25,
                             00:50 UTC, 8 threads: ``make place``, ``make finish`` (twice,
                             see below), ``make vectors``, ``make views``,
                             ``make signoff SIGNOFF_ARGS=--record``
verdict of ``signoff run``   ``SIGNOFF OPEN chuxiong_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record``
verdict with ``--release``   not run on the release build; on the rebuild ``rebuild-5``
                             of the same inputs: ``SIGNOFF FAIL chuxiong_cfr (not signed
                             off): 30 passed; failed: mutants`` (see *Rebuild*)
project checks               scan shift, four-state, clock-gating share (97.6%),
                             utilization (60.8%), power ratios and the view check passed
============================ ===========================================================

Views
~~~~~

Every view is built by ``make views`` into ``build/views/``. Sizes and SHA-256 checksums are
those of the release build. The committed views under ``views/`` equal the built ones, which the
sign-off run's ``rebuilt`` check confirmed (8 of 8 items). ``scripts/check_views`` compared 940
port slacks of the Liberty views with the block's own routed timing at both corners; the largest
difference beyond the OCV share was 0.034 ns against a tolerance of 0.05 ns.

=========================================== ============ ================================================================ =========
view                                        size (bytes) SHA-256                                                          committed
=========================================== ============ ================================================================ =========
``chuxiong_cfr.gds``                            80988330 c60c21cc55b14733df9f019de7a73c6860946c94e408b29009f8c868c57c99c5 no
``chuxiong_cfr.lef``                               41328 1223aa60162ff139c556bb20d960ae650e01575ae590d2a2fc26a1e6dd56420e yes
``chuxiong_cfr.v``                               8218971 6590f1e51b555318ce32d6b07f12f2fb77ef24b0d92d0a4a12d84d598ad4a9d0 no
``chuxiong_cfr_pg.v``                           10159137 613d9b35166fc7e97eb0645b520aa6dbbc7ecd70e0b18c93e43ada1bca826ba8 no
``chuxiong_cfr_slow_1p08V_125C.lib``              167863 cfee1e51e01378bdbb4708f2eae05da689e84935a2cbe4b2525f411e897c0cfa yes
``chuxiong_cfr_fast_1p32V_m40C.lib``              167858 635b305167342225080ae4cc69cea7bcac939620a3e66af5a2c0a1b5602f67f3 yes
``chuxiong_cfr_slow_1p08V_125C_clocks.txt``          308 ad769f99add660d5236a77fe4d43ff848e88c5fa28b253a2c8d84ea17da35e8d yes
``chuxiong_cfr_fast_1p32V_m40C_clocks.txt``          322 4ea664ee2e8fc52b02a52428e9b0adff8c1d4d17017b34d4d750ad4b98fbd4c3 yes
``chuxiong_cfr_slow_1p08V_125C.spef``           59268399 7506183446b3b8956d5bce9d9fee54e0da64267f1e138e88aaaea69c3f7eacdf no
``chuxiong_cfr_fast_1p32V_m40C.spef``           59268399 39814a8122fb2fe28f3c34d41fc1f217b448b09f9b75ac79e67837d2ce424de5 no
``chuxiong_cfr_func.sdc``                         103463 5619d72b8730f6d9fe271b1c072a48e0d53fdb48f0606cdab2fe0e2f10ce1f0f yes
``chuxiong_cfr_shift.sdc``                        308365 3ddec720c443a2d8db27cf9bee263e3bd998d00f5ca4257d142bd1bab6371fc1 yes
``chuxiong_cfr_power.txt``                           580 2d73f05d54a80807b0a4f0e7d2d4379e3c4aa98916603d9613f50f139b6d30ce yes
=========================================== ============ ================================================================ =========

Power
~~~~~

Standard-cell power at the typical corner (1.20 V, 25 C) on the final netlist with the ECO
stage's extracted parasitics, SRAM macros excluded, from the testbench runs named.

========= ============ ======================= ============
load      bench run    cells (mW)              of full load
========= ============ ======================= ============
full      workload     45.672                  100%
idle      idle         5.096                   11.2%
partial   partial      20.413                  44.7%
========= ============ ======================= ============

Main figures
~~~~~~~~~~~~

=============================== ======================= ===================
figure                          route-5                 bar
=============================== ======================= ===================
setup, slow corner              +0.240 ns               0
hold, worst corner (fast)       +0.055 ns               0
port window, clk_dsp, slow      0.444 ns                0.5 ns
clock-pin slew, typical         112.4 ps                150 ps
DRC markers                     0 (72 minutes)          0
LVS                             clean                   clean
IR drop, static                 0.043%                  2.5%
=============================== ======================= ===================

Open items
~~~~~~~~~~

============================= ============================== =====================================
item                          figure                         reason
============================= ============================== =====================================
mutants (pending)             25 of 30 (83.3%) against 85%   the five survivors cannot be seen at
                                                             the ports, and sign-off's bench rules
                                                             keep the bench there; the draws of
                                                             seeds 1, 2 and 3 catch 29, 26 and 26
============================= ============================== =====================================

The partial-load ratio passes with 0.3 points of margin. The delay line of band A, which runs at
full rate in the partial-load run too, sets most of what is left.

What was not run
~~~~~~~~~~~~~~~~

``signoff run signoff/chuxiong_cfr.toml --release`` was not run on the release build itself (see
*Rebuild*). ``make finish`` ran twice in the release build: first with the ECO stage of 3d4a1ea,
which found nothing to fix, then from the same routed database once 964ce06 had added the
port-window edit to the ECO stage.
The DRC check does not check density. The SRAM macros are black boxes for DRC and LVS.

Rebuild
~~~~~~~

``rebuild-5`` built the same inputs again on a new machine: the checkout at commit 30c8787 with an empty
``build/``, one ``make signoff SIGNOFF_ARGS=--release`` on 2026-12-25 from 02:07 to 05:45 UTC, 8
threads. The flow's figures at every stage equal those of ``place-5`` to ``eco-6`` (the ECO stage
moved the same three port registers), and the committed views and both netlists came out byte for
byte equal to the ones listed above. The GDS and the two SPEF files have other checksums (GDS
``f0b33e68...``, SPEF slow ``84e6da21...``, fast ``72c9a5a3...``): the GDS is the same size and the
SPEF files are 2 bytes shorter, which fits the date of writing that each carries (the SPEF's
``*DATE`` line names the weekday); the release build's files were not kept on this machine, so
their contents were not compared.

The whole ``signoff`` run, with ``--release``, ended ``SIGNOFF FAIL chuxiong_cfr (not signed off):
30 passed; failed: mutants; not applicable: frozen, levels, faults``. With ``--release`` nothing may
be open, so the mutant score (25 of 30, the same survivors) fails instead of standing open.
Every other check passed with route-5's figures: ``record`` compared 22 figures with
``runs/signoff.csv`` and passed all of them, ``rebuilt`` passed 8 of 8, and DRC ran its 590 rules
in 1,249 s with no marker. The project checks that ``make signoff`` runs after it all passed again
with the same figures; ``make`` exited 2 because the sign-off command exited 1.
``runs/rebuild5_release.txt`` holds the check lines of that run.

Earlier build
~~~~~~~~~~~~~

The first release build, ``route-4`` (scripts of 162af59), was recorded here before and was not
signed off: its port window read 0.579 ns and its partial-load ratio 45.2%. The runs table and the
run record *Closure of the route-2 misses* keep its figures.
