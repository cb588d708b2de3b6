include = "signoff/kcd.limits.toml"
design = "designs/kcd.json"
patience = 4

[files]
synth = "build/kcd/1_synth.v"
odb = "build/kcd/6_final.odb"
gds = "build/kcd/6_final.gds"

[[macro]]
name = "kcd_vpipe"
lef = "build/kcd_vpipe/kcd_vpipe.lef"
gds = "build/kcd_vpipe/6_final.gds"
lib = { slow = "build/kcd_vpipe/kcd_vpipe_slow.lib", typical = "build/kcd_vpipe/kcd_vpipe_typical.lib", fast = "build/kcd_vpipe/kcd_vpipe_fast.lib" }

[[macro]]
name = "kcd_dir"
lef = "build/kcd_dir/kcd_dir.lef"
gds = "build/kcd_dir/6_final.gds"
lib = { slow = "build/kcd_dir/kcd_dir_slow.lib", typical = "build/kcd_dir/kcd_dir_typical.lib", fast = "build/kcd_dir/kcd_dir_fast.lib" }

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
sdc = ["constraints/kcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kcd.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after floorplan and global placement"

# scan ports keep one register stage of the top's budget in both modes
[[timing.port]]
name = ["scan*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan shift keeps the functional budgets, which the specification gives for the functional mode only
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
