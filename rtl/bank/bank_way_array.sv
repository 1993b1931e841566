// Four way SRAMs of the bank with their valid and pseudo-LRU bits in flops.
module bank_way_array
  import tarpon_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // ACCESS
  input  logic                              access,
  input  logic [SET_BITS-1:0]               access_set,
  input  logic [WAYS-1:0]                   write_ways,       // zero for a read of every way
  input  logic [63:0]                       write_data,
  output logic [WAYS-1:0][63:0]             read_data,        // the cycle after a read
  output logic [WAYS-1:0]                   read_valid,
  output logic [2:0]                        read_lru,

  // VALID BITS
  input  logic                              validate,         // the written ways become valid
  input  logic [SET_BITS-1:0]               validate_set,     // the set of the write
  input  logic                              clear_all,
  input  logic [WAYS-1:0]                   clear_ways,       // on read_set

  // PSEUDO-LRU
  input  logic                              touch,
  input  logic [SET_BITS-1:0]               touch_set,
  input  logic [1:0]                        touch_way
);

  // WAY SRAMS
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tarpon_sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (access && (write_ways == '0 || write_ways[w])),
      .write      (write_ways[w]),
      .address    (access_set),
      .write_data (write_data),
      .read_data  (read_data[w])
    );
  end

  logic [SET_BITS-1:0] read_set;

  // Every reader of the set comes in the cycle right after its access. The set is
  // also kept as two one-hot halves, which select the valid row in fewer levels than
  // the SRAM takes for its data.
  localparam int HALF_BITS = SET_BITS / 2;
  localparam int HALF_ROWS = 1 << HALF_BITS;

  logic [HALF_ROWS-1:0]                     read_row_low;
  logic [HALF_ROWS-1:0]                     read_row_high;

  always_ff @(posedge clk) begin
    read_set <= access_set;
    read_row_low <= HALF_ROWS'(1) << access_set[HALF_BITS-1:0];
    read_row_high <= HALF_ROWS'(1) << access_set[SET_BITS-1:HALF_BITS];
  end

  // DELAYED UPDATES
  // Touches and clears come late in the cycle after an SRAM read, so they are applied
  // one cycle later, out of the way of the SRAM output. No read of the same bits
  // follows that closely.
  logic                                     touch_delayed;
  logic [SET_BITS-1:0]                      touch_set_delayed;
  logic [1:0]                               touch_way_delayed;
  logic [WAYS-1:0]                          clear_delayed;
  logic [SET_BITS-1:0]                      clear_set_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_delayed <= 1'b0;
      clear_delayed <= '0;
    end else begin
      touch_delayed <= touch;
      clear_delayed <= clear_ways;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_delayed <= touch_set;
    touch_way_delayed <= touch_way;
    clear_set_delayed <= read_set;
  end

  // VALID BITS
  logic [SETS-1:0][WAYS-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (clear_all)
          valid[set] <= '0;
        else if (validate && validate_set == SET_BITS'(set))
          valid[set] <= valid[set] | write_ways;
        else if (clear_set_delayed == SET_BITS'(set))
          valid[set] <= valid[set] & ~clear_delayed;
      end
    end
  end

  always_comb begin
    read_valid = '0;
    for (int high = 0; high < HALF_ROWS; high++) begin
      logic [WAYS-1:0] group;
      group = '0;
      for (int low = 0; low < HALF_ROWS; low++)
        group = group | (read_row_low[low] ? valid[high * HALF_ROWS + low] : '0);
      read_valid = read_valid | (read_row_high[high] ? group : '0);
    end
  end

  // PSEUDO-LRU
  // Bit 0 points to the victim half, bit 1 into ways 0 and 1, bit 2 into ways 2 and 3.
  // A touch writes only the bits on its path, so it needs no read.
  logic [SETS-1:0][2:0] lru;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (touch_delayed && touch_set_delayed == SET_BITS'(set)) begin
          lru[set][0] <= !touch_way_delayed[1];
          if (!touch_way_delayed[1])
            lru[set][1] <= !touch_way_delayed[0];
          else
            lru[set][2] <= !touch_way_delayed[0];
        end
      end
    end
  end

  assign read_lru = lru[read_set];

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

  row_select: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) read_valid == valid[read_set])
    else $error("one-hot row select differs from the set");
  validate_without_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !validate || (access && write_ways != '0))
    else $error("valid bit set without a way write");
  write_two_ways: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (write_ways & (write_ways - 1'b1)) == '0)
    else $error("more than one way written");
`endif

endmodule
