# Chuxiong-CFR

Chuxiong-CFR is the dual-band crest factor reduction block of the radio-unit transmit ASIC. It
takes band A (72 MS/s) and band B (48 MS/s) as 16-bit I/Q from the transmit-path neighbor on a
144 MHz clock, finds the peaks of the composite envelope, and subtracts scaled cancellation pulses
from a 300-cycle delayed copy of each band. It is hardened flat on IHP SG13G2 with six SRAM macros
(two delay lines and two copies of each band's pulse table) and is configured over AHB-Lite.

![Routed layout of the release build route-8: the two delay lines below the north band, the four pulse tables along the south edge](runs/layout_route8.png)

![Clock distribution of route-8 over the floorplan: the trunk orange, tree buffers blue, clock gates red, a line from each to the driver of its clock](runs/clock_tree_route8.png)

![Placement of route-8 by unit, with the SRAM macros, the spare clusters and the pin groups labeled: the samples enter and leave on the north edge, the front end fills the west and middle, each band's pulse bank sits above its tables on the south edge, and the 72 spare clusters form a grid over the core](runs/placement_route8.png)

Release 1.2's pictures are `runs/layout_route7.png`, `runs/clock_tree_route7.png` and
`runs/placement_route7.png`, and release 1.1's the same names with `route6`.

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
For release 1.3 it was lifted for the mend of table writes cut by `rst_dsp_n` (b7b3742), whose
new base layers also raise `ID`'s base-layer revision to 2. The outline is unchanged.

## Targets and results

Figures come from release 1.3, the release build `route-8`: the RTL, flow scripts, constraints
and checks of commit c9b06d6, built into an empty `build/` on this machine (2026-12-26 from 06:47
UTC, 8 threads). `make finish` ran with the RTL and flow of b7b3742, and the ECO stage and finish
ran once more from the same routed database after 4e1bcfb had added its antenna rule. `make
views` then built the views, which were committed in c9b06d6 before one `make signoff
SIGNOFF_ARGS=--record` on the same build read them, and `signoff run signoff/chuxiong_cfr.toml
--release` ran on the same build after it. The commits after c9b06d6 change only pictures,
documents, records and `runs/signoff.csv`. Releases 1.2 (`route-7`, commit 62a215a), 1.1
(`route-6`, commit 3f8edae) and 1.0 (`route-5`, commit 30c8787) are recorded in *Chuxiong-CFR
release notes*; to rebuild one, check out its commit in a clean clone and run `make signoff
SIGNOFF_ARGS=--release`.

| target | specification | measured | run | status |
| --- | --- | --- | --- | --- |
| clk_dsp setup, slow corner, 5% OCV, 3% uncertainty | 6.944 ns, slack >= 0 | +0.096 ns | route-8, sign-off | met |
| hold, slow, typical and fast corners | slack >= 0 | +0.062 ns, worst of the three corners (fast) | route-8, sign-off | met |
| hclk 50 MHz and shift mode 25 MHz, setup | slack >= 0 | met (shift +17.74 ns) | route-8, sign-off | met |
| port registers within the window of the mean clock arrival | 0.5 ns (clk_dsp), 0.6 ns (hclk) | 0.177 ns at the slow corner, 0 of 147 over; hclk 0.219 ns | route-8, sign-off | met |
| clock-pin slew, typical corner | 150 ps | 122.9 ps | route-8, sign-off | met |
| SRAM read-pin load | 64 fF | 10.1 fF at most | route-8, sign-off | met |
| clock fanout | 8 | no net over (antenna diodes count as capacitance, not as fanout) | route-8, sign-off | met |
| band A / band B throughput | 72 / 48 MS/s | 72.0 / 48.0 MS/s | bench workload | met |
| latency, both bands | 300 cycles, equal | 300 / 300 | bench workload | met |
| `ID` reads 0xCFB20200, a write gets ERROR | register map | read after `STATUS` in five runs, written twice in bus, in the bench and at gate level on both netlists | route-8, sign-off | met |
| table writes cut by `rst_dsp_n` change no other word, and no reset raises a table strobe or the record's load | specification, Resets | `make reset-race` PASS on the RTL; `make reset-polarity` PASS on the synthesized and final netlists (9 pins, 25 reset flop outputs) | route-8 | met |
| starting utilization | 53% | 52.9% at the floorplan, 58% placed, 59.3% final | place-8, route-8 | met |
| idle power / full load | 15% | 9.2% (3.820 of 41.548 mW) | route-8 | met |
| partial-load power / full load | 45% | 43.2% (17.938 of 41.548 mW) | route-8 | met |
| flops behind clock gates | 90% | 95.4% (6,187 of 6,485; the 144 spare flops count as ungated) | route-8 netlist | met |
| cells | about 32,000 (limit 64,000) | 50,173 synthesized | route-8, sign-off | within the limit |
| scan | 8 equal chains | 8 chains of 791 or 792 flops, 6,333 scan flops, all shift | route-8 netlist | met |
| mutants | 85% caught | 83.3% (25 of 30) on the default draw | route-8, sign-off | open |
| LVS | clean | clean | route-8, sign-off | met |
| DRC (IHP deck, main and extra rules) | no marker | 0 markers: 862 rules, main and extra, in 128 minutes in the `--record` run; the `--release` run skips the extra rules at this size (590 rules); density not checked | route-8, sign-off | met |
| static IR drop | 2.5% | 0.037% (VDD), 0.037% (VSS) | route-8, sign-off | met |
| hand-off views against the block's own timing | 0.05 ns | 0.033 ns largest difference on 940 port slacks | route-8, `scripts/check_views` | met |

Power is standard-cell power at the typical corner with the ECO stage's extracted parasitics,
without the SRAM macros (`scripts/power_ratios`).

Releases 1.1 to 1.3 also have targets of their own for the clock distribution, measured by the
flow's clock report on the final database with extracted wires (`7_clock_tree.txt`) and by
`scripts/power_ratios`, and for the spare cells, measured by `scripts/report_spares` on the final
database:

| figure | release 1.1 (route-6) | release 1.2 (route-7) | target | release 1.3 (route-8) | status |
| --- | --- | --- | --- | --- | --- |
| `clk_dsp` mean insertion delay, slow | 2.354 ns | 2.338 ns | at most 3.0 ns | 2.375 ns | met |
| `clk_dsp` spread over register clock pins, slow | 0.524 ns | 0.512 ns | at most 0.6 ns | 0.476 ns | met |
| slew at every pin of the clock trees, slow | 244 ps | 192.9 ps | at most 300 ps | 210.9 ps (`make clock-slew`: PASS in both modes, 0 of 9,520 pins over) | met |
| clock-pin slew, typical (sign-off) | 128.5 ps | 111.4 ps | at most 150 ps | 122.9 ps | met |
| full-load power, typical, cells | 41.421 mW | 41.441 mW | at most 42.0 mW | 41.548 mW | met |
| partial load / full load | 43.3% | 43.3% | at most 44.0% | 43.2% | met |
| idle / full load | 9.1% | 9.2% | at most 15% | 9.2% | met |
| scan-input delay gates, hold buffers | 17, 356 (373) | 20, 334 (354) | together at most 889 | 15, 369 (384) | met |
| spare cells, share of counted cells | none | 792 (1.46% of 54,280) | at least 1% | 792 (1.46% of 54,340) | met |
| farthest row point from a spare cluster | - | 111.5 um | at most 150 um | 111.5 um | met |
| spare cells moved or changed after placement | - | none of 1,096 | none | none of 1,096 spare, spare tie and metal revision cells | met |

The spread is the latest minus the earliest clock arrival over the 6,285 register clock pins of
`clk_dsp`, each taken midway between its early and late arrival (5% OCV), as
`scripts/report_clock_tree.tcl` measures it on the final database with its own extraction and the
chip's clock buffer at the port. The six SRAM clock pins are left out and compared with their read
registers instead. Counted with them the spread is 0.519 ns (0.518 ns in release 1.2), because the
clock pin of `u_bank_a.u_table0` arrives 43 ps before the earliest register, and the integration
notes give the spread from the views. The spare share counts the standard cells of the final
layout without fill, tie and clock tree cells and the spares themselves (54,340), as
`scripts/report_spares` reads them.

The clock distribution is the specification's section Clock distribution: a trunk of
`sg13g2_buf_16` from each clock pin to a hub between the band root gates, every clock gate at the
middle of its registers with a buffer beside it, leaf trees of 8 by bisection of the placement,
equal stage counts from the pin to every register and SRAM, and a trim of late and early leaf
trees. `runs/clock_distribution.rst` records the trials and the build.

## Status

The block is **not signed off**, and the only item open is the mutant score, as in releases 1.0
to 1.2. The sign-off run of `route-8` (`--record`) ended `SIGNOFF OPEN chuxiong_cfr (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record`, and the run with
`--release` on the same build ended `SIGNOFF FAIL chuxiong_cfr (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults`. Mutants catch 25 of 30 on the default
draw against 85% (pending). The survivor in a root gate's hold counter reopens an idle band's root
clock for 511 of every 512 cycles, so only power changes, and sign-off's bench rules keep the bench
at the ports. Two are invariants of the allocator, one is a CORDIC adder bit beyond the range of its
inputs, and one an interpolator tap select that band B's slot spacing of at most three cycles never
reaches. A second reading of all seven survivors of both draws for release 1.2 found no stimulus
within the specification that reaches a port (testbench runs document, Mutants that survive); the
mend of release 1.3 left the same survivors. The control draw catches 18 of 20 (bar 14); its two
survivors are the root gate's hold counter again and a queue entry's compare for a generator it
never holds. The draws of seeds 1, 2 and 3 caught 29, 26 and 26 on release 1.2's RTL and were not
run again.

The project's own checks all passed on `route-8`. They ran side by side on the final database
before the sign-off run (`runs/release13_work.rst`), and again in the same `make signoff`: the
view check before the sign-off run (940 port slacks, largest difference 0.033 ns), and after it
the scan shift simulation of the final netlist (6,333 scan flops in eight chains, all shift
exactly), the four-state run, the reset bench, the reset polarity check of the final netlist, the
clock-gating share (95.4%), utilization (59.3%, at most 70%), the power ratios, the clock-path slew
of every tree pin in both modes at every corner (9,520 pins each, worst 210.9 ps at the slow
corner against 300 ps) and the spare report. Sign-off's `record` check wrote the run's figures
into `runs/signoff.csv` (`--record`), so it compared nothing in that run; the `--release` run
compared them. The `make signoff` took 2 h 19 min on 8 threads on the built flow (09:24 to 11:43
UTC), 2 h 8 min of it the DRC with the kit's extra rules; `runs/route8_signoff.txt` is an excerpt
of its log, and `runs/route8_release.txt` holds the check lines of the `--release` run (19 min, 6 threads,
`record` 22 of 22, DRC 590 rules with no marker).

Timing is flat (one level), so the sign-off timing is the flat timing. The SRAM figures rest on
the kit's Liberty views at three corners; the SRAMs are black boxes for DRC and LVS. The flow's own
final report lists two nets over the fanout limit of 8 (the Q net of `u_band_in_a.acc` and
`fanout17323`), because it counts the antenna diodes on them as loads. Each drives at most eight
cells besides its diodes, and sign-off, which counts the diodes as capacitance and not as fanout,
passes them. Releases 1.0 and 1.1 keep their own records in the release notes; `rebuild-5` and
`rebuild-1.1` built them again from empty folders at their commits and gave byte-equal views
(`runs/rebuild5_release.txt`, `runs/rebuild11_views.txt`).

## Release 1.3

Release 1.3 mends table writes cut by `rst_dsp_n` (*Chuxiong-CFR specification*, section Resets).
In release 1.2 the table macros' address followed the bus strobes, and the strobes and the
transfer record's load were made from flops that the reset clears along paths of different
lengths. A reset just after the edge that ends *c1* of a table write could then move the address
while the macro could still take the write enable, and write the data into another word of both
copies. Release 1.3 changes:

- the RTL (b7b3742): the table address follows the generators' read flag, and the table strobes
  and the record's load are ANDs of held bus fields and flops that the reset clears (`ready`,
  `open_a`, `open_b`), so a reset can only lower them; `ID` reads 0xCFB20200 (base-layer
  revision 2, metal revision 0);
- the tests: `make reset-race` (in the test command and in `make signoff`), an Icarus run that
  cuts carried-out and refused table writes in both bands and checks the macros' pins, the
  record's load and every table word, and `make reset-polarity` (in CI's flow check and in
  `make signoff`), which checks on a netlist that no reset flop can raise a table macro's
  `A_MEN` or `A_WEN` or the record gate's enable (testbench runs document, Table writes cut by
  the reset);
- the ECO stage (4e1bcfb): a diode beside each gate pin that the detailed wires still break the
  antenna rule at.

Release 1.2 (`route-7`, commit c8c7a44 for its records) added `ID`, the 72 spare clusters with
`make spare-report`, and the metal-only ECO stage `make metal-eco` with `make base-layer-check`
and `signoff/chuxiong_cfr_eco.toml` (*Chuxiong-CFR integration notes*, section Metal-only ECO).
The stage stays in the build for the next metal fix, which needs a change list written for the
build that it changes. The rehearsal's change list `eco/metal_rev1.eco` names cells of `route-7`
and is kept as its record, outside the build and CI: it runs at commit c8c7a44 on `route-7`'s
final database, with `design_eco.json` and `signoff/chuxiong_cfr_eco.toml` for its sign-off run
(`runs/metal_eco_rehearsal.rst`). `make metal-eco` has no default change list.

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
| `tb/`, `tests/` | self-checking testbench, its cases (`tests/cases/`), scan, four-state and reset benches |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the block's settings in `flow/setup.tcl` |
| `scripts/` | the project's own checks (floorplan rules, scan shift, four-state run, reset bench, reset polarity, power ratios, clock gating, utilization, clock tree figures, clock-path slew, spare cells and the base-layer comparison) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, layout, clock tree and placement pictures |
| `eco/` | change lists of the metal-only ECO stage (`metal_rev1.eco`: the rehearsal on `route-7`, at c8c7a44) |
| `views/` | committed hand-off views of the release build, generated by `make views` |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
check and gives the only sign-off verdict, together with Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 PDK with its SRAM
macros under `$PDK_ROOT`.

## Commands

The test command, which CI runs after its flow check:

    make test

It builds the testbench vectors from the model and runs `signoff` on the lock, the design
description, the testbench, coverage and mutants, and then the reset bench (`make reset-race`);
its verdict is OPEN while the mutant row stands in the pending list. CI runs `make ci-flow` before
it (synthesis, floorplan, power grid and placement, the floorplan and scan rule check, `signoff
--early` on the placed database and the reset polarity check of the synthesized netlist), so that
its output ends on the count of the test command's sign-off report. A clean-clone run of
`.ci/run` at commit f552bcc with an empty HOME, on 2026-12-26 while the release build's sign-off
run took 8 threads of the same machine, took 17 min 10 s, exited 0 and ended on `35 passed, 1
failed` (the pending mutant item); the reset polarity check and the reset bench passed in it.
`make all` continues through clock tree, routing and GDS, and `make signoff` rebuilds everything
from a clean checkout and runs the whole sign-off and the project's own checks.
