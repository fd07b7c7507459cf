// Response queue

module rsp_queue
  import llc_tag_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_queue,
  input  logic                  rst_q,

  // response made at E5
  input  logic                  push,
  input  logic [RSP_W-1:0] push_data,
  input  logic                  push_hold,
  input  logic [SEQ_W-1:0]      push_hold_seq,

  // victim records taken
  input  logic                  victim_pop,
  input  logic [SEQ_W-1:0]      victim_pop_seq,

  // port
  output logic                  rsp_valid,
  output logic [RSP_W-1:0]      rsp_data,
  input  logic                  rsp_ready,
  output logic                  pop,
  output logic                  busy
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0][RSP_W-1:0] data;
  logic [QUEUE_DEPTH-1:0]                 held;
  logic [QUEUE_DEPTH-1:0][SEQ_W-1:0]      wait_seq;
  logic [QUEUE_DEPTH-1:0]                 held_now;
  logic [QUEUE_DEPTH-1:0]                 held_next;
  logic [COUNT_W-1:0]                     count;
  logic [COUNT_W-1:0]                     count_kept;
  logic [COUNT_W-1:0]                     count_next;

  assign pop        = rsp_valid & rsp_ready;
  assign busy       = (count != '0);
  assign count_kept = count - COUNT_W'(pop);
  assign count_next = count_kept + COUNT_W'(push);

  // Release responses whose victim record has been taken
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      held_now[i] = held[i] & ~(victim_pop & (victim_pop_seq == wait_seq[i]));
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push & (count_kept == COUNT_W'(i))) begin
        held_next[i] = push_hold;
      end else if (pop) begin
        held_next[i] = (i < QUEUE_DEPTH - 1) ? held_now[(i + 1) % QUEUE_DEPTH] : 1'b0;
      end else begin
        held_next[i] = held_now[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      count     <= '0;
      rsp_valid <= 1'b0;
    end else begin
      count     <= count_next;
      rsp_valid <= (count_next != '0) & ~held_next[0];
    end
  end

  // Find the place of a new response
  logic [QUEUE_DEPTH-1:0] load;
  logic [QUEUE_DEPTH-1:0] take;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      load[i] = pop | (push & (count == COUNT_W'(i)));
      take[i] = push & (pop ? (count == COUNT_W'(i + 1)) : (count == COUNT_W'(i)));
    end
  end

  // Shift toward the head, new responses behind the last one kept.
  // rsp_ready enters only the last term of each load enable, since these enables
  // become clock gates. The last place takes the new response on any pop, as
  // it is empty afterwards unless the push lands there.
  always_ff @(posedge clk_queue) begin
    held <= held_next;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (load[i]) begin
        if (take[i] | (i == QUEUE_DEPTH - 1)) begin
          data[i]     <= push_data;
          wait_seq[i] <= push_hold_seq;
        end else begin
          data[i]     <= data[(i + 1) % QUEUE_DEPTH];
          wait_seq[i] <= wait_seq[(i + 1) % QUEUE_DEPTH];
        end
      end
    end
  end

  assign rsp_data = data[0];

endmodule
