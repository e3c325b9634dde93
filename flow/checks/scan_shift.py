# Scan flush of the netlist in Verilator, chain lengths from the stitching report
import os
import re
import subprocess
import sys
from pathlib import Path

netlist = Path(os.environ["NETLIST"])
report = Path(os.environ["CHAIN_REPORT"])
work = Path(os.environ["WORK"])
work.mkdir(parents=True, exist_ok=True)
here = Path(__file__).resolve().parent

# Cell models from Liberty
# read_liberty models flops and logic but leaves out the clock gates, whose
# latch is written by hand below. SRAMs are empty shells: shift never reads them.
cells = work / "cells.v"
shells = work / "macros.v"
macro_libs = " ".join(os.environ["MACRO_SLOW_LIBS"].split())
subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {os.environ['SLOW_LIB']}; write_verilog -noattr {cells}"],
               check=True)
subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {macro_libs}; write_verilog -noattr -blackboxes {shells}"], check=True)
# Flops and latches get a small clock-to-output delay. Without it a register
# behind a clock gate, whose edge comes a scheduling step later, can already
# see its neighbour's new value and the chain loses bits.
text = cells.read_text()
storage = re.compile(r"^module (sg13g2_(?:s?df|dl)\w*)\(.*?^endmodule", re.M | re.S)
text = storage.sub(lambda module: re.sub(r"assign (Q|Q_N) = ", r"assign #0.1 \1 = ", module.group(0)), text)
cells.write_text(text)
gates = work / "clock_gates.v"
gates.write_text("""module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""")

# Chain lengths
lengths = {}
for line in report.read_text().splitlines():
    match = re.match(r"chain (\d+) \S+ (\d+)", line)
    if match:
        lengths[int(match.group(1))] = int(match.group(2))
if sorted(lengths) != list(range(9)):
    sys.exit(f"FAIL: {report} lists chains {sorted(lengths)}, not 0 to 8")

# Build and run
binary = work / "obj" / "scan_shift"
subprocess.run(["verilator", "--binary", "--timing", "-j", os.environ.get("THREADS", "8"), "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-PINMISSING", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift",
                str(cells), str(shells), str(gates), str(netlist), str(here / "scan_shift_tb.sv")],
               check=True, stdout=subprocess.DEVNULL)
cycles = max(lengths.values()) + 500
length_file = work / "lengths.hex"
length_file.write_text("".join(f"{lengths[chain]:x}\n" for chain in range(9)))
options = [f"+cycles={cycles}", f"+lengths={length_file}"]
result = subprocess.run([str(binary), "+verilator+rand+reset+2"] + options, capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode != 0 or "SCAN PASS" not in result.stdout:
    print(result.stderr, end="")
    sys.exit(1)
