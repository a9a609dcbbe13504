# klayout -zz -r flow/drc_split.py -rd in_gds=GDS -rd out_dir=DIR -rd size=UM -rd margin=UM
# cuts the final GDS into overlapping windows for the platform's DRC deck, which
# does not finish on the whole die in one piece (GATE.S.2 in deep mode)
import os
import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()
unit = layout.dbu
die = top.bbox()
step = int(round(float(size) / unit))
overlap = int(round(float(margin) / unit))
os.makedirs(out_dir, exist_ok=True)

# inner boxes tile the die, the outer ones out to their clip edge, so that each marker is counted in one window
columns = max(1, -(-die.width() // step))
rows = max(1, -(-die.height() // step))
with open(os.path.join(out_dir, "windows.txt"), "w") as listing:
    for row in range(rows):
        for column in range(columns):
            left = die.left + column * step
            bottom = die.bottom + row * step
            right = die.right if column == columns - 1 else left + step
            top_edge = die.top if row == rows - 1 else bottom + step
            clip = pya.Box(left - overlap, bottom - overlap, right + overlap, top_edge + overlap)
            inner = pya.Box(clip.left if column == 0 else left, clip.bottom if row == 0 else bottom,
                            clip.right if column == columns - 1 else right, clip.top if row == rows - 1 else top_edge)
            name = f"window_{row}_{column}"
            index = layout.clip(top.cell_index(), clip)
            layout.rename_cell(index, name)

            # windows are written flat. In deep mode the deck reports a marker inside a cell once, in that cell's
            # own coordinates, and every cell cut at the clip edge becomes a cell of its own.
            layout.flatten(index, -1, True)
            options = pya.SaveLayoutOptions()
            options.select_cell(index)
            layout.write(os.path.join(out_dir, name + ".gds"), options)
            layout.delete_cell(index)
            listing.write(f"{name} {inner.left * unit:.4f} {inner.bottom * unit:.4f} {inner.right * unit:.4f} {inner.top * unit:.4f}\n")
print(f"{rows * columns} flat windows of {size} um with {margin} um overlap over {die.width() * unit:.3f} x {die.height() * unit:.3f} um")
