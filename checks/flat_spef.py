#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
UNIT_SCALES = {
    "*T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "*C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "*L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
INDEX = re.compile(r"\*(\d+)")

# Tile port nodes are written with this mark before the port name, and the mark
# becomes the tile instance's own index once the instance is known.
PORT_MARK = "\x01"


class SpefError(Exception):
    pass


def lines_of(path):
    try:
        handle = open(path)
    except OSError as error:
        raise SpefError(f"no parasitics {path} ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            yield number, line.rstrip("\n")


def scale_value(text, factor):
    if factor == 1.0:
        return text
    return ":".join(f"{float(part) * factor:.6g}" for part in text.split(":"))


class Header:
    def __init__(self, path):
        self.path = path
        self.fields = {}
        self.order = []

    def add(self, number, line):
        key = line.split(None, 1)[0]
        if key not in HEADER_KEYS:
            raise SpefError(f"{self.path}:{number}: cannot read '{line}'")
        self.fields[key] = line.split(None, 1)[1] if " " in line else ""
        self.order.append(key)

    def check(self):
        missing = [key for key in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                                   "*T_UNIT", "*C_UNIT", "*R_UNIT") if key not in self.fields]
        if missing:
            raise SpefError(f"{self.path}: no {', '.join(missing)} in the header")
        for key in ("*DIVIDER", "*DELIMITER"):
            if len(self.fields[key]) != 1:
                raise SpefError(f"{self.path}: {key} '{self.fields[key]}' is not one character")

    def design(self):
        return self.fields["*DESIGN"].strip('"')

    def unit(self, key):
        if key not in self.fields:
            return 1.0
        parts = self.fields[key].split()
        if len(parts) != 2 or parts[1] not in UNIT_SCALES[key]:
            raise SpefError(f"{self.path}: cannot read {key} {self.fields[key]}")
        return float(parts[0]) * UNIT_SCALES[key][parts[1]]


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.connections = []
        self.capacitors = []
        self.resistors = []
        self.ports = []


def read_nets(path, numbered_lines, first_line, first_number):
    net = None
    section = None
    stream = iter(numbered_lines)
    number, line = first_number, first_line
    while True:
        if line.strip() == "" or line.startswith("//"):
            pass
        elif net is None:
            fields = line.split()
            if fields[0] != "*D_NET" or len(fields) != 3:
                raise SpefError(f"{path}:{number}: cannot read '{line}'")
            net = Net(fields[1], fields[2])
            section = None
        elif line.startswith("*CONN"):
            section = net.connections
        elif line.startswith("*CAP"):
            section = net.capacitors
        elif line.startswith("*RES"):
            section = net.resistors
        elif line.startswith("*END"):
            yield net
            net = None
        elif section is None:
            raise SpefError(f"{path}:{number}: cannot read '{line}' in net {net.name}")
        else:
            section.append((number, line))
        try:
            number, line = next(stream)
        except StopIteration:
            break
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")


def read_front(path):
    # header, name map and ports, up to the first *D_NET
    header = Header(path)
    names = {}
    ports = {}
    section = "header"
    numbered = lines_of(path)
    for number, line in numbered:
        stripped = line.strip()
        if stripped == "" or stripped.startswith("//"):
            continue
        if stripped.startswith("*D_NET"):
            header.check()
            return header, names, ports, numbered, number, line
        if stripped == "*NAME_MAP":
            section = "names"
        elif stripped == "*PORTS":
            section = "ports"
        elif section == "header":
            header.add(number, stripped)
        elif section == "names":
            fields = stripped.split(None, 1)
            if len(fields) != 2 or not re.fullmatch(r"\*\d+", fields[0]):
                raise SpefError(f"{path}:{number}: cannot read '{line}' in the name map")
            names[int(fields[0][1:])] = fields[1]
        elif section == "ports":
            fields = stripped.split()
            if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                raise SpefError(f"{path}:{number}: cannot read '{line}' in the ports")
            ports[fields[0]] = fields[1]
    raise SpefError(f"{path}: no *D_NET")


class Names:
    # Names are written with '/' as the divider. A '/' inside a name of the
    # input, which OpenROAD leaves unescaped when its divider is '|', is escaped.
    def __init__(self, divider):
        self.divider = divider

    def convert(self, name):
        if self.divider == "/":
            return name
        out = []
        escaped = False
        for character in name:
            if escaped:
                out.append(character)
                escaped = False
            elif character == "\\":
                out.append(character)
                escaped = True
            elif character == self.divider:
                out.append("/")
            elif character == "/":
                out.append("\\/")
            else:
                out.append(character)
        return "".join(out)


class Tile:
    def __init__(self, path, top_header):
        self.path = path
        header, names, ports, numbered, number, line = read_front(path)
        self.header = header
        self.names = names
        self.ports = ports
        self.last_index = max(names) if names else 0
        for key in ("*DELIMITER", "*BUS_DELIMITER", "*DESIGN_FLOW"):
            if header.fields.get(key) != top_header.fields.get(key):
                raise SpefError(f"{key} is '{header.fields.get(key)}' in {path} "
                                f"and '{top_header.fields.get(key)}' in {top_header.path}")
        self.delimiter = header.fields["*DELIMITER"]
        self.capacitance_factor = header.unit("*C_UNIT") / top_header.unit("*C_UNIT")
        self.resistance_factor = header.unit("*R_UNIT") / top_header.unit("*R_UNIT")
        self.time_factor = header.unit("*T_UNIT") / top_header.unit("*T_UNIT")
        # Only the nets on a port are kept parsed, the others as text.
        self.nets = []
        self.texts = []
        self.port_net = {}
        for net in read_nets(path, numbered, line, number):
            self.template(net)
            self.texts.append(net_text(net.name, net.total, net.connections, net.capacitors, net.resistors))
            if not net.ports:
                net.connections = net.capacitors = net.resistors = None
            self.nets.append(net)

    def node(self, token, number):
        # *N, *N:pin and *N:subnode keep their index, a bare name is a port
        if token.startswith("*"):
            if not re.fullmatch(r"\*\d+(" + re.escape(self.delimiter) + r"\S+)?", token):
                raise SpefError(f"{self.path}:{number}: cannot read node {token}")
            return token
        if self.delimiter in token or token not in self.ports:
            raise SpefError(f"{self.path}:{number}: node {token} is neither a port nor a mapped name")
        return PORT_MARK + token

    def template(self, net):
        if not INDEX.fullmatch(net.name):
            raise SpefError(f"{self.path}: net {net.name} is not written through the name map")
        net.total = scale_value(net.total, self.capacitance_factor)
        connections = []
        for number, line in net.connections:
            fields = line.split()
            if fields[0] == "*P":
                if fields[1] not in self.ports:
                    raise SpefError(f"{self.path}:{number}: {fields[1]} is no port")
                net.ports.append(fields[1])
                self.port_net.setdefault(fields[1], len(self.nets))
                fields = ["*I", PORT_MARK + fields[1]] + fields[2:]
            elif fields[0] == "*I":
                fields[1] = self.node(fields[1], number)
            else:
                raise SpefError(f"{self.path}:{number}: cannot read '{line}'")
            for position, field in enumerate(fields):
                if field == "*L":
                    fields[position + 1] = scale_value(fields[position + 1], self.capacitance_factor)
                elif field == "*S":
                    fields[position + 1] = scale_value(fields[position + 1], self.time_factor)
                    fields[position + 2] = scale_value(fields[position + 2], self.time_factor)
            connections.append(fields)
        capacitors = []
        for number, line in net.capacitors:
            fields = line.split()
            if len(fields) == 3:
                capacitors.append((self.node(fields[1], number), None,
                                   scale_value(fields[2], self.capacitance_factor)))
            elif len(fields) == 4:
                capacitors.append((self.node(fields[1], number), self.node(fields[2], number),
                             scale_value(fields[3], self.capacitance_factor)))
            else:
                raise SpefError(f"{self.path}:{number}: cannot read '{line}'")
        resistors = []
        for number, line in net.resistors:
            fields = line.split()
            if len(fields) != 4:
                raise SpefError(f"{self.path}:{number}: cannot read '{line}'")
            resistors.append((self.node(fields[1], number), self.node(fields[2], number),
                              scale_value(fields[3], self.resistance_factor)))
        net.connections = connections
        net.capacitors = capacitors
        net.resistors = resistors

    def place(self, text, offset, instance_index):
        text = INDEX.sub(lambda match: f"*{int(match.group(1)) + offset}", text)
        return text.replace(PORT_MARK, f"*{instance_index}{self.delimiter}")


def net_text(name, total, connections, capacitors, resistors):
    lines = [f"\n*D_NET {name} {total}", "*CONN"]
    lines += [" ".join(fields) for fields in connections]
    lines.append("*CAP")
    for number, (node, other, value) in enumerate(capacitors, 1):
        lines.append(f"{number} {node} {value}" if other is None else f"{number} {node} {other} {value}")
    lines.append("*RES")
    for number, (node, other, value) in enumerate(resistors, 1):
        lines.append(f"{number} {node} {other} {value}")
    lines.append("*END")
    return "\n".join(lines) + "\n"


def top_node(token, path, number, delimiter):
    if token.startswith("*") and not re.fullmatch(r"\*\d+(" + re.escape(delimiter) + r"\S+)?", token):
        raise SpefError(f"{path}:{number}: cannot read node {token}")
    return token


def parse_top_net(net, path, delimiter):
    connections = []
    for number, line in net.connections:
        fields = line.split()
        if fields[0] not in ("*P", "*I") or len(fields) < 3:
            raise SpefError(f"{path}:{number}: cannot read '{line}'")
        connections.append((number, fields))
    capacitors = []
    for number, line in net.capacitors:
        fields = line.split()
        if len(fields) == 3:
            capacitors.append((top_node(fields[1], path, number, delimiter), None, fields[2]))
        elif len(fields) == 4:
            capacitors.append((top_node(fields[1], path, number, delimiter),
                         top_node(fields[2], path, number, delimiter), fields[3]))
        else:
            raise SpefError(f"{path}:{number}: cannot read '{line}'")
    resistors = []
    for number, line in net.resistors:
        fields = line.split()
        if len(fields) != 4:
            raise SpefError(f"{path}:{number}: cannot read '{line}'")
        resistors.append((top_node(fields[1], path, number, delimiter),
                          top_node(fields[2], path, number, delimiter), fields[3]))
    return connections, capacitors, resistors


def find_tile_instances(path, design, delimiter):
    # instances whose pins the top's nets name with the tile's cell
    pattern = re.compile(r"^\*I\s+\*(\d+)" + re.escape(delimiter) + r"\S+\s+\S+\s+.*\*D\s+"
                         + re.escape(design) + r"\s*$")
    found = set()
    for _, line in lines_of(path):
        if line.startswith("*I"):
            match = pattern.match(line)
            if match:
                found.add(int(match.group(1)))
    return found


def add(first, second):
    return f"{float(first) + float(second):.6g}"


def join(connections, capacitors, resistors, tile, tile_net, instance_index, offset):
    # The tile pin is one node of both networks, so its capacitances are summed
    # into one entry and the tile's net is hung from it.
    def placed(token):
        return tile.place(token, offset, instance_index)

    pin_capacitors = {}
    merged_capacitors = []
    for node, other, value in capacitors:
        if other is None:
            pin_capacitors[node] = len(merged_capacitors)
        merged_capacitors.append([node, other, value])
    for node, other, value in tile_net.capacitors:
        node = placed(node)
        other = placed(other) if other is not None else None
        if other is None and node in pin_capacitors:
            entry = merged_capacitors[pin_capacitors[node]]
            entry[2] = add(entry[2], value)
        else:
            merged_capacitors.append([node, other, value])
    merged_connections = [fields for fields in connections]
    for fields in tile_net.connections:
        fields = [placed(field) for field in fields]
        if fields[1].startswith(f"*{instance_index}{tile.delimiter}"):
            continue
        merged_connections.append(fields)
    merged_resistors = list(resistors) + [(placed(node), placed(other), value)
                                          for node, other, value in tile_net.resistors]
    return merged_connections, [tuple(entry) for entry in merged_capacitors], merged_resistors


def write_flat(out, top, tile, instance_indices, offsets):
    header, top_names, top_ports, numbered, number, line = top
    delimiter = header.fields["*DELIMITER"]
    top_text = Names(header.fields["*DIVIDER"])
    tile_text = Names(tile.header.fields["*DIVIDER"])
    joined = {index: {} for index in instance_indices}
    counts = {"top nets": 0, "joined nets": 0, "tile pins": 0, "tile nets": 0, "ports left alone": 0}

    for key in header.order:
        value = header.fields[key]
        if key == "*DIVIDER":
            value = "/"
        elif key == "*PROGRAM":
            value = '"flat_spef.py"'
        out.write(f"{key} {value}\n")

    out.write("\n*NAME_MAP\n")
    for index, name in top_names.items():
        out.write(f"*{index} {top_text.convert(name)}\n")
    for instance_index in instance_indices:
        prefix = top_text.convert(top_names[instance_index]) + "/"
        offset = offsets[instance_index]
        for index, name in tile.names.items():
            out.write(f"*{index + offset} {prefix}{tile_text.convert(name)}\n")

    out.write("\n*PORTS\n")
    for name, direction in top_ports.items():
        out.write(f"{top_text.convert(name)} {direction}\n")

    # top nets, each joined with the tile nets at its tile pins
    for net in read_nets(header.path, numbered, line, number):
        counts["top nets"] += 1
        connections, capacitors, resistors = parse_top_net(net, header.path, delimiter)
        total = net.total
        kept_connections = []
        pins = []
        for connection_number, fields in connections:
            match = re.fullmatch(r"\*(\d+)" + re.escape(delimiter) + r"(\S+)", fields[1])
            if fields[0] == "*I" and match and int(match.group(1)) in joined:
                instance_index, port = int(match.group(1)), match.group(2)
                if port not in tile.ports:
                    raise SpefError(f"{header.path}:{connection_number}: {top_names[instance_index]} "
                                    f"has no port {port} in {tile.path}")
                pins.append((instance_index, port))
                if port in tile.port_net:
                    continue
            kept_connections.append(fields)
        for instance_index, port in pins:
            if port not in tile.port_net:
                continue
            tile_index = tile.port_net[port]
            previous = joined[instance_index].get(tile_index)
            if previous is not None and previous != net.name:
                raise SpefError(f"tile net {tile.nets[tile_index].name} of {top_names[instance_index]} "
                                f"meets top nets {previous} and {net.name}")
            if previous is not None:
                continue
            joined[instance_index][tile_index] = net.name
            tile_net = tile.nets[tile_index]
            kept_connections, capacitors, resistors = join(kept_connections, capacitors, resistors, tile,
                                                           tile_net, instance_index, offsets[instance_index])
            total = add(total, tile_net.total)
            counts["tile pins"] += 1
        if pins:
            counts["joined nets"] += 1
        out.write(net_text(net.name, total, kept_connections, capacitors, resistors))

    # tile nets that no top net took in
    for instance_index in instance_indices:
        offset = offsets[instance_index]
        chunk = []
        for tile_index, tile_net in enumerate(tile.nets):
            if tile_index in joined[instance_index]:
                continue
            if tile_net.ports:
                counts["ports left alone"] += 1
            chunk.append(tile.texts[tile_index])
            counts["tile nets"] += 1
            if len(chunk) == 4096:
                out.write(tile.place("".join(chunk), offset, instance_index))
                chunk = []
        out.write(tile.place("".join(chunk), offset, instance_index))
    return counts


def stitch(top_path, tile_path, out_path):
    top = read_front(top_path)
    header, top_names = top[0], top[1]
    tile = Tile(tile_path, header)
    design = tile.header.design()

    instance_indices = sorted(find_tile_instances(top_path, design, header.fields["*DELIMITER"]),
                              key=lambda index: top_names.get(index, ""))
    if not instance_indices:
        raise SpefError(f"no pin of a {design} instance in {top_path}")
    for index in instance_indices:
        if index not in top_names:
            raise SpefError(f"{top_path}: no name map entry *{index}")
    top_last = max(top_names) if top_names else 0
    offsets = {index: top_last + position * tile.last_index
               for position, index in enumerate(instance_indices)}

    # Sessions of one corner may stitch the same file at once, so each writes
    # a file of its own and moves it into place whole.
    part_path = f"{out_path}.{os.getpid()}.part"
    try:
        with open(part_path, "w") as out:
            counts = write_flat(out, top, tile, instance_indices, offsets)
    except BaseException:
        if os.path.exists(part_path):
            os.remove(part_path)
        raise
    os.replace(part_path, out_path)

    return (f"{len(instance_indices)} tiles, {counts['top nets']} top nets, "
            f"{counts['joined nets']} of them joined at {counts['tile pins']} tile pins, "
            f"{counts['tile nets']} tile nets, "
            f"{counts['ports left alone']} of them on a tile port left alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    label = f"flat parasitics {os.path.basename(args.out)}"
    try:
        summary = stitch(args.top, args.tile, args.out)
    except (SpefError, OSError) as error:
        # An older file of the same name must not be read in its place.
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"error: {error}")
        print(f"{label}: FAIL")
        return 1
    print(f"{label}: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
