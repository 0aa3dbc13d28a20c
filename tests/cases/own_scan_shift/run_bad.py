#!/usr/bin/env python3
# ============================================================================
# run_bad.py : scan shift with broken chains and an excepted flop chained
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


def statement(text, instance):
    match = re.search(r"\n\s*\w+\s+\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"own_test: instance {instance} not found in {netlist}")
    return match


# One pin of an instance tied to a constant or a net
def edit_pin(text, instance, pin, value):
    match = statement(text, instance)
    changed = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", match.group(0))
    return text[:match.start()] + changed + text[match.end():]


def pin_net(text, instance, pin):
    found = re.search(r"\." + pin + r"\(([^)]*)\)", statement(text, instance).group(0))
    return found.group(1).strip()


# A synchronizer first stage that the flat shift exception covers, made a
# scan flop at the head of a chain with its scan enable low, so that it
# passes its functional input on in shift
def chain_excepted_flop(text, instance, chain):
    head = first_flop(chain)
    feed = pin_net(text, head, "SI")
    output = pin_net(text, instance, "QN")
    match = statement(text, instance)
    changed = match.group(0).replace("DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", 1)
    changed = changed.replace(".QN(", f".SE(1'b0),\n    .SI({feed} ),\n    .QN(", 1)
    text = text[:match.start()] + changed + text[match.end():]
    return edit_pin(text, head, "SI", f"{output} "), head


# The first flop of chain 0 never takes its scan input, the first flop of
# the last chain has its scan input cut, and chain 1 starts with an excepted
# flop that captures its functional input
last = max(int(index) for index in re.findall(r"scan_in\[(\d+)\]", text))
stuck, cut = first_flop(0), first_flop(last)
excepted = "fifo.read_side.pointer_sync.stage1[0]$_DFF_P_"
text = edit_pin(text, stuck, "SE", "1'b0")
text = edit_pin(text, cut, "SI", "1'b0")
text, head = chain_excepted_flop(text, excepted, 1)
bad = folder / "iwb_port_bad.v"
bad.write_text(text)
print(f"scan enable tied low on {stuck}, scan input cut on {cut}, {excepted} chained ahead of {head} "
      f"with its scan enable low")

expect_failure("scan_shift", folder, {"OWN_IWB_PORT_NETLIST": str(bad), "OWN_LEVELS": "iwb_port"},
               [r"^FAIL iwb_port chain 0: \d+ flops, 100 bits compared, "
                r"([1-9]\d* wrong|\d+ wrong and [1-9]\d* unknown)",
                rf"^FAIL iwb_port chain {last}: broken after 0 flops",
                r"^FAIL iwb_port chain 1: \d+ flops, 100 bits compared, \d+ wrong and [1-9]\d* unknown"])
