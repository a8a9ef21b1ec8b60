import re
from collections import defaultdict

from project_check import CannotRun

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?|\d+'b[01])\s*$")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    """Instances of the flat module TOP as (name, master, {pin: net}), and its assigns as (net, source)."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRun(f"{path} has no module {top}")
    instances = []
    assigns = []
    for statement in match.group(1).split(";")[1:]:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "assign":
            found = ASSIGN.match(statement)
            if not found:
                raise CannotRun(f"unparsed assign in {path}: {' '.join(words)[:100]}")
            assigns.append((plain(found.group(1)), plain(found.group(2))))
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise CannotRun(f"unparsed statement in {path}: {' '.join(words)[:100]}")
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(found.group(3))}
        instances.append((plain(found.group(2)), found.group(1), pins))
    if not instances:
        raise CannotRun(f"module {top} in {path} has no instances")
    return instances, assigns


def load_index(instances):
    loads = defaultdict(list)
    for index, (_, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            loads[net].append((index, pin))
    return loads
