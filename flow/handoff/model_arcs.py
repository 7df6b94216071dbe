import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tile"))
import view_arcs
import model_compare

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
KEPT = ("min_clock_tree_path", "max_clock_tree_path")
JUDGED = ("setup", "hold", "clock_out_max", "clock_out_min", "combinational_max", "combinational_min")


def timing_run(args, side, view, cell, ports, loads):
    stem = os.path.join(args.work, f"{cell}_{args.corner}")
    wrapper = f"{stem}_wrapper.v"
    model_compare.write_wrapper(wrapper, cell, ports)
    environment = {
        "MODEL_LOADS": " ".join(f"{load:g}" for load in loads),
        "MODEL_INPUT_SLEWS": f"{stem}_model.csv",
        "MODEL_CSV": f"{stem}_{side}.csv",
        "MODEL_LIB": view if side == "model" else "",
        "MODEL_TOP": "model_wrapper" if side == "model" else cell,
        "MODEL_NETLISTS": wrapper if side == "model" else " ".join(args.netlist),
        "MODEL_SPEF": "" if side == "model" else args.spef,
        "MODEL_BLOCK_SPEF": "" if side == "model" else " ".join(" ".join(pair) for pair in args.block_spef),
    }
    values = model_compare.run_timing(args, side, environment, f"{stem}_{side}.log")
    if values is None:
        sys.exit(f"error: the {side} timing run for {args.out} failed")
    return values


def of_clock(values, clock):
    return {(group, port, edge, load): value
            for (group, port, related, edge, load), value in values.items() if related == clock}


def attribute(block, name):
    for line in block:
        if match := re.match(rf'\s*{name} : "?([^";]+)"?;', line):
            return match.group(1)
    return None


def without_output_capacitance(path):
    # The tables already hold the port's own net, so a pin capacitance would
    # count it twice at the level above. The model is timed without it.
    lines = []
    direction = None
    for line in open(path).readlines():
        direction = attribute([line], "direction") or direction
        if direction == "output":
            line = re.sub(r"^(\s*capacitance : )[\d.]+", r"\g<1>0.0000", line)
        lines.append(line)
    return lines


def widened(block, pin, loads, model):
    # write_timing_model gives each output its own loads, and the comparison
    # times every output at all of them. Each delay table is widened to every
    # load, so that no compared load falls outside the table, where OpenSTA
    # would extrapolate. A new point takes the model's own arrival over its
    # derate, which the rewrite then scales like any other.
    result = []
    table = index = None
    for line in block:
        if match := re.match(r"\s*(\w+)\(template", line):
            table = match.group(1)
        if table in ("cell_rise", "cell_fall"):
            if match := re.match(r'(\s*index_1\(")[^"]+("\).*)', line, re.S):
                index = [float(value) for value in re.search(r'"([^"]+)"', line).group(1).split(",")]
                line = match.group(1) + ",  ".join(f"{load:.5f}" for load in loads) + match.group(2)
            elif "values(" in line:
                raw = view_arcs.values_of(line)
                edge = table.split("_")[1]
                arrival = {load: model[("clock_out_max", pin, edge, f"{load:g}")] for load in loads}
                derate = arrival[index[0]] / raw[0]
                line = view_arcs.with_values(line, [raw[index.index(load)] if load in index else arrival[load] / derate
                                                    for load in loads])
        result.append(line)
    return result


def rewrite(lines, flat, model, loads):
    # An arc that neither timing run sees, because the SDC cuts its paths or
    # bounds them with set_max_delay, is kept as written. An arc that only the
    # model's run sees stops the rewrite.
    timed = {key[:3] for key in model} | {key[:3] for key in flat}
    pin = None
    replaced = 0
    kept = []
    result = []
    for block in view_arcs.blocks(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', block[0]):
            pin = match.group(1)
        if len(block) == 1:
            result.extend(block)
            continue

        kind = attribute(block, "timing_type") or "combinational"
        clock = attribute(block, "related_pin")
        group = CHECKS.get(kind, "clock_out_max" if kind == "rising_edge" else None)
        if group and (group, pin, clock) not in timed:
            kept.append(f"{pin} {kind}")
            result.extend(block)
        elif kind in CHECKS:
            edge = None
            for line in block:
                if match := re.match(r"\s*(rise|fall)_constraint\(", line):
                    edge = match.group(1)
                if "values(" in line:
                    line = view_arcs.with_values(line, [flat[(group, pin, clock, edge, "")]])
                    replaced += 1
                result.append(line)
        elif kind == "rising_edge":
            # A max arrival below the min one comes from a path of the
            # crossing bound, whose set_max_delay ignores the clock latency.
            # The output's late tables then keep write_timing_model's latest
            # arrival, which the level above derates.
            clock_flat = of_clock(flat, clock)
            clock_model = of_clock(model, clock)
            late = [key for key in clock_flat if key[0] == "clock_out_max" and key[1] == pin]
            if any(clock_flat[key] < clock_flat[("clock_out_min",) + key[1:]] for key in late):
                clock_flat.update((key, clock_model[key]) for key in late)
                kept.append(f"{pin} late clock to output")
            result.extend(view_arcs.clock_to_output(widened(block, pin, loads, clock_model), pin,
                                                    clock_flat, clock_model))
            replaced += 4
        elif kind in KEPT:
            result.extend(block)
        else:
            raise KeyError(f"{kind} arc of {pin}")
    return result, replaced, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    for option in ("--corner", "--spef", "--sdc", "--work"):
        parser.add_argument(option, required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block-spef", nargs=2, action="append", default=[], metavar=("INSTANCES", "SPEF"))
    parser.add_argument("--clock-slew", type=float, required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    cell, ports, loads, _ = model_compare.read_model(args.raw)

    lines = without_output_capacitance(args.raw)
    prepared = os.path.join(args.work, os.path.basename(args.out) + ".prepared")
    with open(prepared, "w") as handle:
        handle.write("".join(lines))

    model = timing_run(args, "model", prepared, cell, ports, loads)
    flat = timing_run(args, "flat", None, cell, ports, loads)

    # arcs that the model lacks
    timed = {key[:3] for key in model if key[0] in JUDGED}
    lacking = sorted({key[:3] for key in flat if key[0] in JUDGED} - timed)
    for group, port, clock in lacking[:10]:
        print(f"error: flat timing has a {group} arc of {port} from {clock} that the model lacks")
    if lacking:
        sys.exit(f"error: {len(lacking)} flat arcs missing from {args.raw}")

    try:
        result, replaced, kept = rewrite(lines, flat, model, loads)
    except KeyError as missing:
        sys.exit(f"error: no flat value for {missing}")
    with open(args.out, "w") as handle:
        handle.write("".join(result))
    print(f"{args.out}: {replaced} tables from flat timing, {len(kept)} arcs or late tables kept as written")
    for name in sorted({re.sub(r"\[\d+\]", "[*]", arc) for arc in kept}):
        print(f"note: kept {name}")


if __name__ == "__main__":
    main()
