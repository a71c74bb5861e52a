include = ["signoff/crb_top.limits.toml", "signoff/crb_top_bumps.toml"]
name = "crb_top-eco"
design = "design.json"

# every tool time-out tripled, since the top's checks share the machine with the other levels' runs
patience = 3

# -D flow=DIR reads the layouts of another flow folder; the ECO's results at both levels and the updated kit, all built by make
[vars]
flow = "build/flow"
kit = "build/kit/asap7"

# no RTL change, so the frozen synthesis stands
[files]
synth = "$flow/crb_top/results/asap7/crb_top/base/1_2_yosys.v"
odb = "$flow/crb_top_eco/results/asap7/crb_top/base/6_final.odb"
gds = "$flow/crb_top_eco/results/asap7/crb_top/base/6_final.gds"

[frozen]
start = "$flow/crb_top/results/asap7/crb_top/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]

[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]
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
lef = "$flow/crb_chan_eco/views/crb_chan.lef"
gds = "$flow/crb_chan_eco/results/asap7/crb_chan/base/6_final.gds"
lib = { slow = "$flow/crb_chan_eco/views/crb_chan_slow.lib", typical = "$flow/crb_chan_eco/views/crb_chan_typical.lib", fast = "$flow/crb_chan_eco/views/crb_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after placement"

[[allow]]
what = "constant_output"
names = [
  "host_rsp_data[32]", "host_rsp_data[33]", "host_rsp_data[34]", "host_rsp_data[35]", "host_rsp_data[36]", "host_rsp_data[37]", "host_rsp_data[38]", "host_rsp_data[39]",
  "host_rsp_data[40]", "host_rsp_data[41]", "host_rsp_data[42]", "host_rsp_data[43]", "host_rsp_data[44]", "host_rsp_data[45]", "host_rsp_data[46]", "host_rsp_data[47]"
]
reason = "the response word's bits [47:32] are zero (Interface specification, Response word)"

[[allow]]
what = "constant_output"
names = ["host_rsp_data[51]"]
reason = "the status codes end at 4 (ERROR), so the top bit of the status field [51:48] is always zero (Interface specification, Response word)"

[[allow]]
what = "constant_output"
names = [
  "meta_req_data[32]", "meta_req_data[33]", "meta_req_data[34]", "meta_req_data[35]", "meta_req_data[36]", "meta_req_data[37]", "meta_req_data[38]", "meta_req_data[39]",
  "meta_req_data[40]", "meta_req_data[41]", "meta_req_data[42]", "meta_req_data[43]", "meta_req_data[44]", "meta_req_data[45]", "meta_req_data[46]", "meta_req_data[47]",
  "meta_req_data[48]", "meta_req_data[49]", "meta_req_data[50]", "meta_req_data[51]", "meta_req_data[52]", "meta_req_data[53]", "meta_req_data[54]", "meta_req_data[55]",
  "meta_req_data[56]", "meta_req_data[57]", "meta_req_data[58]", "meta_req_data[59]", "meta_req_data[60]", "meta_req_data[61]", "meta_req_data[62]", "meta_req_data[63]",
  "meta_req_data[89]", "meta_req_data[90]", "meta_req_data[91]", "meta_req_data[92]", "meta_req_data[93]", "meta_req_data[94]", "meta_req_data[95]", "meta_req_data[96]",
  "meta_req_data[97]", "meta_req_data[98]", "meta_req_data[99]", "meta_req_data[100]", "meta_req_data[101]", "meta_req_data[102]", "meta_req_data[103]", "meta_req_data[104]",
  "meta_req_data[105]", "meta_req_data[106]", "meta_req_data[107]", "meta_req_data[108]", "meta_req_data[109]", "meta_req_data[110]", "meta_req_data[111]", "meta_req_data[112]",
  "meta_req_data[113]", "meta_req_data[114]", "meta_req_data[115]", "meta_req_data[116]", "meta_req_data[117]", "meta_req_data[118]", "meta_req_data[119]", "meta_req_data[120]",
  "meta_req_data[121]", "meta_req_data[122]", "meta_req_data[123]", "meta_req_data[124]", "meta_req_data[125]", "meta_req_data[126]"
]
reason = "metadata request bits [126:89] and [63:32] are zero (Interface specification, Metadata port)"

[[allow]]
what = "unread_input"
names = [
  "host_req_data[42]", "host_req_data[43]", "host_req_data[44]", "host_req_data[45]", "host_req_data[46]", "host_req_data[47]", "host_req_data[50]", "host_req_data[51]"
]
reason = "no request header defines bits [51:50] or [47:42], and unused bits must be zero (Interface specification, Request words)"

# the queue bench, the same runs as the frozen top's configuration: queue depths, extent table traffic, RELOC
# order and allocation rate that the top-level testbench does not reach
[[extra_bench]]
top = "crb_queue_tb"
files = ["tb/crb_model.sv", "tb/crb_meta_engine.sv", "tb/crb_chan_ctrl.sv", "tb/crb_queue_tb.sv"]
plusargs = [
  "+test=alloc_chan0 +seed=1", "+test=parked_hits +seed=1", "+test=meta_backpressure +seed=1", "+test=extent_rows +seed=1",
  "+test=map_reloc_order +seed=1", "+test=reloc_past_map +seed=1", "+test=alloc_mixed +seed=1",
  "+test=alloc_fragmented +seed=1", "+test=sparse_groups +seed=1", "+test=short_runs +seed=1",
  "+test=mixed_groups +seed=1", "+test=single_run_groups +seed=1", "+test=runs_of_15 +seed=1",
  "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
  "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+12",
  "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+16"
]
