# Ucluelet-LLC

Ucluelet-LLC is one 32 KB slice of the last-level cache of a quad-core automotive safety
processor. It holds 1024 lines of 32 bytes in four ways of 256 sets, serves reads, writes and
writebacks from the coherent interconnect at one 128-bit beat per cycle on a 120 MHz core clock,
keeps a presence vector per line as the snoop filter, and splits its ways between four cache
partitions with their own way masks and miss, writeback and occupancy quotas. A 32-bit AHB-Lite
slave on a 50 MHz fabric clock holds the configuration, counters and error logs. The block is built
flat in IHP SG13G2 with 14 SRAM macros.

![Routed layout](runs/routed.png)

The design is **not signed off**. The whole sign-off run on the routed database of run 11
(`signoff run signoff/ucluelet_llc.toml --record`, 52 minutes) passes 27 checks and ends in
SIGNOFF FAIL on hold at the fast corner (-0.017 ns over 29 endpoints) and on the slew of two SRAM
data inputs (0.630 and 0.622 ns against 0.595 ns). Setup passes at every corner and in both modes,
and so do every capacitance and fanout limit, DRC, LVS and IR drop. `runs/signoff.csv` holds the
figures that the run recorded, and is written by `signoff run --record`. The table gives the
targets of the specification against what was measured, and the run that measured it. Runs are
listed in `runs/index.rst`, and run 11 is recorded in `runs/route_closure.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV, 250 ps uncertainty | no negative slack | WNS +0.109 ns, TNS 0 | run 11, sign-off |
| Setup, func, typical and fast corners | no negative slack | +1.723 ns and +2.497 ns | run 11, sign-off |
| Setup, shift, slow corner | no negative slack | +22.64 ns | run 11, sign-off |
| Hold, both modes, every corner | no negative slack | -0.017 ns at the fast corner, 29 endpoints, TNS -0.199 ns; +0.031 ns slow, +0.014 ns typical | run 11, sign-off |
| Slew, capacitance and fanout | Liberty's limits | 2 SRAM data inputs over the slew limit (0.630 and 0.622 ns against 0.595 ns); every capacitance and fanout limit met | run 11, sign-off |
| State-loop setup slack at the slow corner | at least 1.0 ns | 1.784 ns, with 21,275 free sites (38,601 um2) within 50 um of the loop | run 11, `make check-loop` |
| Read-hit latency | at most 7 cycles | 7 | bench, test=workload |
| Read-hit throughput | 1.92 GB/s | 1.920 GB/s | bench, test=workload |
| Core clock insertion delay, every sink | at most 3.0 ns | 2.366 ns slow, 1.554 ns typical, 1.087 ns fast | run 11, `make check-clock` |
| Core clock skew, every sink | at most 0.6 ns | 0.543 ns slow, 0.373 ns typical, 0.272 ns fast | run 11, `make check-clock` |
| Utilization at the floorplan | 46% | 46.12% | run 11, `make check-size` |
| Cells as placed | about 31,000 in the requirements; 69,500 within 10% in the specification's corrected plan | 69,552 after detailed placement, 78,255 in the final database | run 11, `make check-size` |
| Die area | at most 6,000,000 um2 | 5,955,395 um2 (2,978.8 by 1,999.3 um) | run 11, sign-off |
| Static IR drop per rail | at most 3% | 0.104% on VDD (1.25 mV), 0.101% on VSS (1.22 mV), fed at the 2,034 points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes | run 11, sign-off |
| Power on the workload | | 122.5 mW | run 11, sign-off |
| Global route overflow | none | 0 | run 11 |
| DRC and LVS | clean | 0 DRC violations, LVS passes | run 11, sign-off |
| Scan chains | 8 on clk within 5%, 1 on hclk | 1,383 flops on each of chains 0 to 7, 452 on chain 8; flush passes on the routed netlist | run 11, `make check-scan` |
| No control output unknown after reset | four-state simulation | passes on the routed netlist | run 11, `make check-reset` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | run 11, sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | run 11, sign-off |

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
| `make finish` | Clock tree, global route with repair, detailed route and the GDS in `build/back/` (`flow/back.mk`) |
| `make signoff` | The hand-off views of each corner, the whole `signoff run`, and the project's own checks: clock insertion and skew, the state loop's reserve, scan flush, four-state reset and size |
| `make handoff` | The views of a revision in `build/handoff/NAME`: GDS, netlist, LEF abstract, SPEF and Liberty of each corner, standalone SDC of each mode, and the pin table |
| `make eco` | The timing repair on the routed database, with extraction before and after (outside the chain) |
| `make eco1`, `make eco2` | The changes after freeze on the routed database: a patched copy by `eco/apply.sh`, its synthesis, the changed cones, the edits and an incremental route in `build/eco1/` and `build/eco2/` |
| `make model` | The two Murphi protocol models (outside CI; needs the Debian package rumur) |

Each flow stage is keyed on a hash of its inputs, so a rebuild restarts from the stage whose
inputs changed. `build/` may be a link to a cache folder.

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

Neither change has been applied to run 11's database. The first change needs 2,331 added cells
(2,251 logic and 80 flops, every compare point proved) against the 300-cell budget, so its script
stops before the edits. Two designs of the RTL patch were tried: the first synthesized to about
1,100 added cells, and the second, which carries an uncached write through the existing
dirty-victim path, to about 983 before location. The second change needs 162 cells on top of the
first. With no first revision there is no second one either, and `make signoff` signs off the base
only. Release 1.0 is not declared, because no clean-checkout `make signoff` has run at every level.

## Open items

The failing sign-off items stand in `signoff/pending` with their figures. Beyond them:

- Hold at the fast corner misses by up to 17 ps at 29 endpoints, 25 of them mem_fill_data inputs
  into data_banks.fill_line. The flow's timing, with both corners in one session and sign-off's
  own parasitics, sees only 7 endpoints under 30 ps and none of these inputs. The likely cause is
  that its input budgets count from one mean clock arrival for both corners, where sign-off uses
  each corner's own (2.09 ns slow, 0.94 ns fast); this is not yet confirmed. Hold repair in a
  session with the fast corner alone is the next step.
- Two data macro inputs are 35 and 27 ps over their slew limit at the slow corner.
- The timing repair on the routed database (`make eco`) is out of the chain. On run 11 it fixed
  the three hold misses that the flow's own timing sees, but made setup -0.258 ns and the tag
  macros' input slew 1.16 ns.
- The first change after freeze exceeds its cell budget about eightfold, as described above.
- The state array has no protection of its own, as the specification's known limits say.
