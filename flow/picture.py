# Layout picture of a level's GDS, for the README.
# klayout -zz -r flow/picture.py -rd gds=G -rd lyp=P -rd out=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)  # noqa: F821 (set by -rd)
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.zoom_fit()

# Only the signal metals M2 to M4 and the die outline are drawn. The
# supply straps above and the cells' base layers would cover the picture.
shown = {(20, 0), (30, 0), (40, 0), (235, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

view.save_image(out, 640, 640)  # noqa: F821
print(f"picture: {out}")
