// bank_drain with the drain row seen only in a cycle that launches a drain read. The row
// goes on to the SRAM read address, which is read only in such a cycle (bank_line_store).
module drain_view
  import wdb_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic [ENTRIES-1:0]              drainable_vector,
  input  logic [ENTRIES-1:0][LINE_W-1:0]  tag_vector,
  input  logic [ENTRIES-1:0][BE_W-1:0]    mask_vector,
  input  logic [ENTRIES-1:0]              full_vector,
  input  logic [ENTRIES-1:0]              poison_vector,
  input  logic [ENTRIES-1:0][GEN_W-1:0]   gen_vector,
  input  logic                            fwd_launch,
  input  logic [DATA_W-1:0]               rdata,
  input  logic                            parity_error,
  output logic                            drain_launch,
  output logic [ENTRY_W-1:0]              launched_row,
  output logic                            rd_throttle,
  input  logic                            drn_gnt,
  output logic [ENTRIES-1:0]              grant_onehot,
  output logic [GEN_W-1:0]                grant_gen,
  output logic                            drn_req,
  output logic                            drn_valid,
  output logic [LINE_W-1:0]               drn_line,
  output logic [ENTRY_W-1:0]              drn_entry,
  output logic [GEN_W-1:0]                drn_gen,
  output logic [DATA_W-1:0]               drn_data,
  output logic [BE_W-1:0]                 drn_be,
  output logic                            drn_partial,
  output logic                            drn_poison,
  output logic                            ev_poison
);

  logic [ENTRY_W-1:0] drain_row;

  bank_drain u_drain (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .drainable_vector (drainable_vector),
    .tag_vector       (tag_vector),
    .mask_vector      (mask_vector),
    .full_vector      (full_vector),
    .poison_vector    (poison_vector),
    .gen_vector       (gen_vector),
    .fwd_launch       (fwd_launch),
    .rdata            (rdata),
    .parity_error     (parity_error),
    .drain_launch     (drain_launch),
    .drain_row        (drain_row),
    .rd_throttle      (rd_throttle),
    .drn_gnt          (drn_gnt),
    .grant_onehot     (grant_onehot),
    .grant_gen        (grant_gen),
    .drn_req          (drn_req),
    .drn_valid        (drn_valid),
    .drn_line         (drn_line),
    .drn_entry        (drn_entry),
    .drn_gen          (drn_gen),
    .drn_data         (drn_data),
    .drn_be           (drn_be),
    .drn_partial      (drn_partial),
    .drn_poison       (drn_poison),
    .ev_poison        (ev_poison)
  );

  assign launched_row = drain_launch ? drain_row : '0;

endmodule
