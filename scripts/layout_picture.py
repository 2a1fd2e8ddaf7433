# Draws a placed DEF as a picture: standard cells grey, SRAM macros blue, die outline.
# Run by `make picture`, which wrote doc/layout.png; usage: LEF[,LEF...] DEF PNG.
import klayout.db as db, klayout.lay as lay, re, sys
lefs, deff, out = sys.argv[1].split(","), sys.argv[2], sys.argv[3]
size = {}
for lef in lefs:
    text = open(lef).read()
    for name, w, h in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        size[name] = (float(w), float(h))
text = open(deff).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
pic = db.Layout()
pic.dbu = 1.0 / units
top = pic.create_cell("decon")
layers = {kind: pic.layer(number, 0) for number, kind in enumerate(("cell", "macro", "die"), 1)}
comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", comps, re.M):
    if master not in size or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    w, h = size[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.Box(int(x), int(y), int(x) + round(w * units), int(y) + round(h * units))
    top.shapes(layers["macro" if master.startswith("fakeram") else "cell"]).insert(box)
top.shapes(layers["die"]).insert(db.Box(*die))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(pic)
view.select_cell(view.cellview(index).layout().cell("decon").cell_index(), index)
for number, fill, frame, dither in ((1, 0x8fa3b8, 0x8fa3b8, 2), (2, 0x1f4e79, 0x0b2540, 0), (3, 0xffffff, 0x000000, 1)):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out, 800, 520)
print("wrote", out)
