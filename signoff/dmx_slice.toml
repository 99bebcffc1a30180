# ============================================================================
# dmx_slice.toml
# Sign-off configuration of the address-slice partition
# ============================================================================

include = "signoff/dmx_slice.limits.toml"
design  = "designs/dmx_slice.json"

[files]
synth = "build/dmx_slice/1_synth.v"
odb   = "build/dmx_slice/8_route.odb"
gds   = "build/dmx_slice/8_route.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmx_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmx_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The partition SDC derives these. External delay is the period less the
# time inside the partition: 311 ps at registered edges, 385 ps on the
# memory-controller and scan ports, 355 ps on the taken strobe.

[[timing.port]]
name      = ["mc_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.504]
output_ns = [0.0, 0.504]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["wbus_taken"]
modes     = ["func"]
input_ns  = [0.0, 0.534]
output_ns = [0.0, 0.534]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name       = ["mc_*", "scan_*"]
modes      = ["shift"]
input_pct  = [0.0, 56.69]
output_pct = [0.0, 56.69]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["wbus_taken"]
modes      = ["shift"]
input_pct  = [0.0, 60.06]
output_pct = [0.0, 60.06]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 65.01]
output_pct = [0.0, 65.01]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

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

# The top's pool, simulated with the rest of the top around the partition
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The type field (bits 3:0) of a header is known from the port it arrives on,
# and the block field (bits 15:8) is ignored on input (Interface
# Specification, section 3.2), so the partition reads neither.
[[allow]]
what   = "unread_input"
names  = ["hdr_req_header[0]", "hdr_req_header[1]", "hdr_req_header[2]",
          "hdr_req_header[3]", "hdr_req_header[8]", "hdr_req_header[9]",
          "hdr_req_header[10]", "hdr_req_header[11]", "hdr_req_header[12]",
          "hdr_req_header[13]", "hdr_req_header[14]", "hdr_req_header[15]",
          "hdr_rwd_header[0]", "hdr_rwd_header[1]", "hdr_rwd_header[2]",
          "hdr_rwd_header[3]", "hdr_rwd_header[8]", "hdr_rwd_header[9]",
          "hdr_rwd_header[10]", "hdr_rwd_header[11]", "hdr_rwd_header[12]",
          "hdr_rwd_header[13]", "hdr_rwd_header[14]", "hdr_rwd_header[15]"]
reason = "header type and block fields, which the Interface Specification section 3.2 gives by port or ignores on input"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
