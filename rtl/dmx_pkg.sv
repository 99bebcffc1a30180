// ============================================================================
// dmx_pkg.sv
// Shared sizes, slot codes and header fields
// ============================================================================

package dmx_pkg;

  // Sizes
  localparam int CT_ENTRIES        = 24;
  localparam int CT_INDEX_WIDTH    = 6;
  localparam int CT_SNOOP_RESERVE  = 4;
  localparam int SLICES            = 4;
  localparam int SLOTS             = 4;
  localparam int HEADER_WIDTH      = 128;
  localparam int LINE_WIDTH        = 512;
  localparam int LINE_ADDR_WIDTH   = 46;
  localparam int SLICE_ADDR_WIDTH  = 44;
  localparam int BITAG_WIDTH       = 12;
  localparam int BIRSP_WIDTH       = 46;
  localparam int HOST_TAG_WIDTH    = 16;
  localparam int POOL_LINES        = 128;
  localparam int POOL_INDEX_WIDTH  = 7;
  localparam int POOL_SLICE_LIMIT  = 30;

  // Ingress depths
  localparam int REQ_INGRESS_DEPTH      = 32;
  localparam int RWD_INGRESS_DEPTH      = 8;
  localparam int BIRSP_INGRESS_DEPTH    = 8;
  localparam int CONFLICT_INGRESS_DEPTH = 8;

  // Slice queues
  localparam int REQ_QUEUE_DEPTH   = 64;
  localparam int RWD_QUEUE_DEPTH   = 64;
  localparam int BIRSP_QUEUE_DEPTH = 32;
  localparam int WBUS_FIFO_DEPTH   = 5;
  localparam int BIRSP_OUT_DEPTH   = 4;
  localparam int RWD_OUT_DEPTH     = 6;

  // RwD headers counted modulo 16 per slice, which covers every header
  // between the link and the slice's table
  localparam int RWD_ORDER_WIDTH   = 4;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS   = 16;
  localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // Slot types
  localparam logic [3:0] SLOT_REQ      = 4'd1;
  localparam logic [3:0] SLOT_RWD      = 4'd2;
  localparam logic [3:0] SLOT_CONFLICT = 4'd3;
  localparam logic [3:0] SLOT_BIRSP    = 4'd4;

  // Header fields
  localparam int HDR_TYPE_LSB   = 0;
  localparam int HDR_BLOCK_LSB  = 8;
  localparam int HDR_ADDR_LSB   = 16;
  localparam int HDR_TAG_LSB    = 62;
  localparam int BIRSP_SLOT_LSB = 4;

  // Error bits
  localparam int ERR_SLOT_TYPE         = 0;
  localparam int ERR_REQ_OVERFLOW      = 1;
  localparam int ERR_RWD_OVERFLOW      = 2;
  localparam int ERR_BIRSP_OVERFLOW    = 3;
  localparam int ERR_CONFLICT_OVERFLOW = 4;
  localparam int ERR_SNOOP_TAG         = 5;
  localparam int ERR_WDONE_UNMATCHED   = 6;
  localparam int ERR_BIRSP_UNMATCHED   = 7;

endpackage
