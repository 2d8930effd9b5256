# Draws met4, via4 and met5 of a GDS over a window, for the supply grid records.
# klayout -zz -rd gds=FILE -rd png=FILE -rd window=x0,y0,x1,y1 -r scripts/grid_picture.py
import klayout.db as db
import klayout.lay as lay

LAYERS = [("met4", 71, 20, "#3060ff"), ("via4", 71, 44, "#000000"), ("met5", 72, 20, "#ff6020")]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
for name, layer, datatype, color in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0 if name == "via4" else 5
    view.insert_layer(view.end_layers(), props)
x0, y0, x1, y1 = (float(value) for value in window.split(","))
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(png, 900, int(900 * (y1 - y0) / (x1 - x0)))
