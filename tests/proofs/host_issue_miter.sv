// Clean and patched host_issue_view on the same inputs, for proofs by induction.
module host_issue_miter
  import wdb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  host_wr_valid,
  input  logic [ADDR_W-1:0]     host_wr_addr,
  input  logic [DATA_W-1:0]     host_wr_data,
  input  logic [BE_W-1:0]       host_wr_be,
  input  logic                  host_wr_poison,
  input  logic [HTAG_W-1:0]     host_wr_tag,
  input  logic                  host_wr_cfg,
  input  logic                  host_rd_valid,
  input  logic [ADDR_W-1:0]     host_rd_addr,
  input  logic [HTAG_W-1:0]     host_rd_tag,
  input  logic                  host_rd_cfg,
  input  logic [SLOT_W:0]       free_slots,
  input  logic [2*BANKS-1:0]    bank_credit,
  input  logic [BANKS-1:0]      bank_throttle,
  input  logic [SLOT_W-1:0]     alloc_slot,
  input  logic                  cfg_read_busy
);

  `define VIEW_OUTPUTS(view) { \
    view.host_wr_ready, view.host_rd_ready, view.write_valid, view.write_addr, view.write_data, \
    view.write_cfg, view.read_valid, view.read_addr, view.read_tag, view.read_cfg, \
    view.read_is_oldest, view.write_is_oldest, view.write_follows_read, view.write_pop, \
    view.read_pop, view.alloc_valid, view.cfg_write_valid, view.cfg_read_valid, view.wr_valid, \
    view.wr_line, view.wr_data, view.wr_be, view.wr_poison, view.rd_valid, view.rd_line, \
    view.rd_slot, view.host_wack_valid, view.host_wack_tag}

  `define VIEW_REGISTERS(view) { \
    view.u_host_input.write_valid, view.u_host_input.write_skid_valid, \
    view.u_host_input.host_wr_ready, view.u_host_input.write_main, view.u_host_input.write_skid, \
    view.u_host_input.read_valid, view.u_host_input.read_skid_valid, \
    view.u_host_input.host_rd_ready, view.u_host_input.read_main, view.u_host_input.read_skid, \
    view.u_host_input.order, view.u_host_input.order_count, \
    view.u_steering.throttled, view.u_steering.wr_valid, view.u_steering.rd_valid, \
    view.u_steering.wr_line, view.u_steering.wr_data, \
    view.u_steering.wr_be, view.u_steering.wr_poison, view.u_steering.rd_line, \
    view.u_steering.rd_slot, view.u_steering.host_wack_valid, view.u_steering.host_wack_tag}

  host_issue_view clean (
    .clk, .rst_n, .scan_en,
    .host_wr_valid, .host_wr_addr, .host_wr_data, .host_wr_be, .host_wr_poison, .host_wr_tag,
    .host_wr_cfg, .host_rd_valid, .host_rd_addr, .host_rd_tag, .host_rd_cfg, .free_slots,
    .bank_credit, .bank_throttle, .alloc_slot, .cfg_read_busy
  );

  host_issue_view_mutant mutant (
    .clk, .rst_n, .scan_en,
    .host_wr_valid, .host_wr_addr, .host_wr_data, .host_wr_be, .host_wr_poison, .host_wr_tag,
    .host_wr_cfg, .host_rd_valid, .host_rd_addr, .host_rd_tag, .host_rd_cfg, .free_slots,
    .bank_credit, .bank_throttle, .alloc_slot, .cfg_read_busy
  );

  // shared start and first reset
  // Both copies start in one arbitrary state and are reset at the first edge, so the registers
  // that no reset sets hold the same values in both, as if chosen to match after the reset.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic same_registers;
  logic same_credits;

  assign same_registers = `VIEW_REGISTERS(clean) == `VIEW_REGISTERS(mutant);
  assign same_credits = clean.u_steering.credits == mutant.u_steering.credits
                        && clean.u_steering.returned == mutant.u_steering.returned;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_registers);
      assume (same_credits);
    end
  end

  // OUTPUTS_ONLY leaves only the port comparison, so a failing trace is a difference at the ports.
`ifndef OUTPUTS_ONLY
  // order queue of the clean copy
  logic [3:0] order;
  logic [2:0] order_count;
  logic [2:0] reads;
  logic [2:0] writes;

  assign order = clean.u_host_input.order;
  assign order_count = clean.u_host_input.order_count;
  assign reads = 3'(clean.u_host_input.read_valid) + 3'(clean.u_host_input.read_skid_valid);
  assign writes = 3'(clean.u_host_input.write_valid) + 3'(clean.u_host_input.write_skid_valid);

  always_comb begin
    if (!first) begin
      assert (order_count == reads + writes);
      assert ((order >> order_count) == 4'd0);
      assert (3'($countones(order)) == reads);
      assert (!clean.u_host_input.read_skid_valid || clean.u_host_input.read_valid);
      assert (!clean.u_host_input.write_skid_valid || clean.u_host_input.write_valid);
      assert (!clean.u_host_input.host_rd_ready || !clean.u_host_input.read_skid_valid);
      assert (!clean.u_host_input.host_wr_ready || !clean.u_host_input.write_skid_valid);
    end
  end

  // same registers
  always_comb begin
    if (!first) begin
      assert (same_registers);
      assert (same_credits);
    end
  end
`endif

  // same outputs
  always_comb begin
    assert (`VIEW_OUTPUTS(clean) == `VIEW_OUTPUTS(mutant));
  end

  // full queue, and a read and a write taken together behind a waiting head
  always_comb begin
    if (!first) begin
      cover (clean.u_host_input.order_count == 3'd4);
      cover (clean.u_host_input.read_accept && clean.u_host_input.write_accept
             && clean.u_host_input.order_count == 3'd2 && clean.u_host_input.popped == 2'd1);
    end
  end

  `undef VIEW_OUTPUTS
  `undef VIEW_REGISTERS

endmodule
