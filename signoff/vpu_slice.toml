include = "signoff/vpu_slice.limits.toml"
design = "designs/vpu_slice.json"
patience = 4

[files]
synth = "build/vpu_slice/1_synth.v"
odb = "build/vpu_slice/6_final.odb"
gds = "build/vpu_slice/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The top's memories, which the bench needs around the slice.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vpu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_slice.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis; the RTL ties scan_out low"

# SLICE PORT BUDGETS
# Derived in doc/floorplan.rst, section Slice port budgets.
[[timing.port]]
name = ["ctl_in*", "opd_in*"]
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["src_out*", "res_out*"]
modes = ["func"]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ft_ctl_in*", "ft_opd_in*", "ft_wr_in*"]
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ft_ctl_out*", "ft_opd_out*", "ft_wr_out*"]
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ft_src_in*", "ft_res_in*"]
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ft_src_out*", "ft_res_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock, reset, strap and scan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
