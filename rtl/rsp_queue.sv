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
  logic [QUEUE_DEPTH-1:0]                 held_kept;
  logic [QUEUE_DEPTH-1:0]                 held_shifted;
  logic [COUNT_W-1:0]                     count;
  logic [COUNT_W-1:0]                     count_pushed;
  logic [COUNT_W-1:0]                     count_next;

  assign pop  = rsp_valid & rsp_ready;
  assign busy = (count != '0);

  // Count responses, with rsp_ready's pop applied last
  assign count_pushed = count + COUNT_W'(push);
  assign count_next   = pop ? count_pushed - 1'b1 : count_pushed;

  // Release responses whose victim record has been taken
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      held_now[i] = held[i] & ~(victim_pop & (victim_pop_seq == wait_seq[i]));
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      held_kept[i]    = (push & (count == COUNT_W'(i))) ? push_hold : held_now[i];
      held_shifted[i] = (push & (count == COUNT_W'(i + 1))) ? push_hold
                      : (i < QUEUE_DEPTH - 1) ? held_now[(i + 1) % QUEUE_DEPTH] : 1'b0;
    end
    held_next = pop ? held_shifted : held_kept;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      count     <= '0;
      rsp_valid <= 1'b0;
    end else begin
      count     <= count_next;
      rsp_valid <= pop ? ((push | (count != COUNT_W'(1))) & ~held_shifted[0])
                       : ((push | (count != '0)) & ~held_kept[0]);
    end
  end

  // Find the place of a new response, and what each place takes on a pop
  logic [QUEUE_DEPTH-1:0]            load;
  logic [QUEUE_DEPTH-1:0][RSP_W-1:0] data_shifted;
  logic [QUEUE_DEPTH-1:0][SEQ_W-1:0] seq_shifted;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      load[i] = pop | (push & (count == COUNT_W'(i)));
      if ((push & (count == COUNT_W'(i + 1))) | (i == QUEUE_DEPTH - 1)) begin
        data_shifted[i] = push_data;
        seq_shifted[i]  = push_hold_seq;
      end else begin
        data_shifted[i] = data[(i + 1) % QUEUE_DEPTH];
        seq_shifted[i]  = wait_seq[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // Shift toward the head, new responses behind the last one kept.
  // rsp_ready enters only the last term of each load enable, since these enables
  // become clock gates, and only the last select of each place's data. The last
  // place takes the new response on any pop, as it is empty afterwards unless
  // the push lands there.
  always_ff @(posedge clk_queue) begin
    held <= held_next;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (load[i]) begin
        data[i]     <= pop ? data_shifted[i] : push_data;
        wait_seq[i] <= pop ? seq_shifted[i] : push_hold_seq;
      end
    end
  end

  assign rsp_data = data[0];

endmodule
