"""Instances of a flat gate-level netlist and the scan chains through them."""

import os
import re
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
PASS_THROUGH = {"buf": ("A", "X", False), "dlygate": ("A", "X", False), "inv": ("A", "Y", True)}
GATE_REPEATER = re.compile(r"sg13g2_(and2|or2)_\d+$")
CHAIN_COUNT = 16

# Kit models for simulation, referenced where the kit is installed
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODEL_FILES = [CELL_MODELS / "sg13g2_udp.v", CELL_MODELS / "sg13g2_stdcell.v"]
MODEL_FILES += [SRAM_MODELS / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x64", "64x64", "256x16", "256x48")]
MODEL_FILES += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def pass_through(cell):
    match = re.match(r"sg13g2_(buf|dlygate|inv)", cell)
    return PASS_THROUGH[match.group(1)] if match else None


def read_netlist(path):
    """Cells and pin nets of each instance, the loads of each net and the port assigns."""
    text = open(path).read()
    instances = {}
    loads = defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    assigns = dict(ASSIGN.findall(text))
    for port, net in assigns.items():
        loads[net].append((None, port))
    return instances, loads, assigns


def trace_chains(instances, loads, chain_count=CHAIN_COUNT):
    """Each chain from scan_in[i]: its flops, whether it inverts, and the problems met."""
    chains = []
    for index in range(chain_count):
        flops = []
        problems = []
        inverted = False
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            # Scan inputs and ports reached through buffers, delay cells and inverters
            reached = []
            pending = [(net, False)]
            while pending:
                current, flip = pending.pop()
                for name, pin in loads.get(current, []):
                    if name is None:
                        if pin == f"scan_out[{index}]" or pin.startswith("scan_out["):
                            reached.append(("port", pin, flip))
                        continue
                    cell, pins = instances[name]
                    if SCAN_FLOP.match(cell) and pin == "SCD":
                        reached.append(("flop", name, flip))
                        continue
                    through = pass_through(cell)
                    if through and pin == through[0] and through[1] in pins:
                        pending.append((pins[through[1]], flip ^ through[2]))
                    elif GATE_REPEATER.match(cell) and pin == "A" and pins.get("B") == current and "X" in pins:
                        # An and2 or or2 with both inputs on one net, as a
                        # metal-only change uses for a repeater
                        pending.append((pins["X"], flip))
            if len(reached) != 1:
                problems.append(f"{len(reached)} scan successors after {len(flops)} flops")
                break
            kind, name, flip = reached[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"ends at {name}")
                break
            if name in seen:
                problems.append(f"meets {name} twice")
                break
            seen.add(name)
            flops.append(name)
            net = instances[name][1].get("Q")
            if net is None:
                problems.append(f"{name} has no Q net")
                break
        chains.append({"index": index, "flops": flops, "inverted": inverted, "problems": problems})
    return chains
