"""Picture of the ECO's cells on the partition: released cells grey, SRAMs
dark, the patch and its flops red, the spare groups blue."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"\n\s*SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    patch = {line.split()[1].replace("\\", "") for line in open(arguments.cells) if line.startswith("added ")}
    patch.add("eco_clock_leaf")
    spares = {line.split()[0] for line in open(arguments.spares) if line.strip()}

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("lag_member")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "released", "sram", "patch", "spare"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*[int(value) for value in die.groups()]))
    counts = {"patch": 0, "spare": 0}
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master.startswith("FILLER") or master.startswith("TAPCELL"):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
        if name in spares:
            kind = "spare"
        elif name in patch:
            kind = "patch"
        elif master.startswith("fakeram"):
            kind = "sram"
        else:
            kind = "released"
        counts[kind] = counts.get(kind, 0) + 1
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    colours = {"die": 0x000000, "released": 0xc8c8c8, "sram": 0x606060, "patch": 0xe00000, "spare": 0x0050ff}
    for number, kind in enumerate(["die", "released", "sram", "patch", "spare"], 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.output, 640, 680)
    print(f"picture: {counts}")


if __name__ == "__main__":
    main()
