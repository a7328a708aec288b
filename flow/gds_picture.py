# Picture of the routed GDS
#
# klayout -zz -r flow/gds_picture.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]
# Shows M1 to M7 with the platform's layer colours; M8 and M9 carry only the
# supply and would hide everything below them.
import os
import pya

layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
shown = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 960))
bbox = view.cellview(0).layout().top_cell().dbbox()
view.save_image(png, width, int(width * bbox.height() / bbox.width()) + 2)
print(f"wrote {png}")
