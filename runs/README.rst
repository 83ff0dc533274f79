Runs
====

Every run that decided something, in order. Slack is in ns at the slow corner (setup) and the
worse of slow and fast (hold); placement runs use ideal clocks and estimated wires, the clock-tree
and global-route runs estimated wires, and the routed run extracted parasitics. Area is the
design area that OpenROAD reports (cells and macros). The records in this folder give the tool's
lines, causes and fixes.

=========== ======= ======================= ====== ====== ====== ========== ========== ========== ==================
run         commit  stage reached           WNS    TNS    hold   overflow   DRC        area (um2) record
=========== ======= ======================= ====== ====== ====== ========== ========== ========== ==================
synth-ng4   cc81c08 synthesis               -      -      -      -          -          -          synthesis_first
synth-ng3   cc81c08 synthesis               -      -      -      -          -          945,506    synthesis_first
place-trial cc81c08 placement               -4.55  -771.8 -0.56  9.2% tiles -          1,081,033  placement_timing
place-t0    8d02b03 placement               -3.10  -825.9 -0.56  -          -          1,080,521  placement_timing
place-t1    8d02b03 placement               -2.58  -56.1  -0.56  -          -          1,090,303  placement_timing
place-t2    8d02b03 placement               -1.48  -238.0 -0.56  -          -          1,084,910  placement_timing
place-t3    8d02b03 placement               -0.50  -5.23  -0.56  -          -          1,121,892  placement_timing
place-t4    8d02b03 placement               +0.001 0      -0.56  -          -          1,112,128  placement_timing
place-t5    8d02b03 placement               -0.16  -0.18  -0.56  -          -          1,112,257  placement_timing
place-t6    d9a26fc placement               +0.064 0      -0.56  -          -          1,129,116  placement_timing
place-1     4be43e4 placement, own scan     +0.07  0      -0.56  -          -          1,126,021  route_first
cts-1       e8bebbc clock tree              +0.001 0      +0.050 -          -          1,197,461  route_first
grt-1       e8bebbc global route            +0.006 0      +0.049 0          -          1,198,058  route_first
route-1     e8bebbc detailed route, GDS     -0.012 -0.01  -0.053 0          0 (router) 1,198,096  route_first
eco-1       draft   ECO, stopped (DRT-1010) -0.012 -0.01  -0.053 -          -          -          route_first
eco-2       9e968e8 ECO, stopped (RSZ-0074) -0.012 -0.01  -0.053 -          -          -          route_first
eco-3       trial   ECO, stopped (RSZ-0074) -0.251 -2.33  -0.038 -          -          -          closure_second
cts-e1      trial   clock tree (route-1)    +0.100 0      +0.100 -          -          -          closure_second
cts-e4      trial   clock tree (route-1)    +0.104 0      +0.100 -          -          -          closure_second
cts-e5      trial   clock tree (route-1)    +0.112 0      +0.093 -          -          -          closure_second
synth-2     2a0641d synthesis               -      -      -      -          -          976,220    closure_second
place-2     2a0641d placement, own scan     +0.01  0      -0.56  -          -          1,129,815  closure_second
cts-v1      trial   clock tree              +0.070 0      +0.100 -          -          -          closure_second
cts-v2      trial   clock tree              +0.100 0      +0.085 -          -          -          closure_second
cts-v3      trial   clock tree              +0.014 0      +0.095 -          -          -          closure_second
cts-v4      trial   clock tree              +0.054 0      +0.096 -          -          -          closure_second
cts-v5      trial   clock tree              +0.057 0      +0.098 -          -          -          closure_second
synth-3     7252bba synthesis               -      -      -      -          -          994,782    closure_second
place-3     cad532e placement, own scan     +0.02  0      -0.55  -          -          1,149,980  closure_second
cts-w1      trial   clock tree              +0.076 0      +0.100 -          -          -          closure_second
cts-w5      trial   clock tree              +0.026 0      +0.091 -          -          -          closure_second
cts-w6      trial   clock tree              +0.031 0      +0.095 -          -          -          closure_second
cts-w7      trial   clock tree              -0.407 -6.59  +0.046 -          -          -          closure_second
cts-w8      trial   clock tree              -0.042 -0.04  +0.045 -          -          -          closure_second
grt-w8      trial   global route, stopped   -0.779 -81.75 -0.083 0          -          -          closure_second
cts-2       3b03f68 clock tree              +0.028 0      +0.081 -          -          1,212,016  closure_second
grt-2       3b03f68 global route            +0.004 0      +0.093 0          -          1,217,062  closure_second
route-2     3b03f68 detailed route, GDS     -0.156 -0.30  +0.053 0          0 (router) 1,217,182  closure_second
eco-4       trial   ECO, crashed (SIGSEGV)  -0.156 -0.30  +0.053 -          -          -          closure_second
route-3     45ebea8 detailed route, GDS     -0.303 -0.33  +0.035 0          0 (router) 1,225,670  closure_second
place-4     fb72391 placement, own scan     +0.02  0      -0.55  -          -          1,149,980  closure
cts-4       fb72391 clock tree              +0.125 0      +0.078 -          -          1,224,837  closure
grt-4a      draft   global route, stopped   -0.560 -21.75 -0.052 0          -          -          closure
grt-4b      draft   global route, stopped   -0.560 -21.75 -0.052 0          -          -          closure
grt-4c      draft   global route, crashed   -0.560 -21.75 -0.052 0          -          -          closure
grt-4       fb72391 global route            +0.085 0      +0.082 0          -          1,232,085  closure
route-4     fb72391 detailed route          -0.089 -0.17  +0.028 0          0 (router) 1,232,145  closure
eco-5       fb72391 ECO, 2 cells sized, GDS +0.257 0      +0.028 -          0 (router) 1,232,174  closure
eco-6a      trial   ECO, nothing to fix     +0.257 0      +0.028 -          -          1,232,174  closure
eco-6b      trial   ECO, port edit draft    +0.256 0      +0.009 -          0 (router) 1,232,174  closure
place-5     3d4a1ea placement, own scan     +0.02  0      -0.55  -          -          1,149,980  closure
cts-5a      trial   clock tree              +0.125 0      +0.051 -          -          1,223,674  closure
grt-5a      trial   global route, stopped   +0.098 0      +0.082 0          -          1,230,696  closure
cts-5b      trial   clock tree              +0.232 0      +0.047 -          -          1,217,369  closure
cts-5       3d4a1ea clock tree              +0.239 0      +0.047 -          -          1,219,838  closure
grt-5       3d4a1ea global route            +0.072 0      +0.080 0          -          1,227,773  closure
route-5     3d4a1ea detailed route          +0.234 0      +0.046 0          0 (router) 1,227,887  closure
eco-6       964ce06 ECO, 3 clock pins, GDS  +0.240 0      +0.047 -          0 (router) 1,227,887  closure
rebuild-5   30c8787 rebuild, sign-off       +0.240 0      +0.047 0          0 (deck)   1,227,887  rebuild5_release
cts-c1      trial   clock tree, no repair   -1.99  -      -0.55  -          -          -          clock_distribution
cts-c2      trial   clock tree, no repair   -1.62  -      -0.54  -          -          -          clock_distribution
cts-c3      trial   clock tree, no repair   -1.71  -      -0.54  -          -          -          clock_distribution
cts-d7      trial   clock tree              +0.301 0      +0.095 -          -          1,187,008  clock_distribution
grt-d7      trial   global route, stopped   +0.100 0      +0.077 0          -          1,189,164  clock_distribution
cts-c4      trial   clock tree, no repair   -      -      -      -          -          -          clock_distribution
cts-c5      trial   clock tree, no repair   -      -      -      -          -          -          clock_distribution
place-d8    trial   placement, new scan     +0.02  0      -0.55  -          -          1,149,980  clock_distribution
cts-d8      trial   clock tree              +0.303 0      +0.097 -          -          1,182,407  clock_distribution
grt-d8      trial   global route            +0.101 0      +0.098 0          -          1,184,494  clock_distribution
route-d8    trial   detailed route, GDS     +0.171 0      +0.048 0          0 (router) 1,184,570  clock_distribution
cts-c6      trial   clock tree, no repair   -      -      -      -          -          -          clock_distribution
place-6     3f8edae placement, new scan     +0.02  0      -0.55  -          -          1,149,980  clock_distribution
cts-6       3f8edae clock tree              +0.282 0      +0.100 -          -          1,177,196  clock_distribution
grt-6       3f8edae global route            +0.100 0      +0.098 0          -          1,181,242  clock_distribution
route-6     3f8edae detailed route, GDS     +0.098 0      +0.054 0          0 (router) 1,181,313  clock_distribution
rebuild-1.1 3f8edae views, byte-equal       +0.098 0      +0.054 0          0 (router) 1,181,313  rebuild11_views
spare-1     trial   detailed route, GDS     +0.025 0      +0.065 0          0 (router) -          release12_work
eco-try     0fcc70d ECO on spare-1          +0.129 0      +0.070 -          0 (router) -          release12_work
spare-2     trial   detailed route, GDS     +0.077 0      +0.051 0          0 (router) 1,165,317  release12_work
place-d12   trial   placement, spares       +0.05  0      -0.55  -          -          1,165,317  release12_work
cts-d12     trial   clock tree              +0.270 0      +0.097 -          -          1,192,356  release12_work
grt-d12     trial   global route            -0.002 0      +0.077 0          -          1,196,180  release12_work
route-d12   trial   detailed route          +0.054 0      +0.080 0          0 (router) 1,196,338  release12_work
eco-d12     trial   ECO, 1 buffer, 2 sizes  +0.141 0      +0.067 -          0 (router) 1,196,398  release12_work
place-7     62a215a placement, spares       +0.05  0      -0.55  -          -          1,165,317  release12_work
cts-7       62a215a clock tree              +0.270 0      +0.097 -          -          1,192,356  release12_work
grt-7       62a215a global route            -0.002 0      +0.077 0          -          1,196,180  release12_work
route-7     62a215a detailed route          +0.054 0      +0.080 0          0 (router) 1,196,338  release12_work
eco-7       62a215a ECO, 1 buffer, 2 sizes  +0.141 0      +0.067 -          0 (router) 1,196,398  release12_work
metal-eco-7 62a215a metal-only ECO on eco-7 +0.141 0      +0.067 -          0 (router) 1,196,398  metal_eco_rehearsal
place-8     b7b3742 placement, reset mend   +0.03  0      -0.55  -          -          1,165,668  release13_work
cts-8       b7b3742 clock tree              +0.260 0      +0.090 -          -          1,192,481  release13_work
grt-8       b7b3742 global route            +0.101 0      +0.090 0          -          1,197,104  release13_work
route-8     b7b3742 detailed route          +0.050 0      +0.060 0          0 (router) 1,197,218  release13_work
eco-8       4e1bcfb ECO, 1 diode, 3 sizes   +0.096 0      +0.062 -          0 (router) 1,197,249  release13_work
=========== ======= ======================= ====== ====== ====== ========== ========== ========== ==================

The placement overflow of ``place-trial`` is the global placer's routability estimate (GPL-0042,
overflowed tiles); the others are the global router's. Runs ``cts-1`` to ``route-1`` started from
the database of ``place-1`` and used the scripts that commit e8bebbc holds. ``route.tcl`` was edited
while ``grt-1`` ran, so its detailed route was restarted from the saved ``6_grt.odb`` with the
committed second half of the script.

Runs named ``trial`` ran the committed scripts of their day with the one change that
``closure_second`` names; ``cts-e*`` started from ``place-1``, ``cts-v*`` from ``place-2`` and
``cts-w*`` from ``place-3``. ``eco-3`` ran on the database of ``route-1``. ``place-2`` and
``place-3`` show ``wns max 0.00`` and a worst setup slack of +0.01 and +0.02 ns. The synthesis areas
are Yosys's chip area; the others OpenROAD's design area.

Runs ``place-4`` to ``eco-5`` were the first release build, which was not signed off: one empty ``build/`` and the committed
scripts of fb72391 (``closure``). ``grt-4a`` to ``grt-4c`` are the same route stage stopped at
the clock sizing after global route, before the fixes that fb72391 holds; their figures are
those of its report before repair. ``route-4`` is the detailed route before the ECO stage, and
``eco-5`` the database that the finish stage streamed. ``place-4`` repeats ``place-3`` exactly.

Runs ``place-5`` to ``eco-6`` are the release build of release 1.0: one empty ``build/`` and the
committed scripts of 3d4a1ea, with the ECO stage of 964ce06 (``closure``, Route-5). ``make finish``
ran twice on it: first with the ECO stage of 3d4a1ea, which found nothing to fix, then, once
964ce06 had added the port-window edit, again from the same routed database. ``place-5`` repeats
``place-4`` exactly (the same database, byte for byte). ``cts-5a`` and ``grt-5a`` are the same
scripts with the clock trees built at a fanout of 6 as before, and ``cts-5b`` the same as
``cts-5`` with the builder's dummy loads turned off; both started from ``place-5``'s database.
``grt-5a`` was stopped in detailed routing. ``eco-6a`` is the ECO stage of 3d4a1ea run on
``eco-5``'s database, and ``eco-6b`` a draft of the port-window edit run on the same database; it
left 14 clock pins over the slew limit, so the committed edit has two more conditions.

``rebuild-5`` is the release build made again on a new machine, from the checkout at 30c8787 with an
empty ``build/`` and one ``make signoff SIGNOFF_ARGS=--release`` (2026-12-25, 3 h 38 min, 8
threads). Placement, clock tree, global route, detailed route and the ECO stage gave ``place-5``'s
to ``eco-6``'s figures and areas, the committed views and both netlists came out byte for byte
equal, and the sign-off run with ``--release`` ended ``SIGNOFF FAIL`` on the mutant score alone
(30 passed, ``record`` 22 of 22 against ``signoff.csv``). ``rebuild5_release.txt`` is an excerpt of
its log, cut as its first lines say.

Runs ``cts-c1`` to ``route-d8`` are the trials of the new clock distribution
(``clock_distribution``), in the order they ran. ``cts-c*`` ran the builder and its sizing on
``place-5``'s database and stopped before timing repair, so their slack is the slack before repair
where it was printed and otherwise not taken; they were judged on their clock figures.
``cts-d7`` and ``grt-d7`` ran the clock tree and route stages of the scripts of ``cts-c3`` on
``place-5``'s database, and ``grt-d7`` was stopped in detailed routing once ``d8`` had started.
``place-d8`` to ``route-d8`` were one ``make finish`` into an empty folder with the same clock
scripts and the new scan order; its ECO stage found nothing to fix.

Runs ``place-6`` to ``route-6`` are the release build of release 1.1: one empty ``build/`` and one
``make signoff SIGNOFF_ARGS=--record`` at commit 3f8edae (2026-12-25, 09:58 to 13:44 UTC, 8
threads), whose ECO stage found nothing to fix, so ``route-6``'s database is the one streamed.
``place-6`` has ``place-5``'s area, since the scan order changes only connections.

``rebuild-1.1`` built release 1.1 once more from a clean clone at 3f8edae into an empty folder of
its own with ``make views`` (8 threads, 2026-12-25, 14:24 to 16:02 UTC); every view came out byte
for byte equal to the release notes' checksums (``rebuild11_views.txt``).

Runs ``spare-1`` to ``eco-d12`` are the work toward release 1.2 (``release12_work``): the ``ID``
register's RTL with spare cells, first in development folders at 4 threads (``spare-1`` with
clusters at the macro halos, ``spare-2`` with 20 um clearance; ``spare-2``'s figures are after its
ECO stage, and its area is at placement), then ``d12``, one ``make signoff`` at 8 threads in a copy
of the tree with the RTL and flow of 471c3a4 except the ECO stage's margin rule of 0fcc70d.
``eco-try`` ran that rule's ECO stage on ``spare-1``'s routed database.

Runs ``place-7`` to ``eco-7`` are the release build of release 1.2: one empty ``build/`` and one
``make signoff SIGNOFF_ARGS=--record`` at commit 62a215a (2026-12-25 from 21:09 UTC, 8 threads).
Every stage's database and report came out byte for byte equal to ``d12``'s where they were
compared (placement report, clock tree database, final netlist and DEF), since the ECO stage's
newer miss rule sized the same cells there. ``eco-7`` is the database that the finish stage
streamed, and ``route-7`` names the release build as a whole. ``metal-eco-7`` is the rehearsal of
the metal-only ECO on ``eco-7``'s final database (``metal_eco_rehearsal``), at 4 threads in a
folder of its own; its area is unchanged, because it adds no cell.

Runs ``place-8`` to ``eco-8`` are the release build of release 1.3 (``release13_work``): one
empty ``build/`` and ``make finish`` at 8 threads with the RTL and flow of b7b3742 (2026-12-26
from 06:47 UTC), then the ECO stage and finish once more from ``route-8``'s routed database with
the antenna rule of 4e1bcfb, ``make views``, and ``make signoff SIGNOFF_ARGS=--record`` on the same
build. ``eco-8`` is the database that the finish stage streamed, and ``route-8`` names the release
build as a whole.

``signoff.csv`` in this folder is generated: the sign-off command writes it with ``--record``. It
was first written on ``route-2`` (``closure_second``), then on the release build of release 1.0
(``closure``), on ``route-6`` (release 1.1), on ``route-7`` (release 1.2) and last on ``route-8`` (release 1.3); the ``record``
check compares later runs with it.
