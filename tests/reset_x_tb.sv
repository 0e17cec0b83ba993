// Four-state run of the top from power-up, in which no valid or ready output may be unknown once reset acts
`timescale 1ns/1ps
module reset_x_tb;
  import wdb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic clk = 1'b0;
  logic lclk = 1'b0;
  logic rst_n = 1'b0;
  logic lrst_n = 1'b0;

  // host side
  logic host_wr_valid = 1'b0;
  wire host_wr_ready;
  wire host_wack_valid;
  wire [HTAG_W-1:0] host_wack_tag;
  logic host_rd_valid = 1'b0;
  wire host_rd_ready;
  wire host_fwd_valid;
  wire [HTAG_W-1:0] host_fwd_tag;
  wire [DATA_W-1:0] host_fwd_data;
  wire host_fwd_poison;

  // link side
  wire link_rwd_valid;
  wire [ADDR_W-1:0] link_rwd_addr;
  wire [LTAG_W-1:0] link_rwd_tag;
  wire [DATA_W-1:0] link_rwd_data;
  wire [BE_W-1:0] link_rwd_be;
  wire link_rwd_partial;
  wire link_rwd_poison;
  wire link_req_valid;
  wire [ADDR_W-1:0] link_req_addr;
  wire [HTAG_W-1:0] link_req_tag;
  wire link_cmp_ready;
  wire [35:0] scan_out;

  wdb_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_addr('0),
    .host_wr_data('0),
    .host_wr_be('0),
    .host_wr_poison(1'b0),
    .host_wr_tag('0),
    .host_wr_cfg(1'b0),
    .host_wack_valid(host_wack_valid),
    .host_wack_tag(host_wack_tag),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_addr('0),
    .host_rd_tag('0),
    .host_rd_cfg(1'b0),
    .host_fwd_valid(host_fwd_valid),
    .host_fwd_tag(host_fwd_tag),
    .host_fwd_data(host_fwd_data),
    .host_fwd_poison(host_fwd_poison),
    .lclk(lclk),
    .lrst_n(lrst_n),
    .link_rwd_valid(link_rwd_valid),
    .link_rwd_ready(1'b1),
    .link_rwd_addr(link_rwd_addr),
    .link_rwd_tag(link_rwd_tag),
    .link_rwd_data(link_rwd_data),
    .link_rwd_be(link_rwd_be),
    .link_rwd_partial(link_rwd_partial),
    .link_rwd_poison(link_rwd_poison),
    .link_req_valid(link_req_valid),
    .link_req_ready(1'b1),
    .link_req_addr(link_req_addr),
    .link_req_tag(link_req_tag),
    .link_cmp_valid(1'b0),
    .link_cmp_ready(link_cmp_ready),
    .link_cmp_tag('0),
    .link_clean(1'b1),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks at their functional periods
  always #0.476 clk = ~clk;
  always #0.5 lclk = ~lclk;

  // Outputs are checked from the middle of the reset on, since the plan's reset reaches every
  // domain within six cycles of its clock.
  bit checking = 1'b0;
  int unknown_core = 0;
  int unknown_link = 0;
  int checked_core = 0;
  int checked_link = 0;

  always @(posedge clk) begin
    if (checking) begin
      checked_core++;
      if ($isunknown({host_wr_ready, host_rd_ready, host_wack_valid, host_fwd_valid})) begin
        unknown_core++;
        if (unknown_core <= 5) begin
          $display("%t: host outputs wr_ready %b rd_ready %b wack_valid %b fwd_valid %b", $realtime,
                   host_wr_ready, host_rd_ready, host_wack_valid, host_fwd_valid);
        end
      end
    end
  end

  always @(posedge lclk) begin
    if (checking) begin
      checked_link++;
      if ($isunknown({link_rwd_valid, link_req_valid, link_cmp_ready})) begin
        unknown_link++;
        if (unknown_link <= 5) begin
          $display("%t: link outputs rwd_valid %b req_valid %b cmp_ready %b", $realtime,
                   link_rwd_valid, link_req_valid, link_cmp_ready);
        end
      end
    end
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge lclk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge lclk);
    #0.3;
    rst_n = 1'b1;
    lrst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge lclk);

    $display("reset-x: %0d clk edges with %0d unknown, %0d lclk edges with %0d unknown",
             checked_core, unknown_core, checked_link, unknown_link);
    if (unknown_core != 0 || unknown_link != 0) begin
      $error("RESET-X FAIL");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
