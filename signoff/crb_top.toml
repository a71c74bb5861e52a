include = "signoff/crb_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/crb_top/results/asap7/crb_top/base/1_2_yosys.v"
odb = "build/flow/crb_top/results/asap7/crb_top/base/6_final.odb"
gds = "build/flow/crb_top/results/asap7/crb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "crb_chan"
lef = "build/flow/crb_chan/views/crb_chan.lef"
gds = "build/flow/crb_chan/results/asap7/crb_chan/base/6_final.gds"
lib = { slow = "build/flow/crb_chan/views/crb_chan_slow.lib", typical = "build/flow/crb_chan/views/crb_chan_typical.lib", fast = "build/flow/crb_chan/views/crb_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"
