# Ucluelet-LLC

Ucluelet-LLC is one 32 KB slice of the last-level cache of a quad-core automotive safety
processor. It holds 1024 lines of 32 bytes in four ways of 256 sets, serves reads, writes and
writebacks from the coherent interconnect at one 128-bit beat per cycle on a 120 MHz core clock,
keeps a presence vector per line as the snoop filter, and splits its ways between four cache
partitions with their own way masks and miss, writeback and occupancy quotas. A 32-bit AHB-Lite
slave on a 50 MHz fabric clock holds the configuration, counters and error logs. The block is built
flat in IHP SG13G2 with 14 SRAM macros.

![Routed layout](runs/routed.png)

## Release 1.1

Release 1.1 is commit 000f3ea. `make signoff` ran on a clean clone of that commit with an empty
HOME (run 33, 4 h 55 min, 17,682 s, on 26 December 2026), rebuilt the base from the RTL, built both
changes after freeze on it, and signed off each level. The base came out equal to run 12, and both
changes equal to run 32's working build. It carries the owner compares ahead of the state select,
the removal of strings of repair buffers and the routed fix's diodes by hand (runs 31 and 32
below). This declaration replaces release 1.0 at commit 10af505 (run 30,
`runs/clean_checkout_run30.rst`), whose changes read -2.531 and -2.545 ns, and the two before it,
at commits ae662ab (`runs/release_1_0.rst`) and ee8c90d (`runs/clean_checkout_run29.rst`). The
verdict per level:

| Level | Verdict |
|---|---|
| Base (run 12's figures) | SIGNOFF PASS: 28 checks passed, `signoff/pending` empty; the project's checks that it runs passed (clock insertion and skew, state loop's reserve at +1.787 ns, scan flush, four-state reset, size) |
| First change after freeze (occupancy eviction; run 32's figures) | not signed off. SIGNOFF OPEN: 27 passed; open slack (func setup -1.672 ns at the slow corner, TNS -460.0 ns) and goals (2,762 cells added against 300), each under its row of `signoff/pending`. The project's checks: clock insertion and skew, scan flush and four-state reset pass; state loop -0.712 ns and size (2,798 with diodes) fail |
| Second change after freeze (quota-refusal flags), on the first (run 32's figures) | not signed off. SIGNOFF OPEN: 28 passed, clocks and goals among them; open slack (func setup -1.895 ns at the slow corner, TNS -580.0 ns, the first change's path to `address_compare.writeback_line[11]`), under its row of `signoff/pending`. The project's checks: clock insertion and skew, scan flush, four-state reset and size (225 with diodes, against 300) pass; state loop -0.857 ns fails |

The lock check reads N/A in a checkout that has no locked limits beside it; in this repository
the copied limits match the lock. `runs/signoff.csv` holds the base's figures, written by `signoff
run --record` in the clean-checkout run of commit 3c3527d (the release runs gave the same figures),
and run 35's for both revisions. At commit 000f3ea it holds run 32's, which run 33 repeated.
The table gives the targets of the specification against what was measured for the base, and the
run that measured it. Runs are listed in `runs/index.rst`; run 12 is recorded in
`runs/route_fix.rst`, the release run in `runs/clean_checkout_run33.rst`, and the runs of the
earlier declarations in `runs/clean_checkout_run30.rst`, `runs/clean_checkout_run29.rst` and
`runs/release_1_0.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV, 250 ps uncertainty | no negative slack | WNS +0.115 ns, TNS 0 | run 12, release 1.1 sign-off |
| Setup, func, typical and fast corners | no negative slack | +1.725 ns and +2.498 ns | run 12, release 1.1 sign-off |
| Setup, shift, slow corner | no negative slack | +22.64 ns | run 12, release 1.1 sign-off |
| Hold, both modes, every corner | no negative slack | +0.124 ns slow, +0.080 ns typical, +0.023 ns fast | run 12, release 1.1 sign-off |
| Slew, capacitance and fanout | Liberty's limits | every limit met at every corner; worst SRAM input slew 0.529 ns against 0.595 ns | run 12, release 1.1 sign-off |
| State-loop setup slack at the slow corner | at least 1.0 ns | 1.787 ns, with 21,224 free sites (38,509 um2) within 50 um of the loop | run 12, `make check-loop` |
| Read-hit latency | at most 7 cycles | 7 | bench, test=workload |
| Read-hit throughput | 1.92 GB/s | 1.920 GB/s | bench, test=workload |
| Core clock insertion delay, every sink | at most 3.0 ns | 2.361 ns slow, 1.549 ns typical, 1.082 ns fast | run 12, `make check-clock` |
| Core clock skew, every sink | at most 0.6 ns | 0.543 ns slow, 0.373 ns typical, 0.272 ns fast | run 12, `make check-clock` |
| Utilization at the floorplan | 46% | 46.12% | run 12, `make check-size` |
| Cells as placed | about 31,000 in the requirements; 69,500 within 10% in the specification's corrected plan | 69,552 after detailed placement, 78,475 in the final database | run 12, `make check-size` and sign-off |
| Die area | at most 6,000,000 um2 | 5,955,395 um2 (2,978.8 by 1,999.3 um) | run 12, release 1.1 sign-off |
| Static IR drop per rail | at most 3% | 0.104% on VDD (1.25 mV), 0.101% on VSS (1.22 mV), fed at the 2,034 points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes | run 12, release 1.1 sign-off |
| Power on the workload | | 122.6 mW | run 12, release 1.1 sign-off |
| Global route overflow | none | 0 | run 12 |
| DRC and LVS | clean | 0 DRC violations (862 rules), LVS passes | run 12, release 1.1 sign-off |
| Scan chains | 8 on clk within 5%, 1 on hclk | 1,383 flops on each of chains 0 to 7, 452 on chain 8; flush passes on the routed netlist | run 12, `make check-scan` |
| No control output unknown after reset | four-state simulation | passes on the routed netlist | run 12, `make check-reset` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | run 12, release 1.1 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | run 12, release 1.1 sign-off |

Die 2,978.8 by 1,999.3 um, core 2,938.6 by 1,954.3 um. The clock figures come from the project's
own script over every register and SRAM clock pin on the extracted hand-off views; sign-off's own
clock check passes too. The cell plan was corrected to the frozen netlist's count, as the
specification's Cells section explains: the requirements' 31,000 was an estimate made before the
RTL, and WB_DEPTH is at 2, the accepted setting nearest to it.

## RTL freeze

The RTL was frozen at the commit that records run 10. From then on an RTL change needs a reason
from a report, a review or a failing test, and CI runs coverage with the other function checks.
The first change after the freeze is the fix of review finding R18: the sweep after rst_n now
writes every tag with tag 0 and its check bits, so a way that was never filled reads as a clean
tag. Run 11 is the first run with it. The two functional changes after freeze are patches in
`eco/`, applied to a copy by `eco/apply.sh`, and leave the frozen RTL as it is.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design description, bench, coverage and mutants by `signoff`, then the flow through global placement with its own checks and `signoff run --early`. CI runs it through `.ci/run`. |
| `make detail` | Synthesis, floorplan, pins, grid, placement, scan, repair and detailed placement, one database per stage in `build/flow/` |
| `make finish` | Clock tree, global route with repair, detailed route, the pin fix on the routed database (`make fix`: a delay cell at each hold endpoint and a buffer at each slow SRAM input, found one corner a session) and the GDS in `build/back/` (`flow/back.mk`) |
| `make signoff` | The hand-off views of each corner, the whole `signoff run`, and the project's own checks: clock insertion and skew, the state loop's reserve, scan flush, four-state reset and size; then the same for each change after freeze (`make signoff-eco1`, `make signoff-eco2`), with the cell count of each change (`make check-eco-size-eco1`). Once the base is routed, the base signs off while the first change is built, and the first change signs off while the second is built; the base's output goes to `build/signoff/base.log` and is shown at the end |
| `make handoff` | The views of a revision in `build/handoff/NAME`: GDS, netlist, LEF abstract, SPEF and Liberty of each corner, standalone SDC of each mode, and the pin table; `make handoff-eco1` and `make handoff-eco2` write those of the two revisions |
| `make eco` | The timing repair on the routed database, with extraction before and after (outside the chain) |
| `make eco1`, `make eco2` | The changes after freeze on the routed database: a patched copy by `eco/apply.sh`, its synthesis, the changed cones, the edits spread by the global placer and repaired, an incremental route, antenna rounds and a fix on the extracted revision, in `build/eco1/` and `build/eco2/` |
| `make model` | The two Murphi protocol models (outside CI; needs the Debian package rumur) |

Each flow stage is keyed on a hash of its inputs, so a rebuild restarts from the stage whose
inputs changed. `build/` may be a link to a cache folder. The patched copies of the sources that
the changes after freeze are built from must lie outside the checkout: they are written under the
cache folder when `build/` is a link, and otherwise beside the checkout, in a folder of its name
with `.eco` appended.

The tools are those of the machine image: `signoff` (the project's sign-off command, and the only
judge of sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with the
IHP SG13G2 kit under `$PDK_ROOT`. `.ci/run` installs the Debian packages it needs.

The block is flat, so flat timing across a hierarchy does not apply and no such check is run.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, sizes and budgets
- `doc/interface.rst`: ports, registers and the outcomes visible at them
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/integration.rst`: what the chip needs to know to integrate the block
- `runs/`: the table of runs and a record of each run that decided something

## Changes after freeze

The two changes after netlist freeze are specified in the specification's sections on occupancy
eviction and quota-refusal flags. Their RTL and bench patches are in `eco/`, and the bench passes on
each patched copy (16 of 16, 100% of lines, mutants 28 of 30 and 17 of 20 in control), with
directed tests for both changes. `make eco1` and `make eco2` locate each change in the routed
database and apply it there, and `signoff/ucluelet_llc_eco1.toml` and `signoff/ucluelet_llc_eco2.toml`
sign off each revision against the same limits, with a `[frozen]` table and a goal of at most 300
cells added or moved.

Both changes were first built and signed off in the clean-checkout run of commit ae662ab, the
first on run 12's routed database and the second on the first's. Neither revision was signed
off. The figures below are that run's; `runs/release_1_0.rst` has the worst paths, the pictures and
the causes. The sections that follow give the runs since, and the release section above gives
run 33.

| Item | First change, run 13 | Second change on the first, run 14 |
|---|---|---|
| Verdict of its sign-off run | SIGNOFF FAIL, not signed off: 24 passed; failed antenna, slack, clocks, electrical, goals, record | SIGNOFF FAIL, not signed off: 25 passed; failed slack, clocks, electrical, goals, record |
| Cells added (change's logic, new flops, repair), moved, removed | 3,197 (2,268, 80, 849) and 139 diodes; 0; 1,843 | 331 (146, 20, 165) and 24 diodes; 0; 55 |
| Against the goal of at most 300 added or moved | fails: 3,336 with diodes in `make check-eco-size-eco1`, 3,197 in sign-off's goal | fails: 355 with diodes, 331 |
| Nets rerouted, router violations, antenna nets left | 3,085, 0, 2 (state macro B_DIN[3] and B_DIN[11], ratios 524 and 495 against 200) | 254, 0, 0 |
| Equivalence with the patched RTL (sign-off's equiv) | passes | passes |
| Frozen ports, pins, pin order, outline, clock tree and placement | passes | passes |
| DRC and LVS | 0 violations, LVS passes | 0 violations, LVS passes |
| Setup, func, slow / typical / fast (WNS, TNS) | -7.747 ns (TNS -2,816 ns, 805 endpoints) / -1.432 ns (TNS -31.84 ns, 67) / +1.698 ns | -7.804 ns (TNS -2,844 ns, 809 endpoints) / -1.468 ns (TNS -35.01 ns, 86) / +1.698 ns |
| Setup, shift, slow / typical / fast | +22.586 / +25.567 / +27.208 ns | +21.937 / +25.130 / +26.920 ns |
| Hold, func and shift, slow / typical / fast | -0.201 ns (TNS -0.717 ns, 6 endpoints) / -0.102 ns (6) / -0.056 ns (5), at `replay_queue.data_bank[0].stored_data[36]` SCD | -0.202 ns (TNS -0.731 ns, 6) / -0.103 ns (6) / -0.057 ns (5), at the same pin |
| Electrical | 16 slews at the slow corner, worst 2.753 ns at a new flop's SCE (limit 2.507 ns); 129 ports reach the change's logic with no buffer | 19 slews, worst 2.995 ns at the same SCE; 134 ports with no buffer (ahb_haddr, ahb_hwdata and others) |
| Clocks | slew 435 ps at the typical corner on 42 pins of clock gate copies' nets (limit 150 ps) | 435 ps on 47 pins |
| State loop at the slow corner (`make check-loop-eco1`) | -7.747 ns, reserve 1.0 ns | -7.804 ns |
| Clock insertion and skew at the slow corner (`make check-clock-eco1`) | insertion 2.703 ns, skew 0.887 ns (limit 0.6): fails; typical 0.546 ns and fast 0.346 ns pass | insertion 2.704 ns, skew 0.885 ns: fails; typical 0.545 ns and fast 0.346 ns pass |
| Scan chains and flush (`make check-scan-eco1`) | 8 chains of 1,393 flops on clk (spread 0%), 452 on hclk; flush passes | chains of 1,394 to 1,395 on clk, 460 on hclk; passes |
| Four-state reset (`make check-reset-eco1`) | passes | passes |
| Run time | locate 316 s, edits with repair and route 1,358 s, antennas 1,789 s (3 rounds by hand), finish 19 s, views 87 to 100 s a corner | locate 189 s, edits with repair and route 948 s, antennas 1,491 s (2 rounds), finish 24 s, views 82 to 97 s |

The first change puts about 12.5 ns of new logic and repair buffers, some 30 cells, into the
state loop (from `state_loop.bypass_2` to the state macros' port B data), against a reserve of
1.0 ns, and its RTL patch synthesizes to about eight times its budget of 300 cells.
`runs/eco_first_change_trials.rst` keeps the three ways of building it that were tried: the
synthesis's cones as they are (run 11, -13.13 ns), repaired on placement parasitics (runs 13 and
15), and built from the RTL's own logic or repaired again after each legalisation (trials at
placement, -8.88 and -7.32 ns against -5.68 ns for the way that `make eco1` takes). None reaches
the reserve, because the locator rebuilds the points behind `miss_start` whole: the database has
no net of its old function. A patch that keeps the database's logic behind the victim choice is
the open work, and so is its cell budget.

### Runs 15 to 17

`make signoff` ran again on a clean clone of commit 778ac2f with an empty HOME (3 h 59 min, 14,354
s, on 25 December 2026). It rebuilt the base, which signed off again (SIGNOFF PASS, 28 checks, the
same figures as release 1.0), and both changes on it as runs 15 and 16. That commit places a new
flop near a clock leaf with room, joins it to its scan chain beside a flop of its own leaf, lets
new logic read an input port through its buffer, and records each revision's figures. Release 1.0
stayed at commit ae662ab then. Run 17 is the first change alone again, from the working build, with
its gated flops placed next to their clock gate. `runs/eco_new_flops.rst` has the causes and the
worst paths.

| Item | First change, run 15 | Second change on the first, run 16 | First change, run 17 |
|---|---|---|---|
| Commit and build | 778ac2f, clean checkout | 778ac2f, clean checkout | 69eae5d, working build |
| Verdict | SIGNOFF FAIL, not signed off: 25 passed; failed slack, clocks, electrical, goals | SIGNOFF FAIL, not signed off: 25 passed; failed slack, clocks, electrical, goals | SIGNOFF FAIL, not signed off: 25 passed; failed antenna, slack, electrical, goals |
| Cells added (logic, new flops, repair), moved, removed | 3,249 (2,268, 80, 901) and 71 diodes; 0; 1,687 | 328 (146, 20, 162) and 11 diodes; 0; 55 | 3,242 (2,268, 80, 894) and 57 diodes; 0; 1,687 |
| Equivalence with the patched RTL | passes | passes | passes |
| Setup, func, slow / typical / fast (WNS, TNS) | -7.884 ns (TNS -2,545 ns, 809 endpoints) / -1.441 ns (-28.14 ns, 50) / +1.687 ns | -7.897 ns (-2,557 ns, 813) / -1.448 ns (-28.79 ns, 50) / +1.687 ns | -7.569 ns (-2,516 ns, 811) / -1.259 ns (-20.52 ns, 47) / +1.688 ns |
| Setup, shift, slow / typical / fast | +22.46 / +25.50 / +27.17 ns | +21.34 / +24.75 / +26.65 ns | +22.48 / +25.50 / +27.17 ns |
| Hold, func and shift, slow / typical / fast | -0.006 ns (1 endpoint) / +0.004 ns / -0.002 ns (1), at `replay_queue.data_bank[6].stored_data[61]` SCD | the same | passes: +0.125 / +0.088 / +0.051 ns, at a tag macro's `A_DIN[5]` |
| Clock slew at the typical corner (limit 150 ps) | 239 ps on 16 pins | 239 ps on 21 pins | passes |
| Electrical | 4 slews on one net, 2.531 ns against 2.507 ns; every port buffered | 4 slews, 2.535 ns | 4 slews on the same net, 3.028 ns |
| Antenna, DRC, LVS, IR, frozen | pass (3 rounds, 71 diodes); 0 DRC | pass (1 round, 11 diodes); 0 DRC | antenna fails on 2 nets (3 rounds, 57 diodes); DRC 0, LVS, IR and frozen pass |
| State loop at the slow corner (`make check-loop-eco1`) | -7.884 ns, reserve 1.0 ns | -7.897 ns | -7.569 ns |
| Clock insertion and skew, slow / typical / fast | 2.434 / 1.565 / 1.080 ns, skew 0.617 (fails, limit 0.6) / 0.390 / 0.271 ns | 2.434 / 1.568 / 1.081 ns, skew 0.606 (fails) / 0.384 / 0.266 ns | 2.354 / 1.545 / 1.079 ns, skew 0.538 / 0.370 / 0.270 ns: passes |
| Scan chains and flush | 8 chains of 1,392 to 1,395 on clk (0.2%), 452 on hclk; flush passes | 1,393 to 1,396 (0.2%), 460; passes | 1,392 to 1,395 (0.2%), 452; passes |
| Four-state reset | passes | passes | passes |
| Run time | locate 335 s, edits with repair and route 1,164 s, antennas 1,481 s, finish 17 s, views 64 to 72 s a corner; sign-off DRC 3,307 s | locate 167 s, edits 749 s, antennas 646 s, finish 19 s, views 68 to 74 s; DRC 2,778 s | locate 353 s, edits 938 s, antennas 1,298 s, finish 16 s, views 68 to 74 s; DRC 2,492 s |

The gated flops of runs 15 and 16 lie up to 137 um from the clock gate copy that drives their leaf,
because the legaliser found no room nearer. That gives the 239 ps of clock slew, a skew of 0.617
ns at the slow corner, and the 6 ps hold miss of the copy's own flop. Run 17 puts each such flop on
a free place next to its gate, and its clocks, hold and clock skew pass. Two misses of the routed
change came back in other places, since the change's nets were routed anew: antenna repair left 2
nets at the state macro's `B_DIN[9]` and `B_DIN[10]` (ratios 433 and 201.5 against 200, as on run
13), and the net that the base cell `_118447_` (`sg13g2_o21ai_1`) drives over 227 um to a repair
buffer and a diode reached 3.028 ns of slew at the slow corner (2.531 ns on run 15). Run 17 has no
second change built on it.

### Runs 18 and 19

Run 18 is the first change on run 12's routed database and run 19 the second on run 18, both from
the working build with commit 9547f59. The global placer now spreads a change's new logic among
the held cells of the base before repair and again before the legaliser; diodes go beside the
violating pin; a fix stage repairs the routed change on its extracted parasitics after its
antennas; and a new flop on a net inside the clock tree goes next to that net's buffer.
`runs/eco_global_place.rst` has the worst path, the fix and the picture, and
`runs/eco_first_change_trials.rst` the placement trials that chose the spread.

| Item | First change, run 18 | Second change on the first, run 19 |
|---|---|---|
| Commit and build | 9547f59, working build | 9547f59, working build |
| Verdict | SIGNOFF FAIL, not signed off: 27 passed; failed slack, goals | SIGNOFF FAIL, not signed off: 25 passed; failed slack, electrical, goals; open clocks. Electrical and goals failed only on rows of the patched copy's `signoff/pending` (run 16's) under which nothing fails now; those rows are gone from `signoff/pending` |
| Cells added (logic, new flops, repair, routed fix), moved, removed | 3,052 (2,268, 80, 698, 6) and 37 diodes; 0; 1,687 | 234 (146, 20, 67, 1) and 11 diodes; 0; 55. Within the goal of 300: 234 in sign-off's goal, 245 with diodes in `make check-eco-size-eco2` |
| Equivalence with the patched RTL | passes | passes |
| Setup, func, slow / typical / fast (WNS, TNS) | -2.851 ns (TNS -1,042 ns, 787 endpoints) / +0.938 ns / +2.067 ns | -2.896 ns (TNS -1,060 ns, 796 endpoints) / +0.932 ns / +2.064 ns |
| Setup, shift, slow / typical / fast | +22.63 / +25.59 / +27.22 ns | +22.50 / +25.51 / +27.16 ns |
| Hold, func and shift, slow / typical / fast | +0.128 / +0.090 / +0.039 ns, the fast corner at a state macro's `B_DIN[21]` | +0.133 / +0.093 / +0.041 ns, the fast corner at the same pin |
| Clocks, electrical, antenna | pass; antenna 0 nets after 2 rounds (34 diodes) | clock slew 191.85 ps at the typical corner on 1 pin, `ahb_hrdata[17]` CLK (limit 150 ps); electrical passes; antenna 0 nets after 1 round (11 diodes) |
| DRC, LVS, IR, frozen | 0 DRC; LVS, IR and frozen pass | 0 DRC; LVS, IR and frozen pass |
| State loop at the slow corner (`make check-loop-eco1`, `make check-loop-eco2`), reserve 1.0 ns | -1.966 ns at port B | -2.025 ns at port B |
| Clock insertion and skew, slow / typical / fast | 2.375 / 1.558 / 1.088 ns, skew 0.540 / 0.372 / 0.273 ns: passes | 2.375 / 1.559 / 1.088 ns, skew 0.539 / 0.371 / 0.272 ns: passes |
| Scan chains and flush | 8 chains of 1,392 to 1,394 on clk (0.1%), 452 on hclk; flush passes | 8 chains of 1,392 to 1,395 on clk (0.2%), 460 on hclk; flush passes |
| Four-state reset | passes | passes |
| Run time | locate 353 s (from run 17's build), edits with spread, repair and route 1,145 s, antennas 1,073 s, routed fix 2,320 s (its diode repair crashed once and ran again by hand), finish 21 s, views 80 to 93 s a corner; sign-off DRC 3,485 s | locate 175 s, edits 872 s, antennas 672 s (by hand after a crash), routed fix 688 s, finish 19 s, views 76 to 90 s; sign-off DRC 3,056 s |

Against run 17, the first change's worst slack at the slow corner went from -7.569 to -2.851 ns,
and at the typical corner from -1.259 ns to a pass; its antenna and slew misses are gone. The
second change now meets its goal of 300 cells (234, against 328 on run 16), and its hold, skew
and slew misses of run 16 are gone. What is left of the state loop is depth, not wire: the worst
path has no stage over 0.81 ns, but it passes 44 cells of the change and its repair, where run
12's worst loop path had 22 cells in all. The second change's one new miss is a clock slew of
191.85 ps on one pin of an hclk tree net, to which its four `registers.snapshot_refused` flops
are joined. The reason given then, that every leaf of hclk was full, was wrong (runs 20 to 22
below).

The hand-off views of both revisions (`make handoff-eco1`, `make handoff-eco2`) were built from
runs 18 and 19 in the working build: GDS, netlist, LEF, SPEF and Liberty for each corner, the
standalone SDC of each mode and the pin table, in 435 s and 390 s of stages.

### Runs 20 to 22

Run 20 builds the second change again on run 18, with commit 647a2b8, which counts a clock leaf
with a balancing load cell of the tree builder as a leaf. Three leaves of hclk hold 3 or 4 flops
and such a cell, so the four `registers.snapshot_refused` flops now join `clknet_leaf_59_hclk`.
Run 21 builds the first change on run 12 with commit d77be36, whose RTL patch leaves the state
loop's next-state logic to the database: an uncached miss clears `miss`, a replayed uncached WRITE
sets `blocked` and an uncached fill clears `is_fill`, and the locator cuts there. Run 22 is `make
signoff` on a clean clone of commit 34b5a6a, the flow of runs 18 and 19. Four runs at once ran
the machine out of memory at about 17:25, and the kernel killed the sign-off of runs 21 and 22, so
runs 20 and 21 were signed off without DRC and LVS to finish in the session, and run 22 was
ended.
`runs/eco_state_loop_cuts.rst` has the causes, the worst paths and the pictures.

| Item | Second change on run 18, run 20 | First change, run 21 | Run 22, clean checkout of 34b5a6a |
|---|---|---|---|
| Commit and build | 647a2b8, working build | d77be36, working build | 34b5a6a, clean checkout, empty HOME |
| Verdict | not signed off. SIGNOFF FAIL of a run without DRC, LVS, bench, mutants, coverage and gate-level simulation: 18 passed; failed antenna (1 net), clocks (1 pin) and goals (the cell goal passes at 229 and the die area at 5,955,395 um2; the bench goals were unmeasured in that run); open slack | not signed off. SIGNOFF FAIL of a run without DRC, LVS, bench, mutants and gate-level simulation: 14 passed; open slack; failed goals (the cell goal open under its row, the bench and die-area goals unmeasured in that run). The first, full run had passed design, structure, frozen, placement, antenna, grid, crossings, equivalence and coverage before it was killed | base: SIGNOFF PASS, 28 passed, the project's checks pass. First change: sign-off killed after its slack check, with the same figures as run 18. Second change: ended at its antenna stage |
| Cells added (logic, new flops, repair, routed fix), moved, removed | 229 (146, 20, 62, 1) and 11 diodes; 0; 55 | 2,612 (1,958, 80, 574, 0) and 38 diodes; 0; 1,283 | first change: 3,052 (2,268, 80, 698, 6) and 37 diodes; 0; 1,687, as run 18 |
| Equivalence with the patched RTL | passes | passes | passes (first change) |
| Setup, func, slow / typical / fast (WNS, TNS) | -2.885 ns (TNS -1,060 ns, 790 endpoints) / +0.931 ns / +2.064 ns | -2.531 ns (TNS -888.2 ns, 1,122 endpoints) / +1.123 ns / +2.170 ns | first change: -2.851 ns (TNS -1,042 ns, 787) / +0.938 / +2.067 ns |
| Setup, shift, slow / typical / fast | +22.47 / +25.48 / +27.13 ns | +22.47 / +25.50 / +27.17 ns | +22.64 / +25.59 / +27.22 ns |
| Hold, func and shift, slow / typical / fast | +0.129 / +0.091 / +0.043 ns | +0.120 / +0.085 / +0.048 ns | +0.128 / +0.090 / +0.039 ns |
| Clocks, electrical, antenna | clock slew 153.84 ps at the typical corner on 1 pin, `ahb_hrdata[17]` CLK (limit 150 ps; 145.5 ps on the base and on run 18); electrical passes; antenna fails on 1 net (`net56386`, ratio 252.06 against 200) after 3 rounds (8 diodes) and the routed fix (3 diodes) | pass; antenna 0 nets after 2 rounds (38 diodes) | pass (first change) |
| State loop at port B (`make check-loop-eco1`), reserve 1.0 ns | -2.001 ns, from the first change of run 18 | -1.329 ns | not finished |
| Clock insertion and skew, slow / typical / fast | 2.375 / 1.559 / 1.088 ns, skew 0.541 / 0.372 / 0.273 ns: passes | 2.357 / 1.547 / 1.080 ns, skew 0.544 / 0.374 / 0.273 ns: passes | not finished |
| Scan chains and flush, four-state reset | 8 chains of 1,392 to 1,395 on clk (0.2%), 460 on hclk; flush and reset pass; size passes (240 with diodes) | 8 chains of 1,392 to 1,395 on clk (0.2%), 452 on hclk; flush and reset pass | first change: 8 chains of 1,392 to 1,394 on clk (0.1%), 452 on hclk; the size check fails (3,052 and 37 diodes); flush, reset, clock and loop checks not finished before the run was ended |
| Run time | edits 1,364 s, antennas 3,666 s, routed fix 8,322 s (its diode repair crashed and the fallback ran by itself), at 3 cores beside other runs | edits 1,844 s, antennas 1,997 s, routed fix 384 s, finish 29 s, at 4 cores beside other runs | base rebuilt and signed off in 2 h 50 min, its project checks done at 2 h 59 min; first change edits 1,605 s, antennas 1,318 s, routed fix 2,140 s (both repairs crashed once and the fallback ran by itself) |

The state loop improved by 0.64 ns at port B and 0.32 ns at the worst register, and the first
change added 440 cells fewer, but it still misses its reserve and its goal of 300 cells. Its worst
endpoint is now `address_compare.writeback_line[50]`, a register whose enable the uncached WRITE
changes and which the locator still rebuilds whole behind the victim choice. The second change's new hclk flops now all sit on leaves of hclk, but `ahb_hrdata[17]` CLK, 4.5 ps under the slew limit on the base, reads 153.84 ps on run 20 while its net keeps its wire, a rise whose cause was not found in this session, and one net keeps an antenna ratio of 252 after every round of repair. Run 22
shows that the committed flow of runs 18 and 19 rebuilds the base and the first change from a
clean checkout, crashes of the diode repair included, and gives the same figures; no clean-checkout
run has yet finished both changes with this flow.

### Runs 23 to 27

Run 21's first change was signed off in full this time, DRC and LVS included. Runs 23 to 27 build
the second change on it, each in a working build that starts from a copy of run 21's stages: run
23 with commit 1cdd9b1, and runs 24 to 27 with the three fixes that commit 8deb373 makes in
`flow/eco/apply.py`. A spread that costs more than 0.5 ns of slow-corner setup is undone. A new
flop more than 150 um from its leaf's buffer moves next to the buffer of a leaf with room. The
second change's touched nets are routed at twice the spacing. Runs 24 and 25 were ended after the
fault that each showed. `runs/eco_second_change_run21.rst` has the causes, the paths and the
extracted figures.

| Item | First change, run 21 in full | Second change, run 23 | Second change, run 26 (all three fixes) | Second change, run 27 (without the spacing) |
|---|---|---|---|---|
| Commit and build | d77be36, working build | 1cdd9b1, working build | 8deb373, working build | 8deb373 with `ECO_ROUTE_SPACING_eco2 = 0`, working build |
| Verdict | SIGNOFF OPEN, not signed off: 27 passed; open slack, goals | SIGNOFF FAIL, not signed off: 26 passed; failed antenna (its `signoff/pending` row had nothing left under it); open slack, clocks | SIGNOFF OPEN, not signed off: 28 passed; open slack (under its row) | SIGNOFF OPEN, not signed off: 27 passed; open slack, clocks (under their rows) |
| Cells added (logic, new flops, repair, routed fix), moved, removed | 2,612 (1,958, 80, 574, 0) and 38 diodes; 0; 1,283 | 222 (151, 20, 48, 3) and 11 diodes; 0; 59 | 232 (151, 20, 61, 0) and 17 diodes; 0; 59 | 232 (151, 20, 61, 0) and 4 diodes; 0; 59 |
| Setup, func, slow / typical / fast (WNS, TNS) | -2.531 ns (TNS -888.2 ns, 1,122) / +1.123 / +2.170 ns | -5.338 ns (TNS -921.3 ns, 1,123) / +0.060 / +2.169 ns | -2.534 ns (TNS -901.5 ns, 1,130) / +1.122 / +2.170 ns | -2.565 ns (TNS -911.8 ns, 1,131) / +1.122 / +2.170 ns |
| Setup, shift, slow / typical / fast | +22.47 / +25.50 / +27.17 ns | +17.39 / +22.77 / +25.62 ns | +22.64 / +25.59 / +27.20 ns | +22.25 / +25.36 / +27.09 ns |
| Hold, func and shift, slow / typical / fast | +0.120 / +0.085 / +0.048 ns | +0.118 / +0.084 / +0.049 ns | +0.121 / +0.085 / +0.049 ns | +0.120 / +0.085 / +0.050 ns |
| Clock slew at the typical corner (limit 150 ps) | passes | 170.15 ps at `registers.status_holding[169]` CLK, 2 pins | passes | 159.43 ps at `ahb_hrdata[17]` CLK, 1 pin |
| DRC, LVS, antenna, equivalence, bench, mutants | 0 DRC; all pass | 0 DRC; all pass | 0 DRC; all pass | 0 DRC; all pass |
| State loop at port B, reserve 1.0 ns | -1.329 ns | not run | -1.343 ns | -1.343 ns |
| Clock insertion and skew, slow / typical / fast | 2.357 / 1.547 / 1.080 ns, skew 0.544 / 0.374 / 0.273 ns: passes | not run | 2.360 / 1.548 / 1.081 ns, skew 0.540 / 0.371 / 0.271 ns: passes | 2.356 / 1.546 / 1.080 ns, skew 0.538 / 0.370 / 0.271 ns: passes |
| Scan chains and flush, four-state reset, size | 8 chains of 1,392 to 1,395 on clk, 452 on hclk; flush and reset pass; size fails | not run | 8 chains of 1,393 to 1,395 on clk (0.1%), 460 on hclk; flush, reset and size (249 against 300) pass | 8 chains of 1,393 to 1,395 on clk (0.1%), 460 on hclk; flush, reset and size (236 against 300) pass |
| Run time | sign-off 3,650 s | edits 558 s, antennas 938 s, routed fix 557 s, finish 19 s; sign-off 3,888 s | edits 4,388 s (detailed route 4,238 s), antennas 448 s, routed fix 133 s, finish 15 s; sign-off 3,676 s | edits 585 s, antennas 414 s, routed fix 131 s, finish 15 s; sign-off 3,911 s |

On run 23 the second change cost 2.8 ns of setup, because its spread pulled its cells apart
around new flops that the legaliser had put up to 236 um from their leaf's buffer. One of those
flops also broke the clock slew limit. With the flops next to a leaf's buffer, the spread is
harmless, and the second change now costs the first change's worst path 0.003 ns on run 26
(0.034 ns on run 27). The slew at
`ahb_hrdata[17]` CLK, whose cause was not found on run 20, is coupling. New wires of the change
run beside that hclk net and add 11 to 18 fF to it. With the spacing, run 26 adds 3.5 fF to it and passes every
clock check, at the cost of 4,238 s of detailed routing against 431 s without it.

### Run 28

Run 26's spacing rule kept the clock slew within its limit but cost 4,238 s of detailed routing,
because all 484 touched nets had to keep twice the spacing from every shape. Commit c02c22c gives
the rule only where it is needed. The change is routed once with the stock spacing, then
`flow/eco/spacing.py`, in a session of its own, measures each touched net's run on the track next
to a clock wire and routes the nets with 1 um or more again at twice the spacing. In the same
session as the first route (commit ee8c90d), the router ignored the new rule. Run 28 is the
second change on run 21 with commit c02c22c, in a working build. Its sign-off was ended by the
machine's out-of-memory killer during DRC, after 26 checks had passed and slack was open under its
row. DRC then ran alone. `runs/eco_second_change_run21.rst` has the figures.

| Item | Second change, run 26 | Second change, run 28 |
|---|---|---|
| Nets given the rule | 484 | 145 of the 158 beside clock wires; 49 nets run 151 um beside them afterwards, against 2,718 um |
| Edit stage (detailed routing) | 4,388 s (4,238 s) | 1,683 s (560 s, and 972 s for the spacing session) |
| `clknet_4_1__leaf_hclk` at the typical corner (run 21: 172.2 fF) | 175.8 fF | 176.5 fF |
| Clocks in sign-off | pass | pass |
| Cells added (logic, new flops, repair, routed fix), moved, removed | 232 (151, 20, 61, 0) and 17 diodes; 0; 59 | 232 (151, 20, 61, 0) and 9 diodes; 0; 59 |
| Setup, func, slow / typical / fast (WNS, TNS) | -2.534 ns (TNS -901.5 ns, 1,130) / +1.122 / +2.170 ns | -2.545 ns (TNS -906.9 ns, 1,128) / +1.123 / +2.170 ns |
| Setup, shift, slow / typical / fast | +22.64 / +25.59 / +27.20 ns | +22.51 / +25.51 / +27.15 ns |
| Hold, slow / typical / fast | +0.121 / +0.085 / +0.049 ns | +0.120 / +0.085 / +0.050 ns |
| DRC | 0 | 0 (DRC run alone, 2,889 s) |
| Project's checks | clock insertion and skew, scan, reset and size pass; state loop -1.343 ns | clock insertion 2.357 / 1.546 / 1.080 ns and skew 0.544 / 0.373 / 0.273 ns, scan, reset and size (241 against 300) pass; state loop -1.348 ns |

### Run 30

Run 30 is `make signoff` on a clean clone of commit 10af505, which carries commit c02c22c. It
rebuilt the base, the first change and the second change with the figures of runs 12, 21 and 28,
and the second change passed the clock checks in a complete sign-off: SIGNOFF OPEN, 28 passed,
open slack alone. It was the run of release 1.0; `runs/clean_checkout_run30.rst` has its figures and run
times.

### Runs 31 and 32

Commit c2586d2 compares each way's owner in the three sources of the state select, both bypass
registers and the registered read, and lets the bypass flags pick the result. The compare no longer
waits behind the base's owner select and its 800 um of wire. The same commit removes the strings of
setup-repair buffers that this build left, each buffer driving only the next, and commit d28daae
gives a net that the antenna stage leaves a diode by hand in the routed fix. Runs 31 and 32 build
the first change on run 30's base database in working builds, run 31 with the compares alone and
run 32 with all three commits, and run 32 builds the second change on its first. Neither is a
release run; run 33, the run of release 1.1, repeated run 32's figures from a clean checkout.
`runs/eco_owner_compare.rst` has the paths and run times.

| Item | First change, run 21 | First change, run 31 | First change, run 32 | Second change on it, run 32 |
|---|---|---|---|---|
| Cells added (logic, flops, repair) and diodes; moved; removed | 2,612 (1,958, 80, 574) and 38; 0; 1,283 | 2,830 (2,066, 80, 684) and 44; 0; 1,297 | 2,762 (2,066, 80, 616) and 36; 0; 1,297 | 212 (136, 20, 56) and 13; 0; 55 |
| Equivalence with the patched RTL, DRC, LVS | pass, 0, pass | pass, 0, pass | pass, 0, pass | pass, 0, pass |
| Setup, func, slow / typical / fast (WNS, TNS, endpoints) | -2.531 ns (TNS -888.2 ns, 1,122) / +1.123 / +2.170 ns | -2.089 ns (TNS -670.2 ns, 859) / +1.025 / +2.117 ns | -1.672 ns (TNS -460.0 ns, 785) / +1.005 / +2.101 ns | -1.895 ns (TNS -580.0 ns, 801) / +1.003 / +2.100 ns |
| Setup, shift, slow / typical / fast | +22.47 / +25.50 / +27.17 ns | +22.45 / +25.49 / +27.16 ns | +22.49 / +25.51 / +27.18 ns | +22.51 / +25.52 / +27.16 ns |
| Hold, func and shift, slow / typical / fast | +0.120 / +0.085 / +0.048 ns | +0.121 / +0.086 / +0.025 ns | +0.118 / +0.084 / +0.049 ns | +0.120 / +0.085 / +0.047 ns |
| State macros' port B against the 1.0 ns reserve | -1.329 ns | -1.073 ns | -0.712 ns | -0.857 ns |
| Clock insertion and skew, scan flush, four-state reset | pass | pass (2.366 / 1.549 / 1.082 ns, skew 0.550 / 0.374 / 0.273 ns) | pass (2.364 / 1.548 / 1.082 ns, skew 0.550 / 0.374 / 0.273 ns) | pass (2.364 / 1.549 / 1.082 ns, skew 0.547 / 0.372 / 0.272 ns); size passes at 225 with diodes |
| Sign-off verdict | not signed off. SIGNOFF OPEN, 27 passed; open slack and goals | not signed off. SIGNOFF OPEN, 27 passed; open slack and goals | not signed off. SIGNOFF OPEN, 27 passed; open slack and goals | not signed off. SIGNOFF OPEN, 28 passed, clocks and goals among them; open slack alone |

### Runs 33 to 35

Run 33 is `make signoff` on a clean clone of commit 000f3ea, which carries the owner compares and
the flow of runs 31 and 32; it is the run of release 1.1 above. `runs/clean_checkout_run33.rst`
has its figures. It took 4 h 55 min beside the working builds of runs 34 and 35, and gave run 12's
figures for the base and run 32's for both changes: SIGNOFF PASS, and SIGNOFF OPEN on slack and
goals and on slack alone.

Commit c8d5c00 sizes the change's own cells once more in the routed fix, on the extracted
parasitics, with every cell of the revision that the change starts from held, and puts a buffer
beside each drive-1 cell of that revision that drives the change's cells with over 0.5 ns of slew
on a failing path. Run 35 is that flow on run 32's database in the working build: only the routed
fix of the first change ran again, and the second change was built on it. Run 34, a trial in
another working build, also registered the compares of the stored owners in P2; it moved the worst
path to another line compare at -1.740 ns, so that patch is not committed. `runs/eco_routed_sizing.rst`
has both runs, the paths and the stage times.

| Item | First change, run 32 | First change, run 35 | Second change on it, run 32 | Second change on it, run 35 |
|---|---|---|---|---|
| Cells added (routed fix's buffers among them) and diodes; moved; removed | 2,762 and 36; 0; 1,297 | 2,775 (13) and 36; 0; 1,297; 93 sized | 212 and 13; 0; 55 | 215 (4) and 8; 0; 55; 1 sized |
| Setup, func, slow (WNS, TNS, endpoints) | -1.672 ns (TNS -460.0 ns, 785) | -1.640 ns (TNS -393.7 ns, 726) | -1.895 ns (TNS -580.0 ns, 801) | -1.683 ns (TNS -426.1 ns, 742) |
| Hold, slow / typical / fast | +0.118 / +0.084 / +0.049 ns | +0.119 / +0.084 / +0.049 ns | +0.120 / +0.085 / +0.047 ns | +0.120 / +0.085 / +0.049 ns |
| State macros' port B against the 1.0 ns reserve | -0.712 ns | -0.514 ns | -0.857 ns | -0.584 ns |
| Clock insertion and skew, scan flush, four-state reset; size | pass; fails (2,798) | pass; fails (2,811) | pass; passes (225) | pass; passes (223) |
| Sign-off verdict | not signed off. SIGNOFF OPEN, 27 passed; open slack and goals | not signed off. SIGNOFF OPEN, 27 passed; open slack and goals | not signed off. SIGNOFF OPEN, 28 passed; open slack alone | not signed off. SIGNOFF OPEN, 28 passed, clocks and goals among them; open slack alone |

### Runs 36 to 43

Run 36 is `make signoff` on a clean clone of commit 4eab76b, which carries the routed fix's sizing of commit c8d5c00, beside the trials and the working build of runs 37 to 43. It gave run 12's figures for the base (SIGNOFF PASS) and run 35's for the first change (SIGNOFF OPEN on slack and goals, with the same project checks), and was in the second change's sign-off, in DRC, when this was written; `runs/clean_checkout_run36.rst` has what it had given. The hand-off views of the three levels were built from its build. With no verdict for the second change yet, no release is declared on it, and release 1.1 stands.

Runs 37 to 43 look for the cause of the first change's depth. At placement the change's cells and
its repair's find free sites only among the held cells of the base, and the global placer spread
them by wire length alone. Runs 37 to 40 are trials on run 32's database, stopped after the
legaliser: synthesizing the change for depth alone (ABC's `map -r`, run 38) took 3,993 logic
cells in place of 2,066 and read 0.85 ns worse, and a timing-driven spread (run 40) read -1.171 ns
against -1.452 ns, and -0.09 ns against -0.29 ns at the state macros' port B. In the session that
makes the change that spread lost the wires of 3,494 routed nets (runs 41 and 42). Commit
cc4bdd4 makes both spreads timing-driven (`ECO_TIMING_DRIVEN` in `flow/eco.mk`) and runs them
on a copy of the database in a session of their own (`flow/eco/spread.py`), and the stage stops if a
spread loses a wire. Run 43 is that flow on run 32's database in the working build of run 35; it
built the first change and ended the second at its first spread, to leave memory to run 36.
`runs/eco_timing_driven_spread.rst` has the trials, the paths and the stage times.

| Item | First change, runs 35 and 36 | First change, run 43 |
|---|---|---|
| Cells added (logic, flops, repair; the routed fix's buffers) and diodes; moved; removed | 2,775 (2,066, 80, 616; 13) and 36; 0; 1,297 | 2,758 (2,066, 80, 605; 7) and 17; 0; 1,297 |
| Slow setup on the extracted parasitics before and after the routed fix's sizing | -1.672 ns (TNS -460.1 ns), -1.655 ns (TNS -401.0 ns) | -1.335 ns (TNS -269.5 ns), -0.956 ns (TNS -127.0 ns) |
| Setup, func, slow / typical / fast (WNS, TNS, endpoints), sign-off | -1.640 ns (TNS -393.7 ns, 726) / +0.991 / +2.092 ns | -0.964 ns (TNS -121.6 ns, 354) / +1.207 / +2.219 ns |
| Setup, shift, slow / typical / fast | +22.49 / +25.51 / +27.18 ns | +22.45 / +25.49 / +27.16 ns |
| Hold, func and shift, slow / typical / fast | +0.119 / +0.084 / +0.049 ns | +0.139 / +0.092 / +0.039 ns |
| State macros' port B against the 1.0 ns reserve | -0.514 ns | -0.096 ns |
| Clock insertion and skew, scan flush, four-state reset; size | pass; fails (2,811) | pass (2.373 / 1.557 / 1.087 ns, skew 0.540 / 0.371 / 0.271 ns); fails (2,775) |
| Sign-off verdict | not signed off. SIGNOFF OPEN, 27 passed; open slack and goals | no verdict: its sign-off run (3 cores, beside run 36) had passed design, size, structure, frozen, placement, equivalence, crossings, antenna, grid, LVS, electrical, parasitics, corners, power, exceptions, clocks, constrained and sdc, with slack open, and was in DRC when this was written |

## Open items

The base passes with nothing pending. The misses of both changes after freeze stand in
`signoff/pending`, a row each with its figure and cause, as runs 43 (first change) and 35 and 36 (second change) measured them. Release 1.1 has run 33's figures, which the table of its section gives.
Beyond them:

- Neither change after freeze is signed off. With the owner compares ahead of the state select,
  no strings of repair buffers, the timing-driven spread and the change's cells sized on the
  extracted parasitics, the first change reads -0.964 ns of setup slack at its worst register, `state_loop.written_1[7]` (TNS -121.6 ns, 354 endpoints), and -0.096 ns at the state macros'
  port B, where the reserve asks for +1.0 ns (run 43). Runs 35 and 36 read
  -1.640 and -0.514 ns, run 32 -1.672 and -0.712 ns, run 21 -2.531 and -1.329 ns. The worst paths
  are deep rather than weak: from the state macro's read register or `address_compare.op_p3`
  through the change's compares and over 30 more cells of the change, into registers whose enable
  the uncached WRITE changes and which the locator rebuilds whole, or on through the base's
  next-state logic behind a cut into `state_loop.written_1` (run 43); into
  `address_compare.writeback_line[11]` the base's path from `op_p3` has 18 cells. Registering the stored owners' compares in P2 (run 34, a trial)
  moved the miss to a line compare on another path of the same depth, and mapping the change for
  depth alone (run 38) doubled its cells and read worse. Its cell budget is open too (2,758 and 17
  diodes against 300, run 43). The ways of building it that were tried are in
  `runs/eco_first_change_trials.rst` and `runs/eco_timing_driven_spread.rst`, with two trials that
  gained nothing: rebuilding the points left after the cuts from the edited database
  (`locate.py --reuse-edited`), and removing strings of repair buffers before the owner compares,
  when repair had left a single string of two.
- The second change carries the first change's misses. Built on run 35's first, it reads -1.683 ns
  at the slow corner, on the first change's path to `address_compare.writeback_line[11]`, started
  from a bypass register of the base on 83 fF (runs 35 and 36). It adds 215 cells and 8 diodes,
  within its goal of 300. It has not been built on run 43's first change: that build was ended at
  its first spread, which had taken 1,590 s for 136 logic cells. Its clock slew passes with the
  spacing beside clock wires, and no antenna net is left (runs 26, 28, 32, 35 and 36). With the
  spacing only beside clock wires, its two detailed routes took 1,532 s against 431 s for one route
  without it (run 28).
- The timing-driven spread takes 16 to 27 minutes a spread in its own session, against under a
  minute without timing (run 43: 955 and 1,090 s for the first change, 1,590 s for the second's
  first spread, beside run 36), and the first change's edits took 3,645 s against 1,768 s in run 36. No
  clean-checkout `make signoff` has run on commit cc4bdd4 or later, so no release carries it
  yet.
- Run 35's sign-off runs beside run 33 were ended by the out-of-memory killer four times in all,
  and ran to their verdicts in later runs on 3 and 4 cores, which overlapped only the end of run 33.
  Run 43's second change was ended by hand for the same reason beside run 36. The DRC processes of a
  sign-off run outlive it when the killer ends its parent, and hold their memory until they are
  ended by hand.
- Run 36 (commit 4eab76b) had not ended when this was written; it ran beside runs 37 to 43. Run 33 (commit 000f3ea) is the release run of release 1.1. Run 30
  (commit 10af505), of release 1.0, was the first whose sign-off of the second change with the spacing ran to its verdict: run
  28's sign-off of the same revision was ended during DRC. Such a run takes about 4 h 15 min on
  this machine alone, and took 4 h 55 min beside two working builds (run 33). A sign-off takes up
  to 10.7 GB beside its DRC runs, and more than three at once, or two beside a change's build,
  exceed the machine's 47 GB.
- The routed fix of a change buffers a net over its slew limit on the free place nearest its
  driver. A driver in a full channel between macros has none within 100 um, as run 17's
  `_118447_` had none; the stage then lists the net as left. Runs 18 to 27 had no such net.
- Three of the second change's `registers.snapshot_refused` flops lie 210 to 232 um from their hclk
  leaf's buffer, since the two hclk leaves with room have no free place within 100 um. Their clock
  pins read 40 ps at the typical corner on run 23.
- The timing repair on the routed database (`make eco`) is out of the chain. On run 11 it fixed
  the three hold misses that the flow's own timing sees, but made setup -0.258 ns and the tag
  macros' input slew 1.16 ns.
- The hand-off (`make handoff`, `make handoff-eco1`, `make handoff-eco2`) is not part of `make
  signoff`. It was built for the three levels of run 36 from that run's clean-checkout build,
  8 stages each, once each level was built and while the changes' sign-off runs went on (519, 576 and 530 s), as for run 33 (433, 446 and 448 s, the three at once), run 30 (406, 417
  and 423 s), for run 29 (386, 435 and 412 s, one after another) and for run 28's second change in its working build (497 s):
  GDS, netlist, LEF, SPEF and Liberty for each corner, the standalone SDC of each mode and the
  pin table.
- In a working build the patched copies take the checkout's `signoff/` only when their sources
  change, so a new `signoff/pending` reaches a revision's sign-off there only after that. A clean
  checkout copies it whole. A change to the first change's patch also rebuilds the second
  change's patched copy, and with it every stage of the second change.
- A stage's key includes its command, and with it the cores of `ECO_CPUS`. A sign-off or a later
  change started with other cores than the build sets the change's stages to run again, and two
  makes at once then run the same stage twice. Give every make of a working build the same
  `ECO_CPUS`.
- `make -o eco1 signoff-eco2` in a working build does not keep the first change: the sign-off and
  the checks run in make's sub-makes, which do not inherit `-o`. Run `make -o eco1 signoff-run-eco2`
  and each `check-*-eco2` target from the top.
- The state array has no protection of its own, as the specification's known limits say.
