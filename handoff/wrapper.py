"""Wrapper netlist around a hand-off macro: one port a LEF signal pin, of the same name."""

import re
import sys

lef_file, macro, wrapper_file = sys.argv[1:]

# signal pins of the macro
with open(lef_file) as stream:
    text = stream.read()
body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
if body is None:
    sys.exit(f"FAIL  no MACRO {macro} in {lef_file}")
pins = {}
for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
    use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
    if direction is None:
        sys.exit(f"FAIL  pin {name} of {macro} has no DIRECTION in {lef_file}")
    pins[name] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[direction.group(1)]
declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body.group(1), re.M))
if not pins:
    sys.exit(f"FAIL  no signal pins in MACRO {macro} of {lef_file}")

# bits grouped into buses
ports = {}
for name, direction in pins.items():
    bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
    port = ports.setdefault(base, {"direction": direction, "bits": []})
    if port["direction"] != direction:
        sys.exit(f"FAIL  bus {base} of {macro} mixes {port['direction']} and {direction} bits")
    port["bits"].append(index)
for base, port in ports.items():
    bits = port["bits"]
    if None in bits and len(bits) > 1:
        sys.exit(f"FAIL  {base} of {macro} is both a bit and a bus")
    if None not in bits and sorted(bits) != list(range(min(bits), max(bits) + 1)):
        sys.exit(f"FAIL  bus {base} of {macro} has gaps: {sorted(bits)}")

# netlist
lines = [f"module {macro}_wrapper ("]
lines.append(",\n".join(f"  {base}" for base in ports))
lines.append(");")
for base, port in ports.items():
    bits = port["bits"]
    width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
    lines.append(f"  {port['direction']} {width}{base};")
lines.append(f"\n  {macro} u_{macro} (")
lines.append(",\n".join(f"    .{base}({base})" for base in ports))
lines.append("  );")
lines.append("endmodule")
with open(wrapper_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"{wrapper_file}: {len(pins)} signal pins of {declared} in {macro}, {len(ports)} ports")
