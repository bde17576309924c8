# ---------------------------------------------------------------------------
# placement_draw.py
# Placement picture from the JSON of placement_dump.py
# ---------------------------------------------------------------------------

# klayout -zz -rd src=INPUT.json -rd dst=OUTPUT.png -r scripts/placement_draw.py

import json, pya
d = json.load(open(src))
ly = pya.Layout(); ly.dbu = 0.001; top = ly.create_cell("TOP")
def L(n): return ly.layer(n, 0)
layers = {k: L(i) for i, k in enumerate(["die","core","lane","bank","table","fifo","cell","flop","icg","blk","pin","tap"], 1)}
def box(l, x0, y0, x1, y1): top.shapes(layers[l]).insert(pya.DBox(x0, y0, x1, y1))
box("die", *d["die"]); box("core", *d["core"])
for m in d["macros"]:
    kind = {"rrc_lane": "lane", "fakeram_256x128": "bank", "fakeram7_64x256": "table"}.get(m[0], "fifo")
    box(kind, *m[3:])
for c in d["cells"]:
    box(c[0] if c[0] in ("flop", "icg", "tap") else "cell", *c[1:])
for bl in d["blockages"]: box("blk", *bl)
for p in d["pins"]:
    x0, y0, x1, y1 = p[1:]; box("pin", x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4)
lv = pya.LayoutView(); lv.set_config("background-color", "#ffffff"); lv.set_config("grid-visible", "false")
ci = lv.show_layout(ly, False); lv.max_hier()
colors = {"die": 0x000000, "core": 0x888888, "lane": 0x4060c0, "bank": 0x40a040, "table": 0xc08000, "fifo": 0xa040a0,
          "cell": 0xd0a0a0, "flop": 0xc02020, "icg": 0x000000, "blk": 0x808080, "pin": 0x00a0a0, "tap": 0xe0e0e0}
for name, idx in layers.items():
    lp = pya.LayerPropertiesNode(); lp.source = f"{list(layers).index(name)+1}/0@1"
    lp.fill_color = colors[name]; lp.frame_color = colors[name]
    lp.dither_pattern = 1 if name in ("die", "core", "blk") else 0
    if name in ("die", "core"): lp.dither_pattern = 1; lp.transparent = True
    lv.insert_layer(lv.end_layers(), lp)
lv.zoom_box(pya.DBox(*d["die"]).enlarged(5, 5))
lv.save_image(dst, 1600, 820)
