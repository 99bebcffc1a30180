# ============================================================================
# dmx_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/dmx_top.limits.toml"
design   = "designs/dmx_top.json"
patience = 3

[files]
synth = "build/dmx_top/1_synth.v"
odb   = "build/dmx_top/8_route.odb"
gds   = "build/dmx_top/8_route.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmx_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmx_top.sdc"]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "dmx_slice"
lef   = "build/dmx_slice/dmx_slice.lef"
gds   = "build/dmx_slice/8_route.gds"
lib   = { slow = "build/dmx_slice/dmx_slice_SS.lib", typical = "build/dmx_slice/dmx_slice_TT.lib", fast = "build/dmx_slice/dmx_slice_FF.lib" }

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Register addresses are word addresses with bits 1:0 ignored, and no
# writable field lies above bit 7 (Interface Specification, sections 2 and
# 6), so the register block reads neither.
[[allow]]
what   = "unread_input"
names  = ["ce_cfg_req_addr[0]", "ce_cfg_req_addr[1]",
          "ce_cfg_req_wdata[8]", "ce_cfg_req_wdata[9]",
          "ce_cfg_req_wdata[10]", "ce_cfg_req_wdata[11]",
          "ce_cfg_req_wdata[12]", "ce_cfg_req_wdata[13]",
          "ce_cfg_req_wdata[14]", "ce_cfg_req_wdata[15]",
          "ce_cfg_req_wdata[16]", "ce_cfg_req_wdata[17]",
          "ce_cfg_req_wdata[18]", "ce_cfg_req_wdata[19]",
          "ce_cfg_req_wdata[20]", "ce_cfg_req_wdata[21]",
          "ce_cfg_req_wdata[22]", "ce_cfg_req_wdata[23]",
          "ce_cfg_req_wdata[24]", "ce_cfg_req_wdata[25]",
          "ce_cfg_req_wdata[26]", "ce_cfg_req_wdata[27]",
          "ce_cfg_req_wdata[28]", "ce_cfg_req_wdata[29]",
          "ce_cfg_req_wdata[30]", "ce_cfg_req_wdata[31]"]
reason = "byte-offset bits of the register address and write data above the writable fields, which the Interface Specification sections 2 and 6 ignore"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, in the top and in each partition"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# The chip grid feeds each rail at M9 on a 50 um pitch (Specification,
# section 12). The points stand on every other M9 strap of each rail, so
# the two rails' feeds are staggered by 21.8 um.
[power.sources]
VDD = [
  ["M9", 9.28, 25.0], ["M9", 9.28, 75.0], ["M9", 9.28, 125.0], ["M9", 9.28, 175.0], ["M9", 9.28, 225.0], ["M9", 9.28, 275.0], ["M9", 9.28, 325.0], ["M9", 9.28, 375.0],
  ["M9", 59.28, 25.0], ["M9", 59.28, 75.0], ["M9", 59.28, 125.0], ["M9", 59.28, 175.0], ["M9", 59.28, 225.0], ["M9", 59.28, 275.0], ["M9", 59.28, 325.0], ["M9", 59.28, 375.0],
  ["M9", 109.28, 25.0], ["M9", 109.28, 75.0], ["M9", 109.28, 125.0], ["M9", 109.28, 175.0], ["M9", 109.28, 225.0], ["M9", 109.28, 275.0], ["M9", 109.28, 325.0], ["M9", 109.28, 375.0],
  ["M9", 159.28, 25.0], ["M9", 159.28, 75.0], ["M9", 159.28, 125.0], ["M9", 159.28, 175.0], ["M9", 159.28, 225.0], ["M9", 159.28, 275.0], ["M9", 159.28, 325.0], ["M9", 159.28, 375.0],
  ["M9", 209.28, 25.0], ["M9", 209.28, 75.0], ["M9", 209.28, 125.0], ["M9", 209.28, 175.0], ["M9", 209.28, 225.0], ["M9", 209.28, 275.0], ["M9", 209.28, 325.0], ["M9", 209.28, 375.0],
]
VSS = [
  ["M9", 31.08, 25.0], ["M9", 31.08, 75.0], ["M9", 31.08, 125.0], ["M9", 31.08, 175.0], ["M9", 31.08, 225.0], ["M9", 31.08, 275.0], ["M9", 31.08, 325.0], ["M9", 31.08, 375.0],
  ["M9", 81.08, 25.0], ["M9", 81.08, 75.0], ["M9", 81.08, 125.0], ["M9", 81.08, 175.0], ["M9", 81.08, 225.0], ["M9", 81.08, 275.0], ["M9", 81.08, 325.0], ["M9", 81.08, 375.0],
  ["M9", 131.08, 25.0], ["M9", 131.08, 75.0], ["M9", 131.08, 125.0], ["M9", 131.08, 175.0], ["M9", 131.08, 225.0], ["M9", 131.08, 275.0], ["M9", 131.08, 325.0], ["M9", 131.08, 375.0],
  ["M9", 181.08, 25.0], ["M9", 181.08, 75.0], ["M9", 181.08, 125.0], ["M9", 181.08, 175.0], ["M9", 181.08, 225.0], ["M9", 181.08, 275.0], ["M9", 181.08, 325.0], ["M9", 181.08, 375.0],
  ["M9", 231.08, 25.0], ["M9", 231.08, 75.0], ["M9", 231.08, 125.0], ["M9", 231.08, 175.0], ["M9", 231.08, 225.0], ["M9", 231.08, 275.0], ["M9", 231.08, 325.0], ["M9", 231.08, 375.0],
]
