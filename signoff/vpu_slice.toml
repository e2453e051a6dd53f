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
