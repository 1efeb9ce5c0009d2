include = "signoff/npu_tile.limits.toml"
design = "designs/npu_tile.json"

[files]
synth = "build/npu_tile/synth.v"
odb = "build/npu_tile/final.odb"
gds = "build/npu_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/npu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npu_tile.shift.sdc"]

# PORT BUDGETS
# Every output leaves a register with 75% of the period for the outside, and every input arrives at
# 30% of it, both from the mean clock arrival at the tile's registers.
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# SRAMS
# The kit ships no usable model of these macros; the project's own stand in.
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# UNBUILT MESH PORTS
# No router builds a north or south port, and the act and wgt routers build no east input and no west
# output, so those outputs are held low and those inputs are not read. Every tile keeps the whole mesh
# interface, so that one abstract serves all eight positions.
[[allow]]
what = "constant_output"
names = ["*_n_out_data", "*_n_out_tag", "*_n_out_valid", "*_s_out_data", "*_s_out_tag", "*_s_out_valid",
         "*_n_in_credit", "*_s_in_credit", "act_e_in_credit", "wgt_e_in_credit",
         "act_w_out_data", "act_w_out_tag", "act_w_out_valid", "wgt_w_out_data", "wgt_w_out_tag", "wgt_w_out_valid"]
reason = "mesh ports that no router builds are held low"

[[allow]]
what = "unread_input"
names = ["*_n_in_data", "*_n_in_tag", "*_n_in_valid", "*_s_in_data", "*_s_in_tag", "*_s_in_valid",
         "*_n_out_credit", "*_s_out_credit", "act_e_in_data", "act_e_in_tag", "act_e_in_valid",
         "wgt_e_in_data", "wgt_e_in_tag", "wgt_e_in_valid", "act_w_out_credit", "wgt_w_out_credit"]
reason = "mesh ports that no router builds are not read"

# The tile's clock gates are inserted by synthesis and take scan_en, so the tile does not read test_mode. The pin
# stays in the interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates that synthesis adds take scan_en as their test enable, so test_mode is not read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops at the floorplan and stitches four chains after global placement; the RTL ties scan_out low"
