import re
import sys

# Turns the named output ports of a flat netlist into plain wires, for an
# equivalence check against a reference that lacks them.
names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

for name in names:
    pattern = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;"
    text, count = re.subn(pattern, rf"\1wire\2{name};", text, flags=re.M)
    if count != 1:
        sys.exit(f"strip_ports: output {name} is declared {count} times")

sys.stdout.write(text)
