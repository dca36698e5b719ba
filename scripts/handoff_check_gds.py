# Hand-off GDS read back

import sys

import klayout.db as db

folder = sys.argv[1]
failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"handoff_check: FAIL {message}", flush=True)


# Expected top cell and the cells it must hold
expected = {
    "rda": {"rda_cluster": 4, "dual_adc12": 1},
    "rda_cluster": {},
}

for design, children in expected.items():
    path = f"{folder}/{design}/{design}.gds"
    print(f"handoff_check: reading {path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{design}.gds does not read: {error}")
        continue

    # Check the top cell and its outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{design}.gds has top cells {tops}, not {design} alone")
        continue
    top = layout.cell(design)
    box = top.dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        fail(f"{design}.gds top cell is empty")
        continue
    print(f"handoff_check: {design}.gds top cell {design}, {box.width():.1f} x {box.height():.1f} um, "
          f"{layout.cells()} cells", flush=True)

    # Count the macro placements
    for child, count in children.items():
        index = layout.cell_by_name(child) if layout.has_cell(child) else None
        if index is None:
            fail(f"{design}.gds holds no cell {child}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == index)
        if placed != count:
            fail(f"{design}.gds places {child} {placed} times, not {count}")
        else:
            print(f"handoff_check: {design}.gds places {child} {placed} times", flush=True)
        if layout.cell(index).bbox().empty():
            print(f"handoff_check: {design}.gds holds {child} as an empty cell, "
                  "for the macro's own layout to replace", flush=True)

if failures:
    print("handoff_check: GDS FAIL", flush=True)
    sys.exit(1)
print("handoff_check: GDS PASS", flush=True)
