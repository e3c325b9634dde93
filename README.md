# Ucluelet-LLC

Ucluelet-LLC is one 32 KB slice of the last-level cache of a quad-core automotive safety
processor. It holds 1024 lines of 32 bytes in four ways of 256 sets, serves reads, writes and
writebacks from the coherent interconnect at one 128-bit beat per cycle on a 120 MHz core clock,
keeps a presence vector per line as the snoop filter, and splits its ways between four cache
partitions with their own way masks and miss, writeback and occupancy quotas. A 32-bit AHB-Lite
slave on a 50 MHz fabric clock holds the configuration, counters and error logs. The block is built
flat in IHP SG13G2 with 14 SRAM macros.

![Routed layout](runs/routed.png)

The design is **not signed off**. The whole sign-off run on the routed database of run 10
(`signoff run signoff/ucluelet_llc.toml --record`, 48 minutes) passes 27 checks and ends in
SIGNOFF FAIL on setup at the slow corner and the electrical limits. Both now stand in
`signoff/pending`, which was written after that run had started. With it, `signoff run --only
slack,electrical` reports both checks as open. `runs/signoff.csv` holds the
figures that the run recorded, and is written by `signoff run --record`. The table gives the targets of the specification against what was measured,
and the run that measured it. Runs are listed in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func, slow corner, 5% OCV, 250 ps uncertainty | no negative slack | WNS -1.065 ns, TNS -203 ns over 813 endpoints | run 10, sign-off |
| Setup, func, typical and fast corners | no negative slack | +1.515 ns and +2.386 ns | run 10, sign-off |
| Setup, shift, slow corner | no negative slack | +20.45 ns | run 10, sign-off |
| Hold, both modes, every corner | no negative slack | worst +0.030 ns (fast corner) | run 10, sign-off |
| Slew, capacitance and fanout | Liberty's limits | 21 SRAM data inputs over the slew limit, SRAM read-data pins and 37 nets over their load limits | run 10, sign-off |
| Read-hit latency | at most 7 cycles | 7 | bench, test=workload |
| Read-hit throughput | 1.92 GB/s | 1.920 GB/s | bench, test=workload |
| Core clock insertion delay, every sink | at most 3.0 ns | 2.248 ns slow, 1.472 ns typical, 1.023 ns fast | run 10, `make check-clock` |
| Core clock skew, every sink | at most 0.6 ns | 0.558 ns slow, 0.382 ns typical, 0.276 ns fast | run 10, `make check-clock` |
| Utilization at the floorplan | 46% | 46.15% | run 10, `make check-size` |
| Cells as placed | about 31,000 | 67,455 after detailed placement, 76,185 in the final database | run 10 |
| Static IR drop per rail | at most 3% | 0.18% (2.2 mV), fed at the TopMetal1 block pins | run 10, sign-off |
| Power on the workload | | 116.6 mW | run 10, sign-off |
| Global route overflow | none | 0 | run 10 |
| DRC and LVS | clean | 0 DRC violations, LVS passes | run 10, sign-off |
| Scan chains | 8 on clk within 5%, 1 on hclk | 1,383 flops on each of chains 0 to 7, 452 on chain 8; flush passes on the routed netlist | run 10, `make check-scan` |
| No control output unknown after reset | four-state simulation | passes on the routed netlist | run 10, `make check-reset` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | run 10, sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | run 10, sign-off |

Die 2,980.5 by 2,000.4 um, core 2,940 by 1,954 um. The clock figures come from the project's
own script over every register and SRAM clock pin on the extracted hand-off views; sign-off's own
clock check passes too.

## RTL freeze

The RTL is frozen at the commit that records run 10. From then on an RTL change needs a reason
from a report, a review or a failing test, and CI runs coverage with the other function checks.
The first change after the freeze is the fix of review finding R18 (the tags that the sweep after
rst_n leaves unwritten), which waits for its own run.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design description, bench, coverage and mutants by `signoff`, then the flow through global placement with its own checks and `signoff run --early`. CI runs it through `.ci/run`. |
| `make detail` | Synthesis, floorplan, pins, grid, placement, scan, repair and detailed placement, one database per stage in `build/flow/` |
| `make finish` | Clock tree, global route with repair, detailed route and the GDS in `build/back/` (`flow/back.mk`) |
| `make signoff` | The hand-off views of each corner, the whole `signoff run`, and the project's own checks: clock insertion and skew, scan flush, four-state reset and size |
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

## Open items

The failing sign-off items stand in `signoff/pending` with their figures. Beyond them:

- Review finding R18 is open. After power-up the tag array holds no codewords and the sweep after
  rst_n does not write it, so a clean part can log tag errors for reserved ways. Every bench run
  writes all tags and pulses rst_n before its test until the fix lands.
- Cells as placed are more than twice the plan's 31,000, which `make check-size` reports as a
  failure. The specification's Cells section records why.
- The plan keeps 1.0 ns of setup slack on the state loop for the first change after freeze. Run 10
  leaves it at about 0 ns after the clock tree.
- The timing repair on the routed database (`make eco`) is out of the chain, because its first
  pass made the worst path 0.7 ns worse.
- The state array has no protection of its own, as the specification's known limits say.
