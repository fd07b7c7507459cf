// Victim record queue

module victim_queue
  import llc_tag_pkg::*;
#(
  parameter int WAYS = 12
) (
  input  logic                 clk,
  input  logic                 clk_queue,
  input  logic                 rst_q,

  // records made at E5, error report at E6
  input  logic                 s4_valid,
  input  logic                 s4_fill,
  input  logic                 record_valid,
  input  victim_t              record,
  input  logic                 error_report,
  input  logic [WAYS-1:0]      error_ways,
  input  logic [SET_W-1:0]     error_set,
  input  logic [TXN_W-1:0]     error_txn,
  output logic                 release_place,

  // line compare for a response in S4
  input  logic [LINE_W-1:0]    compare_line,
  output logic                 hold,
  output logic [SEQ_W-1:0]     hold_seq,
  output logic [SEQ_W-1:0]     push_seq,

  // port
  output logic                 victim_valid,
  output logic [VICTIM_W-1:0]  victim_data,
  input  logic                 victim_ready,
  output logic                 pop,
  output logic [SEQ_W-1:0]     pop_seq,
  output logic                 busy
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_W = $clog2(QUEUE_DEPTH);

  victim_t [QUEUE_DEPTH-1:0] entries;
  logic    [COUNT_W-1:0]     count;
  logic    [COUNT_W-1:0]     count_next;
  logic    [COUNT_W-1:0]     count_pushed;
  logic    [SEQ_W-1:0]       pop_count;
  logic                      stage_valid;
  logic                      stage_error;
  victim_t                   stage_record;
  victim_t                   error_record;
  logic                      push;
  victim_t                   push_record;

  // Build the error report
  always_comb begin
    error_record = '0;
    error_record.txn   = error_txn;
    error_record.cause = CAUSE_ERROR_REPORT;
    error_record.line[SET_W +: WAYS] = error_ways;
    error_record.line[SET_W-1:0]     = error_set;
  end

  // Hold a fill's error report for one cycle
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= s4_valid & s4_fill;
    end
  end

  always_ff @(posedge clk_queue) begin
    if (s4_valid & s4_fill) begin
      stage_error  <= error_report;
      stage_record <= error_record;
    end
  end

  // Return places that an operation kept but did not use
  assign release_place = (s4_valid & ~record_valid) | (stage_valid & ~stage_error);

  // Push at most one record an edge, since E5 of one operation never meets E6 of another
  assign push        = (s4_valid & record_valid) | (stage_valid & stage_error);
  assign push_record = stage_valid ? stage_record : record;

  assign pop        = victim_valid & victim_ready;
  assign busy       = victim_valid | stage_valid;
  assign pop_seq    = pop_count;
  assign push_seq   = pop_count + SEQ_W'(count);

  // Count records, with victim_ready's pop applied last
  assign count_pushed = count + COUNT_W'(push);
  assign count_next   = pop ? count_pushed - 1'b1 : count_pushed;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      count        <= '0;
      pop_count    <= '0;
      victim_valid <= 1'b0;
    end else begin
      count        <= count_next;
      pop_count    <= pop_count + SEQ_W'(pop);
      victim_valid <= push | (pop ? (count != COUNT_W'(1)) : (count != '0));
    end
  end

  // Find the place of a new record, and what each place takes on a pop
  logic    [QUEUE_DEPTH-1:0] load;
  victim_t [QUEUE_DEPTH-1:0] shifted;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      load[i] = pop | (push & (count == COUNT_W'(i)));
      if ((push & (count == COUNT_W'(i + 1))) | (i == QUEUE_DEPTH - 1)) begin
        shifted[i] = push_record;
      end else begin
        shifted[i] = entries[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // Shift toward the head, new records behind the last one kept.
  // victim_ready enters only the last term of each load enable, since these
  // enables become clock gates, and only the last select of each place's data.
  // The last place takes the new record on any pop, as it is empty afterwards
  // unless the push lands there.
  always_ff @(posedge clk_queue) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (load[i]) begin
        entries[i] <= pop ? shifted[i] : push_record;
      end
    end
  end

  assign victim_data = VICTIM_W'(entries[0]);

  // Find the newest queued record of the line
  logic [QUEUE_DEPTH-1:0] match;
  logic [INDEX_W-1:0]     newest;

  always_comb begin
    newest = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      match[i] = (COUNT_W'(i) < count) & (entries[i].cause != CAUSE_ERROR_REPORT)
               & (entries[i].line == compare_line);
      if (match[i]) begin
        newest = INDEX_W'(i);
      end
    end
  end

  assign hold     = |match & ~(pop & (newest == '0));
  assign hold_seq = pop_count + SEQ_W'(newest);

endmodule
