// Direct-mapped cache of upper-level page-table entries, tagged with context and address.
module tarpon_walk_cache
  import tarpon_pkg::*;
#(
  parameter int TAG_WIDTH = 17
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,

  // LOOKUP, COMPARED THE CYCLE AFTER THE READ
  input  logic                  lookup,
  input  logic [6:0]            lookup_index,
  input  logic [TAG_WIDTH-1:0]  compare_tag,
  output logic                  hit,
  output logic [PPN_BITS-1:0]   hit_ppn,

  // FILL
  input  logic                  fill,
  input  logic [6:0]            fill_index,
  input  logic [TAG_WIDTH-1:0]  fill_tag,
  input  logic [PPN_BITS-1:0]   fill_ppn
);

  localparam int WORD_BITS = TAG_WIDTH + PPN_BITS;

  logic [127:0] entry_valid;                    // in flops, so a flush takes one cycle
  logic         read_done;
  logic         read_valid;
  logic [63:0]  write_data;
  logic [63:0]  read_data;

  // SRAM
  assign write_data = 64'({fill_tag, fill_ppn});

  tarpon_sram_128x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (lookup | fill),
    .write      (fill),
    .address    (fill ? fill_index : lookup_index),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      entry_valid <= '0;
    else if (fill)
      entry_valid[fill_index] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_done <= lookup;
      read_valid <= lookup & entry_valid[lookup_index];
    end
  end

  // COMPARE
  assign hit = read_done & read_valid & (read_data[WORD_BITS-1:PPN_BITS] == compare_tag);
  assign hit_ppn = read_data[PPN_BITS-1:0];

  // CHECKS
`ifndef SYNTHESIS
  // The checks start once the reset has been low at four edges in a row. The state before it
  // is arbitrary, and so is a reset pipeline's for its first edges, which may pulse the reset.
  logic [2:0]                               reset_edges = '0;
  logic                                     reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= rst_n ? 3'd0 : (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
    if (!rst_n && reset_edges == 3'd3)
      reset_seen <= 1'b1;
  end

  // The single port serves either a lookup or a fill, and a flush only comes while the walker is idle.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(lookup && fill));
      assert (!(flush && (lookup || fill)));
    end
  end
`endif

endmodule
