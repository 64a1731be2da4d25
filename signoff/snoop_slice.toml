include = "signoff/snoop_slice.limits.toml"
design = "designs/snoop_slice.json"

[files]
synth = "build/snoop_slice/1_synth.v"
def = "build/snoop_slice/6_final.def"
gds = "build/snoop_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/snoop_slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/snoop_slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_slice/shift.sdc"]

# MACROS
# The kit's fakeram7_64x28 ships no model and its fakeram model ORs writes,
# so every memory runs on our own model.
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/models/fakeram7_64x28.sv"]

# The slice is tested where it stands, so the top's register files run in its bench.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the flops and stitches the chains after the floorplan; the RTL ties scan_out low"

# TEST INPUT
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset arrives synchronized and its bypass sits in the top, so test_mode has no load in the slice"

# SLICE BUDGET
# The top's share of the clk period at each slice pin. A ready input and the
# reset get half, the BIST broadcast 30%, everything else 60%.
[[timing.port]]
name = ["hr_ready", "dr_ready", "bi_ready", "mq_ready", "rst_n", "bist_fail*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["bist_*"]
input_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["lk_*", "ack_*", "mr_*", "dv_*", "rl_*", "hr_*", "dr_*", "bi_*", "mq_*", "tracking_lost", "init_start",
        "init_done", "idle", "ecc_*", "proto_err", "inj_*", "pc_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The clock takes the same driver as the data pins.
[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_R"

# POWER
[power]
workload = "test=workload"
