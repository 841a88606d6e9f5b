#!/usr/bin/env python3
"""Streams a routed DEF of alvine_exp to GDS, with the kit's cell layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

# The SRAM macros of the kit have no layout; their cells stay empty, as in the kit's own flow.
EMPTY_ALLOWED = ("fakeram_256x128", "fakeram7_64x256")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="alvine_exp")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = args.platform
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in EMPTY_ALLOWED]
    cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
    for path in lefs + cell_layouts + [args.def_path]:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")

    # The technology's layer map and units, with the LEF files named in full, since the
    # technology file names its own relative to the DEF
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_path} has no cell {args.top}")

    # Cell layouts fill the placeholders that the DEF left
    for path in cell_layouts:
        layout.read(path)

    # Library cells that the design does not use
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
        layout.prune_cell(index, -1)

    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used
                   if cell.is_empty() or cell.is_ghost_cell())
    missing = [name for name in empty if not name.startswith(EMPTY_ALLOWED)]
    if missing:
        sys.exit(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(used)} cells under {args.top}, empty: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
