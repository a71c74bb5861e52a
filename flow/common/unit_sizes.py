"""Cells and flops of each unit of a hierarchical Yosys netlist.

usage: python3 flow/common/unit_sizes.py NETLIST TOP
Prints one line a unit (each instance of TOP that is a module of the netlist), then the level's own glue and
the total. Macros and hardened partitions are counted apart, as the architecture manual's Size tables count them.
"""

import re
import sys
from functools import lru_cache

MACROS = ("fakeram", "crb_chan")

netlist, top = sys.argv[1], sys.argv[2]
text = open(netlist).read()

modules = {}
for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
    name = match.group(1).lstrip("\\")
    body = match.group(0)
    # an instance statement ends its line with the opening parenthesis of its connections
    cells = re.findall(r"^\s+([A-Za-z_\\]\S*)\s+(\S+)\s*\(\s*$", body, re.M)
    modules[name] = [(master.lstrip("\\"), instance.lstrip("\\")) for master, instance in cells
                     if master not in ("module", "input", "output", "wire", "inout", "assign")]

if top not in modules:
    sys.exit(f"unit_sizes: no module {top} in {netlist}")


def is_flop(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


@lru_cache(maxsize=None)
def size(module):
    cells = flops = macros = 0
    for master, _ in modules[module]:
        if master in modules:
            more = size(master)
            cells, flops, macros = cells + more[0], flops + more[1], macros + more[2]
        elif master.startswith(MACROS):
            macros += 1
        else:
            cells += 1
            flops += is_flop(master)
    return cells, flops, macros


glue = [0, 0, 0]
for master, instance in modules[top]:
    if master in modules:
        cells, flops, macros = size(master)
        print(f"{instance}: {cells} cells, {flops} flops, {macros} macros")
    elif master.startswith(MACROS):
        glue[2] += 1
    else:
        glue[0] += 1
        glue[1] += is_flop(master)
print(f"glue: {glue[0]} cells, {glue[1]} flops, {glue[2]} macros")
cells, flops, macros = size(top)
print(f"{top}: {cells} cells, {flops} flops, {macros} macros")
