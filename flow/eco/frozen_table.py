#!/usr/bin/env python3
"""Write the [frozen] table of a change's sign-off configuration from its edit list."""
import json
import re
import sys

level, start = sys.argv[1], sys.argv[2]
edits = json.load(open(f"build/{level}/edits.json"))
configuration = f"signoff/ucluelet_llc_{level}.toml"


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def listing(names):
    return "".join(f'  "{plain(name)}",\n' for name in sorted(set(names)))


# Sign-off counts no antenna diode as a placed cell, so removed diodes need no entry
removed = edits["removed_cells"]
flops = [flop["name"] for flop in edits["new_flops"]]
table = f'''[frozen]
start = "{start}"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Written by flow/eco/frozen_table.py from build/{level}/edits.json
except = [
  # removed, placement: cells whose function the change replaces, and the gates left without loads
{listing(removed)}  # added, clock_tree: new flops on existing leaves
{listing(flops)}]
reason = "the change replaces the logic of its cut nets and sweeps what then drives nothing, and its new flops join existing clock leaves"
'''
text = open(configuration).read()
text = re.sub(r"\[frozen\]\n.*?(?=\n\[|\Z)", table.rstrip("\n") + "\n", text, flags=re.S)
open(configuration, "w").write(text)
print(f"{configuration}: {len(set(removed))} removed and {len(flops)} new flops excepted")
