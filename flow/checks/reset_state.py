# Four-state simulation of the netlist in Icarus with the kit's cell and SRAM models
import os
import re
import subprocess
import sys
from pathlib import Path

netlist = Path(os.environ["NETLIST"])
work = Path(os.environ["WORK"])
work.mkdir(parents=True, exist_ok=True)
here = Path(__file__).resolve().parent
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"

# Run-time copy of the cell models
# Icarus rejects the kit's specify blocks, so they go, and the delayed inputs
# of their timing checks become plain copies of the pins. Those blocks hold
# zero delays only, and with none Icarus lets a register behind the clock tree
# see its neighbour's new value: flops and latches get a small clock-to-output
# delay instead, while the clock tree and the clock gates stay at zero.
def adapt(module):
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", module.group(0), flags=re.M | re.S)
    copies = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in sorted(set(re.findall(r"\bdelayed_(\w+)", text))))
    if re.match(r"module sg13g2_(?:s?df|dl)", text):
        text = re.sub(r"\bbuf \((Q|Q_N),", r"buf #0.1 (\1,", text)
    return text.replace("endmodule", copies + "endmodule")


text = (kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
text = re.sub(r"^module .*?^endmodule", adapt, text, flags=re.M | re.S)
cells = work / "sg13g2_stdcell.v"
cells.write_text(text)

sram = kit / "sg13g2_sram" / "verilog"
models = [sram / f"{name}.v" for name in os.environ["MACROS"].split()]
models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
binary = work / "reset_state.vvp"
subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-I", str(sram), "-s", "reset_state_tb",
                str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"), str(cells), *map(str, models), str(netlist), str(here / "reset_state_tb.sv")], check=True)
result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode != 0 or "RESET PASS" not in result.stdout:
    print(result.stderr, end="")
    sys.exit(1)
