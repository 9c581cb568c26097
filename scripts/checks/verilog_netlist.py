#!/usr/bin/env python3
# Reader of gate-level Verilog netlists

import re

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "wand", "wor"}


class Unreadable(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def expand(pin, net):
    """Pin bits of a connection, a concatenation split bit by bit."""
    net = net.strip()
    if not net:
        return {}
    if not net.startswith("{"):
        return {pin: clean(net)}
    parts = [clean(part) for part in net.strip("{}").split(",")]
    width = len(parts)
    return {f"{pin}[{width - 1 - k}]": part for k, part in enumerate(parts)}


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = {}
        self.aliases = {}

    def add_instance(self, master, name, pins):
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))


def read_modules(paths):
    """Modules of the netlists by name, with their instances, pin nets and assignments."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in MODULE.finditer(text):
            module = Module(clean(match.group(1)))
            for statement in match.group(2).split(";")[1:]:
                statement = statement.strip()
                if not statement or statement.split(None, 1)[0] in DECLARATIONS:
                    continue
                found = ASSIGN.match(statement)
                if found:
                    module.aliases.setdefault(clean(found.group(2)), []).append(clean(found.group(1)))
                    continue
                found = INSTANCE.match(statement)
                if not found:
                    raise Unreadable(f"unparsed statement in {module.name} of {path}: {statement[:80]}")
                pins = {}
                for pin, net in CONNECTION.findall(found.group(3)):
                    pins.update(expand(clean(pin), net))
                module.add_instance(clean(found.group(1)), clean(found.group(2)), pins)
            modules[module.name] = module
    return modules
