// ============================================================================
// asap7_seq_models.v
// Four-state ASAP7 flop and clock-gate models
// ============================================================================

// The kit's flops update QN in the same time step as their clock, so in a
// zero-delay netlist a flop behind more clock buffers than its driver takes
// the new value. These flops drive QN 1 ps after the edge instead. A clock
// edge to or from X keeps QN only where old and new state agree.

`timescale 1ps / 1ps

// ----------------------------------------------------------------------------
// Primitives
// ----------------------------------------------------------------------------
primitive dmx_scan_flop_qn (qn, clk, d, se, si);
  output qn;
  reg    qn;
  input  clk, d, se, si;

  table
  // clk   d  se si : qn : next
    (01)   ?  1  0  : ?  : 1;
    (01)   ?  1  1  : ?  : 0;
    (01)   0  0  ?  : ?  : 1;
    (01)   1  0  ?  : ?  : 0;
    (01)   0  x  0  : ?  : 1;
    (01)   1  x  1  : ?  : 0;
    (0x)   ?  1  0  : 1  : 1;
    (0x)   ?  1  1  : 0  : 0;
    (0x)   0  0  ?  : 1  : 1;
    (0x)   1  0  ?  : 0  : 0;
    (0x)   0  x  0  : 1  : 1;
    (0x)   1  x  1  : 0  : 0;
    (x1)   ?  1  0  : 1  : 1;
    (x1)   ?  1  1  : 0  : 0;
    (x1)   0  0  ?  : 1  : 1;
    (x1)   1  0  ?  : 0  : 0;
    (x1)   0  x  0  : 1  : 1;
    (x1)   1  x  1  : 0  : 0;
    (?0)   ?  ?  ?  : ?  : -;
    (1x)   ?  ?  ?  : ?  : -;
    ?      *  ?  ?  : ?  : -;
    ?      ?  *  ?  : ?  : -;
    ?      ?  ?  *  : ?  : -;
  endtable
endprimitive

primitive dmx_flop_qn (qn, clk, d);
  output qn;
  reg    qn;
  input  clk, d;

  table
  // clk   d : qn : next
    (01)   0 : ?  : 1;
    (01)   1 : ?  : 0;
    (0x)   0 : 1  : 1;
    (0x)   1 : 0  : 0;
    (x1)   0 : 1  : 1;
    (x1)   1 : 0  : 0;
    (?0)   ? : ?  : -;
    (1x)   ? : ?  : -;
    ?      * : ?  : -;
  endtable
endprimitive

// Open while clk is low
primitive dmx_low_latch (q, clk, d);
  output q;
  reg    q;
  input  clk, d;

  table
  // clk d : q : next
    0    0 : ? : 0;
    0    1 : ? : 1;
    1    ? : ? : -;
    x    0 : 0 : 0;
    x    1 : 1 : 1;
  endtable
endprimitive

// ----------------------------------------------------------------------------
// Cells
// ----------------------------------------------------------------------------
`define DMX_SCAN_FLOP(NAME) \
module NAME (output QN, input D, input SE, input SI, input CLK); \
  dmx_scan_flop_qn #1 u_state (QN, CLK, D, SE, SI); \
endmodule

`define DMX_PLAIN_FLOP(NAME) \
module NAME (output QN, input D, input CLK); \
  dmx_flop_qn #1 u_state (QN, CLK, D); \
endmodule

`define DMX_CLOCK_GATE(NAME) \
module NAME (output GCLK, input ENA, input SE, input CLK); \
  wire enable; \
  wire enable_latched; \
  or            u_enable (enable, ENA, SE); \
  dmx_low_latch u_latch  (enable_latched, CLK, enable); \
  and           u_gate   (GCLK, CLK, enable_latched); \
endmodule

// ----------------------------------------------------------------------------
// Every drive and threshold
// ----------------------------------------------------------------------------
`DMX_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`DMX_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`DMX_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`DMX_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`DMX_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`DMX_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`DMX_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`DMX_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`DMX_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`DMX_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`DMX_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`DMX_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`DMX_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`DMX_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`DMX_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`DMX_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`DMX_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`DMX_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`DMX_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`DMX_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`DMX_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)

`DMX_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`DMX_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`DMX_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`DMX_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`DMX_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`DMX_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`DMX_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`DMX_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`DMX_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`DMX_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`DMX_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`DMX_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`DMX_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`DMX_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`DMX_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
