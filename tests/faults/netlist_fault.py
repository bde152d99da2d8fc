#!/usr/bin/env python3
# deliberate test bugs in the final netlist, found by the controller cells' names, because
# the netlist's line numbers and net numbers change with every layout:
#   gate_open           the clk_samp gate has its enable tied open, so every clk_samp pulse
#                       passes while the select is on the fast clock
#   controller_unreset  the clk_samp controller's gate_open and select_scan registers lose
#                       their set and reset, so the samp root stays unknown after reset

import re
import sys

mode, path = sys.argv[1], sys.argv[2]
text = open(path).read()

if mode == "gate_open":
    pattern = r"(sky130_fd_sc_hd__dlclkp_4 \\occ_samp\.u_gate\.u_cell\s+\(\.GATE\()\\occ_samp\.gate_open \)"
    text, count = re.subn(pattern, r"\g<1>1'b1)", text)
    expected = 1
elif mode == "controller_unreset":
    count = 0
    for register, pin in (("gate_open", "SET_B"), ("select_scan", "RESET_B")):
        pattern = (r"sky130_fd_sc_hd__df[sr]tp_1 (\\occ_samp\." + register + r"_reg\s+\(\.D\([^)]*\),\s*"
                   r"\.Q\([^)]*\),)\s*\." + pin + r"\(\\occ_samp\.controller_rst_sync_n \),")
        text, found = re.subn(pattern, r"sky130_fd_sc_hd__dfxtp_1 \1", text)
        count += found
    expected = 2
else:
    sys.exit(f"netlist_fault: unknown fault {mode}")

if count != expected:
    sys.exit(f"netlist_fault: {mode} matched {count} places in {path}, expected {expected}")
open(path, "w").write(text)
print(f"netlist_fault: planted {mode} in {path}")
