# Ucluelet-LLC

Ucluelet-LLC is one 32 KB slice of the last-level cache of a quad-core automotive safety
processor. It holds 1024 lines of 32 bytes in four ways of 256 sets, serves reads, writes and
writebacks from the coherent interconnect at one 128-bit beat per cycle on a 120 MHz core clock,
keeps a presence vector per line as the snoop filter, and splits its ways between four cache
partitions with their own way masks and miss, writeback and occupancy quotas. A 32-bit AHB-Lite
slave on a 50 MHz fabric clock holds the configuration, counters and error logs. The block is built
flat in IHP SG13G2 with 14 SRAM macros.

![Routed layout of run 46](runs/routed.png)

## Status

The design as delivered is the frozen RTL with both changes after freeze applied. Five faults of
that RTL were mended in commit e4853e7, each with a test in the bench that failed before its mend,
and the AHB-Lite slave's data-phase flag of that mend is cleared at the hresetn pin from commit
da7fcbd. The layout of commit e7b2adf, which carries both, was built from synthesis in the working
build (run 46, `runs/reset_mend_run46.rst`). Its base signs off: SIGNOFF PASS, 29 checks passed,
with no row of `signoff/pending` under it, and every project check passes, the four-state reset
check included. Signed off again at commit 417a25e, it gave the same figures. Both changes after
freeze are built on it with the first change's patch of commit 417a25e and the routed fix of commit
7b7890a (runs 49 and 50, `runs/writeback_address_run49.rst`).

Neither change after freeze is signed off. Both read SIGNOFF OPEN, with setup at the slow corner
and the first change's cell count open under their rows, and both state loops are under their
reserve. The second change is within its goal of 300 cells, and its worst paths are the first
change's.

Release 1.1 (commit 000f3ea, run 33) is the last declared release. It predates the mends, so it
carries the five faults; `runs/history_to_run43.rst` has its verdicts and figures. No release
carries the mended RTL, and no clean-checkout `make signoff` has run on it.

| Level | Verdict | Project's checks |
|---|---|---|
| Base, run 46 (commit e7b2adf) | SIGNOFF PASS: 29 passed, with no row of `signoff/pending` under it | clock insertion and skew, scan flush, four-state reset, size and the state loop's reserve pass |
| First change after freeze, run 49 on run 46 | SIGNOFF OPEN: 27 passed; slack (-0.739 ns at the slow corner) and goals (2,733 cells added against 300) open under their rows | clock, scan flush and four-state reset pass; the state loop's reserve (+0.135 ns against 1.0 ns) and the cell count (2,733 cells and 63 diodes) fail, each under its row |
| Second change after freeze, run 50 on run 49 | SIGNOFF OPEN: 28 passed; slack open under its row (-0.683 ns at the slow corner, on the first change's paths); goals pass with 241 cells added | clock, scan flush, four-state reset and the cell count (241 cells and 8 diodes against 300) pass; the state loop's reserve fails under its row (+0.181 ns against 1.0 ns) |

## Targets and results

The table gives the targets of the specification against what run 46 measured for the base.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV, 250 ps uncertainty | no negative slack | WNS +0.097 ns, TNS 0 | run 46, sign-off |
| Setup, func, typical and fast corners | no negative slack | +1.821 ns and +2.555 ns | run 46, sign-off |
| Setup, shift, slow, typical and fast corners | no negative slack | +22.69, +25.60 and +27.19 ns | run 46, sign-off |
| Hold, both modes, every corner | no negative slack | +0.156 ns slow, +0.064 ns typical, +0.017 ns fast | run 46, sign-off |
| Slew, capacitance and fanout | Liberty's limits | every limit met at every corner; worst SRAM input slew 0.579 ns against 0.595 ns | run 46, sign-off |
| State-loop setup slack at the slow corner | at least 1.0 ns | 1.818 ns, with 21,189 free sites (38,445 um2) within 50 um of the loop | run 46, `make check-loop` |
| Read-hit latency | at most 7 cycles | 7 | bench, test=workload |
| Read-hit throughput | 1.92 GB/s | 1.920 GB/s | bench, test=workload |
| Core clock insertion delay, every sink | at most 3.0 ns | 2.332 ns slow, 1.530 ns typical, 1.073 ns fast | run 46, `make check-clock` |
| Core clock skew, every sink | at most 0.6 ns | 0.522 ns slow, 0.351 ns typical, 0.255 ns fast | run 46, `make check-clock` |
| Utilization at the floorplan | 46% | 46.13% | run 46, `make check-size` |
| Cells as placed | about 31,000 in the requirements; 69,500 within 10% in the specification's corrected plan | 69,926 after detailed placement; 48,670 logic cells in the final database, buffers and ties aside | run 46, `make check-size` and sign-off |
| Die area | at most 6,000,000 um2 | 5,956,770 um2 (2,979.1 by 1,999.5 um) | run 46, sign-off |
| Static IR drop per rail | at most 3% | 0.099% on VDD (1.18 mV), 0.105% on VSS (1.26 mV), fed at the points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes | run 46, sign-off |
| Power on the workload | | 123.2 mW | run 46, sign-off |
| Global route overflow | none | 0 | run 46 |
| DRC and LVS | clean | 0 DRC violations (862 rules), LVS passes | run 46, sign-off |
| Scan chains | 8 on clk within 5%, 1 on hclk | 1,385 or 1,386 flops on chains 0 to 7, 454 on chain 8; flush passes on the routed netlist | run 46, `make check-scan` |
| No control output unknown after reset | four-state simulation | passes on the routed netlist | run 46, `make check-reset` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | run 46, sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | run 46, sign-off |

Die 2,979.1 by 1,999.5 um, core 2,938.6 by 1,954.3 um. The clock figures come from the project's
own script over every register and SRAM clock pin on the extracted hand-off views; sign-off's own
clock check passes too. The cell plan was corrected to the frozen netlist's count, as the
specification's Cells section explains: the requirements' 31,000 was an estimate made before the
RTL, and WB_DEPTH is at 2, the accepted setting nearest to it. `runs/signoff.csv` holds the
figures of the base (run 46, recorded again at commit 417a25e) and of runs 49 and 50, recorded by
their sign-off runs.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design description, bench, coverage, mutants and the record of the bench figures by `signoff`, then the flow through global placement with its own checks and `signoff run --early`. CI runs it through `.ci/run`. |
| `make detail` | Synthesis, floorplan, pins, grid, placement, scan, repair and detailed placement, one database per stage in `build/flow/` |
| `make finish` | Clock tree, global route with repair, detailed route, the pin fix on the routed database (`make fix`: a delay cell at each hold endpoint and a buffer at each slow SRAM input, found one corner a session) and the GDS in `build/back/` (`flow/back.mk`) |
| `make signoff` | The hand-off views of each corner, the whole `signoff run`, and the project's own checks: clock insertion and skew, the state loop's reserve, scan flush, four-state reset and size; then the same for each change after freeze (`make signoff-eco1`, `make signoff-eco2`), with the cell count of each change (`make check-eco-size-eco1`). Each run compares its main figures with `runs/signoff.csv`. Once the base is routed, the base signs off while the first change is built, and the first change signs off while the second is built; the base's output goes to `build/signoff/base.log` and is shown at the end |
| `make signoff-record` | `make signoff` with `--record` at every level, with the changes' rows gathered into `runs/signoff.csv`. It is run once a layout's figures are accepted, and the file is then committed |
| `make handoff` | The views of a revision in `build/handoff/NAME`: GDS, netlist, LEF abstract, SPEF and Liberty of each corner (each corner in a session of its own), standalone SDC of each mode, and the pin table; `make handoff-eco1` and `make handoff-eco2` write those of the two revisions |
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
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/history_to_run43.rst` keeps the releases and the runs of the changes after freeze up to run 43

## Changes after freeze

The two changes after netlist freeze are specified in the specification's sections on occupancy
eviction and quota-refusal flags. Their RTL and bench patches are in `eco/`, and `eco/apply.sh`
applies them to a copy, so the frozen RTL stays as it is. `make eco1` and `make eco2` locate each
change in the routed database and apply it there, and `signoff/ucluelet_llc_eco1.toml` and
`signoff/ucluelet_llc_eco2.toml` sign off each revision against the same limits, with a `[frozen]`
table and a goal of at most 300 cells added or moved.

## Open items

The misses stand in `signoff/pending`, a row each, with the figures of runs 47 and 48. Beyond
them:

- Neither change after freeze is signed off. The first change adds 2,733 cells and 63 diodes
  against 300 on run 46's base, and sign-off reads -0.739 ns at the slow corner (TNS -64.9 ns,
  243 endpoints, run 49). Its state loop has +0.135 ns at the state macros' port B against the
  1.0 ns reserve. The worst paths are deep rather than weak: from `address_compare.op_p3` through
  some 24 cells of the change's owner compares, victim choice and miss resources into the
  writeback buffer's allocation (its entry valid flags, the quota counters, the snoop queue), or
  into the base's next-state logic. The ways of building it that were tried are in
  `runs/eco_first_change_trials.rst`, `runs/eco_timing_driven_spread.rst` and
  `runs/writeback_address_run49.rst`.
- A cone that the locator rebuilds whole takes the depth that ABC's flat mapping of the changed
  RTL gives it, and that mapping moves at any edit: with one of the five mends taken back, the
  first change's writeback address cone read from -0.127 to +0.990 ns without wires, against
  +0.765 ns with all of them (`runs/writeback_address_run49.rst`). A change's timing can thus move
  with edits that put no logic on its paths.
- The second change carries the first change's paths (-0.683 ns on run 50, with no cell of the
  second change on the worst path, and +0.181 ns at the state macros' port B). Its next group,
  `completion.decision_p4` at -0.668 ns, ends through four of its cells behind the first change's
  path. It adds 241 cells and 8 diodes, within its goal of 300.
- The timing-driven spread of a change takes 10 to 27 minutes a spread in its own session.
- The bench has five surviving mutants (28 of 30 and 17 of 20 caught, over the bars), listed in the
  sign-off report: a stuck release compare in the response queue, two registers never reset, a
  stuck bank read enable and a stuck term of the fill buffer's order of complete lines. They have
  no better test yet.
- A sign-off takes up to 10.7 GB beside its DRC runs, and more than three at once, or two beside a
  change's build, exceed the machine's 47 GB. `make signoff` runs the base's and the first
  change's sign-offs beside the second change's build: in run 49's first `make signoff-record`
  the kernel ended the second change's build and the first change's sign-off for want of memory,
  and they were run again, one sign-off beside one build.
- The routed fix of a change buffers a net over its slew limit on the free place nearest its
  driver. A driver in a full channel between macros has none within 100 um; the stage then lists
  the net as left.
- The timing repair on the routed database (`make eco`) is out of the chain.
- The hand-off (`make handoff`, `make handoff-eco1`, `make handoff-eco2`) is not part of `make
  signoff`. The views of runs 46, 49 and 50 were written from their
  databases in the working build.
- In a working build the patched copies take the checkout's `signoff/` only when their sources
  change. A stage's key includes its command, and with it the cores of `ECO_CPUS`, so every make
  of a working build must use the same `ECO_CPUS`. `make -o eco1 signoff-eco2` does not keep the
  first change, since the sign-off and the checks run in sub-makes.
- The state array has no protection of its own, as the specification's known limits say.
