"""Reads the instances and assignments of a flat gate-level Verilog netlist."""

from __future__ import annotations

import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class NetlistError(Exception):
    pass


def read_netlist(path: Path) -> tuple[dict[str, tuple[str, dict[str, str]]], dict[str, str]]:
    text = path.read_text()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        raise NetlistError(f"{path} holds no module")
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        instances[name] = (master, dict(PIN.findall(body)))
    aliases = {target: source for target, source in ASSIGN.findall(text)}
    return instances, aliases
