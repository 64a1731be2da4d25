# MODES
[[mode]]
name = "func"
sdc = ["constraints/snoop_filter/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/snoop_filter/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter/shift.sdc"]

# MACROS
# The kit's fakeram7_64x28 ships no model, its fakeram model ORs writes and
# its register-file models have other ports, so every memory runs on our own.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/models/fakeram7_64x28.sv"]

# The hardened slice, four times.
[[macro]]
name = "snoop_slice"
lef = "build/snoop_slice/views/abstract.lef"
gds = "build/snoop_slice/6_final.gds"
lib = { slow = "build/snoop_slice/views/slow.lib", typical = "build/snoop_slice/views/typical.lib", fast = "build/snoop_slice/views/fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces the flops and stitches the top's twelve chains after the floorplan; the RTL ties their scan_out bits low"

# RTL READ
# Under the release bars the RTL is also read in an optimised form, which
# turns these unreset arrays into memory words that no netlist register is
# named after. The whole run's read matches all 300 bits by name.
[[retimed]]
registers = ["u_meta.g_seq*"]
reason = "the optimised RTL read renames the unreset seq_q arrays of the recorded sequence numbers as memory words, so their bits find no partner by name"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain of the top passes between pclk and clk flops"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a write field above bit 17, so these write data bits have no load"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts an access on psel, which holds through the setup and access cycles, and ends it with pready, so penable has no load"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift test_mode routes both raw resets past their synchronizers, and the tester moves them away from the clock edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset is taken into every domain that it reaches by a two-flop synchronizer"

# Taken first, ahead of the qualified words that end some chains.
[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out*"]
reason = "a scan chain of the top that ends on a pclk flop drives its scan_out port, which the tester reads only in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.xreq", "u_core_regs.xack"]
reason = "request and acknowledge levels of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.xaddr", "u_apb_regs.xwrite", "u_apb_regs.xwdata"]
reason = "address, write flag and data of a core register access, held in pclk flops while the core half acts on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_held"]
reason = "read data held in clk flops while the pclk half completes the transfer on the synchronized acknowledge"

# BUDGETS
# The specification gives the functional ports' budgets for func and bist.
# In shift the tester drives them with the same budgets, drivers and loads.
[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["dev_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["meta_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The scan ports are ours to set: a fifth of the clk period for the tester.
[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and resets take the same driver as the data pins.
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_R"

[timing]
max_delay_ns = 5.0

# POWER
[power]
workload = "test=workload"
