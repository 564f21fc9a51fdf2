# ============================================================================
# picture.py  PNG of a placed block from picture_dump.tcl
# ============================================================================
# klayout -zz -r flow/picture.py -rd dump=DUMP.txt -rd out=OUT.png -rd width=1200

import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("tbs")

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#17becf", "#bcbd22", "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173",
           "#3182bd", "#e6550d", "#31a354", "#756bb1", "#636363"]
styles = {}

def layer_for(name, colour, fill=True):
    if name not in styles:
        index = layout.layer(len(styles) + 1, 0)
        styles[name] = (index, colour, fill)
    return styles[name][0]

def add(name, colour, x0, y0, x1, y1, fill=True):
    box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
    top.shapes(layer_for(name, colour, fill)).insert(box)

groups = []
centres = {}
with open(dump) as lines:
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind == "die":
            add("die", "#000000", *words[1:5], fill=False)
        elif kind == "core":
            add("core", "#909090", *words[1:5], fill=False)
        elif kind == "blockage":
            add("blockage", "#f4b6b6", *words[1:5])
        elif kind == "macro":
            add("macro", "#c8b560", *words[1:5])
        elif kind == "pin":
            add("pin", "#000000", *words[1:5])
        elif kind == "cell":
            group = words[1]
            if group == "logic":
                add("logic", "#b8c7d9", *words[2:6])
            else:
                if group not in groups:
                    groups.append(group)
                add("reg " + group, palette[groups.index(group) % len(palette)], *words[2:6])
                x = (float(words[2]) + float(words[4])) / 2
                y = (float(words[3]) + float(words[5])) / 2
                sums = centres.setdefault(group, [0.0, 0.0, 0])
                sums[0] += x
                sums[1] += y
                sums[2] += 1

# each register group is named at the centre of its registers
labels = layer_for("labels", "#000000")
for group, (x, y, count) in centres.items():
    if count >= 20:
        label = pya.DText(group, x / count, y / count)
        label.halign = 1
        label.valign = 1
        top.shapes(labels).insert(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "40")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
order = ["logic", "blockage", "macro"] + ["reg " + g for g in groups] + ["pin", "core", "die", "labels"]
for name in order:
    if name not in styles:
        continue
    layer, colour, fill = styles[name]
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if fill else 1
    props.transparent = False
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

bounds = top.dbbox()
picture_width = int(width)
view.save_image(out, picture_width, int(picture_width * bounds.height() / bounds.width()))
print("groups:", " ".join(f"{g}={palette[i % len(palette)]}" for i, g in enumerate(groups)))
