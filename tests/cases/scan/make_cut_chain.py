#!/usr/bin/env python3
"""Writes a netlist with one scan connection cut: a partition stand-in of 24 short chains (--small), or a copy
of a flow netlist in which one scan flop's SI is tied low."""

import argparse
import re
import sys

PORTS = """  input clk, rst_n, fab_req_valid, fab_req_write, fab_rsp_ready, pc_req_ready, pc_rsp_valid, pc_rsp_last;
  input cfg_compress, cfg_flush, clk_en, bist_mode, bist_start, test_mode, scan_en;
  input [255:0] fab_req_data;
  input [25:0] fab_req_addr;
  input [7:0] fab_req_id;
  input [127:0] pc_rsp_data;
  input [8:0] cfg_meta_base;
  input [23:0] scan_in;
  output fab_req_ready, fab_rsp_valid, fab_rsp_last, pc_req_valid, pc_req_write, pc_req_last, pc_rsp_ready;
  output sts_flush_done, sts_read_line, sts_write_line, sts_raw_line, sts_meta_miss, busy, bist_done;
  output [255:0] fab_rsp_data;
  output [7:0] fab_rsp_id;
  output [127:0] pc_req_data;
  output [27:0] pc_req_addr;
  output [15:0] pc_req_strb;
  output [4:0] bist_fail;
  output [23:0] scan_out;
"""

NAMES = ("clk, rst_n, fab_req_valid, fab_req_ready, fab_req_data, fab_req_addr, fab_req_write, fab_req_id, "
         "fab_rsp_valid, fab_rsp_ready, fab_rsp_data, fab_rsp_id, fab_rsp_last, pc_req_valid, pc_req_ready, "
         "pc_req_data, pc_req_addr, pc_req_write, pc_req_strb, pc_req_last, pc_rsp_valid, pc_rsp_ready, pc_rsp_data, "
         "pc_rsp_last, cfg_compress, cfg_meta_base, cfg_flush, sts_flush_done, sts_read_line, sts_write_line, "
         "sts_raw_line, sts_meta_miss, busy, clk_en, bist_mode, bist_start, bist_done, bist_fail, test_mode, scan_en, "
         "scan_in, scan_out")


def small(cut_chain, flops):
    lines = ["// written by make_cut_chain.py --small: 24 chains of three scan flops, chain %d cut at its second flop"
             % cut_chain, f"module mce_channel ({NAMES});", PORTS]
    for chain in range(24):
        previous = f"scan_in[{chain}]"
        for flop in range(flops):
            net = f"chain{chain}_q{flop}"
            lines.append(f"  wire {net};")
            source = "1'b0" if chain == cut_chain and flop == 1 else previous
            lines.append(f"  SDFHx1_ASAP7_75t_R flop{chain}_{flop} (.CLK(clk), .D({net}), .SE(scan_en), .SI({source}), .QN({net}));")
            previous = net
        lines.append(f"  DLLx1_ASAP7_75t_R scan_lockup_{chain} (.CLK(clk), .D({previous}), .Q(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cut(text, index):
    flops = list(re.finditer(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
    if len(flops) <= index:
        sys.exit(f"only {len(flops)} scan flops in the netlist")
    flop = flops[index]
    body = flop.group(2)
    patched, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()]+?)\s*\)", ".SI(1'b0)", body, count=1)
    if count != 1:
        sys.exit(f"flop {flop.group(1)} has no SI connection")
    print(f"cut the SI connection of {flop.group(1)}")
    return text[:flop.start(2)] + patched + text[flop.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--small", action="store_true")
    parser.add_argument("--netlist")
    parser.add_argument("--flop", type=int, default=100, help="which scan flop, counted in file order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.small:
        text = small(4, 3)
    else:
        with open(arguments.netlist) as handle:
            text = cut(handle.read(), arguments.flop)
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
