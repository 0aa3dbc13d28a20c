#!/usr/bin/env python3
# ============================================================================
# run_bad.py : scan shift with one flop off its chain and one chain cut
# ============================================================================

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "own_common"))
from own_case import expect_failure, export_database, latest_database, work_folder  # noqa: E402
from own_netlist import read_netlist  # noqa: E402
from scan_shift import Connectivity, step_from  # noqa: E402

folder = work_folder("scan_shift")
netlist = export_database(latest_database("iwb_port"), folder / "export")["v"]
text = netlist.read_text()
graph = Connectivity(read_netlist(netlist)["iwb_port"])


def first_flop(chain):
    kind, name, _, _ = step_from(graph.find(f"scan_in[{chain}]"), graph, {}, {})[0]
    return name


# One pin of an instance tied to a constant
def edit_pin(text, instance, pin, value):
    match = re.search(r"\n\s*\w+\s+\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    statement = match.group(0)
    changed = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", statement)
    return text[:match.start()] + changed + text[match.end():]


# The first flop of chain 0 never takes its scan input, and the first flop
# of the last chain has its scan input cut
last = max(int(index) for index in re.findall(r"scan_in\[(\d+)\]", text))
stuck, cut = first_flop(0), first_flop(last)
text = edit_pin(text, stuck, "SE", "1'b0")
text = edit_pin(text, cut, "SI", "1'b0")
bad = folder / "iwb_port_bad.v"
bad.write_text(text)
print(f"scan enable tied low on {stuck}, scan input cut on {cut}")

expect_failure("scan_shift", folder, {"OWN_IWB_PORT_NETLIST": str(bad), "OWN_LEVELS": "iwb_port"},
               [r"^FAIL iwb_port chain 0: \d+ flops, 100 bits compared, [1-9]\d* wrong",
                rf"^FAIL iwb_port chain {last}: broken after 0 flops"])
