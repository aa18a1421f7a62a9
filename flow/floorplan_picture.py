"""Merge the two renderings of flow/floorplan_picture.tcl into one small PNG with faint cells."""

import argparse

from PIL import Image, PngImagePlugin


def merge(cells, front, dim, colors):
    if cells.size != front.size:
        raise SystemExit(f"renderings differ in size: {cells.size} and {front.size}")

    # Every pixel that the front rendering leaves dark is taken from the cell rendering, dimmed.
    faint = cells.point(lambda value: int(value * dim))
    mask = front.convert("L").point(lambda value: 255 if value > 24 else 0)
    faint.paste(front, mask=mask)

    # The palette holds the front's own colors and a ramp of greys for the cells, so that
    # neither the labels nor the faint cells take each other's colors.
    grey_levels = 8
    front_palette = front.quantize(colors=colors - grey_levels, method=Image.Quantize.MAXCOVERAGE)
    entries = front_palette.getpalette()[: 3 * (colors - grey_levels)]
    for level in range(1, grey_levels + 1):
        entries += [int(255 * dim * level / grey_levels)] * 3
    palette = Image.new("P", (1, 1))
    palette.putpalette(entries)
    return faint.quantize(palette=palette, dither=Image.Dither.NONE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="rendering with the standard cells")
    parser.add_argument("--front", required=True, help="rendering without them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--dim", type=float, default=0.4, help="brightness kept for the cells")
    parser.add_argument("--colors", type=int, default=32)
    parser.add_argument("--source", default="", help="note kept in the PNG on how it was made")
    args = parser.parse_args()

    cells = Image.open(args.cells).convert("RGB")
    front = Image.open(args.front).convert("RGB")
    note = PngImagePlugin.PngInfo()
    note.add_text("Source", args.source)
    merge(cells, front, args.dim, args.colors).save(args.out, optimize=True, pnginfo=note)


if __name__ == "__main__":
    main()
