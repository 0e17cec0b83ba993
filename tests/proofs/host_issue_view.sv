// Host input and steering as wdb_top connects them, with every output of both at the ports.
// The arrival order queue is only consistent under the steering's pops, so proofs about it
// are made here rather than on top_host_input alone.
module host_issue_view
  import wdb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  host_wr_valid,
  output logic                  host_wr_ready,
  input  logic [ADDR_W-1:0]     host_wr_addr,
  input  logic [DATA_W-1:0]     host_wr_data,
  input  logic [BE_W-1:0]       host_wr_be,
  input  logic                  host_wr_poison,
  input  logic [HTAG_W-1:0]     host_wr_tag,
  input  logic                  host_wr_cfg,
  input  logic                  host_rd_valid,
  output logic                  host_rd_ready,
  input  logic [ADDR_W-1:0]     host_rd_addr,
  input  logic [HTAG_W-1:0]     host_rd_tag,
  input  logic                  host_rd_cfg,
  input  logic [SLOT_W:0]       free_slots,

  input  logic [2*BANKS-1:0]    bank_credit,
  input  logic [BANKS-1:0]      bank_throttle,
  input  logic [SLOT_W-1:0]     alloc_slot,
  input  logic                  cfg_read_busy,

  output logic                  write_valid,
  output logic [ADDR_W-1:0]     write_addr,
  output logic [DATA_W-1:0]     write_data,
  output logic                  write_cfg,
  output logic                  read_valid,
  output logic [ADDR_W-1:0]     read_addr,
  output logic [HTAG_W-1:0]     read_tag,
  output logic                  read_cfg,
  output logic                  read_is_oldest,
  output logic                  write_is_oldest,
  output logic                  write_follows_read,
  output logic                  write_pop,
  output logic                  read_pop,
  output logic                  alloc_valid,
  output logic                  cfg_write_valid,
  output logic                  cfg_read_valid,
  output logic [BANKS-1:0]      wr_valid,
  output logic [LINE_W-1:0]     wr_line,
  output logic [DATA_W-1:0]     wr_data,
  output logic [BE_W-1:0]       wr_be,
  output logic                  wr_poison,
  output logic [BANKS-1:0]      rd_valid,
  output logic [LINE_W-1:0]     rd_line,
  output logic [SLOT_W-1:0]     rd_slot,
  output logic                  host_wack_valid,
  output logic [HTAG_W-1:0]     host_wack_tag
);

  logic [BE_W-1:0]   write_be;
  logic              write_poison;
  logic [HTAG_W-1:0] write_tag;
  logic [1:0]        credit_array [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    assign credit_array[b] = bank_credit[2*b +: 2];
  end

  top_host_input u_host_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      (host_wr_ready),
    .host_wr_addr       (host_wr_addr),
    .host_wr_data       (host_wr_data),
    .host_wr_be         (host_wr_be),
    .host_wr_poison     (host_wr_poison),
    .host_wr_tag        (host_wr_tag),
    .host_wr_cfg        (host_wr_cfg),
    .host_rd_valid      (host_rd_valid),
    .host_rd_ready      (host_rd_ready),
    .host_rd_addr       (host_rd_addr),
    .host_rd_tag        (host_rd_tag),
    .host_rd_cfg        (host_rd_cfg),
    .free_slots         (free_slots),
    .write_valid        (write_valid),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_be           (write_be),
    .write_poison       (write_poison),
    .write_tag          (write_tag),
    .write_cfg          (write_cfg),
    .write_pop          (write_pop),
    .read_valid         (read_valid),
    .read_addr          (read_addr),
    .read_tag           (read_tag),
    .read_cfg           (read_cfg),
    .read_pop           (read_pop),
    .read_is_oldest     (read_is_oldest),
    .write_is_oldest    (write_is_oldest),
    .write_follows_read (write_follows_read)
  );

  top_steering u_steering (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_valid        (write_valid),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_be           (write_be),
    .write_poison       (write_poison),
    .write_tag          (write_tag),
    .write_cfg          (write_cfg),
    .write_pop          (write_pop),
    .read_valid         (read_valid),
    .read_addr          (read_addr),
    .read_cfg           (read_cfg),
    .read_pop           (read_pop),
    .read_is_oldest     (read_is_oldest),
    .write_is_oldest    (write_is_oldest),
    .write_follows_read (write_follows_read),
    .bank_credit        (credit_array),
    .bank_throttle      (bank_throttle),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_read_valid     (cfg_read_valid),
    .cfg_read_busy      (cfg_read_busy),
    .wr_valid           (wr_valid),
    .wr_line            (wr_line),
    .wr_data            (wr_data),
    .wr_be              (wr_be),
    .wr_poison          (wr_poison),
    .rd_valid           (rd_valid),
    .rd_line            (rd_line),
    .rd_slot            (rd_slot),
    .host_wack_valid    (host_wack_valid),
    .host_wack_tag      (host_wack_tag)
  );

endmodule
