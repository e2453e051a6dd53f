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

# CONSTANT PORTS
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
         "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_arid", "m_axi_awid"]
reason = "every AXI4 burst is INCR, of 16-byte beats at 16-byte aligned addresses, at most 16 beats long, on ID 0"

[[allow]]
what = "constant_output"
names = ["rsp_data[6]", "rsp_data[7]", "rsp_data[16]", "rsp_data[17]", "rsp_data[18]", "rsp_data[19]",
         "rsp_data[20]", "rsp_data[21]", "rsp_data[22]", "rsp_data[23]", "rsp_data[24]", "rsp_data[25]",
         "rsp_data[26]", "rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]"]
reason = "bits 7:6 and 31:16 of the response word are 0 by the command interface's response format"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_rlast"]
reason = "the manager issues on ID 0 alone, in order, and counts read beats itself"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words, addressed by bits 11:2"

# BUMPS: written by scripts/bump_sources.tcl from build/bluster_vpu/6_final.odb; do not edit by hand
[power]
sources.VDD = [
  ["M9", 15.900, 17.000],
  ["M9", 15.900, 20.000],
  ["M9", 15.900, 23.000],
  ["M9", 15.900, 26.000],
  ["M9", 15.900, 29.000],
  ["M9", 15.900, 32.000],
  ["M9", 15.900, 67.000],
  ["M9", 15.900, 70.000],
  ["M9", 15.900, 73.000],
  ["M9", 15.900, 76.000],
  ["M9", 15.900, 79.000],
  ["M9", 15.900, 82.000],
  ["M9", 15.900, 117.000],
  ["M9", 15.900, 120.000],
  ["M9", 15.900, 123.000],
  ["M9", 15.900, 126.000],
  ["M9", 15.900, 129.000],
  ["M9", 15.900, 132.000],
  ["M9", 15.900, 167.000],
  ["M9", 15.900, 170.000],
  ["M9", 15.900, 173.000],
  ["M9", 15.900, 176.000],
  ["M9", 15.900, 179.000],
  ["M9", 65.900, 17.000],
  ["M9", 65.900, 20.000],
  ["M9", 65.900, 23.000],
  ["M9", 65.900, 26.000],
  ["M9", 65.900, 29.000],
  ["M9", 65.900, 32.000],
  ["M9", 65.900, 67.000],
  ["M9", 65.900, 70.000],
  ["M9", 65.900, 73.000],
  ["M9", 65.900, 76.000],
  ["M9", 65.900, 79.000],
  ["M9", 65.900, 82.000],
  ["M9", 65.900, 117.000],
  ["M9", 65.900, 120.000],
  ["M9", 65.900, 123.000],
  ["M9", 65.900, 126.000],
  ["M9", 65.900, 129.000],
  ["M9", 65.900, 132.000],
  ["M9", 65.900, 167.000],
  ["M9", 65.900, 170.000],
  ["M9", 65.900, 173.000],
  ["M9", 65.900, 176.000],
  ["M9", 65.900, 179.000],
  ["M9", 115.900, 17.000],
  ["M9", 115.900, 20.000],
  ["M9", 115.900, 23.000],
  ["M9", 115.900, 26.000],
  ["M9", 115.900, 29.000],
  ["M9", 115.900, 32.000],
  ["M9", 115.900, 67.000],
  ["M9", 115.900, 70.000],
  ["M9", 115.900, 73.000],
  ["M9", 115.900, 76.000],
  ["M9", 115.900, 79.000],
  ["M9", 115.900, 82.000],
  ["M9", 115.900, 117.000],
  ["M9", 115.900, 120.000],
  ["M9", 115.900, 123.000],
  ["M9", 115.900, 126.000],
  ["M9", 115.900, 129.000],
  ["M9", 115.900, 132.000],
  ["M9", 115.900, 167.000],
  ["M9", 115.900, 170.000],
  ["M9", 115.900, 173.000],
  ["M9", 115.900, 176.000],
  ["M9", 115.900, 179.000],
  ["M9", 165.900, 17.000],
  ["M9", 165.900, 20.000],
  ["M9", 165.900, 23.000],
  ["M9", 165.900, 26.000],
  ["M9", 165.900, 29.000],
  ["M9", 165.900, 32.000],
  ["M9", 165.900, 67.000],
  ["M9", 165.900, 70.000],
  ["M9", 165.900, 73.000],
  ["M9", 165.900, 76.000],
  ["M9", 165.900, 79.000],
  ["M9", 165.900, 82.000],
  ["M9", 165.900, 117.000],
  ["M9", 165.900, 120.000],
  ["M9", 165.900, 123.000],
  ["M9", 165.900, 126.000],
  ["M9", 165.900, 129.000],
  ["M9", 165.900, 132.000],
  ["M9", 165.900, 167.000],
  ["M9", 165.900, 170.000],
  ["M9", 165.900, 173.000],
  ["M9", 165.900, 176.000],
  ["M9", 165.900, 179.000],
  ["M9", 215.900, 17.000],
  ["M9", 215.900, 20.000],
  ["M9", 215.900, 23.000],
  ["M9", 215.900, 26.000],
  ["M9", 215.900, 29.000],
  ["M9", 215.900, 32.000],
  ["M9", 215.900, 67.000],
  ["M9", 215.900, 70.000],
  ["M9", 215.900, 73.000],
  ["M9", 215.900, 76.000],
  ["M9", 215.900, 79.000],
  ["M9", 265.900, 17.000],
  ["M9", 265.900, 20.000],
  ["M9", 265.900, 23.000],
  ["M9", 265.900, 26.000],
  ["M9", 265.900, 29.000],
  ["M9", 265.900, 32.000],
  ["M9", 265.900, 67.000],
  ["M9", 265.900, 70.000],
  ["M9", 265.900, 73.000],
  ["M9", 265.900, 76.000],
  ["M9", 265.900, 79.000],
]
sources.VSS = [
  ["M9", 38.500, 17.000],
  ["M9", 38.500, 20.000],
  ["M9", 38.500, 23.000],
  ["M9", 38.500, 26.000],
  ["M9", 38.500, 29.000],
  ["M9", 38.500, 32.000],
  ["M9", 38.500, 67.000],
  ["M9", 38.500, 70.000],
  ["M9", 38.500, 73.000],
  ["M9", 38.500, 76.000],
  ["M9", 38.500, 79.000],
  ["M9", 38.500, 82.000],
  ["M9", 38.500, 117.000],
  ["M9", 38.500, 120.000],
  ["M9", 38.500, 123.000],
  ["M9", 38.500, 126.000],
  ["M9", 38.500, 129.000],
  ["M9", 38.500, 132.000],
  ["M9", 38.500, 167.000],
  ["M9", 38.500, 170.000],
  ["M9", 38.500, 173.000],
  ["M9", 38.500, 176.000],
  ["M9", 88.500, 17.000],
  ["M9", 88.500, 20.000],
  ["M9", 88.500, 23.000],
  ["M9", 88.500, 26.000],
  ["M9", 88.500, 29.000],
  ["M9", 88.500, 32.000],
  ["M9", 88.500, 67.000],
  ["M9", 88.500, 70.000],
  ["M9", 88.500, 73.000],
  ["M9", 88.500, 76.000],
  ["M9", 88.500, 79.000],
  ["M9", 88.500, 82.000],
  ["M9", 88.500, 117.000],
  ["M9", 88.500, 120.000],
  ["M9", 88.500, 123.000],
  ["M9", 88.500, 126.000],
  ["M9", 88.500, 129.000],
  ["M9", 88.500, 132.000],
  ["M9", 88.500, 167.000],
  ["M9", 88.500, 170.000],
  ["M9", 88.500, 173.000],
  ["M9", 88.500, 176.000],
  ["M9", 138.500, 17.000],
  ["M9", 138.500, 20.000],
  ["M9", 138.500, 23.000],
  ["M9", 138.500, 26.000],
  ["M9", 138.500, 29.000],
  ["M9", 138.500, 32.000],
  ["M9", 138.500, 67.000],
  ["M9", 138.500, 70.000],
  ["M9", 138.500, 73.000],
  ["M9", 138.500, 76.000],
  ["M9", 138.500, 79.000],
  ["M9", 138.500, 82.000],
  ["M9", 138.500, 117.000],
  ["M9", 138.500, 120.000],
  ["M9", 138.500, 123.000],
  ["M9", 138.500, 126.000],
  ["M9", 138.500, 129.000],
  ["M9", 138.500, 132.000],
  ["M9", 138.500, 167.000],
  ["M9", 138.500, 170.000],
  ["M9", 138.500, 173.000],
  ["M9", 138.500, 176.000],
  ["M9", 188.500, 17.000],
  ["M9", 188.500, 20.000],
  ["M9", 188.500, 23.000],
  ["M9", 188.500, 26.000],
  ["M9", 188.500, 29.000],
  ["M9", 188.500, 32.000],
  ["M9", 188.500, 67.000],
  ["M9", 188.500, 70.000],
  ["M9", 188.500, 73.000],
  ["M9", 188.500, 76.000],
  ["M9", 188.500, 79.000],
  ["M9", 188.500, 82.000],
  ["M9", 188.500, 117.000],
  ["M9", 188.500, 120.000],
  ["M9", 188.500, 123.000],
  ["M9", 188.500, 126.000],
  ["M9", 188.500, 129.000],
  ["M9", 188.500, 132.000],
  ["M9", 188.500, 167.000],
  ["M9", 188.500, 170.000],
  ["M9", 188.500, 173.000],
  ["M9", 188.500, 176.000],
  ["M9", 238.500, 17.000],
  ["M9", 238.500, 20.000],
  ["M9", 238.500, 23.000],
  ["M9", 238.500, 26.000],
  ["M9", 238.500, 29.000],
  ["M9", 238.500, 32.000],
  ["M9", 238.500, 67.000],
  ["M9", 238.500, 70.000],
  ["M9", 238.500, 73.000],
  ["M9", 238.500, 76.000],
]
# END BUMPS
