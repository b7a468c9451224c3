#!/usr/bin/env python3
# Scan shift check

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

KIT_CELLS = "platforms/asap7/verilog/stdcell"
KIT_GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020"]
FLAVOURS = ["L", "R", "SL"]

# Failures that each bad input must show
# Each bad input lists lines that must appear and lines that must not.
EXPECTED = {
    "slice_chain_faults": (
        [r"^chain 1 walking FAIL", r"^chain 1 length ok", r"^chain 2 length FAIL, no change",
         r"^chain 3 length FAIL, measured {short3}"],
        [r"^chain 0 .*FAIL", r"^chain 1 (ones|zeros) FAIL"],
    ),
    "top_chain_faults": (
        [r"^chain 0 length FAIL, measured {short0}", r"^chain 4 walking FAIL", r"^chain 4 length ok"],
        [r"^chain [123] .*FAIL"],
    ),
}


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


SLICE_REPORT = "build/dhe_slice/reports/scan_chains.rpt"


def parse_report(path):
    if not os.path.exists(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    current = None
    table = re.compile(r"^(\d+)\s+(\S+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+(true|inverted)$")
    flop = re.compile(r"^\s*(\d+) flop (\S+)$")
    segment = re.compile(r"^\s*(\d+) slice (\S+) (\d+) (\d+)$")
    with open(path) as report:
        lines = report.read().splitlines()
    if len(lines) < 4 or not lines[0].startswith("Scan chains of ") or not lines[1].startswith("Written by "):
        raise CheckError(f"{path} does not start with the chain report's title")
    for number, line in enumerate(lines[2:], start=3):
        if line == "" or line.split()[:2] == ["chain", "clock"]:
            continue
        match = table.match(line)
        if match:
            index = int(match.group(1))
            chains[index] = {
                "clock": match.group(2),
                "input": match.group(3),
                "output": match.group(4),
                "length": int(match.group(5)),
                "polarity": match.group(8),
                "elements": [],
            }
            continue
        match = re.match(r"^chain (\d+)$", line)
        if match:
            current = int(match.group(1))
            if current not in chains:
                raise CheckError(f"{path}:{number}: chain {current} is not in the table")
            continue
        match = flop.match(line)
        if match and current is not None:
            chains[current]["elements"].append((int(match.group(1)), "flop", match.group(2), 1))
            continue
        match = segment.match(line)
        if match and current is not None:
            chains[current]["elements"].append(
                (int(match.group(1)), "slice", (match.group(2), int(match.group(3))), int(match.group(4))))
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line}")

    if not chains:
        raise CheckError(f"{path} lists no chains")
    for index, chain in chains.items():
        position = 1
        for start, kind, what, length in chain["elements"]:
            if start != position:
                raise CheckError(f"{path}: chain {index} skips from position {position} to {start}")
            position += length
        if position - 1 != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {position - 1} positions, its length is {chain['length']}")
        if chain["polarity"] != ("inverted" if chain["length"] % 2 else "true"):
            raise CheckError(f"{path}: chain {index} of {chain['length']} stages is listed as {chain['polarity']}")
    return chains


def stage_name(chain, position):
    for start, kind, what, size in chain["elements"]:
        if start <= position < start + size:
            if kind == "flop":
                return what.replace("\\", "")
            return f"{what[0]} chain {what[1]} stage {position - start + 1}"
    return "no stage"


def run(command, log, timeout, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed, log in {log}:\n  " + "\n  ".join(tail))


def prepare_cells(folder, flow_home):
    # Copy the kit's combinational models, one copy per flavour
    # The UDP tables that each file repeats serve only its sequential cells,
    # which checks/scan_cells.v replaces.
    os.makedirs(folder, exist_ok=True)
    files = []
    for group in KIT_GROUPS:
        source = os.path.join(flow_home, KIT_CELLS, f"asap7sc7p5t_{group}.v")
        if not os.path.exists(source):
            raise CheckError(f"kit model {source} is missing")
        with open(source) as handle:
            text = re.sub(r"^primitive .*?^endprimitive\s*$", "", handle.read(), flags=re.S | re.M)
        for flavour in FLAVOURS:
            target = os.path.join(folder, f"{group}_{flavour}.v")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    memory = os.path.join(flow_home, "platforms/asap7/verilog/fakeram_256x128.v")
    if not os.path.exists(memory):
        raise CheckError(f"kit model {memory} is missing")
    shutil.copy(memory, folder)
    files.append(os.path.join(folder, "fakeram_256x128.v"))
    return files


def netlist_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module " + module + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist} has no module {module}")
    ports = {}
    for direction, low, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                                 match.group(2), re.M):
        ports[name] = (direction, int(low) + 1 if low else 1)
    return ports, text


def slice_model(path, ports, slice_chains):
    # Model the slice as its chains alone
    # Each stage inverts like the SDFH cells that it stands for, and the
    # other outputs are held low.
    lines = ["// Slice chain model", "", "module dhe_slice ("]
    lines.append(",\n".join(f"  {direction} logic [{width - 1}:0] {name}" if width > 1 else f"  {direction} logic {name}"
                            for name, (direction, width) in ports.items()))
    lines.append(");")
    lines.append("")
    for index, chain in sorted(slice_chains.items()):
        length = chain["length"]
        lines.append(f"  logic [{length}:1] chain{index};")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    if (scan_en) begin")
    for index, chain in sorted(slice_chains.items()):
        length = chain["length"]
        lines.append(f"      chain{index}[1] <= scan_in[{index}];")
        if length > 1:
            lines.append(f"      chain{index}[{length}:2] <= ~chain{index}[{length - 1}:1];")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    for index, chain in sorted(slice_chains.items()):
        lines.append(f"  assign scan_out[{index}] = ~chain{index}[{chain['length']}];")
    for name, (direction, width) in ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bench(path, level, ports, chains):
    width = ports["scan_in"][1]
    fill = max(chain["length"] for chain in chains.values()) + 4
    clocks = [name for name in ("clk", "noc_clk") if name in ports]
    lines = ["// Scan shift bench", "", "module scan_bench;", ""]
    lines.append("  logic clock = 1'b0;")
    lines.append("  logic scan_en = 1'b1;")
    lines.append(f"  logic [{width - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append("  int failures = 0;")
    lines.append("  int count;")
    lines.append("  int first;")
    lines.append("")
    connections = [f".{name} (clock)" for name in clocks] + [".scan_en (scan_en)", ".scan_in (scan_in)",
                                                              ".scan_out (scan_out)"]
    lines.append(f"  {level} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("")

    # Probe every stage's inverted output by its place in the report
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        lines.append(f"  logic [{length}:1] probe{index};")
        lines.append(f"  logic [{length}:1] parity{index};")
        lines.append(f"  logic [{length}:1] model{index};")
        lines.append(f"  int measured{index};")
        lines.append(f"  logic settled{index};")
        lines.append(f"  int walking_errors{index};")
        for start, kind, what, size in chain["elements"]:
            if kind == "flop":
                lines.append(f"  assign probe{index}[{start}] = dut.{verilog_name(what)}.QN;")
            else:
                instance, slice_chain = what
                lines.append(f"  assign probe{index}[{start + size - 1}:{start}] = "
                             f"~dut.{instance}.chain{slice_chain}[{size}:1];")
        lines.append("")

    lines.append("  task automatic tick;")
    lines.append("    #5 clock = 1'b1;")
    lines.append("    #5 clock = 1'b0;")
    lines.append("  endtask")
    lines.append("")

    def compare(index, phase):
        length = chains[index]["length"]
        return [
            f"    if (probe{index} != (model{index} ^ parity{index}) || scan_out[{index}] != probe{index}[{length}]) begin",
            "      failures++;",
            "      count = 0;",
            "      first = 0;",
            f"      for (int p = 1; p <= {length}; p++) begin",
            f"        if (probe{index}[p] != (model{index}[p] ^ parity{index}[p])) begin",
            "          count++;",
            "          if (first == 0) first = p;",
            "        end",
            "      end",
            f"      $display(\"scan_shift: chain {index} {phase} FAIL, %0d of {length} stages wrong, first at %0d, "
            f"scan_out %0d against last stage %0d\", count, first, scan_out[{index}], probe{index}[{length}]);",
            "    end else begin",
            f"      $display(\"scan_shift: chain {index} {phase} ok\");",
            "    end",
        ]

    lines.append("  initial begin")
    for index, chain in sorted(chains.items()):
        lines.append(f"    for (int p = 1; p <= {chain['length']}; p++) parity{index}[p] = p[0];")
    lines.append("")
    lines.append("    // Fill every chain with ones")
    lines.append(f"    $display(\"scan_shift: shifting ones for {fill} cycles\");")
    lines.append("    scan_in = '1;")
    lines.append(f"    repeat ({fill}) tick();")
    for index in sorted(chains):
        lines.append(f"    model{index} = '1;")
    for index in sorted(chains):
        lines += compare(index, "ones")
    lines.append("")
    lines.append("    // Fill with zeros and time the first change at each output")
    lines.append(f"    $display(\"scan_shift: shifting zeros for {fill} cycles\");")
    lines.append("    scan_in = '0;")
    for index in sorted(chains):
        lines.append(f"    measured{index} = 0;")
        lines.append(f"    settled{index} = scan_out[{index}];")
    lines.append(f"    for (int t = 1; t <= {fill}; t++) begin")
    lines.append("      tick();")
    for index, chain in sorted(chains.items()):
        lines.append(f"      if (measured{index} == 0 && scan_out[{index}] != settled{index}) measured{index} = t;")
    lines.append("    end")
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        lines.append(f"    model{index} = '0;")
        lines.append(f"    if (measured{index} == {length}) $display(\"scan_shift: chain {index} length ok, {length}\");")
        lines.append(f"    else if (measured{index} == 0) begin")
        lines.append("      failures++;")
        lines.append(f"      $display(\"scan_shift: chain {index} length FAIL, no change at scan_out in {fill} cycles\");")
        lines.append("    end else begin")
        lines.append("      failures++;")
        lines.append(f"      $display(\"scan_shift: chain {index} length FAIL, measured %0d, report {length}\", "
                     f"measured{index});")
        lines.append("    end")
    for index in sorted(chains):
        lines += compare(index, "zeros")
    lines.append("")
    lines.append("    // Walk a single one through every chain and compare every stage each cycle")
    lines.append(f"    $display(\"scan_shift: walking a one for {fill} cycles\");")
    for index in sorted(chains):
        lines.append(f"    walking_errors{index} = 0;")
    lines.append(f"    for (int t = 1; t <= {fill}; t++) begin")
    lines.append("      scan_in = t == 1 ? '1 : '0;")
    lines.append("      tick();")
    for index, chain in sorted(chains.items()):
        if chain["length"] > 1:
            lines.append(f"      model{index} = {{model{index}[{chain['length'] - 1}:1], scan_in[{index}]}};")
        else:
            lines.append(f"      model{index} = scan_in[{index}];")
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        lines.append(f"      if (probe{index} != (model{index} ^ parity{index}) || scan_out[{index}] != probe{index}[{length}]) begin")
        lines.append(f"        if (walking_errors{index} == 0) begin")
        lines.append("          first = 0;")
        lines.append(f"          for (int p = {length}; p >= 1; p--) if (probe{index}[p] != (model{index}[p] ^ parity{index}[p])) first = p;")
        lines.append(f"          $display(\"scan_shift: chain {index} walking FAIL, first at cycle %0d, stage %0d\", t, first);")
        lines.append("        end")
        lines.append(f"        walking_errors{index}++;")
        lines.append("      end")
    lines.append("    end")
    for index in sorted(chains):
        lines.append(f"    if (walking_errors{index} == 0) $display(\"scan_shift: chain {index} walking ok\");")
        lines.append(f"    else begin failures++; $display(\"scan_shift: chain {index} walking FAIL, %0d cycles wrong\", "
                     f"walking_errors{index}); end")
    lines.append("")
    lines.append("    $display(\"scan_shift: bench done, %0d failures\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return fill


def check(level, database, report, fault, work, threads, flow_home):
    start = time.time()
    os.makedirs(work, exist_ok=True)
    say(f"{level}: {database}, chain report {report}" + (f", fault {fault}" if fault else ""))
    chains = parse_report(report)
    for index, chain in sorted(chains.items()):
        say(f"  chain {index}: {chain['clock']}, {chain['input']} to {chain['output']}, {chain['length']} stages")

    # Read the slice chains for the top's slice model
    slice_chains = None
    if any(kind == "slice" for chain in chains.values() for _, kind, _, _ in chain["elements"]):
        slice_chains = parse_report(SLICE_REPORT)
        for index, chain in chains.items():
            for _, kind, what, size in chain["elements"]:
                if kind == "slice" and slice_chains.get(what[1], {}).get("length") != size:
                    raise CheckError(f"chain {index}: {what[0]} chain {what[1]} has {size} stages here and "
                                     f"{slice_chains.get(what[1], {}).get('length')} in the slice's report")

    # Write the netlist from the stitched database
    netlist = os.path.join(work, "netlist.v")
    say("writing the netlist")
    environment = dict(os.environ, DATABASE=database, NETLIST=netlist, FAULT=fault or "")
    run(["openroad", "-exit", "-no_init", "-threads", str(threads), "checks/scan_netlist.tcl"],
        os.path.join(work, "netlist.log"), 900, environment)
    with open(os.path.join(work, "netlist.log")) as log:
        for line in log:
            if line.startswith("scan_shift:"):
                print(line.rstrip(), flush=True)

    # Hold the report to the netlist's scan flops
    ports, text = netlist_ports(netlist, level)
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise CheckError(f"{netlist} has no port {name}")
    if sorted(chains) != list(range(ports["scan_in"][1])) or ports["scan_out"][1] != ports["scan_in"][1]:
        raise CheckError(f"the report lists chains {sorted(chains)} for {ports['scan_in'][1]} scan ports")
    in_netlist = set(name.lstrip("\\") for name in re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\(", text, re.M))
    in_report = [what.replace("\\", "") for chain in chains.values() for _, kind, what, _ in chain["elements"]
                 if kind == "flop"]
    if len(in_report) != len(set(in_report)):
        raise CheckError("the report lists a flop on more than one chain or twice")
    if set(in_report) != in_netlist:
        missing = sorted(in_netlist - set(in_report))
        extra = sorted(set(in_report) - in_netlist)
        raise CheckError(f"{len(missing)} scan flops of the netlist are on no chain {missing[:3]}, "
                         f"{len(extra)} listed flops are not in the netlist {extra[:3]}")
    say(f"every one of the {len(in_netlist)} scan flops is on exactly one chain")

    # Build the bench
    say("preparing the cell models")
    models = prepare_cells(os.path.join(work, "cells"), flow_home)
    models.append("checks/scan_cells.v")
    sources = [netlist]
    if slice_chains is not None:
        lef = "build/dhe_slice/dhe_slice.lef"
        if not os.path.exists(lef):
            raise CheckError(f"no slice abstract {lef} to take the slice's ports from")
        with open(lef) as handle:
            widths = {}
            for name, direction in re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+)", handle.read(), re.M):
                base = re.sub(r"\[\d+\]$", "", name)
                bit = int(re.search(r"\[(\d+)\]$", name).group(1)) + 1 if name.endswith("]") else 1
                widths[base] = (direction.lower(), max(bit, widths.get(base, ("", 0))[1]))
        slice_model(os.path.join(work, "dhe_slice_model.sv"), widths, slice_chains)
        sources.append(os.path.join(work, "dhe_slice_model.sv"))
        say(f"modelling each slice by its chains from {SLICE_REPORT}")
    fill = bench(os.path.join(work, "scan_bench.sv"), level, ports, chains)

    say(f"verilating with {threads} jobs")
    verilate_start = time.time()
    run(["verilator", "--binary", "-j", str(threads), "--top-module", "scan_bench", "--Mdir",
         os.path.join(work, "obj_dir"), "-o", "scan_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
         os.path.join(work, "scan_bench.sv")] + sources + models,
        os.path.join(work, "verilate.log"), 2400)
    say(f"verilated in {time.time() - verilate_start:.0f} s")

    # Shift from a random start state
    say(f"simulating {3 * fill} cycles with scan_en high")
    simulate_start = time.time()
    log = os.path.join(work, "simulate.log")
    try:
        result = subprocess.run([os.path.join(work, "obj_dir", "scan_bench"), "+verilator+seed+7",
                                 "+verilator+rand+reset+2"], capture_output=True, text=True, timeout=2400)
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation timed out after 2400 s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("scan_shift:")]
    for line in lines:
        match = re.search(r"chain (\d+) .*?(?:first at|, stage) (\d+)", line)
        if match and int(match.group(1)) in chains:
            line += f" ({stage_name(chains[int(match.group(1))], int(match.group(2)))})"
        print(line, flush=True)
    say(f"simulated in {time.time() - simulate_start:.0f} s")
    done = [line for line in lines if "bench done" in line]
    if result.returncode != 0 or not done:
        raise CheckError(f"the simulation did not finish (exit {result.returncode}), log in {log}")
    results = [line[len("scan_shift: "):] for line in lines]
    failed = [line for line in results if " FAIL" in line]
    say(f"{level}: {len(chains)} chains, {sum(chain['length'] for chain in chains.values())} stages, "
        f"{time.time() - start:.0f} s")
    return failed, results, chains


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a stitched netlist")
    parser.add_argument("level", choices=["dhe_slice", "dhe"])
    parser.add_argument("--database", help="stitched database, build/LEVEL/7_stitch.odb by default")
    parser.add_argument("--report", help="chain report, build/LEVEL/reports/scan_chains.rpt by default")
    parser.add_argument("--slice-report", help="the slice's chain report for the top, "
                        "build/dhe_slice/reports/scan_chains.rpt by default")
    parser.add_argument("--fault", help="only this bad input, which must fail as expected")
    parser.add_argument("--no-faults", action="store_true", help="leave out the bad inputs")
    arguments = parser.parse_args()

    level = arguments.level
    database = arguments.database or f"build/{level}/7_stitch.odb"
    report = arguments.report or f"build/{level}/reports/scan_chains.rpt"
    global SLICE_REPORT
    SLICE_REPORT = arguments.slice_report or SLICE_REPORT
    threads = int(os.environ.get("THREADS", "2"))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    for tool in ("openroad", "verilator"):
        if shutil.which(tool) is None:
            say(f"FAIL: {tool} is not installed")
            return 1
    if not os.path.exists(database):
        say(f"FAIL: no database {database}")
        return 1

    status = 0
    prefix = "slice" if level == "dhe_slice" else "top"
    faults = [arguments.fault] if arguments.fault else sorted(glob.glob(f"tests/cases/scan/{prefix}_*.tcl"))

    # Shift through the stitched chains
    if not arguments.fault:
        try:
            failed, _, _ = check(level, database, report, None, f"build/{level}/scan_shift/design", threads, flow_home)
        except CheckError as error:
            say(f"FAIL: {error}")
            return 1
        if failed:
            say(f"FAIL on {database}: {len(failed)} failures")
            status = 1
        else:
            say(f"PASS on {database}")
        if arguments.no_faults:
            return status

    # Show that each bad input fails
    caught = 0
    for fault in faults:
        name = os.path.splitext(os.path.basename(fault))[0]
        if name not in EXPECTED:
            say(f"FAIL: bad input {name} has no expected failures")
            status = 1
            continue
        try:
            failed, results, chains = check(level, database, report, fault, f"build/{level}/scan_shift/{name}",
                                            threads, flow_home)
        except CheckError as error:
            say(f"FAIL: bad input {name} stopped the check: {error}")
            status = 1
            continue
        values = {"short3": chains.get(3, {}).get("length", 0) - 1}
        # The top's fault joins u_slice4's input to u_slice3's, so chain 0 loses every stage
        # from u_slice3 up to u_slice4, whatever the slices' order in the chain.
        starts = {what[0]: start for start, kind, what, _ in chains.get(0, {}).get("elements", [])
                  if kind == "slice"}
        if "u_slice3" in starts and "u_slice4" in starts:
            values["short0"] = chains[0]["length"] - (starts["u_slice4"] - starts["u_slice3"])
        must, must_not = EXPECTED[name]
        missing = [pattern.format(**values) for pattern in must
                   if not any(re.search(pattern.format(**values), line) for line in results)]
        unwanted = [line for line in results if any(re.search(pattern, line) for pattern in must_not)]
        missing += [f"unexpected: {line}" for line in unwanted]
        if failed and not missing:
            caught += 1
            say(f"bad input {name} caught: {len(failed)} failures, as expected")
        else:
            status = 1
            say(f"FAIL: bad input {name} not caught as expected, missing: {missing}")
    say(f"{caught} of {len(faults)} bad inputs caught")
    say("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
