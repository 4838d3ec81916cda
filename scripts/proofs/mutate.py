#!/usr/bin/env python3
import os
import re
import sys


def read(root, name):
    with open(os.path.join(root, "rtl", name + ".sv")) as handle:
        return handle.read()


def edit(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {where}: expected one match of {old!r}, found {count}")
    return text.replace(old, new)


def rename(text, module, new_name):
    text, count = re.subn(rf"^module {module}\b", f"module {new_name}", text, flags=re.M)
    if count != 1:
        sys.exit(f"mutate: no module {module}")
    return text


def queue_depth(root):
    match = re.search(r"REQ_QUEUE_DEPTH\s*=\s*(\d+)", read(root, "sga_pkg"))
    if not match:
        sys.exit("mutate: REQ_QUEUE_DEPTH not found")
    return int(match.group(1))


# merge slice of bank 1 reads with every access, so a full write is a write-through
def mutant_32(root):
    slice_text = rename(read(root, "sga_merge_slice"), "sga_merge_slice", "sga_merge_slice_m32")
    slice_text = edit(slice_text, "module sga_merge_slice_m32 (",
                      "module sga_merge_slice_m32 #(\n  parameter bit MUTATED = 1'b0\n) (", "sga_merge_slice")
    slice_text = edit(slice_text, "assign sram_ren = access & ~access_write;",
                      "assign sram_ren = MUTATED ? access : access & ~access_write;", "sga_merge_slice")
    channel = rename(read(root, "sga_channel"), "sga_channel", "sga_channel_m32")
    channel = edit(channel, "    sga_merge_slice u_slice (",
                   "    sga_merge_slice_m32 #(.MUTATED(b == 1)) u_slice (", "sga_channel")
    return slice_text + channel


# bank 0 accesses in its write phase, so a read or partial write head makes it a write-through
def mutant_106(root):
    channel = rename(read(root, "sga_channel"), "sga_channel", "sga_channel_m106")
    return edit(channel, ".access(select & ~write_phase[b]),",
                ".access(select & ((b == 0) ? 1'b1 : ~write_phase[b])),", "sga_channel")


# bit 35 of slot 6 of the request queue reads inverted
def mutant_13(root):
    if queue_depth(root) - 1 <= 6:
        sys.exit("mutate: the request queue has no slot 6")
    queue = rename(read(root, "sga_req_queue"), "sga_req_queue", "sga_req_queue_m13")
    queue = edit(queue, "assign slot[i] = entry;",
                 "assign slot[i] = (i == 6) ? entry ^ (WIDTH'(1) << 35) : entry;", "sga_req_queue")
    channel = rename(read(root, "sga_channel"), "sga_channel", "sga_channel_m13")
    channel = edit(channel, "  sga_req_queue #(", "  sga_req_queue_m13 #(", "sga_channel")
    return queue + channel


# the link read term of cluster 1 is always 1, so the link macros read with every access
def mutant_20(root):
    splitter = rename(read(root, "sga_splitter"), "sga_splitter", "sga_splitter_m20")
    return edit(splitter, "      if (command_select[c] && head_lookup[c]) begin\n        link_read = 1'b1;",
                "      if ((c == 1) || (command_select[c] && head_lookup[c])) begin\n        link_read = 1'b1;",
                "sga_splitter")


# cluster 0 looks up the link entry for every op
def mutant_101(root):
    splitter = rename(read(root, "sga_splitter"), "sga_splitter", "sga_splitter_m101")
    return edit(splitter, "(head_op[c] == OP_LINK_READ);",
                "((c == 0) || (head_op[c] == OP_LINK_READ));", "sga_splitter")


# stage_q of channel 2 loses its reset: its reset pin is held inactive
def mutant_98(root):
    xbar = rename(read(root, "sga_req_xbar"), "sga_req_xbar", "sga_req_xbar_m98")
    xbar = edit(xbar, "        valid_q <= 1'b0;\n        stage_q <= 1'b0;\n",
                "        valid_q <= 1'b0;\n", "sga_req_xbar")
    xbar = edit(xbar, "        stage_q <= grant_write[ch];\n      end\n    end\n",
                "      end\n    end\n\n"
                "    logic stage_rst_n;\n\n"
                "    assign stage_rst_n = rst_n | (ch == 2);\n\n"
                "    always_ff @(posedge clk or negedge stage_rst_n) begin\n"
                "      if (!stage_rst_n) begin\n"
                "        stage_q <= 1'b0;\n"
                "      end else begin\n"
                "        stage_q <= grant_write[ch];\n"
                "      end\n"
                "    end\n", "sga_req_xbar")
    return xbar


# the channel's input register on outputs of its own
def input_probe(root):
    channel = rename(read(root, "sga_channel"), "sga_channel", "sga_channel_probe")
    channel = edit(channel, "  output logic                 scan_out\n);",
                   "  output logic                 scan_out,\n"
                   "  output logic                 probe_write,\n"
                   "  output logic [63:0]          probe_data,\n"
                   "  output logic [7:0]           probe_be\n);", "sga_channel")
    return edit(channel, "  assign scan_out = 1'b0;\n",
                "  assign scan_out = 1'b0;\n\n"
                "  assign probe_write = in_write;\n"
                "  assign probe_data = in_data;\n"
                "  assign probe_be = in_be;\n", "sga_channel")


# data and byte enables of a head that is not a write come from ports of their own
def head_cut(root):
    channel = rename(read(root, "sga_channel"), "sga_channel", "sga_channel_cut")
    channel = edit(channel, "  output logic                 scan_out\n);",
                   "  output logic                 scan_out,\n"
                   "  input  logic [63:0]          cut_data,\n"
                   "  input  logic [7:0]           cut_be\n);", "sga_channel")
    return edit(channel, "  assign {head_write, head_addr, head_be, head_tag, head_data} = head_entry;\n",
                "  logic [7:0]  queue_be;\n"
                "  logic [63:0] queue_data;\n\n"
                "  assign {head_write, head_addr, queue_be, head_tag, queue_data} = head_entry;\n"
                "  assign head_be = head_write ? queue_be : cut_be;\n"
                "  assign head_data = head_write ? queue_data : cut_data;\n", "sga_channel")


MUTANTS = {
    "32": mutant_32,
    "106": mutant_106,
    "13": mutant_13,
    "20": mutant_20,
    "101": mutant_101,
    "98": mutant_98,
    "probe": input_probe,
    "cut": head_cut,
}

if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
    sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} ROOT OUTPUT")
text = MUTANTS[sys.argv[1]](sys.argv[2])
with open(sys.argv[3], "w") as handle:
    handle.write(text)
