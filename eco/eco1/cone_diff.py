"""Registers and outputs whose logic differs between two netlists

Each register's output, each macro's output and each input port is a free
variable with the same random values in both netlists, which the cells'
Liberty functions carry to every register input and output port. An endpoint
whose values differ has a changed fan-in cone.
"""

import gzip
import os
import random
import re
import sys

WORDS = 4096


def liberty_functions(paths):
    """Output pins of every cell, and the functions of the combinational ones"""
    functions = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", tail.split("\n    pin")[0])
                if direction and direction.group(1) == "output":
                    pins[pin.group(1)] = function.group(1) if function else None
            outputs[name] = set(pins)
            stateful = re.search(r"\b(ff|latch|statetable|memory)\s*\(", body) or "clock_gating_integrated_cell" in body
            if not stateful and pins and all(pins.values()):
                functions[name] = pins
    return functions, outputs


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", expression))
    return compile(expression.strip(), function, "eval")


def bits(connection):
    """Nets of a pin's connection, most significant first"""
    connection = connection.strip()
    if connection.startswith("{"):
        return [item.strip() for item in connection.strip("{} ").split(",")]
    return [connection]


def parse_netlist(path):
    """Ports and instances of a flat Yosys netlist"""
    with open(path) as channel:
        text = channel.read()
    inputs, outputs = [], []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in [item.strip() for item in names.split(",")]:
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            (inputs if direction == "input" else outputs).extend(bits)
    instances = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    return inputs, outputs, instances


def simulate(path, functions, outputs_of, seed_values):
    """Values of every endpoint: each register or macro input pin, and each output port"""
    inputs, ports_out, instances = parse_netlist(path)
    outputs = outputs_of
    values = {"1'h0": 0, "1'h1": (1 << WORDS) - 1}
    drivers = {}
    endpoints = {}

    def free(name):
        if name not in seed_values:
            seed_values[name] = random.getrandbits(WORDS)
        return seed_values[name]

    for port in inputs:
        values[port] = free(f"port {port}")
    for cell, name, pins in instances:
        if cell not in outputs and not pins:
            continue
        if cell not in outputs:
            sys.exit(f"cone diff: FAIL no Liberty model for {cell}")
        if cell in functions:
            for pin, function in functions[cell].items():
                if pin in pins:
                    drivers[pins[pin]] = (cell, pins, to_python(function))
        else:
            for pin in outputs[cell]:
                if pin in pins:
                    for index, net in enumerate(reversed(bits(pins[pin]))):
                        values[net] = free(f"{name}/{pin}[{index}]")

    mask = (1 << WORDS) - 1
    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net not in drivers:
            sys.exit(f"cone diff: FAIL {path}: net {net} has no driver")
        cell, pins, code = drivers[net]
        scope = {pin: value(pins[pin]) for pin in pins if pin not in functions[cell]}
        scope.update(ONES=mask, ZERO=0)
        values[net] = eval(code, {}, scope) & mask
        return values[net]

    for cell, name, pins in instances:
        if cell in functions or cell not in outputs:
            continue
        inputs_of_cell = tuple((f"{pin}[{index}]", value(net)) for pin, connection in sorted(pins.items())
                               if pin not in outputs[cell] for index, net in enumerate(reversed(bits(connection))))
        endpoints[f"register {name}"] = inputs_of_cell
    for port in ports_out:
        endpoints[f"output {port}"] = ((port, value(port)),)
    return endpoints


def main():
    base_path, changed_path, report_path = sys.argv[1:4]
    random.seed(1)
    functions, outputs = liberty_functions(os.environ["SLOW_LIBS"].split())
    print(f"cone diff: {len(functions)} combinational and {len(outputs) - len(functions)} other cells read from Liberty")
    seed_values = {}
    base = simulate(base_path, functions, outputs, seed_values)
    print(f"cone diff: {len(base)} endpoints in {base_path}")
    changed = simulate(changed_path, functions, outputs, seed_values)
    print(f"cone diff: {len(changed)} endpoints in {changed_path}")

    lines = []
    for endpoint in sorted(set(base) | set(changed)):
        if endpoint not in base:
            lines.append((endpoint, "added"))
        elif endpoint not in changed:
            lines.append((endpoint, "removed"))
        else:
            # Pins on one side only, such as a scan flop's SE and SI, are not compared
            before, after = dict(base[endpoint]), dict(changed[endpoint])
            pins = [pin for pin in after if pin in before and before[pin] != after[pin]]
            if pins:
                lines.append((endpoint, "pins " + " ".join(sorted(pins))))
    with open(report_path, "w") as channel:
        channel.write(f"# Endpoints whose fan-in cones differ between {base_path} and {changed_path},\n")
        channel.write(f"# by {WORDS} random values of every register output and input port\n")
        for endpoint, detail in lines:
            channel.write(f"# {endpoint}: {detail}\n")
        for endpoint, _ in lines:
            channel.write(endpoint + "\n")
    for endpoint, detail in lines:
        print(f"cone diff: {endpoint} differs ({detail})")
    print(f"cone diff: {len(lines)} endpoints differ, wrote {report_path}")


main()
