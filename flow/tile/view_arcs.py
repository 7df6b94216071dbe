import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import model_compare

CHECKS = ("setup_rising", "hold_rising")
SLEW_TEMPLATE = "check_input_slew"


def measure(args, side, view, cell, ports, loads, clock_slew):
    stem = os.path.join(args.work, f"{cell}_{args.corner}")
    name = f"{stem}_{side}" if side == "model" or len(args.clock_slews) == 1 else f"{stem}_{side}_{clock_slew:g}ps"
    wrapper = f"{stem}_wrapper.v"
    model_compare.write_wrapper(wrapper, cell, ports)
    common = {"MODEL_LOADS": " ".join(f"{load:g}" for load in loads), "MODEL_INPUT_SLEWS": f"{stem}_model.csv"}
    if side == "flat" and args.input_slews:
        common["MODEL_SWEEP_SLEWS"] = " ".join(f"{slew:g}" for slew in args.input_slews)
    if side == "model":
        environment = dict(common, MODEL_LIB=view, MODEL_TOP="model_wrapper", MODEL_NETLISTS=wrapper,
                           MODEL_SPEF="", MODEL_BLOCK_SPEF="")
    else:
        environment = dict(common, MODEL_LIB="", MODEL_TOP=cell, MODEL_NETLISTS=args.netlist,
                           MODEL_SPEF=args.spef, MODEL_BLOCK_SPEF="")
    values = model_compare.run_timing(args, side, dict(environment, MODEL_CSV=f"{name}.csv"), f"{name}.log",
                                      clock_slew)
    if values is None:
        sys.exit(f"error: the {side} timing run for {args.out} failed")
    return values


def by_pin(values):
    return {(group, port, edge, load): value for (group, port, _, edge, load), value in values.items()}


def blocks(lines):
    # single lines, and each timing group whole
    block = []
    depth = 0
    for line in lines:
        if not block and not re.match(r"\s*timing\(\)\s*\{", line):
            yield [line]
            continue
        block.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            yield block
            block = []


def values_of(line):
    return [float(value) for value in re.search(r'values\("([^"]+)"\)', line).group(1).split(",")]


def with_values(line, values):
    return re.sub(r'values\("[^"]+"\)', 'values("' + ",".join(f"{value:.5f}" for value in values) + '")', line)


def slew_points(group, pin, edge, flat, model, input_slews):
    # The slew of the SDC's driver at this pin and edge joins the swept slews,
    # so that the table holds the value of a view without tables too.
    driver = model[("input_slew", pin, edge, "")]
    points = {driver: flat[(group, pin, edge, "")]}
    for slew in input_slews:
        if abs(slew - driver) >= 0.01:
            points[slew] = flat[(group, pin, edge, f"{slew:g}")]
    slews = sorted(points)
    return slews, [points[slew] for slew in slews]


def rewrite(lines, flat, model, input_slews):
    pin = None
    replaced = 0
    result = []
    for block in blocks(lines):
        head = block[0]
        if match := re.match(r'\s*pin\("([^"]+)"\)', head):
            pin = match.group(1)
        if len(block) == 1:
            result.append(head)
            continue

        kind = next(re.search(r"timing_type : (\w+);", line).group(1) for line in block if "timing_type" in line)
        if kind in CHECKS:
            table = None
            for line in block:
                if match := re.match(r"\s*(\w+)_constraint\(", line):
                    table = match.group(1)
                    if input_slews:
                        line = re.sub(r"_constraint\(\w+\)", f"_constraint({SLEW_TEMPLATE})", line)
                if "values(" in line:
                    group = kind.split("_")[0]
                    if input_slews:
                        slews, values = slew_points(group, pin, table, flat, model, input_slews)
                        indent = re.match(r"\s*", line).group(0)
                        result.append(f'{indent}index_1("{", ".join(f"{slew:.3f}" for slew in slews)}");\n')
                        line = with_values(line, values)
                    else:
                        line = with_values(line, [flat[(group, pin, table, "")]])
                    replaced += 1
                result.append(line)
        elif kind == "rising_edge":
            result.extend(clock_to_output(block, pin, flat, model))
            replaced += 4
        else:
            result.extend(block)
    return result, replaced


def with_template(lines, input_slews):
    # Every check table gives its own index, because the first point is the
    # driver's slew at that pin and edge.
    first = next(number for number, line in enumerate(lines) if re.match(r"\s*lu_table_template\(", line))
    indent = re.match(r"\s*", lines[first]).group(0)
    template = [f"{indent}lu_table_template({SLEW_TEMPLATE}) {{\n",
                f"{indent}  variable_1 : constrained_pin_transition;\n",
                f'{indent}  index_1("{", ".join(f"{slew:.3f}" for slew in input_slews)}");\n',
                f"{indent}}}\n"]
    return lines[:first] + template + lines[first:]


def clock_to_output(block, pin, flat, model):
    # The early and late groups differ only in sdf_cond, because OpenSTA keeps
    # one of two groups that are otherwise equal, and case analysis at the
    # level above would switch off one of two when conditions. Each table is
    # scaled by the flat arrival over the view's own arrival at the same load,
    # so that the derates of the level above give back the flat arrival. A late
    # value below the early one takes the early one, which keeps min exact.
    indent = re.match(r"\s*", block[1]).group(0)
    early = [block[0], f'{indent}sdf_cond : "early";\n']
    late = [block[0], f'{indent}sdf_cond : "late";\n']
    table = loads = None
    for line in block[1:]:
        if match := re.match(r"\s*(\w+)\(template", line):
            table = match.group(1)
        if match := re.match(r'\s*index_1\("([^"]+)"\)', line):
            loads = [f"{float(value):g}" for value in match.group(1).split(",")]
        if "values(" in line and table in ("cell_rise", "cell_fall"):
            edge = table.split("_")[1]
            raw = values_of(line)
            early_values = [value * flat[("clock_out_min", pin, edge, load)] / model[("clock_out_min", pin, edge, load)]
                            for value, load in zip(raw, loads)]
            late_values = [max(early_value, value * flat[("clock_out_max", pin, edge, load)]
                               / model[("clock_out_max", pin, edge, load)])
                           for value, early_value, load in zip(raw, early_values, loads)]
            early.append(with_values(line, early_values))
            late.append(with_values(line, late_values))
        else:
            early.append(line)
            late.append(line)
    return early + late


def with_max_transition(lines, limit, clocks):
    """Give each data input of the view a max_transition of limit ps."""
    result = []
    group = None
    added = 0
    for line in lines:
        if match := re.match(r'\s*(?:pin|bus)\("?([^")]+)"?\)\s*\{', line):
            group = match.group(1)
        result.append(line)
        if (match := re.match(r"(\s*)direction : input;", line)) and group not in clocks:
            result.append(f"{match.group(1)}max_transition : {limit:g};\n")
            added += 1
    return result, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock-slew", dest="clock_slews", type=float, nargs="+", required=True, metavar="PS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--input-slew", dest="input_slews", type=float, nargs="*", default=[], metavar="PS",
                        help="input slews of the check tables, besides the SDC driver's own")
    parser.add_argument("--input-max-transition", dest="input_max_transition", type=float, metavar="PS",
                        help="max_transition of each data input, so that the level above bounds their slews")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if len(args.clock_slews) > 2 or args.clock_slews != sorted(args.clock_slews):
        sys.exit(f"error: --clock-slew takes one slew or a low and a high end, not {args.clock_slews}")
    if args.input_slews != sorted(set(args.input_slews)) or any(slew <= 0 for slew in args.input_slews):
        sys.exit(f"error: --input-slew takes rising positive slews, not {args.input_slews}")
    args.clock_slews = sorted(set(args.clock_slews))
    os.makedirs(args.work, exist_ok=True)
    cell, ports, loads, _ = model_compare.read_model(args.raw)

    # The port's own net is inside the tables, so an output pin adds no
    # capacitance of its own. The view is timed without it before the tables
    # are scaled.
    prepared = []
    direction = None
    for line in open(args.raw).read().splitlines(keepends=True):
        if match := re.match(r"\s*direction : (\w+);", line):
            direction = match.group(1)
        if direction == "output" and (match := re.match(r"(\s*capacitance : )[\d.]+(;.*)", line, re.S)):
            line = f"{match.group(1)}0.0000{match.group(2)}"
        prepared.append(line)
    prepared_view = os.path.join(args.work, os.path.basename(args.out) + ".prepared")
    with open(prepared_view, "w") as handle:
        handle.write("".join(prepared))

    # Each check and clock-to-output arc is written at the end of the clock
    # slew range that is hardest on the level above, as model_compare.py
    # judges it. The model's own arcs do not follow the clock slew.
    model = by_pin(measure(args, "model", prepared_view, cell, ports, loads, args.clock_slews[-1]))
    runs = {slew: measure(args, "flat", None, cell, ports, loads, slew) for slew in args.clock_slews}
    try:
        flat, ends = model_compare.worst_over_slews(runs)
    except KeyError as problem:
        sys.exit(f"error: {problem.args[0]}")

    def count_ends(name, keys):
        counts = ", ".join(f"{sum(1 for key in keys if ends[key] == slew)} at {slew:g} ps" for slew in args.clock_slews)
        print(f"{name}: {len(keys)} arcs, {counts}, {sum(1 for key in keys if ends[key] is None)} equal")

    for group in ("setup", "hold", "clock_out_max", "clock_out_min"):
        keys = [key for key in ends if key[0] == group]
        if group in ("setup", "hold"):
            count_ends(group, [key for key in keys if not key[4]])
            if args.input_slews:
                count_ends(f"{group} at the other input slews", [key for key in keys if key[4]])
        else:
            count_ends(group, keys)
    flat = by_pin(flat)
    try:
        result, replaced = rewrite(prepared, flat, model, args.input_slews)
    except KeyError as missing:
        sys.exit(f"error: no timed value for {missing}")
    if args.input_slews:
        result = with_template(result, args.input_slews)
    if args.input_max_transition:
        if args.input_slews and args.input_max_transition > args.input_slews[-1]:
            sys.exit(f"error: the inputs' max_transition {args.input_max_transition:g} ps lies beyond the "
                     f"check tables, which end at {args.input_slews[-1]:g} ps")
        result, limited = with_max_transition(result, args.input_max_transition, ("clk", "VDD", "VSS"))
        print(f"{args.out}: max_transition {args.input_max_transition:g} ps on {limited} input pins and buses")

    with open(args.out + ".part", "w") as handle:
        handle.write("".join(result))
    os.replace(args.out + ".part", args.out)
    print(f"{args.out}: {replaced} tables from flat timing")


if __name__ == "__main__":
    main()
