#!/usr/bin/env python3
"""Picture of the final layout: layout_picture.py GDS PNG [MARKS]

MARKS lists cells to point out, one a line: name and box in um. Each gets a
frame 40 um wider than the cell on a layer of its own, in the picture only.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, picture = sys.argv[1:3]
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2', 'sg13g2.lyp'))
view.max_hier()

if len(sys.argv) > 3:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marks = layout.layer(db.LayerInfo(1000, 0, 'marks'))
    count = 0
    with open(sys.argv[3]) as listing:
        for line in listing:
            name, x0, y0, x1, y1 = line.split()
            box = db.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(20.0, 20.0)
            top.shapes(marks).insert(box)
            count += 1
    if not count:
        sys.exit('layout picture: no cell to mark in %s' % sys.argv[3])
    node = lay.LayerPropertiesNode()
    node.source_layer = 1000
    node.source_datatype = 0
    node.frame_color = 0xff00ff
    node.fill_color = 0xff00ff
    node.dither_pattern = 1
    node.width = 3
    view.insert_layer(view.end_layers(), node)
    print('layout picture: %d cells marked' % count)

view.zoom_fit()
view.save_image(picture, 1500, 1000)
print('layout picture: %s' % picture)
