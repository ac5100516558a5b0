# Picture of the region that the ECO changed

import pya

# Read the room and the new cells. The viewer's batch mode gives cells_list, gds,
# layers, png and width as variables of the script.
room = None
cells = []
with open(cells_list) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "room":
            room = [float(value) for value in fields[1:5]]
        elif fields[0] == "cell":
            cells.append((fields[1], [float(value) for value in fields[3:7]]))
if room is None:
    raise SystemExit("region_image: the cell list names no room")

# Show the layout with every layer, the room and a little around it
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Show the signal layers M2 to M4 only. Fill covers every row, so the cell outlines and
# device layers would hide where the cells stand.
shown = {(20, 0), (30, 0), (40, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()
margin = 2.0
view.zoom_box(pya.DBox(room[0] - margin, room[1] - margin, room[2] + margin, room[3] + margin))

# Frame the room in white and each new cell in red
frame = pya.Marker(view)
frame.set(pya.DBox(*room))
frame.color = 0xFFFFFF
frame.line_width = 2
frame.dither_pattern = -1
markers = [frame]
for name, box in cells:
    marker = pya.Marker(view)
    marker.set(pya.DBox(*box))
    marker.color = 0xFF2020
    marker.line_width = 2
    marker.dither_pattern = 1
    markers.append(marker)

# Keep the height of the room's shape
size = int(width)
height = int(size * (room[3] - room[1] + 2 * margin) / (room[2] - room[0] + 2 * margin))
view.save_image(png, size, height)
print(f"region_image: wrote {png} with {len(cells)} new cells marked")
