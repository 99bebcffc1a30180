// ============================================================================
// dmx_slice.sv
// Address slice partition: queues and conflict table
// ============================================================================

module dmx_slice
  import dmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Headers from the crossbar
  input  logic                          hdr_req_valid,
  input  logic [HEADER_WIDTH-1:0]       hdr_req_header,
  input  logic                          hdr_req_older,
  output logic                          hdr_req_credit,
  input  logic                          hdr_rwd_valid,
  input  logic [HEADER_WIDTH-1:0]       hdr_rwd_header,
  input  logic [POOL_INDEX_WIDTH-1:0]   hdr_rwd_pool,
  output logic                          hdr_rwd_credit,

  // BIRsp in and out
  input  logic                          birsp_in_valid,
  input  logic [BIRSP_WIDTH-1:0]        birsp_in_data,
  output logic                          birsp_in_credit,
  output logic                          birsp_out_valid,
  output logic [BIRSP_WIDTH-1:0]        birsp_out_data,
  input  logic                          birsp_out_credit,

  // Snoop and write-done
  input  logic                          snoop_valid,
  input  logic [SLICE_ADDR_WIDTH-1:0]   snoop_addr,
  input  logic [BITAG_WIDTH-1:0]        snoop_tag,
  output logic                          snoop_accept,
  input  logic                          wdone_valid,
  input  logic [CT_INDEX_WIDTH-1:0]     wdone_index,

  // Write bus
  output logic                          wbus_req,
  output logic [POOL_INDEX_WIDTH-1:0]   wbus_pool,
  input  logic                          wbus_taken,

  // Register bus
  input  logic                          reg_req_valid,
  input  logic [2:0]                    reg_req_addr,
  output logic                          reg_rsp_valid,
  output logic [31:0]                   reg_rsp_data,
  output logic                          reg_err_wdone,
  output logic                          reg_err_birsp,

  // Memory controller
  output logic                          mc_req_valid,
  output logic [HEADER_WIDTH-1:0]       mc_req_header,
  input  logic                          mc_req_ready,
  output logic [HEADER_WIDTH-1:0]       mc_rwd_header,

  // Scan
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

endmodule
