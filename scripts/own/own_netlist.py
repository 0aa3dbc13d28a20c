# ============================================================================
# own_netlist.py : bit-level reader for structural Verilog netlists
# ============================================================================

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    # Bit names, most significant first
    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


# Bits of a connection expression
def expression_bits(tokens, module):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if re.match(r"\d+'[bB]", token):
            value = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            bits += [f"1'b{bit}" for bit in value.rjust(width, "0")[-width:]]
            index += 1
            continue
        if re.match(r"\d+'[hdHD]", token):
            width = int(token.split("'")[0])
            number = int(token.split("'")[1][1:].replace("_", ""), 16 if token.split("'")[1][0] in "hH" else 10)
            bits += [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)]
            index += 1
            continue
        name = unescape(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            inner = tokens[index + 2:close]
            if ":" in inner:
                high, low = int(inner[0]), int(inner[2])
                step = -1 if high >= low else 1
                bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                bits.append(f"{name}[{inner[0]}]")
            index = close + 1
            continue
        bits += module.bits(name)
        index += 1
    return bits


# Modules with ports, instances and assigns
def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
        module = Module(unescape(match.group(1)))
        body = match.group(2)
        statements = body.split(";")
        header = statements[0]
        module.ports = [unescape(name) for name in re.findall(r"\\\S+|\w+", header.strip("() \n"))]
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            kind = tokens[0]
            if kind in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                rest = tokens[1:]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [unescape(t) for t in rest if t != ","]:
                    if span:
                        module.ranges[name] = span
                    if kind in ("input", "output", "inout"):
                        module.directions[name] = kind
                continue
            if kind == "assign":
                equal = tokens.index("=")
                module.assigns.append((expression_bits(tokens[1:equal], module),
                                       expression_bits(tokens[equal + 1:], module)))
                continue
            if len(tokens) > 2 and tokens[2] == "(" or len(tokens) > 3 and tokens[1] == "#":
                module.instances.append((kind, tokens[1:], module))
        modules[module.name] = module
    for module in modules.values():
        module.instances = [parse_instance(kind, tokens, module) for kind, tokens, module in module.instances]
    return modules


# Master, name and pin bits of an instance
def parse_instance(master, tokens, module):
    name = unescape(tokens[0])
    pins = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == ".":
            pin = unescape(tokens[index + 1])
            depth = 0
            start = index + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expression_bits(tokens[start:end], module)
            index = end + 1
        else:
            index += 1
    return master, name, pins
