include = ["signoff/kcd.limits.toml", "signoff/kcd.power.toml", "signoff/kcd.common.toml"]
name = "kcd_eco"
design = "designs/kcd_eco.json"
patience = 4

# The eco revision: the base top's own layout, read again with the eco pipeline's abstract and
# streamed with the eco pipeline's layout, with the eco pipeline's views in all four places.
[files]
synth = "build/kcd/1_synth.v"
odb = "build/kcd_eco/6_final.odb"
gds = "build/kcd_eco/6_final.gds"

# Nothing of the top's own changes: cells, connections, places, wires, pins and tree are the base's.
[frozen]
start = "build/kcd/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the eco changes the pipeline alone, and the top takes its views"

[[macro]]
name = "kcd_vpipe"
lef = "build/kcd_vpipe_eco/kcd_vpipe.lef"
gds = "build/kcd_vpipe_eco/6_final.gds"
lib = { slow = "build/kcd_vpipe_eco/kcd_vpipe_slow.lib", typical = "build/kcd_vpipe_eco/kcd_vpipe_typical.lib", fast = "build/kcd_vpipe_eco/kcd_vpipe_fast.lib" }
