include = "signoff/kcd_vpipe.limits.toml"
design = "designs/kcd_vpipe.json"

[files]
synth = "build/kcd_vpipe/1_synth.v"
odb = "build/kcd_vpipe/6_final.odb"
gds = "build/kcd_vpipe/6_final.gds"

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
