# -----------------------------------------------------------------------------
# pfe_top.reduced.toml  Reduced revision of the top against the base
# -----------------------------------------------------------------------------

# The reduced top is the base's routed netlist placed and routed again in the
# shorter outline. Its ports and logic stay the base's apart from buffering
# and sizing, and every pin keeps its edge and its place in the order along
# it. The pin comparison of the build (make check-pins) holds the south, east
# and west pins to their shapes, the north pins to their x and the banks to
# their places.
[frozen]
start = "$build/pfe_top/final.def"
keep  = ["ports", "logic", "pin_order"]

# The north neighbour takes a strip of 4% of the base's height, rounded up to
# the next nanometre. make signoff-pfe_top-reduced reads the base's height
# from its routed layout, and the value below is that of the base's settings.
[vars]
base_height_um = "138.78"

[[goal]]
figure = "strip_share"
value  = "1 - die_height_um / $base_height_um"
min    = 0.04
max    = 0.04001
