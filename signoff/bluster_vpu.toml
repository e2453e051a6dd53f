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

# BUMPS: written by scripts/bump_sources.tcl from build/bluster_vpu/7_eco.odb; do not edit by hand
[power]
sources.VDD = [
  ["M9", 16.500, 17.000],
  ["M9", 16.500, 20.000],
  ["M9", 16.500, 23.000],
  ["M9", 16.500, 26.000],
  ["M9", 16.500, 29.000],
  ["M9", 16.500, 32.000],
  ["M9", 10.250, 17.000],
  ["M9", 10.250, 20.000],
  ["M9", 10.250, 23.000],
  ["M9", 10.250, 26.000],
  ["M9", 10.250, 29.000],
  ["M9", 10.250, 32.000],
  ["M9", 4.000, 17.000],
  ["M9", 4.000, 20.000],
  ["M9", 4.000, 23.000],
  ["M9", 4.000, 26.000],
  ["M9", 4.000, 29.000],
  ["M9", 4.000, 32.000],
  ["M9", 16.500, 67.000],
  ["M9", 16.500, 70.000],
  ["M9", 16.500, 73.000],
  ["M9", 16.500, 76.000],
  ["M9", 16.500, 79.000],
  ["M9", 16.500, 82.000],
  ["M9", 10.250, 67.000],
  ["M9", 10.250, 70.000],
  ["M9", 10.250, 73.000],
  ["M9", 10.250, 76.000],
  ["M9", 10.250, 79.000],
  ["M9", 10.250, 82.000],
  ["M9", 4.000, 67.000],
  ["M9", 4.000, 70.000],
  ["M9", 4.000, 73.000],
  ["M9", 4.000, 76.000],
  ["M9", 4.000, 79.000],
  ["M9", 4.000, 82.000],
  ["M9", 16.500, 117.000],
  ["M9", 16.500, 120.000],
  ["M9", 16.500, 123.000],
  ["M9", 16.500, 126.000],
  ["M9", 16.500, 129.000],
  ["M9", 16.500, 132.000],
  ["M9", 10.250, 117.000],
  ["M9", 10.250, 120.000],
  ["M9", 10.250, 123.000],
  ["M9", 10.250, 126.000],
  ["M9", 10.250, 129.000],
  ["M9", 10.250, 132.000],
  ["M9", 4.000, 117.000],
  ["M9", 4.000, 120.000],
  ["M9", 4.000, 123.000],
  ["M9", 4.000, 126.000],
  ["M9", 4.000, 129.000],
  ["M9", 4.000, 132.000],
  ["M9", 16.500, 167.000],
  ["M9", 16.500, 170.000],
  ["M9", 16.500, 173.000],
  ["M9", 16.500, 176.000],
  ["M9", 16.500, 179.000],
  ["M9", 16.500, 182.000],
  ["M9", 10.250, 167.000],
  ["M9", 10.250, 170.000],
  ["M9", 10.250, 173.000],
  ["M9", 10.250, 176.000],
  ["M9", 10.250, 179.000],
  ["M9", 10.250, 182.000],
  ["M9", 4.000, 167.000],
  ["M9", 4.000, 170.000],
  ["M9", 4.000, 173.000],
  ["M9", 4.000, 176.000],
  ["M9", 4.000, 179.000],
  ["M9", 4.000, 182.000],
  ["M9", 66.500, 17.000],
  ["M9", 66.500, 20.000],
  ["M9", 66.500, 23.000],
  ["M9", 66.500, 26.000],
  ["M9", 66.500, 29.000],
  ["M9", 66.500, 32.000],
  ["M9", 60.250, 17.000],
  ["M9", 60.250, 20.000],
  ["M9", 60.250, 23.000],
  ["M9", 60.250, 26.000],
  ["M9", 60.250, 29.000],
  ["M9", 60.250, 32.000],
  ["M9", 54.000, 17.000],
  ["M9", 54.000, 20.000],
  ["M9", 54.000, 23.000],
  ["M9", 54.000, 26.000],
  ["M9", 54.000, 29.000],
  ["M9", 54.000, 32.000],
  ["M9", 66.500, 67.000],
  ["M9", 66.500, 70.000],
  ["M9", 66.500, 73.000],
  ["M9", 66.500, 76.000],
  ["M9", 66.500, 79.000],
  ["M9", 66.500, 82.000],
  ["M9", 60.250, 67.000],
  ["M9", 60.250, 70.000],
  ["M9", 60.250, 73.000],
  ["M9", 60.250, 76.000],
  ["M9", 60.250, 79.000],
  ["M9", 60.250, 82.000],
  ["M9", 54.000, 67.000],
  ["M9", 54.000, 70.000],
  ["M9", 54.000, 73.000],
  ["M9", 54.000, 76.000],
  ["M9", 54.000, 79.000],
  ["M9", 54.000, 82.000],
  ["M9", 66.500, 117.000],
  ["M9", 66.500, 120.000],
  ["M9", 66.500, 123.000],
  ["M9", 66.500, 126.000],
  ["M9", 66.500, 129.000],
  ["M9", 66.500, 132.000],
  ["M9", 60.250, 117.000],
  ["M9", 60.250, 120.000],
  ["M9", 60.250, 123.000],
  ["M9", 60.250, 126.000],
  ["M9", 60.250, 129.000],
  ["M9", 60.250, 132.000],
  ["M9", 54.000, 117.000],
  ["M9", 54.000, 120.000],
  ["M9", 54.000, 123.000],
  ["M9", 54.000, 126.000],
  ["M9", 54.000, 129.000],
  ["M9", 54.000, 132.000],
  ["M9", 66.500, 167.000],
  ["M9", 66.500, 170.000],
  ["M9", 66.500, 173.000],
  ["M9", 66.500, 176.000],
  ["M9", 66.500, 179.000],
  ["M9", 66.500, 182.000],
  ["M9", 60.250, 167.000],
  ["M9", 60.250, 170.000],
  ["M9", 60.250, 173.000],
  ["M9", 60.250, 176.000],
  ["M9", 60.250, 179.000],
  ["M9", 60.250, 182.000],
  ["M9", 54.000, 167.000],
  ["M9", 54.000, 170.000],
  ["M9", 54.000, 173.000],
  ["M9", 54.000, 176.000],
  ["M9", 54.000, 179.000],
  ["M9", 54.000, 182.000],
  ["M9", 116.500, 17.000],
  ["M9", 116.500, 20.000],
  ["M9", 116.500, 23.000],
  ["M9", 116.500, 26.000],
  ["M9", 116.500, 29.000],
  ["M9", 116.500, 32.000],
  ["M9", 110.250, 17.000],
  ["M9", 110.250, 20.000],
  ["M9", 110.250, 23.000],
  ["M9", 110.250, 26.000],
  ["M9", 110.250, 29.000],
  ["M9", 110.250, 32.000],
  ["M9", 104.000, 17.000],
  ["M9", 104.000, 20.000],
  ["M9", 104.000, 23.000],
  ["M9", 104.000, 26.000],
  ["M9", 104.000, 29.000],
  ["M9", 104.000, 32.000],
  ["M9", 116.500, 67.000],
  ["M9", 116.500, 70.000],
  ["M9", 116.500, 73.000],
  ["M9", 116.500, 76.000],
  ["M9", 116.500, 79.000],
  ["M9", 116.500, 82.000],
  ["M9", 110.250, 67.000],
  ["M9", 110.250, 70.000],
  ["M9", 110.250, 73.000],
  ["M9", 110.250, 76.000],
  ["M9", 110.250, 79.000],
  ["M9", 110.250, 82.000],
  ["M9", 104.000, 67.000],
  ["M9", 104.000, 70.000],
  ["M9", 104.000, 73.000],
  ["M9", 104.000, 76.000],
  ["M9", 104.000, 79.000],
  ["M9", 104.000, 82.000],
  ["M9", 116.500, 117.000],
  ["M9", 116.500, 120.000],
  ["M9", 116.500, 123.000],
  ["M9", 116.500, 126.000],
  ["M9", 116.500, 129.000],
  ["M9", 116.500, 132.000],
  ["M9", 110.250, 117.000],
  ["M9", 110.250, 120.000],
  ["M9", 110.250, 123.000],
  ["M9", 110.250, 126.000],
  ["M9", 110.250, 129.000],
  ["M9", 110.250, 132.000],
  ["M9", 104.000, 117.000],
  ["M9", 104.000, 120.000],
  ["M9", 104.000, 123.000],
  ["M9", 104.000, 126.000],
  ["M9", 104.000, 129.000],
  ["M9", 104.000, 132.000],
  ["M9", 116.500, 167.000],
  ["M9", 116.500, 170.000],
  ["M9", 116.500, 173.000],
  ["M9", 116.500, 176.000],
  ["M9", 116.500, 179.000],
  ["M9", 116.500, 182.000],
  ["M9", 110.250, 167.000],
  ["M9", 110.250, 170.000],
  ["M9", 110.250, 173.000],
  ["M9", 110.250, 176.000],
  ["M9", 110.250, 179.000],
  ["M9", 110.250, 182.000],
  ["M9", 104.000, 167.000],
  ["M9", 104.000, 170.000],
  ["M9", 104.000, 173.000],
  ["M9", 104.000, 176.000],
  ["M9", 104.000, 179.000],
  ["M9", 104.000, 182.000],
  ["M9", 166.500, 17.000],
  ["M9", 166.500, 20.000],
  ["M9", 166.500, 23.000],
  ["M9", 166.500, 26.000],
  ["M9", 166.500, 29.000],
  ["M9", 166.500, 32.000],
  ["M9", 160.250, 17.000],
  ["M9", 160.250, 20.000],
  ["M9", 160.250, 23.000],
  ["M9", 160.250, 26.000],
  ["M9", 160.250, 29.000],
  ["M9", 160.250, 32.000],
  ["M9", 154.000, 17.000],
  ["M9", 154.000, 20.000],
  ["M9", 154.000, 23.000],
  ["M9", 154.000, 26.000],
  ["M9", 154.000, 29.000],
  ["M9", 154.000, 32.000],
  ["M9", 166.500, 67.000],
  ["M9", 166.500, 70.000],
  ["M9", 166.500, 73.000],
  ["M9", 166.500, 76.000],
  ["M9", 166.500, 79.000],
  ["M9", 166.500, 82.000],
  ["M9", 160.250, 67.000],
  ["M9", 160.250, 70.000],
  ["M9", 160.250, 73.000],
  ["M9", 160.250, 76.000],
  ["M9", 160.250, 79.000],
  ["M9", 160.250, 82.000],
  ["M9", 154.000, 67.000],
  ["M9", 154.000, 70.000],
  ["M9", 154.000, 73.000],
  ["M9", 154.000, 76.000],
  ["M9", 154.000, 79.000],
  ["M9", 154.000, 82.000],
  ["M9", 166.500, 117.000],
  ["M9", 166.500, 120.000],
  ["M9", 166.500, 123.000],
  ["M9", 166.500, 126.000],
  ["M9", 166.500, 129.000],
  ["M9", 166.500, 132.000],
  ["M9", 160.250, 117.000],
  ["M9", 160.250, 120.000],
  ["M9", 160.250, 123.000],
  ["M9", 160.250, 126.000],
  ["M9", 160.250, 129.000],
  ["M9", 160.250, 132.000],
  ["M9", 154.000, 117.000],
  ["M9", 154.000, 120.000],
  ["M9", 154.000, 123.000],
  ["M9", 154.000, 126.000],
  ["M9", 154.000, 129.000],
  ["M9", 154.000, 132.000],
  ["M9", 166.500, 167.000],
  ["M9", 166.500, 170.000],
  ["M9", 166.500, 173.000],
  ["M9", 166.500, 176.000],
  ["M9", 166.500, 179.000],
  ["M9", 166.500, 182.000],
  ["M9", 160.250, 167.000],
  ["M9", 160.250, 170.000],
  ["M9", 160.250, 173.000],
  ["M9", 160.250, 176.000],
  ["M9", 160.250, 179.000],
  ["M9", 160.250, 182.000],
  ["M9", 154.000, 167.000],
  ["M9", 154.000, 170.000],
  ["M9", 154.000, 173.000],
  ["M9", 154.000, 176.000],
  ["M9", 154.000, 179.000],
  ["M9", 154.000, 182.000],
  ["M9", 216.500, 17.000],
  ["M9", 216.500, 20.000],
  ["M9", 216.500, 23.000],
  ["M9", 216.500, 26.000],
  ["M9", 216.500, 29.000],
  ["M9", 216.500, 32.000],
  ["M9", 210.250, 17.000],
  ["M9", 210.250, 20.000],
  ["M9", 210.250, 23.000],
  ["M9", 210.250, 26.000],
  ["M9", 210.250, 29.000],
  ["M9", 210.250, 32.000],
  ["M9", 204.000, 17.000],
  ["M9", 204.000, 20.000],
  ["M9", 204.000, 23.000],
  ["M9", 204.000, 26.000],
  ["M9", 204.000, 29.000],
  ["M9", 204.000, 32.000],
  ["M9", 216.500, 67.000],
  ["M9", 216.500, 70.000],
  ["M9", 216.500, 73.000],
  ["M9", 216.500, 76.000],
  ["M9", 216.500, 79.000],
  ["M9", 210.250, 67.000],
  ["M9", 210.250, 70.000],
  ["M9", 210.250, 73.000],
  ["M9", 210.250, 76.000],
  ["M9", 210.250, 79.000],
  ["M9", 204.000, 67.000],
  ["M9", 204.000, 70.000],
  ["M9", 204.000, 73.000],
  ["M9", 204.000, 76.000],
  ["M9", 204.000, 79.000],
  ["M9", 204.000, 82.000],
  ["M9", 266.500, 17.000],
  ["M9", 266.500, 20.000],
  ["M9", 266.500, 23.000],
  ["M9", 266.500, 26.000],
  ["M9", 266.500, 29.000],
  ["M9", 266.500, 32.000],
  ["M9", 260.250, 17.000],
  ["M9", 260.250, 20.000],
  ["M9", 260.250, 23.000],
  ["M9", 260.250, 26.000],
  ["M9", 260.250, 29.000],
  ["M9", 260.250, 32.000],
  ["M9", 254.000, 17.000],
  ["M9", 254.000, 20.000],
  ["M9", 254.000, 23.000],
  ["M9", 254.000, 26.000],
  ["M9", 254.000, 29.000],
  ["M9", 254.000, 32.000],
  ["M9", 266.500, 67.000],
  ["M9", 266.500, 70.000],
  ["M9", 266.500, 73.000],
  ["M9", 266.500, 76.000],
  ["M9", 266.500, 79.000],
  ["M9", 260.250, 67.000],
  ["M9", 260.250, 70.000],
  ["M9", 260.250, 73.000],
  ["M9", 260.250, 76.000],
  ["M9", 260.250, 79.000],
  ["M9", 254.000, 67.000],
  ["M9", 254.000, 70.000],
  ["M9", 254.000, 73.000],
  ["M9", 254.000, 76.000],
  ["M9", 254.000, 79.000],
]
sources.VSS = [
  ["M9", 38.500, 17.000],
  ["M9", 38.500, 20.000],
  ["M9", 38.500, 23.000],
  ["M9", 38.500, 26.000],
  ["M9", 38.500, 29.000],
  ["M9", 38.500, 32.000],
  ["M9", 32.250, 17.000],
  ["M9", 32.250, 20.000],
  ["M9", 32.250, 23.000],
  ["M9", 32.250, 26.000],
  ["M9", 32.250, 29.000],
  ["M9", 32.250, 32.000],
  ["M9", 26.000, 17.000],
  ["M9", 26.000, 20.000],
  ["M9", 26.000, 23.000],
  ["M9", 26.000, 26.000],
  ["M9", 26.000, 29.000],
  ["M9", 26.000, 32.000],
  ["M9", 38.500, 67.000],
  ["M9", 38.500, 70.000],
  ["M9", 38.500, 73.000],
  ["M9", 38.500, 76.000],
  ["M9", 38.500, 79.000],
  ["M9", 38.500, 82.000],
  ["M9", 32.250, 67.000],
  ["M9", 32.250, 70.000],
  ["M9", 32.250, 73.000],
  ["M9", 32.250, 76.000],
  ["M9", 32.250, 79.000],
  ["M9", 32.250, 82.000],
  ["M9", 26.000, 67.000],
  ["M9", 26.000, 70.000],
  ["M9", 26.000, 73.000],
  ["M9", 26.000, 76.000],
  ["M9", 26.000, 79.000],
  ["M9", 26.000, 82.000],
  ["M9", 38.500, 117.000],
  ["M9", 38.500, 120.000],
  ["M9", 38.500, 123.000],
  ["M9", 38.500, 126.000],
  ["M9", 38.500, 129.000],
  ["M9", 38.500, 132.000],
  ["M9", 32.250, 117.000],
  ["M9", 32.250, 120.000],
  ["M9", 32.250, 123.000],
  ["M9", 32.250, 126.000],
  ["M9", 32.250, 129.000],
  ["M9", 32.250, 132.000],
  ["M9", 26.000, 117.000],
  ["M9", 26.000, 120.000],
  ["M9", 26.000, 123.000],
  ["M9", 26.000, 126.000],
  ["M9", 26.000, 129.000],
  ["M9", 26.000, 132.000],
  ["M9", 38.500, 167.000],
  ["M9", 38.500, 170.000],
  ["M9", 38.500, 173.000],
  ["M9", 38.500, 176.000],
  ["M9", 38.500, 179.000],
  ["M9", 38.500, 182.000],
  ["M9", 32.250, 167.000],
  ["M9", 32.250, 170.000],
  ["M9", 32.250, 173.000],
  ["M9", 32.250, 176.000],
  ["M9", 32.250, 179.000],
  ["M9", 32.250, 182.000],
  ["M9", 26.000, 167.000],
  ["M9", 26.000, 170.000],
  ["M9", 26.000, 173.000],
  ["M9", 26.000, 176.000],
  ["M9", 26.000, 179.000],
  ["M9", 26.000, 182.000],
  ["M9", 88.500, 17.000],
  ["M9", 88.500, 20.000],
  ["M9", 88.500, 23.000],
  ["M9", 88.500, 26.000],
  ["M9", 88.500, 29.000],
  ["M9", 88.500, 32.000],
  ["M9", 82.250, 17.000],
  ["M9", 82.250, 20.000],
  ["M9", 82.250, 23.000],
  ["M9", 82.250, 26.000],
  ["M9", 82.250, 29.000],
  ["M9", 82.250, 32.000],
  ["M9", 76.000, 17.000],
  ["M9", 76.000, 20.000],
  ["M9", 76.000, 23.000],
  ["M9", 76.000, 26.000],
  ["M9", 76.000, 29.000],
  ["M9", 76.000, 32.000],
  ["M9", 88.500, 67.000],
  ["M9", 88.500, 70.000],
  ["M9", 88.500, 73.000],
  ["M9", 88.500, 76.000],
  ["M9", 88.500, 79.000],
  ["M9", 88.500, 82.000],
  ["M9", 82.250, 67.000],
  ["M9", 82.250, 70.000],
  ["M9", 82.250, 73.000],
  ["M9", 82.250, 76.000],
  ["M9", 82.250, 79.000],
  ["M9", 82.250, 82.000],
  ["M9", 76.000, 67.000],
  ["M9", 76.000, 70.000],
  ["M9", 76.000, 73.000],
  ["M9", 76.000, 76.000],
  ["M9", 76.000, 79.000],
  ["M9", 76.000, 82.000],
  ["M9", 88.500, 117.000],
  ["M9", 88.500, 120.000],
  ["M9", 88.500, 123.000],
  ["M9", 88.500, 126.000],
  ["M9", 88.500, 129.000],
  ["M9", 88.500, 132.000],
  ["M9", 82.250, 117.000],
  ["M9", 82.250, 120.000],
  ["M9", 82.250, 123.000],
  ["M9", 82.250, 126.000],
  ["M9", 82.250, 129.000],
  ["M9", 82.250, 132.000],
  ["M9", 76.000, 117.000],
  ["M9", 76.000, 120.000],
  ["M9", 76.000, 123.000],
  ["M9", 76.000, 126.000],
  ["M9", 76.000, 129.000],
  ["M9", 76.000, 132.000],
  ["M9", 88.500, 167.000],
  ["M9", 88.500, 170.000],
  ["M9", 88.500, 173.000],
  ["M9", 88.500, 176.000],
  ["M9", 88.500, 179.000],
  ["M9", 88.500, 182.000],
  ["M9", 82.250, 167.000],
  ["M9", 82.250, 170.000],
  ["M9", 82.250, 173.000],
  ["M9", 82.250, 176.000],
  ["M9", 82.250, 179.000],
  ["M9", 82.250, 182.000],
  ["M9", 76.000, 167.000],
  ["M9", 76.000, 170.000],
  ["M9", 76.000, 173.000],
  ["M9", 76.000, 176.000],
  ["M9", 76.000, 179.000],
  ["M9", 76.000, 182.000],
  ["M9", 138.500, 17.000],
  ["M9", 138.500, 20.000],
  ["M9", 138.500, 23.000],
  ["M9", 138.500, 26.000],
  ["M9", 138.500, 29.000],
  ["M9", 138.500, 32.000],
  ["M9", 132.250, 17.000],
  ["M9", 132.250, 20.000],
  ["M9", 132.250, 23.000],
  ["M9", 132.250, 26.000],
  ["M9", 132.250, 29.000],
  ["M9", 132.250, 32.000],
  ["M9", 126.000, 17.000],
  ["M9", 126.000, 20.000],
  ["M9", 126.000, 23.000],
  ["M9", 126.000, 26.000],
  ["M9", 126.000, 29.000],
  ["M9", 126.000, 32.000],
  ["M9", 138.500, 67.000],
  ["M9", 138.500, 70.000],
  ["M9", 138.500, 73.000],
  ["M9", 138.500, 76.000],
  ["M9", 138.500, 79.000],
  ["M9", 138.500, 82.000],
  ["M9", 132.250, 67.000],
  ["M9", 132.250, 70.000],
  ["M9", 132.250, 73.000],
  ["M9", 132.250, 76.000],
  ["M9", 132.250, 79.000],
  ["M9", 132.250, 82.000],
  ["M9", 126.000, 67.000],
  ["M9", 126.000, 70.000],
  ["M9", 126.000, 73.000],
  ["M9", 126.000, 76.000],
  ["M9", 126.000, 79.000],
  ["M9", 126.000, 82.000],
  ["M9", 138.500, 117.000],
  ["M9", 138.500, 120.000],
  ["M9", 138.500, 123.000],
  ["M9", 138.500, 126.000],
  ["M9", 138.500, 129.000],
  ["M9", 138.500, 132.000],
  ["M9", 132.250, 117.000],
  ["M9", 132.250, 120.000],
  ["M9", 132.250, 123.000],
  ["M9", 132.250, 126.000],
  ["M9", 132.250, 129.000],
  ["M9", 132.250, 132.000],
  ["M9", 126.000, 117.000],
  ["M9", 126.000, 120.000],
  ["M9", 126.000, 123.000],
  ["M9", 126.000, 126.000],
  ["M9", 126.000, 129.000],
  ["M9", 126.000, 132.000],
  ["M9", 138.500, 167.000],
  ["M9", 138.500, 170.000],
  ["M9", 138.500, 173.000],
  ["M9", 138.500, 176.000],
  ["M9", 138.500, 179.000],
  ["M9", 138.500, 182.000],
  ["M9", 132.250, 167.000],
  ["M9", 132.250, 170.000],
  ["M9", 132.250, 173.000],
  ["M9", 132.250, 176.000],
  ["M9", 132.250, 179.000],
  ["M9", 132.250, 182.000],
  ["M9", 126.000, 167.000],
  ["M9", 126.000, 170.000],
  ["M9", 126.000, 173.000],
  ["M9", 126.000, 176.000],
  ["M9", 126.000, 179.000],
  ["M9", 126.000, 182.000],
  ["M9", 188.500, 17.000],
  ["M9", 188.500, 20.000],
  ["M9", 188.500, 23.000],
  ["M9", 188.500, 26.000],
  ["M9", 188.500, 29.000],
  ["M9", 188.500, 32.000],
  ["M9", 182.250, 17.000],
  ["M9", 182.250, 20.000],
  ["M9", 182.250, 23.000],
  ["M9", 182.250, 26.000],
  ["M9", 182.250, 29.000],
  ["M9", 182.250, 32.000],
  ["M9", 176.000, 17.000],
  ["M9", 176.000, 20.000],
  ["M9", 176.000, 23.000],
  ["M9", 176.000, 26.000],
  ["M9", 176.000, 29.000],
  ["M9", 176.000, 32.000],
  ["M9", 188.500, 67.000],
  ["M9", 188.500, 70.000],
  ["M9", 188.500, 73.000],
  ["M9", 188.500, 76.000],
  ["M9", 188.500, 79.000],
  ["M9", 188.500, 82.000],
  ["M9", 182.250, 67.000],
  ["M9", 182.250, 70.000],
  ["M9", 182.250, 73.000],
  ["M9", 182.250, 76.000],
  ["M9", 182.250, 79.000],
  ["M9", 182.250, 82.000],
  ["M9", 176.000, 67.000],
  ["M9", 176.000, 70.000],
  ["M9", 176.000, 73.000],
  ["M9", 176.000, 76.000],
  ["M9", 176.000, 79.000],
  ["M9", 176.000, 82.000],
  ["M9", 188.500, 117.000],
  ["M9", 188.500, 120.000],
  ["M9", 188.500, 123.000],
  ["M9", 188.500, 126.000],
  ["M9", 188.500, 129.000],
  ["M9", 188.500, 132.000],
  ["M9", 182.250, 117.000],
  ["M9", 182.250, 120.000],
  ["M9", 182.250, 123.000],
  ["M9", 182.250, 126.000],
  ["M9", 182.250, 129.000],
  ["M9", 182.250, 132.000],
  ["M9", 176.000, 117.000],
  ["M9", 176.000, 120.000],
  ["M9", 176.000, 123.000],
  ["M9", 176.000, 126.000],
  ["M9", 176.000, 129.000],
  ["M9", 176.000, 132.000],
  ["M9", 188.500, 167.000],
  ["M9", 188.500, 170.000],
  ["M9", 188.500, 173.000],
  ["M9", 188.500, 176.000],
  ["M9", 188.500, 179.000],
  ["M9", 188.500, 182.000],
  ["M9", 182.250, 167.000],
  ["M9", 182.250, 170.000],
  ["M9", 182.250, 173.000],
  ["M9", 182.250, 176.000],
  ["M9", 182.250, 179.000],
  ["M9", 182.250, 182.000],
  ["M9", 176.000, 167.000],
  ["M9", 176.000, 170.000],
  ["M9", 176.000, 173.000],
  ["M9", 176.000, 176.000],
  ["M9", 176.000, 179.000],
  ["M9", 176.000, 182.000],
  ["M9", 238.500, 17.000],
  ["M9", 238.500, 20.000],
  ["M9", 238.500, 23.000],
  ["M9", 238.500, 26.000],
  ["M9", 238.500, 29.000],
  ["M9", 238.500, 32.000],
  ["M9", 232.250, 17.000],
  ["M9", 232.250, 20.000],
  ["M9", 232.250, 23.000],
  ["M9", 232.250, 26.000],
  ["M9", 232.250, 29.000],
  ["M9", 232.250, 32.000],
  ["M9", 226.000, 17.000],
  ["M9", 226.000, 20.000],
  ["M9", 226.000, 23.000],
  ["M9", 226.000, 26.000],
  ["M9", 226.000, 29.000],
  ["M9", 226.000, 32.000],
  ["M9", 238.500, 67.000],
  ["M9", 238.500, 70.000],
  ["M9", 238.500, 73.000],
  ["M9", 238.500, 76.000],
  ["M9", 238.500, 79.000],
  ["M9", 238.500, 82.000],
  ["M9", 232.250, 67.000],
  ["M9", 232.250, 70.000],
  ["M9", 232.250, 73.000],
  ["M9", 232.250, 76.000],
  ["M9", 232.250, 79.000],
  ["M9", 232.250, 82.000],
  ["M9", 226.000, 67.000],
  ["M9", 226.000, 70.000],
  ["M9", 226.000, 73.000],
  ["M9", 226.000, 76.000],
  ["M9", 226.000, 79.000],
  ["M9", 226.000, 82.000],
]
# END BUMPS
