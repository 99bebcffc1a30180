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

# The chip grid lands on M9 through 16 um pads, each rail on a 50 um lattice
# fixed to the die's corner (Specification, section 12.1). Each pad is fed
# at three points, one on each M9 strap of its rail under the pad, at the
# pad's centre.
[power.sources]
VDD = [
  ["M9",   5.25,  14.0], ["M9",  10.25,  14.0], ["M9",  15.25,  14.0],
  ["M9",  55.25,  14.0], ["M9",  60.25,  14.0], ["M9",  65.25,  14.0],
  ["M9", 105.25,  14.0], ["M9", 110.25,  14.0], ["M9", 115.25,  14.0],
  ["M9", 155.25,  14.0], ["M9", 160.25,  14.0], ["M9", 165.25,  14.0],
  ["M9", 205.25,  14.0], ["M9", 210.25,  14.0], ["M9", 215.25,  14.0],
  ["M9",   5.25,  64.0], ["M9",  10.25,  64.0], ["M9",  15.25,  64.0],
  ["M9",  55.25,  64.0], ["M9",  60.25,  64.0], ["M9",  65.25,  64.0],
  ["M9", 105.25,  64.0], ["M9", 110.25,  64.0], ["M9", 115.25,  64.0],
  ["M9", 155.25,  64.0], ["M9", 160.25,  64.0], ["M9", 165.25,  64.0],
  ["M9", 205.25,  64.0], ["M9", 210.25,  64.0], ["M9", 215.25,  64.0],
  ["M9",   5.25, 114.0], ["M9",  10.25, 114.0], ["M9",  15.25, 114.0],
  ["M9",  55.25, 114.0], ["M9",  60.25, 114.0], ["M9",  65.25, 114.0],
  ["M9", 105.25, 114.0], ["M9", 110.25, 114.0], ["M9", 115.25, 114.0],
  ["M9", 155.25, 114.0], ["M9", 160.25, 114.0], ["M9", 165.25, 114.0],
  ["M9", 205.25, 114.0], ["M9", 210.25, 114.0], ["M9", 215.25, 114.0],
  ["M9",   5.25, 164.0], ["M9",  10.25, 164.0], ["M9",  15.25, 164.0],
  ["M9",  55.25, 164.0], ["M9",  60.25, 164.0], ["M9",  65.25, 164.0],
  ["M9", 105.25, 164.0], ["M9", 110.25, 164.0], ["M9", 115.25, 164.0],
  ["M9", 155.25, 164.0], ["M9", 160.25, 164.0], ["M9", 165.25, 164.0],
  ["M9", 205.25, 164.0], ["M9", 210.25, 164.0], ["M9", 215.25, 164.0],
  ["M9",   5.25, 214.0], ["M9",  10.25, 214.0], ["M9",  15.25, 214.0],
  ["M9",  55.25, 214.0], ["M9",  60.25, 214.0], ["M9",  65.25, 214.0],
  ["M9", 105.25, 214.0], ["M9", 110.25, 214.0], ["M9", 115.25, 214.0],
  ["M9", 155.25, 214.0], ["M9", 160.25, 214.0], ["M9", 165.25, 214.0],
  ["M9", 205.25, 214.0], ["M9", 210.25, 214.0], ["M9", 215.25, 214.0],
  ["M9",   5.25, 264.0], ["M9",  10.25, 264.0], ["M9",  15.25, 264.0],
  ["M9",  55.25, 264.0], ["M9",  60.25, 264.0], ["M9",  65.25, 264.0],
  ["M9", 105.25, 264.0], ["M9", 110.25, 264.0], ["M9", 115.25, 264.0],
  ["M9", 155.25, 264.0], ["M9", 160.25, 264.0], ["M9", 165.25, 264.0],
  ["M9", 205.25, 264.0], ["M9", 210.25, 264.0], ["M9", 215.25, 264.0],
  ["M9",   5.25, 314.0], ["M9",  10.25, 314.0], ["M9",  15.25, 314.0],
  ["M9",  55.25, 314.0], ["M9",  60.25, 314.0], ["M9",  65.25, 314.0],
  ["M9", 105.25, 314.0], ["M9", 110.25, 314.0], ["M9", 115.25, 314.0],
  ["M9", 155.25, 314.0], ["M9", 160.25, 314.0], ["M9", 165.25, 314.0],
  ["M9", 205.25, 314.0], ["M9", 210.25, 314.0], ["M9", 215.25, 314.0],
  ["M9",   5.25, 364.0], ["M9",  10.25, 364.0], ["M9",  15.25, 364.0],
  ["M9",  55.25, 364.0], ["M9",  60.25, 364.0], ["M9",  65.25, 364.0],
  ["M9", 105.25, 364.0], ["M9", 110.25, 364.0], ["M9", 115.25, 364.0],
  ["M9", 155.25, 364.0], ["M9", 160.25, 364.0], ["M9", 165.25, 364.0],
  ["M9", 205.25, 364.0], ["M9", 210.25, 364.0], ["M9", 215.25, 364.0],
]
VSS = [
  ["M9",   2.75,  39.0], ["M9",   7.75,  39.0], ["M9",  12.75,  39.0],
  ["M9",  52.75,  39.0], ["M9",  57.75,  39.0], ["M9",  62.75,  39.0],
  ["M9", 102.75,  39.0], ["M9", 107.75,  39.0], ["M9", 112.75,  39.0],
  ["M9", 152.75,  39.0], ["M9", 157.75,  39.0], ["M9", 162.75,  39.0],
  ["M9", 202.75,  39.0], ["M9", 207.75,  39.0], ["M9", 212.75,  39.0],
  ["M9",   2.75,  89.0], ["M9",   7.75,  89.0], ["M9",  12.75,  89.0],
  ["M9",  52.75,  89.0], ["M9",  57.75,  89.0], ["M9",  62.75,  89.0],
  ["M9", 102.75,  89.0], ["M9", 107.75,  89.0], ["M9", 112.75,  89.0],
  ["M9", 152.75,  89.0], ["M9", 157.75,  89.0], ["M9", 162.75,  89.0],
  ["M9", 202.75,  89.0], ["M9", 207.75,  89.0], ["M9", 212.75,  89.0],
  ["M9",   2.75, 139.0], ["M9",   7.75, 139.0], ["M9",  12.75, 139.0],
  ["M9",  52.75, 139.0], ["M9",  57.75, 139.0], ["M9",  62.75, 139.0],
  ["M9", 102.75, 139.0], ["M9", 107.75, 139.0], ["M9", 112.75, 139.0],
  ["M9", 152.75, 139.0], ["M9", 157.75, 139.0], ["M9", 162.75, 139.0],
  ["M9", 202.75, 139.0], ["M9", 207.75, 139.0], ["M9", 212.75, 139.0],
  ["M9",   2.75, 189.0], ["M9",   7.75, 189.0], ["M9",  12.75, 189.0],
  ["M9",  52.75, 189.0], ["M9",  57.75, 189.0], ["M9",  62.75, 189.0],
  ["M9", 102.75, 189.0], ["M9", 107.75, 189.0], ["M9", 112.75, 189.0],
  ["M9", 152.75, 189.0], ["M9", 157.75, 189.0], ["M9", 162.75, 189.0],
  ["M9", 202.75, 189.0], ["M9", 207.75, 189.0], ["M9", 212.75, 189.0],
  ["M9",   2.75, 239.0], ["M9",   7.75, 239.0], ["M9",  12.75, 239.0],
  ["M9",  52.75, 239.0], ["M9",  57.75, 239.0], ["M9",  62.75, 239.0],
  ["M9", 102.75, 239.0], ["M9", 107.75, 239.0], ["M9", 112.75, 239.0],
  ["M9", 152.75, 239.0], ["M9", 157.75, 239.0], ["M9", 162.75, 239.0],
  ["M9", 202.75, 239.0], ["M9", 207.75, 239.0], ["M9", 212.75, 239.0],
  ["M9",   2.75, 289.0], ["M9",   7.75, 289.0], ["M9",  12.75, 289.0],
  ["M9",  52.75, 289.0], ["M9",  57.75, 289.0], ["M9",  62.75, 289.0],
  ["M9", 102.75, 289.0], ["M9", 107.75, 289.0], ["M9", 112.75, 289.0],
  ["M9", 152.75, 289.0], ["M9", 157.75, 289.0], ["M9", 162.75, 289.0],
  ["M9", 202.75, 289.0], ["M9", 207.75, 289.0], ["M9", 212.75, 289.0],
  ["M9",   2.75, 339.0], ["M9",   7.75, 339.0], ["M9",  12.75, 339.0],
  ["M9",  52.75, 339.0], ["M9",  57.75, 339.0], ["M9",  62.75, 339.0],
  ["M9", 102.75, 339.0], ["M9", 107.75, 339.0], ["M9", 112.75, 339.0],
  ["M9", 152.75, 339.0], ["M9", 157.75, 339.0], ["M9", 162.75, 339.0],
  ["M9", 202.75, 339.0], ["M9", 207.75, 339.0], ["M9", 212.75, 339.0],
]
