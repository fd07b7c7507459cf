// Reset, clearing sweep, slot phase and port arbitration

module slot_arbiter
  import llc_tag_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // ports
  input  logic               req_valid,
  output logic               req_ready,
  input  logic               fill_valid,
  output logic               fill_ready,
  output logic               req_accept,
  output logic               fill_accept,

  // block state
  output logic               rst_q,
  output logic               sweep_active,
  output logic [SWEEP_W-1:0] sweep_count,
  output logic               write_slot,

  // acceptance limits
  input  logic               config_block,
  input  logic               rsp_pop,
  input  logic               victim_pop,
  input  logic               victim_release
);

  localparam int ROOM_W = $clog2(QUEUE_DEPTH + 1);

  logic              turn_fill;
  logic [ROOM_W-1:0] rsp_room;
  logic [ROOM_W-1:0] victim_room;
  logic [ROOM_W-1:0] rsp_room_kept;
  logic [ROOM_W-1:0] victim_room_kept;
  logic [ROOM_W-1:0] rsp_room_next;
  logic [ROOM_W-1:0] victim_room_next;
  logic              pick_fill;
  logic              offer;

  // Register the reset once
  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // Start the clearing sweep at the first edge that samples rst_n high
  always_ff @(posedge clk) begin
    if (rst_q) begin
      sweep_active <= rst_n;
      sweep_count  <= '0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_count != SWEEP_W'(2 * SETS - 1));
      sweep_count  <= sweep_count + 1'b1;
    end
  end

  // Alternate read and write slots
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  assign req_accept  = req_valid & req_ready;
  assign fill_accept = fill_valid & fill_ready;

  // Track free places in the response and victim queues. The pops come from
  // the receivers' readies late in the cycle, so they are added last.
  always_comb begin
    rsp_room_kept    = rsp_room - ROOM_W'(req_accept);
    victim_room_kept = victim_room + ROOM_W'(victim_release) - ROOM_W'(req_accept)
                     - (ROOM_W'(fill_accept) << 1);
    rsp_room_next    = rsp_pop ? rsp_room_kept + 1'b1 : rsp_room_kept;
    victim_room_next = victim_pop ? victim_room_kept + 1'b1 : victim_room_kept;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rsp_room    <= ROOM_W'(QUEUE_DEPTH);
      victim_room <= ROOM_W'(QUEUE_DEPTH);
    end else begin
      rsp_room    <= rsp_room_next;
      victim_room <= victim_room_next;
    end
  end

  // Give the turn to the port that was not served last
  always_ff @(posedge clk) begin
    if (rst_q) begin
      turn_fill <= 1'b0;
    end else if (req_accept) begin
      turn_fill <= 1'b1;
    end else if (fill_accept) begin
      turn_fill <= 1'b0;
    end
  end

  // Offer one port in the cycle before each read slot
  assign pick_fill = fill_valid & (~req_valid | turn_fill);
  assign offer     = rst_n & ~rst_q & ~sweep_active & ~write_slot & ~config_block;

  always_ff @(posedge clk) begin
    req_ready  <= offer & ~pick_fill & (rsp_pop | (rsp_room_kept != '0))
                & (victim_pop | (victim_room_kept != '0));
    fill_ready <= offer & pick_fill
                & (victim_pop ? (victim_room_kept != '0) : (victim_room_kept >= ROOM_W'(2)));
  end

endmodule
