include = "signoff/kcd_dir.limits.toml"
design = "designs/kcd_dir.json"

[files]
synth = "build/kcd_dir/1_synth.v"
odb = "build/kcd_dir/6_final.odb"
gds = "build/kcd_dir/6_final.gds"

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
sdc = ["constraints/kcd_dir.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kcd_dir.sdc"]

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

# Reset and scan. An input may see as its minimum the top's fastest path less the 10 ps between
# the levels' mean arrivals (design specification, budgets): 15 ps behind a top or pipeline
# register, 5 ps straight from a top port.
[[timing.port]]
name = ["*"]
input_ns = [0.015, 0.5]
output_ns = [0.0, 0.5]

# misses and notices come straight from the pipelines
[[timing.port]]
name = ["miss*", "done*"]
input_ns = [0.015, 0.55]
output_ns = [0.0, 0.6]

# the update port lies 11 um beyond the column's south end
[[timing.port]]
name = ["upd*"]
input_ns = [0.005, 0.55]
output_ns = [0.0, 0.55]

# forwarded fills go to the fill arbiter in the top
[[timing.port]]
name = ["fwd*"]
output_ns = [0.0, 0.6]

# invalidations go to the top's spine registers
[[timing.port]]
name = ["inv*"]
output_ns = [0.0, 0.65]

# acknowledgments come from the top's spine registers
[[timing.port]]
name = ["ack*"]
input_ns = [0.015, 0.6]

# events go to the counters in the top
[[timing.port]]
name = ["event*"]
output_ns = [0.0, 0.6]

# sram power at the specification's figures, above what their views state
[power]
macro_mw.fakeram_256x64 = 2.5

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the same scan ports, and the directory has no reset synchronizer or clock mux for test mode to bypass"

# via enclosure on two opposite sides, measured on every cut of the layout
[decks]
own = ["signoff/decks/via_enclosure.drc"]
