// LLC slice tag pipeline and reuse predictor

module llc_tag
  import llc_tag_pkg::*;
#(
  parameter int WAYS = 14
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [SCAN_W-1:0]   scan_in,
  output logic [SCAN_W-1:0]   scan_out,

  // mesh stop
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [FLIT_W-1:0]   req_flit,
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [RSP_W-1:0]    rsp_data,

  // miss handling
  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [FILL_W-1:0]   fill_data,
  output logic                victim_valid,
  input  logic                victim_ready,
  output logic [VICTIM_W-1:0] victim_data,

  // data arrays
  output logic                bank_cmd_valid,
  output logic [BANK_W-1:0]   bank_cmd
);

  // Tie off the chains until the flow stitches them
  assign scan_out = '0;

  // Reset, sweep and slots
  logic               rst_q;
  logic               sweep_active;
  logic [SWEEP_W-1:0] sweep_count;
  logic               write_slot;
  logic               clear;
  logic               req_accept;
  logic               fill_accept;
  logic               config_block;
  logic               rsp_pop;
  logic               victim_pop;
  logic               victim_release;

  slot_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .req_accept     (req_accept),
    .fill_accept    (fill_accept),
    .rst_q          (rst_q),
    .sweep_active   (sweep_active),
    .sweep_count    (sweep_count),
    .write_slot     (write_slot),
    .config_block   (config_block),
    .rsp_pop        (rsp_pop),
    .victim_pop     (victim_pop),
    .victim_release (victim_release)
  );

  assign clear = rst_q | sweep_active;

  // Unit clock gates
  logic clk_tag;
  logic clk_pred;
  logic clk_sampler;
  logic clk_queue;
  logic tag_enable;
  logic pred_enable;
  logic sampler_enable;
  logic queue_enable;
  logic select_busy;
  logic select_late_busy;
  logic write_pending;
  logic pred_busy;
  logic sampler_busy;
  logic sample_skip;
  logic rsp_busy;
  logic victim_busy;
  logic s0_valid;
  logic s0_predict;
  logic s0_demand;

  // Build every unit enable from registers only
  assign tag_enable     = s0_valid | select_busy | write_pending | sample_skip | clear;
  assign pred_enable    = s0_predict | pred_busy | clear;
  assign sampler_enable = (s0_predict & s0_demand) | sampler_busy | clear;
  assign queue_enable   = select_late_busy | rsp_busy | victim_busy | clear;

  clock_gate u_gate_tag (
    .clk       (clk),
    .enable    (tag_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_tag)
  );

  clock_gate u_gate_pred (
    .clk       (clk),
    .enable    (pred_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_pred)
  );

  clock_gate u_gate_sampler (
    .clk       (clk),
    .enable    (sampler_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_sampler)
  );

  clock_gate u_gate_queue (
    .clk       (clk),
    .enable    (queue_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_queue)
  );

  // S0 capture
  op_t               s0_op;
  logic [ADDR_W-1:0] s0_addr;
  logic [PC_W-1:0]   s0_pc;

  req_ingress u_ingress (
    .clk         (clk),
    .rst_q       (rst_q),
    .req_accept  (req_accept),
    .req_flit    (req_flit),
    .fill_accept (fill_accept),
    .fill_data   (fill_data),
    .s0_valid    (s0_valid),
    .s0_predict  (s0_predict),
    .s0_demand   (s0_demand),
    .s0_op       (s0_op),
    .s0_addr     (s0_addr),
    .s0_pc       (s0_pc)
  );

  // Configuration
  logic                  s4_valid;
  op_t                   s4_op;
  logic                  config_apply;
  logic [CFG_DATA_W-1:0] config_read_data;
  logic                  s4_tag_valid;
  logic [WAYS-1:0]       s4_corrected;
  logic [WAYS-1:0]       s4_poisoned;
  logic                  inject_fire;
  logic [8:0]            cfg_bypass_threshold;
  logic [8:0]            cfg_distant_threshold;
  logic [8:0]            cfg_dead_threshold;
  logic [7:0]            cfg_train_threshold;
  logic [3:0]            cfg_enables;
  logic [4:0]            cfg_sample_select;
  logic [CODE_W-1:0]     inject_mask;
  logic [WAY_W-1:0]      inject_way;
  logic                  inject_armed;

  // A CONFIG blocks acceptance until after its E5, so its flit is still in S0 then
  assign config_apply = s4_valid & s4_op.is_config;
  assign s4_tag_valid = s4_valid & (s4_op.is_fill | s4_op.is_lookup);

  config_regs #(
    .WAYS (WAYS)
  ) u_config (
    .clk               (clk_tag),
    .rst_q             (rst_q),
    .config_apply      (config_apply),
    .config_flit_addr  (s0_addr),
    .config_read_data  (config_read_data),
    .sample_skip       (sample_skip),
    .count_valid       (s4_tag_valid),
    .corrected_ways    (s4_corrected),
    .poisoned_ways     (s4_poisoned),
    .inject_fire       (inject_fire),
    .bypass_threshold  (cfg_bypass_threshold),
    .distant_threshold (cfg_distant_threshold),
    .dead_threshold    (cfg_dead_threshold),
    .train_threshold   (cfg_train_threshold),
    .enables           (cfg_enables),
    .sample_select     (cfg_sample_select),
    .inject_mask       (inject_mask),
    .inject_way        (inject_way),
    .inject_armed      (inject_armed)
  );

  // Tag ways
  logic                        s0_read;
  logic                        s1_capture;
  logic [SET_W-1:0]            macro_addr;
  logic [WAYS-1:0]             macro_enable;
  logic [WAYS-1:0]             macro_write;
  logic [WAYS-1:0][CODE_W-1:0] macro_write_data;
  entry_t [WAYS-1:0]           way_entry;
  logic   [WAYS-1:0]           way_corrected;
  logic   [WAYS-1:0]           way_poisoned;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    tag_way u_way (
      .clk        (clk_tag),
      .enable     (macro_enable[w]),
      .write      (macro_write[w]),
      .addr       (macro_addr),
      .write_data (macro_write_data[w]),
      .capture    (s1_capture),
      .entry      (way_entry[w]),
      .corrected  (way_corrected[w]),
      .poisoned   (way_poisoned[w])
    );
  end

  // Compare, choice and update
  entry_t [WAYS-1:0]  near_entry;
  entry_t [WAYS-1:0]  far_entry;
  logic               bank_e4_valid;
  bank_t              bank_e4;
  entry_t [WAYS-1:0]  s4_entry;
  logic [WAYS-1:0]    s4_write;
  logic [WAYS-1:0]    s4_hit_onehot;
  logic               s4_hit;
  logic [WAY_W-1:0]   s4_hit_way;
  logic [STATE_W-1:0] s4_hit_state;
  logic               s4_demand_hit;
  logic               s4_dead_write;
  logic               s4_install;
  logic [WAYS-1:0]    s4_install_onehot;
  logic [WAY_W-1:0]   s4_install_way;
  logic               s4_victim_valid;
  victim_t            s4_victim;
  logic               s4_error_report;

  tag_select #(
    .WAYS (WAYS)
  ) u_select (
    .clk               (clk),
    .clk_tag           (clk_tag),
    .rst_q             (rst_q),
    .clear             (clear),
    .s0_valid          (s0_valid),
    .s0_op             (s0_op),
    .s0_read           (s0_read),
    .config_block      (config_block),
    .busy              (select_busy),
    .late_busy         (select_late_busy),
    .s1_capture        (s1_capture),
    .way_entry         (way_entry),
    .way_corrected     (way_corrected),
    .way_poisoned      (way_poisoned),
    .near_entry        (near_entry),
    .far_entry         (far_entry),
    .bank_e4_valid     (bank_e4_valid),
    .bank_e4           (bank_e4),
    .s4_valid          (s4_valid),
    .s4_op             (s4_op),
    .s4_entry          (s4_entry),
    .s4_write          (s4_write),
    .s4_hit_onehot     (s4_hit_onehot),
    .s4_hit            (s4_hit),
    .s4_corrected      (s4_corrected),
    .s4_poisoned       (s4_poisoned),
    .s4_hit_way        (s4_hit_way),
    .s4_hit_state      (s4_hit_state),
    .s4_demand_hit     (s4_demand_hit),
    .s4_dead_write     (s4_dead_write),
    .s4_install        (s4_install),
    .s4_install_onehot (s4_install_onehot),
    .s4_install_way    (s4_install_way),
    .s4_victim_valid   (s4_victim_valid),
    .s4_victim         (s4_victim),
    .s4_error_report   (s4_error_report)
  );

  // Reuse predictor
  logic [SUM_W-1:0] s4_sum;
  logic             s4_bypass;
  logic             s4_dead;
  logic [AGE_W-1:0] s4_insert_age;

  reuse_predictor u_predictor (
    .clk                   (clk_pred),
    .clk_sampler           (clk_sampler),
    .rst_q                 (rst_q),
    .sweep_active          (sweep_active),
    .sweep_count           (sweep_count),
    .scan_en               (scan_en),
    .s0_valid              (s0_predict),
    .s0_demand             (s0_demand),
    .s0_addr               (s0_addr),
    .s0_pc                 (s0_pc),
    .cfg_bypass_threshold  (cfg_bypass_threshold),
    .cfg_distant_threshold (cfg_distant_threshold),
    .cfg_dead_threshold    (cfg_dead_threshold),
    .cfg_train_threshold   (cfg_train_threshold),
    .cfg_enables           (cfg_enables),
    .cfg_sample_select     (cfg_sample_select),
    .s4_sum                (s4_sum),
    .s4_bypass             (s4_bypass),
    .s4_dead               (s4_dead),
    .s4_insert_age         (s4_insert_age),
    .sample_skip           (sample_skip),
    .pred_busy             (pred_busy),
    .sampler_busy          (sampler_busy)
  );

  // Encode and write back. A READ_UNIQUE hit keeps age 0 whatever the verdict, so
  // only a READ applies it.
  entry_t s4_install_entry;
  logic   s4_dead_read;

  assign s4_dead_read = s4_dead & (s4_op.opcode == OP_READ);

  always_comb begin
    s4_install_entry.tag   = s4_op.tag;
    s4_install_entry.state = s4_op.fill_state;
    s4_install_entry.age   = s4_op.fill_age;
  end

  tag_writeback #(
    .WAYS (WAYS)
  ) u_writeback (
    .clk               (clk),
    .clk_tag           (clk_tag),
    .rst_q             (rst_q),
    .clear             (clear),
    .scan_en           (scan_en),
    .write_slot        (write_slot),
    .sweep_active      (sweep_active),
    .sweep_set         (sweep_count[SWEEP_W-1:1]),
    .s0_read           (s0_read),
    .s0_set            (s0_op.set),
    .s4_tag_valid      (s4_tag_valid),
    .s4_set            (s4_op.set),
    .s4_entry          (s4_entry),
    .s4_write          (s4_write),
    .s4_hit_onehot     (s4_hit_onehot),
    .s4_install_onehot (s4_install_onehot),
    .s4_install_entry  (s4_install_entry),
    .s4_demand_hit     (s4_demand_hit),
    .s4_dead_write     (s4_dead_write),
    .s4_dead           (s4_dead_read),
    .s4_corrected      (s4_corrected),
    .inject_mask       (inject_mask),
    .inject_way        (inject_way),
    .inject_armed      (inject_armed),
    .inject_fire       (inject_fire),
    .write_pending     (write_pending),
    .near_entry        (near_entry),
    .far_entry         (far_entry),
    .macro_addr        (macro_addr),
    .macro_enable      (macro_enable),
    .macro_write       (macro_write),
    .macro_write_data  (macro_write_data)
  );

  // Victim records
  logic             rsp_hold_match;
  logic [SEQ_W-1:0] rsp_hold_seq;
  logic [SEQ_W-1:0] victim_push_seq;
  logic [SEQ_W-1:0] victim_pop_seq;

  victim_queue #(
    .WAYS (WAYS)
  ) u_victim_queue (
    .clk           (clk),
    .clk_queue     (clk_queue),
    .rst_q         (rst_q),
    .s4_valid      (s4_valid),
    .s4_fill       (s4_op.is_fill),
    .record_valid  (s4_victim_valid),
    .record        (s4_victim),
    .error_report  (s4_error_report),
    .error_ways    (s4_poisoned),
    .error_set     (s4_op.set),
    .error_txn     (s4_op.txn),
    .release_place (victim_release),
    .compare_line  ({s4_op.tag, s4_op.set}),
    .hold          (rsp_hold_match),
    .hold_seq      (rsp_hold_seq),
    .push_seq      (victim_push_seq),
    .victim_valid  (victim_valid),
    .victim_data   (victim_data),
    .victim_ready  (victim_ready),
    .pop           (victim_pop),
    .pop_seq       (victim_pop_seq),
    .busy          (victim_busy)
  );

  // Assemble the response
  logic             rsp_push;
  logic [RSP_W-1:0] rsp_word;
  logic             rsp_hold;
  logic [SEQ_W-1:0] rsp_wait_seq;

  assign rsp_push = s4_valid & ~s4_op.is_fill;

  always_comb begin
    rsp_word = '0;
    rsp_word[RSP_TXN_LSB +: TXN_W]       = s4_op.txn;
    rsp_word[RSP_OPCODE_LSB +: OPCODE_W] = s4_op.opcode;
    if (s4_op.is_lookup) begin
      rsp_word[RSP_HIT_BIT]                 = s4_hit;
      rsp_word[RSP_WAY_LSB +: WAY_W]        = s4_hit_way;
      rsp_word[RSP_STATE_LSB +: STATE_W]    = s4_hit_state;
      rsp_word[RSP_BYPASS_BIT]              = s4_bypass;
      rsp_word[RSP_AGE_LSB +: AGE_W]        = s4_insert_age;
      rsp_word[RSP_DEAD_BIT]                = s4_dead;
      rsp_word[RSP_SUM_LSB +: SUM_W]        = s4_sum;
      rsp_word[RSP_CORRECTED_BIT]           = |s4_corrected;
      rsp_word[RSP_UNCORRECTABLE_BIT]       = |s4_poisoned;
      rsp_word[RSP_POISON_LSB +: WAYS]      = s4_poisoned;
      rsp_word[RSP_SET_LSB +: SET_W]        = s4_op.set;
    end
    if (s4_op.is_config) begin
      rsp_word[RSP_CONFIG_LSB +: CFG_DATA_W] = config_read_data;
    end
    if (s4_op.is_bad) begin
      rsp_word[RSP_BAD_BIT] = 1'b1;
    end
  end

  // Hold for the INVALIDATE's own dirty victim, else for the newest queued victim of the line
  assign rsp_hold     = s4_op.is_lookup & (s4_victim_valid | rsp_hold_match);
  assign rsp_wait_seq = s4_victim_valid ? victim_push_seq : rsp_hold_seq;

  rsp_queue u_rsp_queue (
    .clk            (clk),
    .clk_queue      (clk_queue),
    .rst_q          (rst_q),
    .push           (rsp_push),
    .push_data      (rsp_word),
    .push_hold      (rsp_hold),
    .push_hold_seq  (rsp_wait_seq),
    .victim_pop     (victim_pop),
    .victim_pop_seq (victim_pop_seq),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ready      (rsp_ready),
    .pop            (rsp_pop),
    .busy           (rsp_busy)
  );

  // Data-bank commands
  bank_t bank_fill;

  always_comb begin
    bank_fill.txn = s4_op.txn;
    bank_fill.set = s4_op.set;
    bank_fill.way = s4_install_way;
    bank_fill.op  = BANK_WRITE_FILL;
  end

  bank_cmd_out u_bank (
    .clk            (clk),
    .clk_queue      (clk_queue),
    .rst_q          (rst_q),
    .early_valid    (bank_e4_valid),
    .early_cmd      (bank_e4),
    .fill_valid     (s4_valid & s4_install),
    .fill_cmd       (bank_fill),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd       (bank_cmd)
  );

endmodule
