#!/usr/bin/env python3
"""Scan shift simulation inputs for a netlist of fhrx: cell models, the
testbench and its file list, and on request a copy of the netlist with one
chain link cut."""

import argparse
import os
import random
import re
import sys

KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

# Registers and latches switch 20 ps after their clock edge while the clock
# tree has no delay, so every register samples before any of them changes.
CLOCK_TO_OUTPUT = "#0.02"

PERIOD_NS = 10
EXTRA_CYCLES = 48


def read_chains(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"flops": int(words[5]), "lockups": int(words[7]), "cells": []}
            elif words[0] in ("flop", "lockup"):
                chains[current]["cells"].append((words[0], words[1], words[2]))
            else:
                sys.exit(f"scan_sim: cannot read line of {path}: {line.strip()}")
    for index, chain in chains.items():
        flops = sum(1 for kind, _, _ in chain["cells"] if kind == "flop")
        if flops != chain["flops"]:
            sys.exit(f"scan_sim: chain {index} lists {flops} flops, its header says {chain['flops']}")
    if sorted(chains) != list(range(16)):
        sys.exit(f"scan_sim: expected chains 0 to 15, found {sorted(chains)}")
    return chains


def read_ports(netlist_text):
    header = re.search(r"^module\s+fhrx\s*\((.*?)\);", netlist_text, re.S | re.M)
    if not header:
        sys.exit("scan_sim: no module fhrx in the netlist")
    body = netlist_text[header.end():]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def cell_types(netlist_text):
    return set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", netlist_text, re.M)) - {"module"}


def write_models(kit_model_dir, flavours, path):
    primitives = {}
    modules = []
    for name in KIT_MODEL_FILES:
        with open(os.path.join(kit_model_dir, name)) as model_file:
            text = model_file.read()
        for block in re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(block.split()[1], block)
        text = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.S | re.M)
        if "_SEQ_" in name:
            text = re.sub(r"^(\s*buf\s*)\((QN?,)", rf"\1{CLOCK_TO_OUTPUT} (\2", text, flags=re.M)
        modules.append(text)
    with open(path, "w") as out:
        out.write("// Run-time copy of the kit's cell models, one set for each flavour in use\n")
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for flavour in flavours:
            for text in modules:
                out.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                          .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            for size in ("x1",):
                out.write(f"module TIELO{size}_ASAP7_75t_{flavour} (output L);\n  assign L = 1'b0;\nendmodule\n")
                out.write(f"module TIEHI{size}_ASAP7_75t_{flavour} (output H);\n  assign H = 1'b1;\nendmodule\n")
    with open(path) as out:
        return set(re.findall(r"^module\s+(\w+)", out.read(), re.M))


def write_bench(chains, ports, seed, path):
    lengths = [chains[index]["flops"] for index in range(16)]
    cycles = max(lengths) + EXTRA_CYCLES
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk_core", "clk_cfg"):
            connections.append(f".{name}(tester_clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    length_list = ", ".join(str(length) for length in lengths)
    with open(path, "w") as bench:
        bench.write(f"""// Scan shift through every chain of fhrx, generated from the chain order
`timescale 1ns/10ps
module scan_tb;

    localparam int CHAINS = 16;
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{length_list}}};

    logic tester_clock = 1'b1;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;
    logic [15:0] sent [CYCLES];
    int errors [CHAINS];
    int failed;

    always #{PERIOD_NS / 2} tester_clock = ~tester_clock;

    fhrx dut (
        {(","+chr(10)+"        ").join(connections)}
    );

    // Each SDFH stores the inverse of its scan input, so a chain of odd
    // length returns the bit inverted.
    initial begin
        void'($urandom({seed}));
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge tester_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    automatic logic expected = sent[cycle - LENGTH[chain]][chain] ^ LENGTH[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0) begin
                            $display("scan chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                        errors[chain]++;
                    end
                end
            end
            sent[cycle] = 16'($urandom);
            scan_in = sent[cycle];
        end
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] != 0) begin
                $display("scan chain %0d broken: %0d of %0d bits wrong", chain, errors[chain],
                         CYCLES - LENGTH[chain]);
                failed++;
            end
        end
        if (failed != 0) begin
            $error("scan shift: %0d of %0d chains broken", failed, CHAINS);
        end else begin
            $display("scan shift: %0d chains of %0d to %0d flops passed over %0d cycles", CHAINS,
                     LENGTH.min()[0], LENGTH.max()[0], CYCLES);
        end
        $finish;
    end

endmodule
""")


def cut_link(netlist_text, chains, chain, out_path):
    flops = [name for kind, _, name in chains[chain]["cells"] if kind == "flop"]
    victim = flops[len(flops) // 2]
    header = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(victim) + r"\s+\(", netlist_text, re.M)
    if not header:
        sys.exit(f"scan_sim: no scan flop {victim} in the netlist")
    pin = re.compile(r"\.SI\(([^()]*)\)")
    found = pin.search(netlist_text, header.end())
    if not found or netlist_text.find(";", header.end()) < found.start():
        sys.exit(f"scan_sim: {victim} has no SI connection")
    with open(out_path, "w") as out:
        out.write(netlist_text[:found.start()] + ".SI(1'b0)" + netlist_text[found.end():])
    return victim


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--kit-models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-chain", type=int, help="cut one link of this chain in a copy of the netlist")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.netlist) as netlist_file:
        netlist_text = netlist_file.read()
    chains = read_chains(arguments.chains)
    ports = read_ports(netlist_text)
    for name in ("clk_core", "clk_cfg", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            sys.exit(f"scan_sim: the netlist has no port {name}")

    used = cell_types(netlist_text)
    flavours = sorted({match.group(1) for cell in used
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})
    models_path = os.path.join(arguments.out, "cells.v")
    modelled = write_models(arguments.kit_models, flavours, models_path)
    missing = sorted(used - modelled - {"fakeram_256x128"})
    if missing:
        sys.exit(f"scan_sim: no model for {len(missing)} cells, such as {', '.join(missing[:5])}")

    netlist_path = os.path.abspath(arguments.netlist)
    if arguments.cut_chain is not None:
        netlist_path = os.path.join(os.path.abspath(arguments.out), "netlist_cut.v")
        victim = cut_link(netlist_text, chains, arguments.cut_chain, netlist_path)
        print(f"scan_sim: chain {arguments.cut_chain} cut at the scan input of {victim}")

    bench_path = os.path.join(arguments.out, "scan_tb.sv")
    write_bench(chains, ports, arguments.seed, bench_path)
    with open(os.path.join(arguments.out, "files.f"), "w") as file_list:
        for path in (os.path.abspath(models_path), os.path.abspath(arguments.sram_model), netlist_path,
                     os.path.abspath(bench_path)):
            file_list.write(path + "\n")
    lengths = [chains[index]["flops"] for index in range(16)]
    print(f"scan_sim: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain['lockups'] for chain in chains.values())} lockup latches, inputs in {arguments.out}")


if __name__ == "__main__":
    main()
