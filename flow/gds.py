"""GDS of the final layout: the DEF's wires and vias, with the platform's cell layouts as instances."""

import argparse
import os
import subprocess
import sys

import klayout.db as db


def settings():
    """Design name, LEF, GDS and layer map files, as flow/settings.tcl gives them."""
    script = (
        "source flow/settings.tcl\n"
        "puts $design\n"
        "puts [concat [list $tech_lef] $cell_lefs]\n"
        "puts $macro_lefs\n"
        "puts $cell_gds\n"
        "puts $layer_technology\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"gds.py: flow/settings.tcl failed: {result.stderr.strip()}")
    design, lefs, macro_lefs, gds, technology = result.stdout.splitlines()
    return design, lefs.split(), macro_lefs.split(), gds.split(), technology


def macro_names(lef_files):
    """Names of the macros that LEF files define."""
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design, lefs, macro_lefs, gds_files, technology_file = settings()
    for path in [arguments.def_file, technology_file, *lefs, *macro_lefs, *gds_files]:
        if not os.path.isfile(path):
            sys.exit(f"gds.py: missing {path}")

    # The technology's layer map and reader options, with every LEF named by
    # its full path. Its own LEF path counts from the DEF's folder and would
    # drop the vias without an error when the DEF lies elsewhere.
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in lefs + macro_lefs]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in gds_files]
    lefdef.macro_resolution_mode = 0
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds.py: {arguments.def_file} has no cell {design}")

    # Every cell that the top places must have come with its layout. The SRAM
    # macros have none: their cells stay empty, and sign-off takes such a
    # macro as a black box with its LEF pins.
    cell_layouts = db.Layout()
    for path in gds_files:
        cell_layouts.read(path)
    known = {cell.name for cell in cell_layouts.each_cell()}
    macros = macro_names(macro_lefs)
    abstracts = set()
    missing = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in known or cell.name.startswith("VIA_"):
            continue
        if cell.name in macros and cell.is_empty():
            abstracts.add(cell.name)
        else:
            missing.add(cell.name)
    if missing:
        sys.exit(f"gds.py: no layout for {', '.join(sorted(missing))}")

    layout.write(arguments.out)
    print(f"gds.py: wrote {arguments.out}: top cell {design}, {top.child_instances()} instances, "
          f"macros without layout {', '.join(sorted(abstracts))}")


if __name__ == "__main__":
    main()
