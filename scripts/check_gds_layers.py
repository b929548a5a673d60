#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# GDS LAYERS
# From the kit's layer table (sg13g2.lyp and sg13g2.map): TopMetal2 is layer 134, drawing 134/0,
# pin 134/2, fill 134/22, obstruction 134/4, label 134/25. TopMetal1 drawing is 126/0.
TOP_METAL2 = 134
TOP_METAL2_DRAWING = (134, 0)
TOP_METAL1_DRAWING = (126, 0)

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for
# more than 50 um
WIDE_LINE_UM = 5.0
WIDE_SPACE_UM = 5.0
PARALLEL_RUN_UM = 50.0

SHOWN = 50


def box_text(box, dbu):
    return (f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
            f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")


def main():
    parser = argparse.ArgumentParser(
        description="Fail on any shape on TopMetal2 of a GDS, and measure TopMetal2 wide-line spacing.")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_gds_layers: cannot read {args.gds}: {error}")
        print("GDS LAYERS FAIL")
        return 1
    dbu = layout.dbu

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"check_gds_layers: no cell {args.top} in {args.gds}")
            print("GDS LAYERS FAIL")
            return 1
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            print(f"check_gds_layers: {len(tops)} top cells in {args.gds}, give --top")
            print("GDS LAYERS FAIL")
            return 1
        top = tops[0]
    print(f"check_gds_layers: {args.gds}, top cell {top.name}, database unit {dbu} um")

    problems = []

    # TOPMETAL1 PRESENT
    # The block's grid is on TopMetal1, so a layout without it was read under the wrong layer numbers
    # or is not the block.
    top_metal1 = layout.find_layer(*TOP_METAL1_DRAWING)
    top_metal1_count = 0
    if top_metal1 is not None:
        top_metal1_count = sum(1 for _ in top.begin_shapes_rec(top_metal1))
    print(f"TopMetal1 {TOP_METAL1_DRAWING[0]}/{TOP_METAL1_DRAWING[1]}: {top_metal1_count} shapes")
    if top_metal1_count == 0:
        problems.append("no shape on TopMetal1, so the layer numbers or the layout are wrong")

    # SHAPES ON TOPMETAL2, ANY DATATYPE
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL2:
            continue
        count = 0
        for shape_iterator in top.begin_shapes_rec(index).each():
            shape = shape_iterator.shape()
            box = shape.bbox().transformed(shape_iterator.trans())
            count += 1
            total += 1
            if total <= SHOWN:
                kind = "text" if shape.is_text() else "shape"
                cell = layout.cell(shape_iterator.cell_index()).name
                print(f"  TopMetal2 {info.layer}/{info.datatype} {kind} in {cell}: {box_text(box, dbu)}")
        print(f"TopMetal2 {info.layer}/{info.datatype}: {count} shapes")
    if total > SHOWN:
        print(f"  ... {total - SHOWN} more not listed")
    print(f"TopMetal2 {TOP_METAL2}, every datatype: {total} shapes")
    if total:
        problems.append(f"{total} shapes on TopMetal2, which belongs to the chip")

    # TM2.bR ON TOPMETAL2 DRAWING
    drawing = layout.find_layer(*TOP_METAL2_DRAWING)
    region = db.Region(top.begin_shapes_rec(drawing)) if drawing is not None else db.Region()
    region.merge()
    half = int(round(WIDE_LINE_UM / 2 / dbu))
    wide_edges = region.sized(-half).sized(half).edges()
    close = region.space_check(int(round(WIDE_SPACE_UM / dbu)), False, db.Region.Projection, None,
                               int(round(PARALLEL_RUN_UM / dbu)) + 1, None)
    pairs = [pair for pair in close.each()
             if not (db.Edges([pair.first]) & wide_edges).is_empty()
             or not (db.Edges([pair.second]) & wide_edges).is_empty()]
    print(f"TM2.bR: {len(pairs)} spacings under "
          f"{WIDE_SPACE_UM} um over more than {PARALLEL_RUN_UM} um")
    for number, pair in enumerate(pairs):
        if number == SHOWN:
            print(f"  ... {len(pairs) - SHOWN} more not listed")
            break
        print(f"  TM2.bR at {box_text(pair.bbox(), dbu)}, space {pair.distance() * dbu:.3f} um")
    if pairs:
        problems.append(f"{len(pairs)} TM2.bR spacings")

    for problem in problems:
        print(f"check_gds_layers: {problem}")
    print("GDS LAYERS " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
