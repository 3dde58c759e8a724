# Structural netlist reader

import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", text[1:-1])]
    return [net_name(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def read(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        module = Module(header.split("(")[0].strip())
        modules[module.name] = module
        for statement in rest.split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                if kind != "wire":
                    width = (int(high), int(low)) if high is not None else None
                    for name in names.split(","):
                        module.ports[net_name(name)] = (kind, width)
                continue
            assignment = ASSIGN.match(statement)
            if assignment:
                module.aliases[net_name(assignment.group(1))] = net_name(assignment.group(2))
                continue
            instance = INSTANCE.match(statement)
            if instance and instance.group(1) not in KEYWORDS:
                cell, name, connections = instance.groups()
                pins = {pin: split_nets(net) for pin, net in CONNECTION.findall(connections)}
                module.instances[net_name(name)] = (cell, pins)
    return modules


def drivers(module, modules):
    """Map each net to the instance, pin and bit that drive it."""
    driven = {}
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            if cell in modules:
                direction = modules[cell].ports[pin][0]
                bits = modules[cell].port_bits(pin)
            else:
                direction = "output" if pin in OUTPUT_PINS else "input"
                bits = [pin]
            if direction == "output":
                for bit, net in zip(bits, nets):
                    driven[net] = (name, bit)
    return driven
