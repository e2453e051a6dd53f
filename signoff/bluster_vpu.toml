include = "signoff/bluster_vpu.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/bluster_vpu/1_synth.v"
odb = "build/bluster_vpu/6_final.odb"
gds = "build/bluster_vpu/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "vpu_slice"
lef = "build/vpu_slice/vpu_slice.lef"
gds = "build/vpu_slice/6_final.gds"
lib = { slow = "build/vpu_slice/vpu_slice_SS.lib", typical = "build/vpu_slice/vpu_slice_TT.lib", fast = "build/vpu_slice/vpu_slice_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bluster_vpu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bluster_vpu.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis; the RTL ties scan_out low"
