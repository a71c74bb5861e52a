include = "signoff/crb_chan.limits.toml"
design = "designs/crb_chan.json"

# -D flow=DIR reads the layouts of another flow folder
[vars]
flow = "build/flow"

[files]
synth = "$flow/crb_chan/results/asap7/crb_chan/base/1_2_yosys.v"
odb = "$flow/crb_chan/results/asap7/crb_chan/base/6_final.odb"
gds = "$flow/crb_chan/results/asap7/crb_chan/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crb_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crb_chan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the rest of the top's RTL that the bench builds around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

# partition budgets, derived in the flow manual
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ch_*"
modes = ["shift"]
input_ns = [0.0, 2.54]
output_ns = [0.0, 2.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.625]
output_ns = [0.0, 2.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the partition alone, for link traffic that the top never sends, resets, allocation rates at its ports and
# first-fit answers on dense windows
[[extra_bench]]
top = "crb_chan_tb"
files = ["tb/crb_chan_ctrl.sv", "tb/crb_chan_tb.sv"]
plusargs = [
  "+test=link +seed=1", "+test=alloc_mixed +seed=1", "+test=alloc_fragmented +seed=1",
  "+test=dense_groups +seed=1", "+test=alloc_random +seed=1", "+test=alloc_passed +seed=1",
  "+test=sparse_groups +seed=1", "+test=fragmented_window +seed=1", "+test=freed_runs +seed=1",
  "+test=kept_sectors +seed=1", "+test=short_runs +seed=1", "+test=mixed_groups +seed=1",
  "+test=single_run_groups +seed=1", "+test=wrapped_stream +seed=1",
  "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
  "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+23",
  "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+27"
]
