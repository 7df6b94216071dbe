#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CLOCKS = ("clk", "pclk")
PERIOD_NS = 10


# The kit ships RVT models only. The other flavours are the same cells under
# another suffix, so run-time copies are made by renaming.
def kit_models(work, tags):
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    paths = []
    for tag in sorted(tags):
        for name in KIT_MODELS:
            with open(os.path.join(source, name)) as handle:
                text = handle.read()
            target = os.path.join(work, "models", name.replace("_RVT_", f"_{tag}VT_").replace(".v", f"_{tag}.v"))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
            paths.append(target)
    return paths


def vt_tags(modules):
    tags = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
            if match:
                tags.add(match.group(1))
    return tags


def testbench(top, chains, cycles, seed):
    module = top
    inputs = [port for port in module.ports if module.direction[port] == "input"]
    outputs = [port for port in module.ports if module.direction[port] == "output"]
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  logic [{count - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append(f"  logic [{count - 1}:0] history [{cycles}];")
    lines.append(f"  int length [{count}];")
    lines.append(f"  logic invert [{count}];")
    lines.append("  logic clock = 0;")
    lines.append("  int errors = 0;")
    lines.append(f"  int state = {seed};")
    lines.append("")
    lines.append(f"  always #{PERIOD_NS / 2} clock = ~clock;")
    lines.append("")
    connections = []
    for port in inputs:
        if port in CLOCKS:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{port}('0)")
    for port in outputs:
        connections.append(".scan_out(scan_out)" if port == "scan_out" else f".{port}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for chain in sorted(chains):
        lines.append(f"    length[{chain}] = {len(chains[chain]['flops'])}; invert[{chain}] = {chains[chain]['invert']};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge clock);")
    lines.append(f"      for (int chain = 0; chain < {count}; chain++) begin")
    lines.append("        if (cycle >= length[chain] &&")
    lines.append("            scan_out[chain] !== (history[cycle - length[chain]][chain] ^ invert[chain])) begin")
    lines.append("          errors++;")
    lines.append("          if (errors <= 10)")
    lines.append('            $display("mismatch: scan_out[%0d] cycle %0d is %b, expected %b", chain, cycle,')
    lines.append("                     scan_out[chain], history[cycle - length[chain]][chain] ^ invert[chain]);")
    lines.append("        end")
    lines.append("      end")
    lines.append(f"      for (int chain = 0; chain < {count}; chain++)")
    lines.append("        scan_in[chain] = $random(state) & 1;")
    lines.append("      history[cycle] = scan_in;")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE errors=%0d", errors);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def fail(label, text):
    print(f"error: {text}")
    print(f"{label}: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final or placed netlist of the level")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block instantiated in the level")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--chains", required=True, help="package constant that gives the level's chain count")
    parser.add_argument("--package", default="rtl/dts_pkg.sv")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    label = f"scan shift {args.top}"

    os.makedirs(args.work, exist_ok=True)
    try:
        expected_chains = netlist.package_constants(args.package)[args.chains]
    except (OSError, KeyError):
        return fail(label, f"{args.package} gives no {args.chains}")
    try:
        modules = netlist.read_netlist(args.netlist)
        block_files = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            block_files[name] = path
            block_modules = netlist.read_netlist(path)
            if name not in block_modules:
                raise netlist.NetlistError(f"{path} has no module {name}")
            modules.update(block_modules)
    except (OSError, netlist.NetlistError) as error:
        return fail(label, str(error))
    if args.top not in modules:
        return fail(label, f"{args.netlist} has no module {args.top}")

    models = kit_models(args.work, vt_tags(modules))
    outputs = netlist.cell_outputs(models)

    # chains of the blocks first, then of the level through them
    errors = []
    blocks = {}
    top = modules[args.top]
    try:
        for name in block_files:
            chains, block_errors = netlist.trace_chains(modules[name], outputs)
            errors += [f"{name}: {line}" for line in block_errors]
            blocks[name] = {"module": modules[name], "chains": chains,
                            "scan_flops": netlist.scan_flops(modules[name])}
        chains, top_errors = netlist.trace_chains(top, outputs, blocks)
    except netlist.NetlistError as error:
        return fail(label, str(error))
    errors += top_errors
    if len(chains) != expected_chains:
        errors.append(f"{len(chains)} scan_out bits, the package gives {expected_chains}")

    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    flops = netlist.scan_flops(top, blocks)
    if len(set(on_chains)) != len(on_chains):
        errors.append(f"{len(on_chains) - len(set(on_chains))} flops lie on two chains")
    missing = sorted(set(flops) - set(on_chains))
    if missing:
        errors.append(f"{len(missing)} flops are on no chain, first {missing[0]}")
    if errors:
        for line in errors[:19]:
            print(f"error: {line}")
        print(f"{label}: FAIL")
        return 1

    lengths = [len(chain["flops"]) for chain in chains.values()]
    cycles = max(lengths) + 64
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top, chains, cycles, args.seed))
    image = os.path.join(args.work, "scan_shift.vvp")
    sources = [bench, args.netlist] + list(block_files.values()) + models
    compile_log = os.path.join(args.work, "iverilog.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return fail(label, f"iverilog failed, log in {compile_log}")
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    with open(os.path.join(args.work, "vvp.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    sys.stdout.write("".join(line + "\n" for line in run.stdout.splitlines() if line.startswith("mismatch")))
    done = re.search(r"^SHIFT DONE errors=(\d+)$", run.stdout, re.M)
    if run.returncode != 0 or done is None:
        return fail(label, f"the simulation did not finish, log in {args.work}/vvp.log")

    summary = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
               f"{len(on_chains)} flops, {cycles} cycles, {args.netlist}")
    if int(done.group(1)) > 0:
        print(f"{label}: FAIL ({done.group(1)} mismatches; {summary})")
        return 1
    print(f"{label}: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
