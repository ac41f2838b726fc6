#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

KIT = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIB_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
OWN_MODELS = ["tb/sim_models/ICGx1_ASAP7_75t_R.sv", "tb/sim_models/fakeregfile_128x64.sv"]


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if status != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        raise RuntimeError(f"{command[0]} failed, see {log}")


def liberty_files(flavours):
    files = []
    for flavour in flavours:
        for group, date in LIB_GROUPS.items():
            base = f"{KIT}/lib/NLDM/asap7sc7p5t_{group}_{flavour}VT_TT_nldm_{date}.lib"
            path = base if os.path.exists(base) else base + ".gz"
            if not os.path.exists(path):
                raise RuntimeError(f"no Liberty file {base}")
            files.append(path)
    return files


def cell_models(work, flavours):
    """Functional models of the kit's cells, from Liberty by Yosys."""
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        return models
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files(flavours))
    # The clock gate's Liberty has no function, so its model is our own.
    script = f"{reads}; delete ICGx1_ASAP7_75t_*; write_verilog -noattr {models}.part"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))
    os.rename(models + ".part", models)
    return models


def ports(netlist, top):
    """Direction and width of each port of the top module."""
    text = open(netlist).read()
    match = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise RuntimeError(f"no module {top} in {netlist}")
    found = {}
    for direction, width, names in re.findall(
        r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M
    ):
        for name in names.split(","):
            found[name.strip()] = (direction, width or "")
    return found, match.group(1)


def cut_chain(netlist, copy):
    """A copy of the netlist with one SI pin, halfway along the file, tied low."""
    text = open(netlist).read()
    links = [m for m in re.finditer(r"\.SI\(([^()]+)\)", text)]
    links = [m for m in links if "scan_in" not in m.group(1)]
    if not links:
        raise RuntimeError("no SI connection to cut")
    link = links[len(links) // 2]
    with open(copy, "w") as out:
        out.write(text[: link.start()] + ".SI(1'b0)" + text[link.end():])
    return link.group(1).strip()


def testbench(path, top, port_map, clocks, scan_flops, seed):
    connections = []
    declarations = []
    for name, (direction, width) in port_map.items():
        if name in clocks or name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            declarations.append(f"  wire {width} {name};")
            connections.append(f".{name}({name})")
    limit = scan_flops + 16
    lines = [
        "module scan_shift_tb;",
        "  logic scan_en = 1'b1;",
        f"  logic [{len(clocks) - 1}:0] scan_in = '0;",
        f"  wire [{len(clocks) - 1}:0] scan_out;",
    ]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += declarations
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        "",
        "  int failures = 0;",
        "  int length [" + str(len(clocks)) + "];",
        "",
    ]
    for index, clock in enumerate(clocks):
        lines += [
            f"  task automatic shift_{index}(input logic value, output logic sample);",
            f"    scan_in[{index}] = value;",
            "    #2;",
            f"    {clock} = 1'b1;",
            "    #3;",
            f"    sample = scan_out[{index}];",
            f"    {clock} = 1'b0;",
            "    #5;",
            "  endtask",
            "",
        ]
    lines += ["  initial begin", "    logic sample, flushed, expected;", "    int edges;", "    bit pattern [];",
              f"    logic [31:0] lfsr = 32'd{seed};"]
    for index, clock in enumerate(clocks):
        lines += [
            f"    // chain {index} on {clock}",
            f"    for (int i = 0; i < {limit}; i++) shift_{index}(1'b0, flushed);",
            "    edges = 0;",
            "    do begin",
            f"      shift_{index}(1'b1, sample);",
            "      edges++;",
            f"    end while (sample == flushed && edges <= {limit});",
            f"    if (edges > {limit}) begin",
            f'      $display("FAIL chain {index}: {clock}, a one shifted in never reached scan_out[{index}]");',
            "      failures++;",
            f"      length[{index}] = 0;",
            "    end else begin",
            f"      length[{index}] = edges;",
            "      // Every SDFH stores and passes on the inverse of what it takes in.",
            f"      if (flushed != length[{index}][0]) begin",
            f'        $display("FAIL chain {index}: flushed with zeros, scan_out is %0d for %0d flops", flushed, edges);',
            "        failures++;",
            "      end",
            f"      pattern = new[2 * edges + 32];",
            "      foreach (pattern[i]) begin",
            "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
            "        pattern[i] = lfsr[0];",
            "      end",
            "      foreach (pattern[i]) begin",
            f"        shift_{index}(pattern[i], sample);",
            "        if (i >= edges - 1) begin",
            "          expected = pattern[i - edges + 1] ^ edges[0];",
            "          if (sample !== expected) begin",
            "            failures++;",
            f'            if (failures < 10) $display("FAIL chain {index}: bit %0d of the pattern, scan_out %0d, expected %0d", i, sample, expected);',
            "          end",
            "        end",
            "      end",
            f'      $display("chain {index}: {clock}, %0d flops, %0d pattern bits compared", edges, 2 * edges + 32 - edges + 1);',
            "    end",
        ]
    total = " + ".join(f"length[{index}]" for index in range(len(clocks)))
    lines += [
        f"    if ({total} != {scan_flops}) begin",
        f'      $display("FAIL chains hold %0d flops, the netlist {scan_flops}", {total});',
        "      failures++;",
        "    end",
        '    if (failures == 0) $display("PASS every chain shifts");',
        '    $display("scan_shift: %0d failures", failures);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"],
                        help="shift clock of chain 0, 1, ...")
    parser.add_argument("--cut", type=int, default=0, help="tie one SI low first")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = args.netlist
    if args.cut:
        netlist = os.path.join(args.work, "cut_netlist.v")
        print(f"cut: SI on {cut_chain(args.netlist, netlist)} tied low")

    text = open(netlist).read()
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    flavours = sorted({re.search(r"_(R|L|SL)$", cell).group(1) for cell in cells})
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    if scan_flops == 0:
        raise RuntimeError(f"no scan flops in {netlist}")
    port_map, _ = ports(netlist, args.level)
    for name in ["scan_en", "scan_in", "scan_out"] + args.clocks:
        if name not in port_map:
            raise RuntimeError(f"{args.level} has no port {name}")

    bench = os.path.join(args.work, "scan_shift_tb.sv")
    testbench(bench, args.level, port_map, args.clocks, scan_flops, args.seed)
    models = cell_models(args.work, flavours)

    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "6", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", build,
         "-o", "scan_shift", models, *OWN_MODELS, netlist, bench],
        os.path.join(args.work, "verilator.log"))
    result = subprocess.run([os.path.join(build, "scan_shift")], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    failed = result.returncode != 0 or "scan_shift: 0 failures" not in result.stdout
    print(f"{args.level}: {scan_flops} scan flops, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"FAIL {error}")
        sys.exit(1)
