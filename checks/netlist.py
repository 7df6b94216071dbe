import ast
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of netlist")
        if value is not None and text != value:
            raise NetlistError(f"expected '{value}', found '{text}' at token {self.position}")
        self.position += 1
        return text

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take() == "}":
                    return bits
        if kind == "const":
            self.take()
            return [f"const:{text}"]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def parse_module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire"):
                bus = self.parse_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports.append(name)
                        module.direction[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.parse_expression(module)
                self.take("=")
                source = self.parse_expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                for left, right in zip(target, source):
                    module.instances.append(("assign", f"assign_{left}", {"Y": [left], "A": [right]}))
            else:
                cell = keyword
                if self.peek()[1] == "#":
                    raise NetlistError(f"parameterised instance of {cell} in {module.name}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.parse_expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.parse_module()
                modules[module.name] = module
        return modules


def arithmetic(node, values):
    if isinstance(node, ast.Expression):
        return arithmetic(node.body, values)
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name) and node.id in values:
        return values[node.id]
    if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult)):
        left = arithmetic(node.left, values)
        right = arithmetic(node.right, values)
        return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right}[type(node.op)]
    raise ValueError("not plain arithmetic")


def package_constants(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = arithmetic(ast.parse(expression.strip(), mode="eval"), values)
        except (SyntaxError, ValueError):
            continue
    return values


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).parse()


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def cell_outputs(model_paths):
    outputs = {}
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", match.group(3), re.M):
                names.update(part.strip() for part in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def trace_chains(module, outputs, blocks=None, scan_in="scan_in", scan_out="scan_out"):
    # Each chain is walked back from its scan_out bit through buffers,
    # inverters and scan flops (QN to SI) to a scan_in bit. A hardened block
    # on the way counts with the length and inversion of its own chain.
    blocks = blocks or {}
    inputs = set()
    for port in module.ports:
        if module.direction[port] == "input":
            inputs.update(port_bits(module, port))
    driver = {}
    for cell, name, pins in module.instances:
        if cell in blocks:
            block = blocks[cell]
            for pin, bits in pins.items():
                if block["module"].direction.get(pin) == "output":
                    for port_bit, net in zip(port_bits(block["module"], pin), bits):
                        driver[net] = (cell, name, pins, port_bit)
            continue
        names = {"Y"} if cell == "assign" else outputs.get(cell)
        if names is None:
            raise NetlistError(f"no model for cell {cell} ({name})")
        for pin in names & set(pins):
            for net in pins[pin]:
                driver[net] = (cell, name, pins, pin)

    chains = {}
    errors = []
    for out_bit in port_bits(module, scan_out):
        chain = int(out_bit[len(scan_out) + 1:-1])
        net = out_bit
        flops = []
        invert = 0
        steps = 0
        while True:
            steps += 1
            if steps > 100000:
                errors.append(f"{out_bit}: the chain loops")
                break
            if net in inputs:
                if net != f"{scan_in}[{chain}]":
                    errors.append(f"{out_bit}: the chain starts at {net}")
                break
            if net not in driver:
                errors.append(f"{out_bit}: net {net} has no driver")
                break
            cell, name, pins, pin = driver[net]
            if cell in blocks:
                match = re.fullmatch(rf"{scan_out}\[(\d+)\]", pin)
                if not match:
                    errors.append(f"{out_bit}: reaches {name}/{pin}")
                    break
                index = int(match.group(1))
                inner = blocks[cell]["chains"][index]
                flops += [f"{name}/{flop}" for flop in reversed(inner["flops"])]
                invert ^= inner["invert"]
                block_module = blocks[cell]["module"]
                bit = port_bits(block_module, scan_in).index(f"{scan_in}[{index}]")
                net = pins[scan_in][bit]
            elif cell.startswith("SDFH") and pin == "QN":
                flops.append(name)
                invert ^= 1
                net = pins["SI"][0]
            elif cell.startswith("INV"):
                invert ^= 1
                net = pins["A"][0]
            elif cell.startswith(("BUF", "HB")) or cell == "assign":
                net = pins["A"][0]
            else:
                errors.append(f"{out_bit}: reaches {cell} {name}/{pin}")
                break
        if not flops:
            errors.append(f"{out_bit}: the chain holds no flop")
        chains[chain] = {"flops": list(reversed(flops)), "invert": invert}
    return chains, errors


def scan_flops(module, blocks=None):
    blocks = blocks or {}
    found = []
    for cell, name, pins in module.instances:
        if cell in blocks:
            found += [f"{name}/{flop}" for flop in blocks[cell]["scan_flops"]]
        elif cell.startswith(("SDF", "DFF")):
            found.append(name)
    return found
