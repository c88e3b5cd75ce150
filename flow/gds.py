"""GDS of the routed block: the final DEF with the kit's cell layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import table_ram  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="dmfb")
    args = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    flavours = ["L", "R", "SL"]
    with open(args.def_file) as stream:
        macros = [table_ram.from_def(stream.read(), args.def_file), "fakeram7_64x256", "dac_frontend"]

    # The layer map and reader options come from the platform's technology file. Its LEF path is
    # relative and would be looked up beside the DEF, so every LEF is named here with its full path.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
        + [os.path.join(platform, "lef", f"{name}.lef") for name in macros[:2]]
        + [os.path.join(project, "views", "dac_frontend.lef")]
    )

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cell views from the LEF are emptied and filled again from the kit's GDS. Vias that the DEF
    # reader made from the LEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for flavour in flavours:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    # Only the top and what it places go out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # The SRAMs and the DAC front-end have no layout in the kit or the project: they stay empty
    # cells, which sign-off takes as black boxes. Any other empty cell is a fault.
    faults = 0
    black_boxes = []
    for cell in result.each_cell():
        if not cell.is_empty():
            continue
        if cell.name in macros:
            black_boxes.append(cell.name)
        else:
            print(f"error: cell {cell.name} has no layout")
            faults += 1
    for cell in result.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            faults += 1

    result.write(args.gds_file)
    print(f"wrote {args.gds_file}: {result.cells()} cells, black boxes {', '.join(sorted(black_boxes))}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
