# Picture of an ECO'd level with its new cells marked, drawn from its GDS
import re

import pya

design = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
sizes = {}
for lef in lefs.split():
    for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[macro] = (float(width), float(height))

marked = []
patterns = [re.compile(p) for p in marks.split()]
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", design, re.M):
    if any(p.fullmatch(name.replace("\\", "")) for p in patterns):
        width, height = sizes[master]
        marked.append(pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
for box in marked:
    marker = pya.Marker(view)
    marker.set(box.enlarged(0.8))
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.dither_pattern = 0
    marker.line_width = 2
view.save_image(out, int(width_px), int(height_px))
print("marked %d cells" % len(marked))
