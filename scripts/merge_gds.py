#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py : routed DEF and kit cell layouts into one GDS
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ============================================================================
# Reader settings
# ============================================================================
# The technology's LEF list counts from the DEF's folder, and a DEF read from
# elsewhere silently loses its vias, so every LEF is given by its full path.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in args.lef]
config.macro_layout_files = [os.path.abspath(name) for name in args.gds]
config.read_lef_with_def = False
# Cells and macros take their drawn layout, never the LEF abstract
config.macro_resolution_mode = 2
if not os.path.isabs(config.map_file) and config.map_file:
    config.map_file = os.path.join(tech.base_path(), config.map_file)

# ============================================================================
# Merge
# ============================================================================
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit(f"FAIL {args.def_file}: no top cell")

# Every instance must have found its layout in the GDS files
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    print(f"FAIL {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    sys.exit(1)

# No write time in the headers, so that a rebuild gives the same file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"wrote {args.out}: top {top.name}, {len(list(top.each_child_cell()))} cell masters")
