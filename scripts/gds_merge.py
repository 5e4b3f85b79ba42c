"""Stream the routed DEF to GDS with the standard cells' own layouts.

Usage: gds_merge.py PLATFORM_DIR DEF GDS MACRO_LEF...

The layer map is the platform's KLayout technology. The SRAM macros have no
layout of their own; they are written from their LEF (pins and outline).
Every cell that the DEF places must then have a layout or be such a macro,
or the merge fails.
"""

import sys
from pathlib import Path

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    platform = Path(sys.argv[1])
    def_file, gds_file = sys.argv[2], sys.argv[3]
    macro_lefs = sys.argv[4:]

    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef"),
                        str(platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"),
                        str(platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"),
                        *macro_lefs]
    cell_gds = [str(platform / "gds" / name) for name in
                ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds")]
    config.macro_layout_files = cell_gds
    config.macro_resolution_mode = 0
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge: {len(tops)} top cells in {def_file}")
    top = tops[0]

    # Every placed master must have come from the cells' GDS, or be a macro.
    library = set()
    for name in cell_gds:
        source = db.Layout()
        source.read(name)
        library.update(cell.name for cell in source.each_cell())
    macro_names = set()
    for lef in macro_lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro_names.add(words[1])
    masters = set()
    in_components = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    unknown = sorted(masters - library - macro_names)
    if unknown:
        sys.exit(f"merge: {len(unknown)} masters without a layout: {', '.join(unknown[:5])}")
    empty = sorted(name for name in masters & library
                   if layout.cell(name) is None or layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge: {len(empty)} cells came out empty: {', '.join(empty[:5])}")

    layout.write(gds_file)
    instances = sum(1 for _ in top.each_inst())
    print(f"merge: {gds_file}, top {top.name}, {instances} instances of {len(masters)} masters, "
          f"{len(masters & macro_names)} macro masters from their LEF")


if __name__ == "__main__":
    main()
