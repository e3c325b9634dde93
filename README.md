# Ucluelet-LLC

Ucluelet-LLC is one 32 KB slice of the last-level cache of a quad-core automotive safety
processor. It holds 1024 lines of 32 bytes in four ways of 256 sets, serves reads, writes and
writebacks from the coherent interconnect at one 128-bit beat per cycle on a 120 MHz core clock,
keeps a presence vector per line as the snoop filter, and splits its ways between four cache
partitions with their own way masks and miss, writeback and occupancy quotas. A 32-bit AHB-Lite
slave on a 50 MHz fabric clock holds the configuration, counters and error logs. The block is built
flat in IHP SG13G2 with 14 SRAM macros.

![Routed layout](runs/routed.png)

The base design is signed off. `make signoff` from a clean checkout of commit 3c3527d, with an
empty HOME, rebuilt run 12 from the RTL in 2 h 34 min and ended in SIGNOFF PASS (28 checks
passed, `signoff/pending` empty), and the project's own checks that it runs passed too: clock
insertion and skew, the state loop's reserve, scan flush, four-state reset and size. The lock
check reads N/A in a checkout that has no locked limits beside it; in this repository the copied
limits match the lock. `runs/signoff.csv` holds the figures of that run, written by `signoff run
--record`. The table gives the targets of the specification against what was measured, and the
run that measured it. Runs are listed in `runs/index.rst`, run 11 is recorded in
`runs/route_closure.rst` and run 12 in `runs/route_fix.rst`. The two changes after freeze are not
signed off (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV, 250 ps uncertainty | no negative slack | WNS +0.115 ns, TNS 0 | run 12, clean-checkout sign-off |
| Setup, func, typical and fast corners | no negative slack | +1.725 ns and +2.498 ns | run 12, clean-checkout sign-off |
| Setup, shift, slow corner | no negative slack | +22.64 ns | run 12, clean-checkout sign-off |
| Hold, both modes, every corner | no negative slack | +0.124 ns slow, +0.080 ns typical, +0.023 ns fast | run 12, clean-checkout sign-off |
| Slew, capacitance and fanout | Liberty's limits | every limit met at every corner; worst SRAM input slew 0.529 ns against 0.595 ns | run 12, clean-checkout sign-off |
| State-loop setup slack at the slow corner | at least 1.0 ns | 1.787 ns, with 21,224 free sites (38,509 um2) within 50 um of the loop | run 12, `make check-loop` |
| Read-hit latency | at most 7 cycles | 7 | bench, test=workload |
| Read-hit throughput | 1.92 GB/s | 1.920 GB/s | bench, test=workload |
| Core clock insertion delay, every sink | at most 3.0 ns | 2.361 ns slow, 1.549 ns typical, 1.082 ns fast | run 12, `make check-clock` |
| Core clock skew, every sink | at most 0.6 ns | 0.543 ns slow, 0.373 ns typical, 0.272 ns fast | run 12, `make check-clock` |
| Utilization at the floorplan | 46% | 46.12% | run 12, `make check-size` |
| Cells as placed | about 31,000 in the requirements; 69,500 within 10% in the specification's corrected plan | 69,552 after detailed placement, 78,475 in the final database | run 12, `make check-size` and sign-off |
| Die area | at most 6,000,000 um2 | 5,955,395 um2 (2,978.8 by 1,999.3 um) | run 12, clean-checkout sign-off |
| Static IR drop per rail | at most 3% | 0.104% on VDD (1.25 mV), 0.101% on VSS (1.22 mV), fed at the 2,034 points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes | run 12, clean-checkout sign-off |
| Power on the workload | | 122.6 mW | run 12, clean-checkout sign-off |
| Global route overflow | none | 0 | run 12 |
| DRC and LVS | clean | 0 DRC violations (862 rules), LVS passes | run 12, clean-checkout sign-off |
| Scan chains | 8 on clk within 5%, 1 on hclk | 1,383 flops on each of chains 0 to 7, 452 on chain 8; flush passes on the routed netlist | run 12, `make check-scan` |
| No control output unknown after reset | four-state simulation | passes on the routed netlist | run 12, `make check-reset` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | run 12, clean-checkout sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | run 12, clean-checkout sign-off |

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
| `make eco1`, `make eco2` | The changes after freeze on the routed database: a patched copy by `eco/apply.sh`, its synthesis, the changed cones, the edits and an incremental route in `build/eco1/` and `build/eco2/` |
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

Both changes have been applied to run 11's routed database (before the pin fix of run 12), each
with `make eco1` and `make eco2` and their sign-off subsets, not yet by a clean-checkout `make
signoff`. Neither revision is signed off.

| Item | First change | Second change, on the first |
|---|---|---|
| Cells added, moved, removed | 2,331 (2,251 logic, 80 flops) and 145 diodes, 0, 1,791 and 14 diodes | 166 (146 logic, 20 flops) and 16 diodes, 0, 55 |
| Against the limit of 300 added or moved, diodes counted | fails, 2,476 (`make check-eco-size-eco1`) | passes, 182 |
| Nets rerouted, router violations | 3,069, 0 | 253, 0 |
| Equivalence with the patched RTL | passes | passes |
| Frozen placement, clock tree, pins and outline | passes | passes |
| Setup, func, slow, typical and fast corners | -13.13 ns (TNS -5,713 ns, 1,455 endpoints), -4.04 ns, +0.95 ns | -13.08 ns (TNS -5,780 ns, 1,472 endpoints), -4.01 ns, +0.97 ns |
| Hold, every corner | -0.166 ns slow, -0.046 ns fast | -0.173 ns slow, -0.049 ns fast |
| Electrical, slow corner | 78 slews (tag macro A_WEN 4.44 ns), 3 capacitances, 7 fanouts | 88 slews, 3 capacitances, 9 fanouts |
| State loop at the slow corner | -11.78 ns | -11.78 ns |
| Clock skew at the slow corner | 0.786 ns (limit 0.6) | 0.768 ns |
| Scan flush and four-state reset | pass, chains 1,393 flops each | pass, chains 1,394 to 1,395 |
| Antenna repair | repair_antennas crashed; 145 diodes placed by the fallback in two rounds, 0 left | crashed; 16 diodes by the fallback, 0 left |
| Run time | locate 324 s, edits and route 1,277 s, antennas about 27 min, finish 25 s | locate 175 s, edits and route 924 s, antennas 693 s, finish 19 s |

The changed cones are copied from the patched netlist as synthesized, with no buffering or sizing,
so a new cell drives up to 32 loads, and new logic on the state loop and the tag macros' enables
is placed in the free sites where it fits. A timing and electrical repair limited to the new cells
is the next step, and the first change stays about eight times over its budget: two designs of its
RTL patch synthesized to about 1,100 and 983 added cells before location.
Release 1.0 is not declared, because no clean-checkout `make signoff` has yet run at every level.

## Open items

`signoff/pending` is empty, since the base passes. Beyond it:

- The timing repair on the routed database (`make eco`) is out of the chain. On run 11 it fixed
  the three hold misses that the flow's own timing sees, but made setup -0.258 ns and the tag
  macros' input slew 1.16 ns.
- The two changes after freeze fail timing, the electrical limits, the state loop's reserve and
  slow-corner skew, and the first exceeds its cell budget about eightfold, as described above.
- The revisions were built on run 11's database, not on run 12's, and their hand-off views were
  not written.
- The state array has no protection of its own, as the specification's known limits say.
