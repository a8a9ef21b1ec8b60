"""Copy a flat netlist, turning the named output ports of its module into internal wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: the module has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + "_dropped;", text)
    if count != 1:
        sys.exit(f"{source}: no single output declaration of {port}")
    text = re.sub(r"(?<![\w\\$.])" + re.escape(port) + r"(?=\s*[\[\),;\s])", port + "_dropped", text)

open(target, "w").write(text)
