"""Cell tree of the hand-off GDS files: slices in qm_top, SRAMs in each slice."""

import re
import sys

import klayout.db as db

top_gds, slice_gds, top_lef, slice_lef, report_file, summary_file = sys.argv[1:]

SLICES = 8
SRAMS_PER_SLICE = {"fakeram7_256x32": 4, "fakeram_256x64": 3, "fakeregfile_128x64": 2, "fakeregfile_64x64": 1}
SRAM_NAME = re.compile(r"^(fakeram|fakeregfile)")

failures = []
report = []
summary = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def note(line):
    report.append(line)
    print(line)


# every cell below a cell, through the hierarchy and arrays
def occurrences(cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    counts = {}
    for instance in cell.each_inst():
        child = instance.cell
        size = instance.cell_inst.size()
        counts[child.name] = counts.get(child.name, 0) + size
        for name, count in occurrences(child, memo).items():
            counts[name] = counts.get(name, 0) + size * count
    memo[cell.cell_index()] = counts
    return counts


def lef_size(lef_file, macro):
    with open(lef_file) as stream:
        match = re.search(rf"^MACRO\s+{macro}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.M | re.S)
    if match is None:
        fail(f"no SIZE of MACRO {macro} in {lef_file}")
        return None
    return float(match.group(1)), float(match.group(2))


def read(gds_file, top_name, lef_file):
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        print(f"FAIL  {gds_file} cannot be read: {error}")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{gds_file} has top cells {tops}, expected [{top_name}]")
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL  no cell {top_name} in {gds_file}")
        sys.exit(1)

    # outline against the abstract
    box = top.dbbox()
    size = lef_size(lef_file, top_name)
    if size and (abs(box.width() - size[0]) > layout.dbu or abs(box.height() - size[1]) > layout.dbu):
        fail(f"{top_name} in {gds_file} spans {box.width():.3f} x {box.height():.3f} um, the LEF {size[0]} x {size[1]} um")
    note(f"{gds_file}: top cell {top_name}, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um")
    return layout, top


def sram_counts(counts):
    found = {name: count for name, count in counts.items() if SRAM_NAME.match(name)}
    for name in found:
        if name not in SRAMS_PER_SLICE:
            fail(f"SRAM cell {name} is of no expected kind")
    return found


def check_srams(label, found, factor):
    for name, per_slice in SRAMS_PER_SLICE.items():
        if found.get(name, 0) != per_slice * factor:
            fail(f"{label}: {found.get(name, 0)} x {name}, expected {per_slice * factor}")
    total = sum(found.values())
    if total != sum(SRAMS_PER_SLICE.values()) * factor:
        fail(f"{label}: {total} SRAMs, expected {sum(SRAMS_PER_SLICE.values()) * factor}")
    kinds = ", ".join(f"{found.get(name, 0)}x {name}" for name in SRAMS_PER_SLICE)
    note(f"{label}: {total} SRAMs ({kinds})")
    return total, kinds


# qm_top
layout, top = read(top_gds, "qm_top", top_lef)
counts = occurrences(top, {})
slice_names = sorted(name for name in counts if "slice" in name)
if slice_names != ["qm_slice"]:
    fail(f"slice cells in {top_gds} are {slice_names}, expected [qm_slice]")
direct = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell.name == "qm_slice")
if direct != SLICES or counts.get("qm_slice", 0) != SLICES:
    fail(f"qm_top holds {direct} qm_slice instances ({counts.get('qm_slice', 0)} through the hierarchy), expected {SLICES}")
note(f"qm_top: {direct} instances of qm_slice")
top_srams, top_kinds = check_srams("qm_top through the hierarchy", sram_counts(counts), SLICES)
slice_cell = layout.cell("qm_slice")
if slice_cell is not None:
    check_srams("qm_slice inside qm_top", sram_counts(occurrences(slice_cell, {})), 1)

# The kit's SRAM abstracts have no layout, so their cells in the GDS are empty.
empty = sorted(name for name in sram_counts(counts) if layout.cell(name).bbox().empty())
note(f"SRAM cells without shapes: {len(empty)} of {len(sram_counts(counts))} kinds")
summary.append(f"{'top/qm_top.gds':<22} {'KLayout cell tree: one top cell, outline = LEF, slices and SRAMs':<62} "
               f"{{result}}  {direct}x qm_slice, {top_srams} SRAMs ({top_kinds}), {len(empty)} SRAM kinds without shapes")

# qm_slice
layout, top = read(slice_gds, "qm_slice", slice_lef)
slice_srams, slice_kinds = check_srams("qm_slice", sram_counts(occurrences(top, {})), 1)
summary.append(f"{'slice/qm_slice.gds':<22} {'KLayout cell tree: one top cell, outline = LEF, SRAMs':<62} "
               f"{{result}}  {slice_srams} SRAMs ({slice_kinds})")

result = "FAIL" if failures else "PASS"
with open(report_file, "w") as stream:
    stream.write("\n".join(report + [f"FAIL  {message}" for message in failures] + [result]) + "\n")
if failures:
    sys.exit(1)
with open(summary_file, "w") as stream:
    stream.write("\n".join(line.replace("{result}", result) for line in summary) + "\n")
print("PASSED  GDS cell trees")
