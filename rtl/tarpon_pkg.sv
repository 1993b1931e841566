// Shared sizes of the translation unit.
package tarpon_pkg;

  // BANKS
`ifdef TARPON_FOUR_BANKS
  localparam int NUM_BANKS = 4;                  // accepted smaller size
`else
  localparam int NUM_BANKS = 8;
`endif
  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // ADDRESSES
  localparam int LANES = 32;
  localparam int VPN_BITS = 36;                  // VA[47:12]
  localparam int CLUSTER_BITS = 33;              // VA[47:15]
  localparam int PAGES = 8;                      // pages in a cluster
  localparam int PPN_BITS = 26;                  // PA[37:12]
  localparam int PA_BITS = 38;
  localparam int CTX_BITS = 6;
  localparam int WARP_BITS = 6;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int WAYS = 4;
  localparam int TAG_BITS = CLUSTER_BITS - SET_BITS - BANK_BITS;

  // LOOKUP PATH
  localparam int SLOTS = 4;                      // lookups a cycle
  localparam int LOOKUP_QUEUE_DEPTH = 16;
  localparam int MERGE_DEPTH = 8;
  localparam int WALK_BUFFER_DEPTH = 2;
  localparam int FILL_BUFFER_DEPTH = 2;

  // MISS PATH
  localparam int PWT_ENTRIES = 32;
  localparam int PWT_BITS = 5;
  localparam int WAIT_ENTRIES = 128;
  localparam int WAIT_BITS = 7;
  localparam int WALK_SLOTS = 16;

  // INVALIDATION KINDS
  localparam logic [1:0] IV_ALL = 2'd1;
  localparam logic [1:0] IV_CONTEXT = 2'd2;
  localparam logic [1:0] IV_CLUSTER = 2'd3;

  // bank select, an invertible XOR fold of the cluster number
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [CLUSTER_BITS-1:0] cluster);
    if (NUM_BANKS == 8)
      return BANK_BITS'(cluster[2:0] ^ cluster[13:11] ^ cluster[24:22]);
    else
      return BANK_BITS'(cluster[1:0] ^ cluster[11:10] ^ cluster[21:20]);
  endfunction

endpackage
