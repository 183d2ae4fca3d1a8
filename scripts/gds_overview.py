"""Small picture of a level's filled GDS with every cell drawn, for the
README: the merged top shows its partitions' SRAMs, logic and grid under the
top's own straps and fill. Layers take the kit's colours (sg13g2.lyp); fill
layers are hidden so that the structure shows.
Usage: klayout -zz -r scripts/gds_overview.py -rd gds=FILE -rd lyp=FILE -rd png=FILE"""
import pya

view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821 (given by klayout -rd)
view.load_layer_props(lyp)  # noqa: F821
view.max_hier_levels = 20
view.min_hier_levels = 0
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    # datatype 22 is fill, 23 slots; text and pin purposes clutter the view.
    hide = props.source_datatype in (2, 22, 23, 25) or props.source_layer in (63, 189, 235)
    visible = not hide and props.source_layer in (10, 30, 50, 67, 126)
    props.visible = visible
    shown += visible
    layer.next()
if not shown:
    raise SystemExit("no layer of the kit's properties was shown")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.zoom_fit()
view.save_image(png, 1000, 540)  # noqa: F821
print("wrote", png, "with", shown, "layers shown")  # noqa: F821
