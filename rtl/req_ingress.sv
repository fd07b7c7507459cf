// Request and fill capture into S0

module req_ingress
  import llc_tag_pkg::*;
(
  input  logic                clk,
  input  logic                rst_q,

  input  logic                req_accept,
  input  logic [FLIT_W-1:0]   req_flit,
  input  logic                fill_accept,
  input  logic [FILL_W-1:0]   fill_data,

  output logic                s0_valid,
  output logic                s0_predict,
  output logic                s0_demand,
  output op_t                 s0_op,
  output logic [ADDR_W-1:0]   s0_addr,
  output logic [PC_W-1:0]     s0_pc
);

  logic [OPCODE_W-1:0] opcode;
  logic                lookup;
  logic [LINE_W-1:0]   line;
  logic [OFFSET_W-1:0] offset;
  logic [OFFSET_W-1:0] s0_offset;
  op_t                 op;

  // Decode the flit as it arrives
  assign opcode = req_flit[FLIT_OPCODE_LSB +: OPCODE_W];
  assign lookup = (opcode <= OP_INVALIDATE);

  always_comb begin
    op             = '0;
    op.is_fill     = fill_accept;
    op.is_lookup   = ~fill_accept & lookup;
    op.is_config   = ~fill_accept & (opcode == OP_CONFIG);
    op.is_bad      = ~fill_accept & (opcode > OP_CONFIG);
    op.opcode      = opcode;
    op.fill_state  = fill_data[FILL_STATE_LSB +: STATE_W];
    op.fill_bypass = fill_data[FILL_BYPASS_BIT];
    op.fill_age    = fill_data[FILL_AGE_LSB +: AGE_W];
    if (fill_accept) begin
      op.txn = fill_data[FILL_TXN_LSB +: TXN_W];
    end else begin
      op.txn = req_flit[FLIT_TXN_LSB +: TXN_W];
    end
    if (fill_accept) begin
      line = fill_data[FILL_LINE_LSB +: LINE_W];
    end else begin
      line = req_flit[FLIT_ADDR_LSB + OFFSET_W +: LINE_W];
    end
    op.tag = line[SET_W +: TAG_W];
    op.set = line[0 +: SET_W];
  end

  assign offset = req_flit[FLIT_ADDR_LSB +: OFFSET_W];

  // Mark the stage valid
  always_ff @(posedge clk) begin
    if (rst_q) begin
      s0_valid   <= 1'b0;
      s0_predict <= 1'b0;
    end else begin
      s0_valid   <= req_accept | fill_accept;
      s0_predict <= req_accept & lookup;
    end
  end

  // Capture the accepted operation on the free clock.
  // The accept terms come from the ports, so they may only reach a stage gate
  // next to these flops and never the tag unit gate.
  always_ff @(posedge clk) begin
    if (req_accept | fill_accept) begin
      s0_op <= op;
    end
  end

  always_ff @(posedge clk) begin
    if (req_accept) begin
      s0_offset   <= offset;
      s0_pc       <= req_flit[FLIT_PC_LSB +: PC_W];
      s0_demand   <= (opcode == OP_READ) | (opcode == OP_READ_UNIQUE);
    end
  end

  assign s0_addr = {s0_op.tag, s0_op.set, s0_offset};

endmodule
