# Ucluelet-LLC

Ucluelet-LLC is one 32 KB slice of the last-level cache of a quad-core automotive safety
processor. It holds 1024 lines of 32 bytes in four ways of 256 sets, serves reads, writes and
writebacks from the coherent interconnect at one 128-bit beat per cycle on a 120 MHz core clock,
keeps a presence vector per line as the snoop filter, and splits its ways between four cache
partitions with their own way masks and miss, writeback and occupancy quotas. A 32-bit AHB-Lite
slave on a 50 MHz fabric clock holds the configuration, counters and error logs. The block is built
flat in IHP SG13G2 with 14 SRAM macros.

![Placed layout](runs/placement.png)

The design is **not signed off**. The table gives the targets of the specification against what
has been measured so far, and the run that measured it. Runs are listed in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns, no negative slack | WNS +0.02 ns in func after detailed placement, ideal clocks; shift +23.13 ns | placement run 9 |
| Setup and hold after routing, slow and fast | no negative slack | not routed yet; WNS -1.83 ns and hold -0.87 ns at global route | run 8 |
| Read-hit latency | at most 7 cycles | 7 | bench, test=workload |
| Read-hit throughput | 1.92 GB/s | 1.920 GB/s | bench, test=workload |
| Core clock insertion delay | at most 3.0 ns | 4.12 ns (placement parasitics) | run 8 |
| Core clock skew, all sinks | at most 0.6 ns | 1.64 ns (placement parasitics) | run 8 |
| Utilization at the floorplan | 46% | 46.2% | placement run 9 |
| Core aspect, width to height | about 3:2 | 2,940 by 1,954 um (1.50) | placement run 9 |
| Cells as placed | about 31,000 | 67,354 with WB_DEPTH = 2 | placement run 9 |
| Static IR drop per rail | at most 3% | not measured yet | |
| Scan chains | 8 on clk within 5%, 1 on hclk | 1,383 flops on each of chains 0 to 7, 452 on chain 8 | placement run 9 |
| Global route overflow | none | 1,202 tracks in the west column | run 8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 17 of 30, 17 of 20 | `signoff run --only mutants` |
| Sign-off verdict | SIGNOFF PASS | not run in full | |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design description and bench by `signoff`, then the flow through global placement with its own checks and `signoff run --early`. CI runs it through `.ci/run`. |
| `make detail` | Synthesis, floorplan, pins, grid, placement, scan, repair and detailed placement, one database per stage in `build/flow/` |
| `make route` and `make signoff` | Clock tree, routing, GDS and the full sign-off run (`flow/back.mk`) |
| `make model` | The two Murphi protocol models (outside CI; needs the Debian package rumur) |

Each flow stage is keyed on a hash of its inputs, so a rebuild restarts from the stage whose
inputs changed. `build/` may be a link to a cache folder.

The tools are those of the machine image: `signoff` (the project's sign-off command, and the only
judge of sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with the
IHP SG13G2 kit under `$PDK_ROOT`. `.ci/run` installs the Debian packages it needs.

The block is flat, so the flat timing check across a hierarchy does not apply.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking, sizes and budgets
- `doc/interface.rst`: ports, registers and the outcomes visible at them
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/integration.rst`: what the chip needs to know to integrate the block
- `runs/`: the table of runs and a record of each run that decided something

## Open items

Items that are not met stand in `tb/pending` (and `signoff/pending` once the full run is made)
with their figures. The main ones now are the mutant score, the clock tree's insertion delay and
skew, the routing overflow in the west column, the cell count against the plan, coverage, and the
whole sign-off run, which has not been made yet. The state array has no protection of its own,
as the specification's known limits say.
