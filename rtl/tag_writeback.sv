// S4 encode, error injection and macro access

module tag_writeback
  import llc_tag_pkg::*;
#(
  parameter int WAYS = 12
) (
  input  logic                        clk,
  input  logic                        clk_tag,
  input  logic                        rst_q,
  input  logic                        clear,
  input  logic                        scan_en,
  input  logic                        write_slot,
  input  logic                        sweep_active,
  input  logic [SET_W-1:0]            sweep_set,

  // S0 read
  input  logic                        s0_read,
  input  logic [SET_W-1:0]            s0_set,

  // S4 update
  input  logic                        s4_tag_valid,
  input  logic [SET_W-1:0]            s4_set,
  input  entry_t [WAYS-1:0]           s4_entry,
  input  logic   [WAYS-1:0]           s4_write,
  input  logic   [WAYS-1:0]           s4_hit_onehot,
  input  logic   [WAYS-1:0]           s4_install_onehot,
  input  entry_t                      s4_install_entry,
  input  logic                        s4_demand_hit,
  input  logic                        s4_dead_write,
  input  logic                        s4_dead,
  input  logic   [WAYS-1:0]           s4_corrected,

  // error injection
  input  logic [CODE_W-1:0]           inject_mask,
  input  logic [WAY_W-1:0]            inject_way,
  input  logic                        inject_armed,
  output logic                        inject_fire,
  output logic                        write_pending,

  // forwarding to younger operations
  output entry_t [WAYS-1:0]           near_entry,
  output entry_t [WAYS-1:0]           far_entry,

  // macro pins
  output logic   [SET_W-1:0]          macro_addr,
  output logic   [WAYS-1:0]           macro_enable,
  output logic   [WAYS-1:0]           macro_write,
  output logic   [WAYS-1:0][CODE_W-1:0] macro_write_data
);

  logic [WAYS-1:0]               dead_way;
  logic [WAYS-1:0]               write_way;
  logic [WAYS-1:0]               inject_way_hit;
  logic [WAYS-1:0][CHECK_W-1:0]  check;
  logic                          w_valid;
  logic [SET_W-1:0]              w_set;
  logic [WAYS-1:0]               w_write;
  logic [WAYS-1:0]               w_inject;
  logic [WAYS-1:0][CODE_W-1:0]   w_code;
  logic                          sweep_write;

  // Put in the installed entry, and apply the dead verdict to the hit way, which
  // arrives registered at E4. A dead hit way is written when its entry changes or
  // was corrected.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      dead_way[w] = s4_demand_hit & s4_hit_onehot[w] & s4_dead;
      if (s4_install_onehot[w]) begin
        near_entry[w] = s4_install_entry;
      end else begin
        near_entry[w] = s4_entry[w];
      end
      if (dead_way[w]) begin
        near_entry[w].age = 2'd3;
      end
      write_way[w]      = dead_way[w] ? (s4_dead_write | s4_corrected[w]) : s4_write[w];
      inject_way_hit[w] = inject_armed & (inject_way == WAY_W'(w)) & write_way[w];
    end
  end

  assign inject_fire = s4_tag_valid & |inject_way_hit;

  // Encode into the write registers
  for (genvar w = 0; w < WAYS; w++) begin : gen_encode
    ecc_encode u_encode (
      .data  (near_entry[w]),
      .check (check[w])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= s4_tag_valid;
    end
  end

  always_ff @(posedge clk_tag) begin
    if (s4_tag_valid | clear) begin
      w_set    <= s4_set;
      w_write  <= write_way;
      w_inject <= inject_way_hit & {WAYS{s4_tag_valid}};
      for (int w = 0; w < WAYS; w++) begin
        w_code[w] <= {check[w], near_entry[w]};
      end
    end
  end

  assign write_pending = w_valid;

  // Forward the write registers, still loaded when the operation four behind is in S2
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      far_entry[w] = entry_t'(w_code[w][ENTRY_W-1:0]);
    end
  end

  // Read in read slots, write the operation's ways or the sweep in write slots.
  // The injection mask is applied behind the write registers, so forwarding sees clean
  // entries. A CONFIG writes the mask after the older write and before any younger
  // operation is accepted, so it is stable while a write is pending.
  assign sweep_write = sweep_active & write_slot;

  always_comb begin
    if (w_valid) begin
      macro_addr = w_set;
    end else if (sweep_active) begin
      macro_addr = sweep_set;
    end else begin
      macro_addr = s0_set;
    end
    for (int w = 0; w < WAYS; w++) begin
      macro_write[w]      = ~scan_en & (sweep_write | (w_valid & w_write[w]));
      macro_enable[w]     = ~scan_en & (sweep_write | (w_valid & w_write[w]) | s0_read);
      macro_write_data[w] = w_code[w] ^ (inject_mask & {CODE_W{w_inject[w]}});
    end
  end

endmodule
