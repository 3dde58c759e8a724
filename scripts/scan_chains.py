# Scan chain tracing

import re

import netlist

PASS_THROUGH = {"A": re.compile(r"sg13g2_(buf|dlygate|dlygate4sd\d)_?\w*"), "D": re.compile(r"sg13g2_dllrq_\w+")}


def trace(modules, top, port):
    """Follow a scan output back to its scan input and return the flops in shift order."""
    module = modules[top]
    driven = netlist.drivers(module, modules)
    flops = []
    net = port
    seen = set()
    while True:
        net = module.aliases.get(net, net)
        if net in seen:
            raise ValueError(f"{top}: loop at net {net}")
        seen.add(net)
        if re.fullmatch(r"scan_in\[\d+\]", net):
            flops.reverse()
            return net, flops
        if net not in driven:
            raise ValueError(f"{top}: net {net} on the way to {port} has no driver")
        name, pin = driven[net]
        cell, pins = module.instances[name]
        if "SCD" in pins and pin == "Q":
            flops.append(name)
            net = pins["SCD"][0]
        elif cell in modules and re.fullmatch(r"scan_out\[\d+\]", pin):
            source, inner = trace(modules, cell, pin)
            flops.extend(f"{name}/{flop}" for flop in reversed(inner))
            index = modules[cell].port_bits("scan_in").index(source)
            net = pins["scan_in"][index]
        else:
            for input_pin, pattern in PASS_THROUGH.items():
                if pattern.fullmatch(cell):
                    net = pins[input_pin][0]
                    break
            else:
                raise ValueError(f"{top}: {name} ({cell}) drives {net} on the way to {port}")


def chains(modules, top):
    module = modules[top]
    found = []
    for port in module.port_bits("scan_out"):
        source, flops = trace(modules, top, port)
        found.append((port, source, flops))
    found.sort(key=lambda chain: int(re.search(r"\d+", chain[0]).group()))
    return found
