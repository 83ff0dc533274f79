# Chuxiong-CFR

Chuxiong-CFR is the dual-band crest factor reduction block of the radio-unit transmit ASIC. It
takes band A (72 MS/s) and band B (48 MS/s) as 16-bit I/Q from the transmit-path neighbor on a
144 MHz clock, finds the peaks of the composite envelope, and subtracts scaled cancellation pulses
from a 300-cycle delayed copy of each band. It is hardened flat on IHP SG13G2 with six SRAM macros
(two delay lines and two copies of each band's pulse table) and is configured over AHB-Lite.

![Routed layout of the release build route-6: the two delay lines below the north band, the four pulse tables along the south edge](runs/layout_route6.png)

![Clock distribution of route-6 over the floorplan: the trunk orange, tree buffers blue, clock gates red, a line from each to the driver of its clock](runs/clock_tree_route6.png)

![Placement of route-6 by unit, with the SRAM macros and the pin groups labeled: the samples enter and leave on the north edge, the front end fills the west and middle, each band's pulse bank sits above its tables on the south edge](runs/placement_route6.png)

## RTL freeze

The RTL is frozen at commit 7252bba. Its first synthesis (50,138 cells; 856,780 um2 of scan-netlist
cells and 211,485 um2 of macros) at 53% starting utilization on the 2:1 outline gives a core of
2,007.84 by 1,005.48 um (2,018,843 um2) in a die of 2,017.44 by 1,020.60 um (2,058,999 um2). The
outline is fixed in `flow/setup.tcl` from then on, and later RTL changes need a reason from a
report, a review or a failing test. The last two RTL changes before the freeze had their reason from
`route-1`'s power report: a root clock gate for each band (2a0641d), and a ring in place of the
shift register of the delay lines' valid record (7252bba); the run record *Second pass* gives the
figures. For release 1.2 the freeze was lifted for the `ID` register alone (102412e), which the
metal-only ECO needs, and the specification describes it (section Identity and metal revision).
The outline is unchanged.

## Targets and results

Figures come from release 1.1, the release build `route-6`: RTL 7252bba and the flow scripts,
constraints and checks of commit 3f8edae, built by one `make signoff SIGNOFF_ARGS=--record` into
an empty `build/` on this machine (2026-12-25, 8 threads), whose views were copied into `views/`
as `make views` built them and committed in 945a1f7 before its sign-off run read them, and then
`signoff run signoff/chuxiong_cfr.toml --release` on the same build. The commits from 945a1f7 to
1309f1a change only documents, records and `runs/signoff.csv`; the commits after them are the
work toward release 1.2, which is not released yet (section *Release 1.2 in progress*). Release 1.0 (`route-5`) is recorded in
commit 30c8787 (`30c878714c41d69edf8d412b27b86df3c964b5f0`); to rebuild it, run
`git checkout 30c8787` in a clean clone and then `make signoff SIGNOFF_ARGS=--release`, as
`rebuild-5` did (recorded in c6a48f2, see *Status*).

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| clk_dsp setup, slow corner, 5% OCV, 3% uncertainty | 6.944 ns, slack >= 0 | +0.098 ns | route-6, sign-off | met |
| hold, slow, typical and fast corners | slack >= 0 | +0.054 ns, worst of the three corners (fast) | route-6, sign-off | met |
| hclk 50 MHz and shift mode 25 MHz, setup | slack >= 0 | met (shift +17.9 ns) | route-6, sign-off | met |
| port registers within the window of the mean clock arrival | 0.5 ns (clk_dsp), 0.6 ns (hclk) | 0.168 ns at the slow corner, 0 of 147 over; hclk 0.220 ns | route-6, sign-off | met |
| clock-pin slew, typical corner | 150 ps | 128.5 ps | route-6, sign-off | met |
| SRAM read-pin load | 64 fF | 14.0 fF at most | route-6, sign-off | met |
| clock fanout | 8 | no net over | route-6, sign-off | met |
| band A / band B throughput | 72 / 48 MS/s | 72.0 / 48.0 MS/s | bench workload | met |
| latency, both bands | 300 cycles, equal | 300 / 300 | bench workload | met |
| starting utilization | 53% | 52.9% at the floorplan, 57% placed, 58.5% final | place-6, route-6 | met |
| idle power / full load | 15% | 9.1% (3.752 of 41.421 mW) | route-6 | met |
| partial-load power / full load | 45% | 43.3% (17.945 of 41.421 mW) | route-6 | met |
| flops behind clock gates | 90% | 97.6% (6,186 of 6,337) | route-6 netlist | met |
| cells | about 32,000 (limit 64,000) | 50,132 synthesized | route-6, sign-off | within the limit |
| scan | 8 equal chains | 8 chains of 791 or 792 flops, 6,329 scan flops, all shift | route-6 netlist | met |
| mutants | 85% caught | 83.3% (25 of 30) on the default draw | route-6, sign-off | open |
| LVS | clean | clean | route-6, sign-off | met |
| DRC (IHP deck, main and extra rules) | no marker | 0 markers: 862 rules, main and extra, in 130 minutes in the `--record` run; the `--release` run skips the extra rules at this size (590 rules); density not checked | route-6, sign-off | met |
| static IR drop | 2.5% | 0.054% (VDD), 0.039% (VSS) | route-6, sign-off | met |
| hand-off views against the block's own timing | 0.05 ns | 0.032 ns largest difference on 940 port slacks | route-6, `scripts/check_views` | met |

Power is standard-cell power at the typical corner with the ECO stage's extracted parasitics,
without the SRAM macros (`scripts/power_ratios`).

Release 1.1 also has targets of its own for the clock distribution, measured by the flow's clock
report on the final database with extracted wires (`7_clock_tree.txt`) and by
`scripts/power_ratios`:

| figure | release 1.0 (route-5) | release 1.1 target | release 1.1 (route-6) | status |
| --- | --- | --- | --- | --- |
| `clk_dsp` mean insertion delay, slow | 4.299 ns | at most 3.0 ns | 2.354 ns | met |
| `clk_dsp` spread over register clock pins, slow | 1.630 ns | at most 0.6 ns | 0.524 ns | met |
| slew at every pin of the clock trees, slow | 588 ps | at most 300 ps | 244 ps (`make clock-slew`: PASS in both modes, 0 of 9,506 pins over) | met |
| clock-pin slew, typical (sign-off) | 112 ps | at most 150 ps | 128.5 ps | met |
| full-load power, typical, cells | 45.672 mW | at most 42.0 mW | 41.421 mW | met |
| partial load / full load | 44.7% | at most 44.0% | 43.3% | met |
| idle / full load | 11.2% | at most 15% | 9.1% | met |
| scan-input delay gates, hold buffers | 1,027, 752 | together at most 889 | 17, 356 (373) | met |

The spread is the latest minus the earliest clock arrival over the 6,282 register clock pins of
`clk_dsp`, each taken midway between its early and late arrival (5% OCV), as
`scripts/report_clock_tree.tcl` measures it on the final database with its own extraction and the
chip's clock buffer at the port. The six SRAM clock pins are left out and compared with their read
registers instead. Counted with them the spread is 0.574 ns, because the clock pin of
`u_bank_a.u_table1` arrives 0.05 ns before the earliest register; the integration notes give that
wider figure from the views.

The clock distribution is the specification's section Clock distribution: a trunk of
`sg13g2_buf_16` from each clock pin to a hub between the band root gates, every clock gate at the
middle of its registers with a buffer beside it, leaf trees of 8 by bisection of the placement,
equal stage counts from the pin to every register and SRAM, and a trim of late and early leaf
trees. `runs/clock_distribution.rst` records the trials and the build.

## Status

The block is **not signed off**, and the only item open is the mutant score, as in release 1.0.
The sign-off run of `route-6` (`--record`) ended `SIGNOFF OPEN chuxiong_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record`, and the run with
`--release` on the same build ended `SIGNOFF FAIL chuxiong_cfr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults`. Mutants catch 25 of 30 on the default
draw against 85% (pending). The survivor in a root gate's hold counter reopens an idle band's root
clock for 511 of every 512 cycles, so only power changes, and sign-off's bench rules keep the bench
at the ports. Two are invariants of the allocator, one is a CORDIC adder bit beyond the range of its
inputs, and one an interpolator tap select that band B's slot spacing of at most three cycles never
reaches. A second reading of all seven survivors of both draws for release 1.2 found no stimulus
within the specification that reaches a port (testbench runs document, Mutants that survive). The control
draw catches 18 of 20 (bar 14); its two survivors are the root gate's hold counter again and a
queue entry's compare for a generator it never holds. The draws of seeds 1, 2 and 3 catch 29, 26
and 26.

The project's own checks ran after sign-off in the same `make signoff` and all passed: the scan
shift simulation of the final netlist (6,329 scan flops in eight chains, all shift exactly), the
four-state run, the clock-gating share (97.6%), utilization (58.5%, at most 70%), the power ratios,
the view check and the clock-path slew of every tree pin in both modes at every corner (9,506 pins
each, worst 243.8 ps at the slow corner against 300 ps). A first `--release` run, started before
the `--record` run had written `runs/signoff.csv`, failed `record` on three figures against release
1.0's file; the release notes, section Release 1.1, give them. Sign-off's `record` check wrote the run's
figures into `runs/signoff.csv` (`--record`), so it compared nothing in that run; the `--release`
run compared them. The `make signoff` took 3 h 46 min on 8 threads, 2 h 10 min of it the DRC with
the kit's extra rules; `runs/route6_signoff.txt` is an excerpt of its log.

Timing is flat (one level), so the sign-off timing is the flat timing. The SRAM figures rest on
the kit's Liberty views at three corners; the SRAMs are black boxes for DRC and LVS. Release
1.0's own record stays in the release notes; `rebuild-5` built it again from an empty `build/` at
30c8787 and gave byte-equal text views and netlists, and its `--release` run ended on the mutant
score alone (excerpt in `runs/rebuild5_release.txt`).

## Release 1.2 in progress

Release 1.2 makes the base layers ready for a metal-only fix and is not built yet, so the tables
above still give release 1.1. On main it adds:

- `ID` at offset 0x01C (read-only, 0xCFB20100: block code, base-layer revision 1, metal revision
  0), whose eight metal revision bits each come from one of a pair of tie cells placed side by
  side (102412e; *Chuxiong-CFR interface*, section Register map);
- 72 clusters of 11 spare cells on a grid over the core, placed before repair and kept by it, and
  `make spare-report`, which `make signoff` runs (471c3a4);
- `make metal-eco`, a stage that applies a change list of connections to the final database, with
  `make base-layer-check` and a sign-off configuration of its own (ab11671; *Chuxiong-CFR
  integration notes*, section Metal-only ECO);
- clock runs that go round a macro to its far-side clock pin (c5e1c81), an ECO stage that sizes
  setup paths under its 0.1 ns margin (0fcc70d), and parasitic checks that leave out the open
  spare outputs (1eda4e9, fac19fd).

The development build `d12` (one `make signoff` at 8 threads in a copy of the tree at 471c3a4 with
the ECO stage before 0fcc70d; `runs/release12_work.rst`) met every release 1.1 target on its final
database: setup +0.141 ns and hold +0.067 ns in the flow's ECO stage, `clk_dsp` mean insertion
2.338 ns and spread 0.512 ns, slowest tree pin 192.9 ps, clock-pin slew 111.4 ps, full load
41.441 mW, partial 43.3%, idle 9.2%, 20 scan-input delay gates and 334 hold buffers, utilization
59.3%, and 792 spare cells (1.46% of 54,280 counted cells) within 111.5 um of every row point. Its
sign-off run passed every check that had ended when this was written (gate-level simulation with
the `ID` reads, equivalence, rtl, LVS, timing, IR and the rest), with DRC still running and the
`rebuilt` check failing as expected against release 1.1's committed views; its project checks
passed. A first view build of `d12` stopped on the open spare outputs, which fac19fd fixed; its
views built again with that fix passed the view check (940 port slacks, largest difference
0.032 ns). The
metal-only ECO was rehearsed on a development database, all 16 checks of its sign-off run passing,
DRC included (integration notes, section Metal-only
ECO), and release 1.1 was built once more with byte-equal views (`runs/rebuild11_views.txt`).

## Hand-off views

`make views` builds every view of the final layout into `build/views/`: the GDS, the LEF
abstract, Liberty at the slow and fast corners (each written in a session with only its corner
loaded, from the functional SDC without drivers and loads at the ports), the clock arrival at
each corner, the netlists with and without supply pins, SPEF at both corners, the SDC of each
mode and the three power figures. The small text views are committed in `views/` (`make
update-views` copies them there) and sign-off's `rebuilt` check compares them with the built
ones. `make check-views` times a small top that holds the block by its Liberty at each corner and
compares its port slacks with the block's own routed timing. *Chuxiong-CFR integration* describes
each view, and *Chuxiong-CFR release notes* gives their sizes and checksums.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; top `chuxiong_cfr` |
| `model/` | bit-exact, cycle-based reference model and the vector generator |
| `tb/`, `tests/` | self-checking testbench, its cases (`tests/cases/`), scan and four-state benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the block's settings in `flow/setup.tcl` |
| `scripts/` | the project's own checks (floorplan rules, scan shift, four-state run, power ratios, clock gating, utilization, clock tree figures, clock-path slew, spare cells and the base-layer comparison) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, layout, clock tree and placement pictures |
| `eco/` | change lists of the metal-only ECO stage |
| `views/` | committed hand-off views of the release build, generated by `make views` |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
check and gives the only sign-off verdict, together with Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 PDK with its SRAM
macros under `$PDK_ROOT`.

## Commands

The test command, which CI runs first:

    make test

It builds the testbench vectors from the model and runs `signoff` on the lock, the design
description, the testbench, coverage and mutants; its verdict is OPEN while the mutant row stands
in the pending list. CI runs `make ci-flow` before it (synthesis,
floorplan, power grid and placement, the floorplan and scan rule check, and `signoff --early` on
the placed database), so that its output ends on the test command's verdict. A clean-clone run of
`.ci/run` at commit 5817978 with an empty HOME, on 2026-12-25, took 12 min 53 s, exited 0 and
ended on `35 passed, 1 failed` (the pending mutant item). Release 1.1's run at b62e304 counted
36, because the lock check then had three items (files, pending list and limits) and now has two
(files and limits). `make all` continues through clock tree, routing and GDS, and `make signoff`
rebuilds everything from a clean checkout and runs the whole sign-off and the project's own checks.
