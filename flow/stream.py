# Stream of a routed level: its DEF, with the cells' and hardened blocks' own streams in place of their abstracts
import os

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]


def paths(name):
    return [os.path.abspath(path) for path in os.environ.get(name, "").split()]


technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
# The technology names its LEF relative to the DEF's folder, so every LEF is given here by its full path.
config.lef_files = paths("TECH_LEF") + paths("SC_LEFS") + paths("MACRO_LEFS") + paths("BLOCK_LEFS")
config.paths_relative_to_cwd = True

layout = db.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.top_cell()

# Streams of the cells and blocks replace the cells of the same name.
streams = [os.path.join(platform, "gds", name) for name in sorted(os.listdir(os.path.join(platform, "gds")))
           if name.endswith(".gds")]
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in streams + paths("STREAM_BLOCKS"):
    layout.read(stream, merge)

# Cells of the platform streams that the design never uses stay out.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
print(f"cells without geometry: {' '.join(empty) if empty else 'none'}")
# No time stamps, so that the same layout always streams to the same bytes
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["STREAM_GDS"], save)
print(f"wrote {os.environ['STREAM_GDS']}: top cell {top.name}, {layout.cells()} cells")
