# Release 1.2.1: the metal-only ECO on release 1.2's signed-off database
# (make eco-metal, then make eco-signoff). Its own name keeps its record
# rows apart from the base's.
include = ["signoff/dmap.limits.toml", "signoff/dmap_common.toml"]

[files]
# the ECO changes no function, so the synthesised netlist is the base's
synth = "build/flow/results/asap7/dmap/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dmap/eco/6_final.odb"
gds = "build/flow/results/asap7/dmap/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/dmap/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "logic", "clock_tree"]
# The ECO's new wires stay at or below M4 (ECO_TOP_LAYER), and the wires
# that it removes lie on M6 and below (make eco-metal, eco_edits.txt):
# every mask from V6 and M7 up is unchanged.
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: every cell, fill cell, pin and the outline stay as signed off; the ECO rewires spare cells and existing pins and reroutes only the changed nets"
