"""Damaged copies of hand-off views; prints the pin that was damaged."""

import re
import sys

case, source, copy = sys.argv[1:]

# the top's GDS without its first slice instance
if case == "gds-slice":
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.cell("qm_top")
    instances = [] if top is None else [i for i in top.each_inst() if i.cell.name == "qm_slice"]
    if not instances:
        sys.exit(f"FAIL  no qm_slice instance in qm_top of {source}")
    box = instances[0].dbbox()
    instances[0].delete()
    layout.write(copy)
    print(f"qm_slice at ({box.left:.3f}, {box.bottom:.3f})")
    sys.exit(0)

with open(source) as stream:
    text = stream.read()


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"FAIL  group at offset {start} of {source} is not closed")


# first output pin of the Liberty cell, without its timing groups
if case == "liberty-arc":
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        end = group_end(text, match.start())
        body = text[match.start():end]
        if re.search(r"direction\s*:\s*output\s*;", body) and "timing" in body:
            pin = match.group(1)
            while (timing := re.search(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M)) is not None:
                body = body[:timing.start()] + body[group_end(body, timing.start()):]
            text = text[:match.start()] + body + text[end:]
            break
    else:
        sys.exit(f"FAIL  no output pin with timing in {source}")

# first signal pin of the LEF macro, left out
elif case == "lef-pin":
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$\n", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            pin = match.group(1)
            text = text[:match.start()] + text[match.end():]
            break
    else:
        sys.exit(f"FAIL  no signal pin in {source}")

else:
    sys.exit(f"FAIL  unknown case {case}")

with open(copy, "w") as stream:
    stream.write(text)
print(pin)
