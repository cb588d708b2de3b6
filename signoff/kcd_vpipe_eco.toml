# the eco stage writes the frozen check's exceptions, since they name cells of the base build
include = ["signoff/kcd_vpipe.limits.toml", "build/kcd_vpipe_eco/frozen_except.toml"]
design = "designs/kcd_vpipe_eco.json"

# the eco revision, made on the routed base database
[files]
synth = "build/kcd_vpipe_eco/1_synth.v"
odb = "build/kcd_vpipe_eco/6_final.odb"
gds = "build/kcd_vpipe_eco/6_final.gds"

# The outline, pins, macros, clock tree and power grid stay as in the base. The tag write-enable
# gates are replaced by the resynthesized ones, and fill cells follow the new gates.
[frozen]
start = "build/kcd_vpipe/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the eco replaces the gates of the tag write-enable module and adds the cells of its cone inside it under eco_ names, in the room kept free for it, so that no filler moves; a repair buffer that the base flow put on one of the module's own nets outside it fed only the replaced gates and is swept with them, and the eco stage lists it by the name that the base build gave it"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kcd_vpipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kcd_vpipe.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after floorplan and global placement"

# port budgets, derived from the top's in the design specification
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Reset, scan and invalidations: the top's budget of one register stage. An input may see as its
# minimum the top's fastest path less the 10 ps between the levels' mean arrivals (design
# specification, budgets): 15 ps behind a top register, 5 ps straight from a top port.
[[timing.port]]
name = ["*"]
input_ns = [0.015, 0.45]
output_ns = [0.0, 0.5]

# requests arrive 445 ps after the top's clock plus up to 335 ps of wiring to the far pipeline
[[timing.port]]
name = ["req*"]
input_ns = [0.005, 0.78]
output_ns = [0.0, 0.7]

# verdicts go to the top's east-channel register
[[timing.port]]
name = ["verdict*"]
output_ns = [0.0, 0.7]

# misses and notices go straight to the directory
[[timing.port]]
name = ["miss*", "done*"]
input_ns = [0.015, 0.55]
output_ns = [0.0, 0.6]

# fill returns come from the top's per-pipeline register
[[timing.port]]
name = ["ret*"]
input_ns = [0.015, 0.65]

# acknowledgments and events go to registers in the top
[[timing.port]]
name = ["ack*", "event*"]
output_ns = [0.0, 0.6]

# sram power at the specification's figures, above what their views state
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

[[allow]]
what = "constant_output"
names = ["miss_data[36]"]
reason = "slot numbers of 11 fills need four of the five slot bits, so the top one is 0"

[[allow]]
what = "constant_output"
names = ["verdict_data[19]"]
reason = "the six verdict statuses need three of the four status bits, so the top one is 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the same scan ports, and the pipeline has no reset synchronizer or clock mux for test mode to bypass"

# via enclosure on two opposite sides, measured on every cut of the layout
[decks]
own = ["signoff/decks/via_enclosure.drc"]
