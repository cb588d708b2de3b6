include = ["signoff/kcd.limits.toml", "signoff/kcd.power.toml", "signoff/kcd.common.toml"]
name = "kcd"
design = "designs/kcd.json"
patience = 4

# the base revision
[files]
synth = "build/kcd/1_synth.v"
odb = "build/kcd/6_final.odb"
gds = "build/kcd/6_final.gds"

[[macro]]
name = "kcd_vpipe"
lef = "build/kcd_vpipe/kcd_vpipe.lef"
gds = "build/kcd_vpipe/6_final.gds"
lib = { slow = "build/kcd_vpipe/kcd_vpipe_slow.lib", typical = "build/kcd_vpipe/kcd_vpipe_typical.lib", fast = "build/kcd_vpipe/kcd_vpipe_fast.lib" }
