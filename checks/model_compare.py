import argparse
import csv
import os
import re
import subprocess
import sys

GROUPS = [
    ("setup", "setup at inputs", "late"),
    ("hold", "hold at inputs", "late"),
    ("clock_out_max", "clock to output, max", "late"),
    ("clock_out_min", "clock to output, min", "early"),
    ("combinational_max", "input to output, max", "late"),
    ("combinational_min", "input to output, min", "early"),
]
INSERTION = [("insertion_min", "min_clock_tree_path"), ("insertion_max", "max_clock_tree_path")]
SHOWN = 5


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|\n|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


def parse_liberty(path):
    # A simple attribute ends at its semicolon or, where that is missing, at
    # the end of its line, as in the area line that write_timing_model writes.
    stream = []
    for token in tokens(open(path).read()):
        if token == "\n":
            if stream and stream[-1] not in (";", "{", "}", "\n"):
                stream.append(token)
        else:
            stream.append(token)
    position = 0

    def take(newline=False):
        nonlocal position
        while not newline and position < len(stream) and stream[position] == "\n":
            position += 1
        if position >= len(stream):
            raise ValueError(f"{path}: unexpected end of file")
        position += 1
        return stream[position - 1]

    def peek():
        nonlocal position
        while position < len(stream) and stream[position] == "\n":
            position += 1
        return stream[position] if position < len(stream) else None

    def statement(parent):
        name = take()
        mark = take()
        if mark == ":":
            value = []
            while position < len(stream) and stream[position] not in (";", "\n"):
                value.append(take(newline=True))
            take(newline=True)
            parent.attributes[name] = " ".join(value).strip('"')
            return
        if mark != "(":
            raise ValueError(f"{path}: '{name}' followed by '{mark}'")
        args = []
        while peek() != ")":
            item = take()
            if item != ",":
                args.append(item.strip('"'))
        take()
        if peek() == "{":
            take()
            group = Group(name, args)
            while peek() != "}":
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if peek() == ";":
                take()
            parent.groups.append(Group(name, args))

    root = Group("root", [])
    statement(root)
    if peek() is not None:
        raise ValueError(f"{path}: text after the library group")
    return root.groups[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def read_model(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, expected one")
    cell = cells[0]
    widths = {}
    for bus_type in library.children("type"):
        widths[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))

    ports = []
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            ports.append((group.args[0], group.attributes["direction"], None))
            pins.append(group)
        elif group.kind == "bus":
            ports.append((group.args[0], group.attributes["direction"], widths[group.attributes["bus_type"]]))
            pins.extend(group.children("pin"))

    loads = set()
    insertion = {}
    for pin in pins:
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            for table in timing.groups:
                if kind in dict(INSERTION).values() and table.kind == "cell_rise":
                    insertion[kind] = numbers(table.children("values")[0].args)[0]
                template = library_template(library, table.args[0] if table.args else "scalar")
                axis = table.children("index_1")
                if template == "total_output_net_capacitance" and axis:
                    loads.update(numbers(axis[0].args))
    return cell.args[0], ports, sorted(loads), insertion


def library_template(library, name):
    for template in library.children("lu_table_template"):
        if template.args[0] == name:
            return template.attributes.get("variable_1")
    return None


def write_wrapper(path, cell, ports):
    names = [name for name, _, _ in ports]
    lines = [f"module model_wrapper ({', '.join(names)});"]
    for name, direction, width in ports:
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {bits}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_model ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_timing(args, side, environment, log, clock_slew=None):
    clock_slew = args.clock_slew if clock_slew is None else clock_slew
    environment = dict(os.environ, MODEL_SIDE=side, MODEL_CORNER=args.corner, MODEL_SDC=args.sdc,
                      MODEL_CLOCK_SLEW=str(clock_slew), **environment)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_compare.tcl")
    command = ["sta", "-no_splash", "-exit", "-threads", str(args.threads), script]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    errors = [line.rstrip() for line in open(log) if line.startswith(("error", "Error"))]
    for line in errors:
        print(line if line.startswith("error") else f"error: {line}")
    if status or errors:
        print(f"error: the {side} timing run failed (status {status}), log in {log}")
        return None
    for line in open(log):
        if line.startswith("note:"):
            print(line.rstrip())
    return read_values(environment["MODEL_CSV"])


def read_values(path):
    values = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            key = (row["group"], row["port"], row["related"], row["edge"], row["load"])
            values[key] = float(row["value"])
    return values


def optimism(group, model, flat):
    late = dict((name, side) for name, _, side in GROUPS)[group] == "late"
    return flat - model if late else model - flat


def worst_over_slews(runs):
    # Each arc takes the flat value that is hardest on the model over the runs
    # at the ends of the clock slew range, the largest in a late group and the
    # smallest in an early one. An arc that only one run times is an error,
    # because its worst end is unknown.
    sides = dict((name, side) for name, _, side in GROUPS)
    slews = sorted(runs)
    keys = set(runs[slews[0]])
    for slew in slews[1:]:
        if set(runs[slew]) != keys:
            missing = sorted(keys.symmetric_difference(runs[slew]))
            raise KeyError(f"the flat runs at {slews[0]:g} and {slew:g} ps time different arcs, "
                           f"for example {missing[0]}")
    worst = {}
    ends = {}
    for key in keys:
        values = [(runs[slew][key], slew) for slew in slews]
        if sides.get(key[0]) == "late":
            value, slew = max(values)
        elif sides.get(key[0]) == "early":
            value, slew = min(values)
        else:
            value, slew = values[-1]
        if len(values) > 1 and len({value for value, _ in values}) == 1:
            slew = None
        worst[key] = value
        ends[key] = slew
    return worst, ends


def describe(key):
    group, port, related, edge, load = key
    text = f"{port} {edge}"
    if group.startswith("combinational"):
        text = f"{related} to {port} {edge}"
    if load:
        text += f" at {float(load):g} fF"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--lib", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block-spef", nargs=2, action="append", default=[], metavar=("INSTANCES", "SPEF"))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock-slew", dest="clock_slews", type=float, nargs="+", required=True,
                        metavar="PS", help="one slew, or the low and high ends of a range")
    parser.add_argument("--pin-slews", help="slews that the level above brings to each input (CSV), "
                        "set on both sides instead of the SDC's driver")
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--loads", type=float, nargs="*")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    label = f"model comparison {args.level} {args.corner}"
    os.makedirs(args.work, exist_ok=True)
    stem = os.path.join(args.work, f"{args.level}_{args.corner}")

    def fail(text):
        print(f"error: {text}")
        print(f"{label}: FAIL")
        sys.exit(1)

    if len(args.clock_slews) > 2 or args.clock_slews != sorted(args.clock_slews):
        fail(f"--clock-slew takes one slew or a low and a high end, not {args.clock_slews}")
    clock_slews = sorted(set(args.clock_slews))

    # inputs
    given = [args.lib, args.spef, args.sdc] + args.netlist + [spef for _, spef in args.block_spef]
    missing = [path for path in given + ([args.pin_slews] if args.pin_slews else []) if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"error: no file {path}")
        fail(f"{len(missing)} inputs missing")
    try:
        cell, ports, loads, insertion = read_model(args.lib)
    except (ValueError, KeyError, IndexError) as problem:
        fail(f"{args.lib} not read: {problem}")
    if cell != args.level:
        fail(f"{args.lib} models {cell}, not {args.level}")
    loads = args.loads or loads
    if not loads:
        fail(f"{args.lib} has no load index, give the loads with --loads")

    # the model, then flat timing at the slews that the model's input driver gives
    # The model's arcs do not follow the clock pin slew, so the model is timed
    # once, and flat timing at each end of the range.
    wrapper = f"{stem}_wrapper.v"
    write_wrapper(wrapper, cell, ports)
    common = {"MODEL_LOADS": " ".join(f"{load:g}" for load in loads), "MODEL_INPUT_SLEWS": f"{stem}_model.csv",
              "MODEL_PIN_SLEWS": args.pin_slews or ""}
    model = run_timing(args, "model", dict(common, MODEL_LIB=args.lib, MODEL_TOP="model_wrapper",
                                            MODEL_NETLISTS=wrapper, MODEL_SPEF="", MODEL_BLOCK_SPEF="",
                                            MODEL_CSV=f"{stem}_model.csv"), f"{stem}_model.log",
                       clock_slews[-1])
    if model is None:
        fail("the model's timing run did not finish")
    runs = {}
    for slew in clock_slews:
        name = f"{stem}_flat" if len(clock_slews) == 1 else f"{stem}_flat_{slew:g}ps"
        runs[slew] = run_timing(args, "flat", dict(common, MODEL_LIB="", MODEL_TOP=args.level,
                                                   MODEL_NETLISTS=" ".join(args.netlist), MODEL_SPEF=args.spef,
                                                   MODEL_BLOCK_SPEF=" ".join(" ".join(pair) for pair in args.block_spef),
                                                   MODEL_CSV=f"{name}.csv"), f"{name}.log", slew)
        if runs[slew] is None:
            fail(f"the flat timing run at a clock pin slew of {slew:g} ps did not finish")
    try:
        flat, ends = worst_over_slews(runs)
    except KeyError as problem:
        fail(problem.args[0])

    # comparison
    errors = []
    worst = {}
    report = open(f"{stem}.rpt", "w")
    slews = [value for key, value in model.items() if key[0] == "input_slew"] or [0.0]
    clock = " to ".join(f"{slew:g}" for slew in clock_slews)
    source = f" (from {args.pin_slews})" if args.pin_slews else " (the SDC's driver)"
    print(f"clock pin slew {clock} ps, input slews {min(slews):.1f} to {max(slews):.1f} ps{source}, "
          f"loads {', '.join(f'{load:g}' for load in loads)} fF, bound {args.bound:g} ps; "
          f"a positive optimism is a model arc that is optimistic against flat timing")
    if len(clock_slews) > 1:
        print("each flat arc is taken at the end of the clock slew range that is hardest on the model "
              "(column 'at', '-' where both ends agree)")
    for group, title, _ in GROUPS:
        keys = sorted(key for key in set(flat) | set(model) if key[0] == group)
        if not keys:
            continue
        unmodelled = [key for key in keys if key not in model]
        extra = [key for key in keys if key not in flat]
        if unmodelled:
            errors.append(f"{title}: flat timing has {len(unmodelled)} arcs that the model lacks, "
                          f"for example {describe(unmodelled[0])} from {unmodelled[0][2]}")
        if extra:
            print(f"note: {title}: {len(extra)} model arcs without a flat path, for example {describe(extra[0])}")
        rows = [(optimism(group, model[key], flat[key]), key) for key in keys if key in model and key in flat]
        if not rows:
            continue
        rows.sort(key=lambda row: (-row[0], row[1]))
        worst[group] = rows[0]
        header = f"{'arc':<34} {'model ps':>10} {'flat ps':>10} {'model-flat':>10} {'optimism':>9} {'at ps':>6}"
        counts = ", ".join(f"{sum(1 for _, key in rows if ends[key] == slew)} at {slew:g} ps" for slew in clock_slews)
        counts += f", {sum(1 for _, key in rows if ends[key] is None)} equal" if len(clock_slews) > 1 else ""
        print(f"\n{title}: {len(rows)} arcs ({counts}), optimism {rows[-1][0]:.1f} to {rows[0][0]:.1f} ps")
        print(header)
        report.write(f"{title}\n{header}\n")
        for position, (excess, key) in enumerate(rows):
            end = "-" if ends[key] is None else f"{ends[key]:g}"
            line = (f"{describe(key):<34} {model[key]:>10.1f} {flat[key]:>10.1f} {model[key] - flat[key]:>10.1f} "
                    f"{excess:>9.1f} {end:>6}")
            report.write(line + "\n")
            if position < SHOWN or position == len(rows) - 1:
                if position == len(rows) - 1 and len(rows) > SHOWN + 1:
                    print(f"{'...':<34}")
                print(line)
        report.write("\n")
        over = [row for row in rows if row[0] > args.bound]
        if over:
            at = "" if ends[over[0][1]] is None else f" (clock pin at {ends[over[0][1]]:g} ps)"
            _, port, _, edge, _ = over[0][1]
            if args.pin_slews and ("input_slew", port, "", edge, "") in model:
                at += f" (input at {model[('input_slew', port, '', edge, '')]:.1f} ps)"
            errors.append(f"{title}: {len(over)} arcs optimistic by more than {args.bound:g} ps, "
                          f"worst {over[0][0]:.1f} ps at {describe(over[0][1])}{at}")

    # insertion, which the level above uses for its tree only
    print(f"\nclock insertion inside {args.level} (not judged)")
    print(f"{'arc':<34} {'model ps':>10} {'flat ps':>10} {'model-flat':>10} {'at ps':>6}")
    for group, kind in INSERTION:
        for slew in clock_slews:
            for key in sorted(key for key in runs[slew] if key[0] == group):
                if kind in insertion:
                    print(f"{key[1] + ' ' + kind:<34} {insertion[kind]:>10.1f} {runs[slew][key]:>10.1f} "
                          f"{insertion[kind] - runs[slew][key]:>10.1f} {slew:>6g}")
    report.close()

    if not worst:
        errors.append("no arc was compared")
    for line in errors:
        print(f"error: {line}")
    summary = ", ".join(f"{name} {worst[name][0]:+.1f} ps" for name, _, _ in GROUPS if name in worst)
    verdict = "FAIL" if errors else "PASS"
    print(f"{label}: {verdict} (worst optimism: {summary}; bound {args.bound:g} ps; tables in {stem}.rpt)")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
