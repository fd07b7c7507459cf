// Configuration registers and error counters

module config_regs
  import llc_tag_pkg::*;
#(
  parameter int WAYS = 12
) (
  input  logic                  clk,
  input  logic                  rst_q,

  // CONFIG access, applied at E5 from the flit still held in S0
  input  logic                  config_apply,
  input  logic [ADDR_W-1:0]     config_flit_addr,
  output logic [CFG_DATA_W-1:0] config_read_data,

  // event counts
  input  logic                  sample_skip,
  input  logic                  count_valid,
  input  logic [WAYS-1:0]       corrected_ways,
  input  logic [WAYS-1:0]       poisoned_ways,
  input  logic                  inject_fire,

  // register values
  output logic [8:0]            bypass_threshold,
  output logic [8:0]            distant_threshold,
  output logic [8:0]            dead_threshold,
  output logic [7:0]            train_threshold,
  output logic [3:0]            enables,
  output logic [4:0]            sample_select,
  output logic [CODE_W-1:0]     inject_mask,
  output logic [WAY_W-1:0]      inject_way,
  output logic                  inject_armed
);

  localparam int COUNT_W = 16;

  logic [CFG_DATA_W-1:0]      inject_low;
  logic [INJ_MASK_HIGH_W-1:0] inject_high_mask;
  logic [COUNT_W-1:0]         sample_skips;
  logic [COUNT_W-1:0]         corrected_errors;
  logic [COUNT_W-1:0]         poisoned_errors;
  logic [CFG_REG_W-1:0]       number;
  logic [CFG_DATA_W-1:0]      data;
  logic                       write;
  logic                       clear_skips;
  logic                       clear_errors;

  assign number = config_flit_addr[CFG_REG_LSB +: CFG_REG_W];
  assign data   = config_flit_addr[CFG_DATA_W-1:0];
  assign write  = config_apply & config_flit_addr[CFG_WRITE_BIT];

  // Add to a counter, saturating
  function automatic logic [COUNT_W-1:0] saturate_add(logic [COUNT_W-1:0] count, logic [WAY_W-1:0] step);
    logic [COUNT_W:0] sum;
    sum = {1'b0, count} + (COUNT_W + 1)'(step);
    return sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
  endfunction

  // Count the ways in a mask
  function automatic logic [WAY_W-1:0] ones(logic [WAYS-1:0] mask);
    logic [WAY_W-1:0] total;
    total = '0;
    for (int w = 0; w < WAYS; w++) begin
      total = total + WAY_W'(mask[w]);
    end
    return total;
  endfunction

  // Write the predictor settings
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bypass_threshold  <= RESET_BYPASS_THRESHOLD;
      distant_threshold <= RESET_DISTANT_THRESHOLD;
      dead_threshold    <= RESET_DEAD_THRESHOLD;
      train_threshold   <= RESET_TRAIN_THRESHOLD;
      enables           <= RESET_ENABLES;
      sample_select     <= '0;
    end else if (write) begin
      case (number)
        REG_BYPASS_THRESHOLD:  bypass_threshold  <= data[8:0];
        REG_DISTANT_THRESHOLD: distant_threshold <= data[8:0];
        REG_DEAD_THRESHOLD:    dead_threshold    <= data[8:0];
        REG_TRAIN_THRESHOLD:   train_threshold   <= data[7:0];
        REG_ENABLES:           enables           <= data[3:0];
        REG_SAMPLE_SELECT:     sample_select     <= data[4:0];
        default: ;
      endcase
    end
  end

  // Write the injection registers; the armed bit clears once its write is made
  always_ff @(posedge clk) begin
    if (rst_q) begin
      inject_low       <= '0;
      inject_high_mask <= '0;
      inject_way       <= '0;
      inject_armed     <= 1'b0;
    end else if (write & (number == REG_INJECT_LOW)) begin
      inject_low <= data;
    end else if (write & (number == REG_INJECT_HIGH)) begin
      inject_high_mask <= data[INJ_MASK_HIGH_W-1:0];
      inject_way       <= data[INJ_WAY_LSB +: WAY_W];
      inject_armed     <= data[INJ_ARMED_BIT];
    end else if (inject_fire) begin
      inject_armed <= 1'b0;
    end
  end

  assign inject_mask = {inject_high_mask, inject_low};

  // Count skipped sampler accesses and tag errors. A write to a counter clears
  // it, and an event in the clearing cycle is counted from zero.
  assign clear_skips  = write & (number == REG_SAMPLE_SKIPS);
  assign clear_errors = write & (number == REG_ERROR_COUNTS);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sample_skips <= '0;
    end else if (clear_skips) begin
      sample_skips <= COUNT_W'(sample_skip);
    end else if (sample_skip) begin
      sample_skips <= saturate_add(sample_skips, WAY_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      corrected_errors <= '0;
      poisoned_errors  <= '0;
    end else if (clear_errors) begin
      corrected_errors <= count_valid ? COUNT_W'(ones(corrected_ways)) : '0;
      poisoned_errors  <= count_valid ? COUNT_W'(ones(poisoned_ways)) : '0;
    end else if (count_valid) begin
      corrected_errors <= saturate_add(corrected_errors, ones(corrected_ways));
      poisoned_errors  <= saturate_add(poisoned_errors, ones(poisoned_ways));
    end
  end

  // Read the value before the write
  always_comb begin
    config_read_data = '0;
    case (number)
      REG_BYPASS_THRESHOLD:  config_read_data[8:0] = bypass_threshold;
      REG_DISTANT_THRESHOLD: config_read_data[8:0] = distant_threshold;
      REG_DEAD_THRESHOLD:    config_read_data[8:0] = dead_threshold;
      REG_TRAIN_THRESHOLD:   config_read_data[7:0] = train_threshold;
      REG_ENABLES:           config_read_data[3:0] = enables;
      REG_SAMPLE_SELECT:     config_read_data[4:0] = sample_select;
      REG_INJECT_LOW:        config_read_data = inject_low;
      REG_INJECT_HIGH:       config_read_data[12:0] = {inject_armed, inject_way, 1'b0, inject_high_mask};
      REG_SAMPLE_SKIPS:      config_read_data[15:0] = sample_skips;
      REG_ERROR_COUNTS:      config_read_data = {poisoned_errors, corrected_errors};
      default: ;
    endcase
  end

endmodule
