module tarpon_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tarpon_pkg::*;
  import tarpon_tb_pkg::*;

  localparam real PCLK_NS = 5.0;
  localparam real RESET_NS = 80.0;               // 64 clk and 16 pclk cycles
  localparam int DRAIN_CYCLES = 20000;
  localparam real RUN_LIMIT_NS = 400000.0;

  // CLOCKS AND RESETS
  real period_ns = 0.74074;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // SM PORTS
  logic                       sm_req_valid = 1'b0;
  logic                       sm_req_ready;
  logic [LANES*VPN_BITS-1:0]  sm_req_vpn = '0;
  logic [LANES-1:0]           sm_req_mask = '0;
  logic [WARP_BITS-1:0]       sm_req_warp = '0;
  logic [CTX_BITS-1:0]        sm_req_ctx = '0;
  logic [SLOTS-1:0]           sm_rsp_valid;
  logic                       sm_rsp_ready = 1'b1;
  logic [SLOTS*WARP_BITS-1:0] sm_rsp_warp;
  logic [SLOTS*LANES-1:0]     sm_rsp_mask;
  logic [SLOTS*PPN_BITS-1:0]  sm_rsp_ppn;
  logic [SLOTS*PAGES-1:0]     sm_rsp_bitmap;
  logic [SLOTS-1:0]           sm_rsp_fault;

  // WALK PORT
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [37:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // SCAN
  logic        scan_en = 1'b0;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;

  tarpon_tlb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .sm_req_valid  (sm_req_valid),
    .sm_req_ready  (sm_req_ready),
    .sm_req_vpn    (sm_req_vpn),
    .sm_req_mask   (sm_req_mask),
    .sm_req_warp   (sm_req_warp),
    .sm_req_ctx    (sm_req_ctx),
    .sm_rsp_valid  (sm_rsp_valid),
    .sm_rsp_ready  (sm_rsp_ready),
    .sm_rsp_warp   (sm_rsp_warp),
    .sm_rsp_mask   (sm_rsp_mask),
    .sm_rsp_ppn    (sm_rsp_ppn),
    .sm_rsp_bitmap (sm_rsp_bitmap),
    .sm_rsp_fault  (sm_rsp_fault),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tarpon_axi_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase, so that its edges drift against clk.
  initial begin : apb_clock
    #1.234;
    forever begin
      #(PCLK_NS / 2.0) pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
    end
  end

  // REQUEST DRIVER
  typedef struct {
    int warp;                                    // -1 for any free slot
    int ctx;
    bit [LANES*VPN_BITS-1:0] vpn;
    bit [31:0] mask;
  } sm_request_t;

  sm_request_t request_queue [$];
  bit offering;
  bit stream_enable;
  int stream_gap_percent;
  int stream_clusters_min = 4;
  int stream_clusters_max = 4;
  bit stream_random_mask;
  bit stream_scatter;                            // lanes of a cluster spread over the warp
  int stream_contexts [$];
  bit [32:0] pool [$];
  int warp_pointer;

  function automatic int free_warp();
    for (int step = 0; step < 64; step++) begin
      int warp;
      warp = (warp_pointer + step) % 64;
      if (!warp_reserved[warp]) begin
        warp_pointer = (warp + 1) % 64;
        return warp;
      end
    end
    return -1;
  endfunction

  // Lanes of one cluster, taking the pages of the mask in turn.
  function automatic void add_lanes(ref sm_request_t request, ref int lane, input bit [32:0] cluster,
                                    input bit [7:0] pages, input int count, input bit random_pages);
    int page;
    page = 0;
    for (int i = 0; i < count && lane < LANES; i++) begin
      if (random_pages) begin
        do
          page = int'(random_below(PAGES));
        while (!pages[page]);
      end else begin
        while (!pages[page % PAGES])
          page++;
      end
      request.vpn[lane*VPN_BITS +: VPN_BITS] = {cluster, 3'(page % PAGES)};
      request.mask[lane] = 1'b1;
      lane++;
      page++;
    end
  endfunction

  function automatic sm_request_t new_request(int warp, int ctx);
    sm_request_t request;
    request.warp = warp;
    request.ctx = ctx;
    request.vpn = '0;
    request.mask = '0;
    return request;
  endfunction

  // Request on distinct pool clusters, lanes shared evenly, random pages.
  function automatic sm_request_t pool_request();
    sm_request_t request;
    bit [32:0] picked [$];
    int count;
    int lane;
    count = random_range(stream_clusters_min, stream_clusters_max);
    if (count > pool.size())
      count = pool.size();
    while (picked.size() < count) begin
      bit [32:0] cluster;
      bit seen;
      cluster = pool[random_below(pool.size())];
      seen = 1'b0;
      foreach (picked[i])
        seen |= picked[i] == cluster;
      if (!seen)
        picked.push_back(cluster);
    end
    request = new_request(-1, stream_contexts[random_below(stream_contexts.size())]);
    lane = 0;
    foreach (picked[i])
      add_lanes(request, lane, picked[i], 8'hFF, (LANES - lane) / (count - i), 1'b1);
    if (stream_random_mask)
      request.mask &= 32'(random64()) | 32'(random64());
    for (int filler = lane; filler < LANES; filler++)
      request.vpn[filler*VPN_BITS +: VPN_BITS] = 36'(random64());
    if (stream_scatter)
      scatter_lanes(request);
    return request;
  endfunction

  // Shuffle the lanes, so that any lane can lead a lookup in any slot.
  function automatic void scatter_lanes(ref sm_request_t request);
    for (int lane = LANES - 1; lane > 0; lane--) begin
      int other;
      bit [VPN_BITS-1:0] vpn;
      bit active;
      other = int'(random_below(lane + 1));
      vpn = request.vpn[lane*VPN_BITS +: VPN_BITS];
      active = request.mask[lane];
      request.vpn[lane*VPN_BITS +: VPN_BITS] = request.vpn[other*VPN_BITS +: VPN_BITS];
      request.mask[lane] = request.mask[other];
      request.vpn[other*VPN_BITS +: VPN_BITS] = vpn;
      request.mask[other] = active;
    end
  endfunction

  always @(posedge clk) begin : driver
    sm_request_t request;
    int warp;
    if (sm_req_valid && sm_req_ready === 1'b1)
      offering = 1'b0;
    if (!offering) begin
      warp = -1;
      if (request_queue.size() > 0) begin
        request = request_queue[0];
        warp = request.warp >= 0 ? (warp_reserved[request.warp] ? -1 : request.warp) : free_warp();
        if (warp >= 0)
          void'(request_queue.pop_front());
      end else if (stream_enable && !random_percent(stream_gap_percent)) begin
        request = pool_request();
        warp = free_warp();
      end
      if (warp >= 0) begin
        warp_reserved[warp] = 1'b1;
        offering = 1'b1;
        sm_req_valid <= 1'b1;
        sm_req_warp <= 6'(warp);
        sm_req_ctx <= 6'(request.ctx);
        sm_req_vpn <= request.vpn;
        sm_req_mask <= request.mask;
      end else begin
        sm_req_valid <= 1'b0;
        sm_req_vpn <= {LANES{36'(random64())}};
        sm_req_mask <= 32'(random64());
      end
    end
  end

  // SM READY
  int rsp_ready_mode;                            // 0 high, 1 low, 2 toggling, 3 random
  int rsp_ready_percent = 50;

  always @(posedge clk) begin : response_ready
    case (rsp_ready_mode)
      0: sm_rsp_ready <= 1'b1;
      1: sm_rsp_ready <= 1'b0;
      2: sm_rsp_ready <= !sm_rsp_ready;
      default: sm_rsp_ready <= random_percent(rsp_ready_percent);
    endcase
  end

  // The monitor reaches the scoreboard through a class, so that it holds one copy of each check.
  class port_check;
    static function void take();
      sb_take(int'(sm_req_warp), int'(sm_req_ctx), sm_req_vpn, sm_req_mask);
    endfunction

    static function void respond(int slot);
      sb_response(slot, int'(sm_rsp_warp[slot*WARP_BITS +: WARP_BITS]), sm_rsp_mask[slot*LANES +: LANES],
                  sm_rsp_ppn[slot*PPN_BITS +: PPN_BITS], sm_rsp_bitmap[slot*PAGES +: PAGES], sm_rsp_fault[slot]);
    endfunction
  endclass

  // CORE MONITOR
  bit checks_on;
  bit port_checks_on;                            // ports in reset, from the first edge of the run
  int core_fall_edges;                           // edges with rst_n low
  int core_rise_edges = 1000;                    // edges since rst_n rose
  logic [SLOTS-1:0] last_valid;
  logic last_ready;
  logic [SLOTS*(WARP_BITS+LANES+PPN_BITS+PAGES+1)-1:0] last_fields;

  always @(posedge clk) begin : monitor
    logic [SLOTS*(WARP_BITS+LANES+PPN_BITS+PAGES+1)-1:0] fields;
    bit in_reset;
    bit ready_low;
    now_cycle++;
    if (!rst_n) begin
      core_fall_edges++;
      core_rise_edges = 0;
    end else begin
      core_fall_edges = 0;
      if (core_rise_edges < 1000)
        core_rise_edges++;
    end
    in_reset = core_fall_edges >= 4 || (core_rise_edges >= 1 && core_rise_edges <= 2 && (checks_on || port_checks_on));
    // The synchronized reset ends at the second edge after rst_n rises, and the SM port stays
    // closed for three cycles after that.
    ready_low = core_fall_edges >= 4 || (core_rise_edges >= 1 && core_rise_edges <= 5);
    fields = {sm_rsp_warp, sm_rsp_mask, sm_rsp_ppn, sm_rsp_bitmap, sm_rsp_fault};

    if (trace && (core_fall_edges > 0 && core_fall_edges < 6 || core_rise_edges > 0 && core_rise_edges < 8))
      note($sformatf("reset edges fall %0d rise %0d: sm_req_ready %b sm_rsp_valid %b axi_arvalid %b", core_fall_edges,
                     core_rise_edges, sm_req_ready, sm_rsp_valid, axi_arvalid));
    if (checks_on || port_checks_on) begin
      if (ready_low && sm_req_ready !== 1'b0)
        fail_repeated("sm_req_ready in reset", $sformatf("sm_req_ready high %0d edges after rst_n fell, %0d after it rose", core_fall_edges, core_rise_edges));
      if (in_reset && sm_rsp_valid !== '0)
        fail_repeated("sm_rsp_valid in reset", $sformatf("sm_rsp_valid %b during the core reset", sm_rsp_valid));
      if (core_fall_edges >= 4 && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
        fail_repeated("AXI in reset", $sformatf("axi_arvalid %b axi_rready %b during the core reset", axi_arvalid, axi_rready));
    end

    if (checks_on) begin
      if (!in_reset && core_fall_edges == 0
          && ($isunknown(sm_req_ready) || $isunknown(sm_rsp_valid) || $isunknown(axi_arvalid) || $isunknown(axi_rready)))
        fail_repeated("unknown output", $sformatf("control output unknown: sm_req_ready %b sm_rsp_valid %b axi_arvalid %b axi_rready %b",
                       sm_req_ready, sm_rsp_valid, axi_arvalid, axi_rready));

      // held until taken
      if (core_fall_edges < 3)
        for (int slot = 0; slot < SLOTS; slot++)
          if (last_valid[slot] && !last_ready) begin
            int width;
            width = WARP_BITS + LANES + PPN_BITS + PAGES + 1;
            if (sm_rsp_valid[slot] !== 1'b1)
              fail($sformatf("response slot %0d withdrawn before sm_rsp_ready", slot));
            else if (slot_fields(fields, slot) !== slot_fields(last_fields, slot))
              fail($sformatf("response slot %0d changed before sm_rsp_ready", slot));
          end

      // requests
      if (trace && sm_req_valid && sm_req_ready === 1'b1)
        note($sformatf("SM request warp %0d ctx %0d mask %08x lane 0 vpn %09x", sm_req_warp, sm_req_ctx, sm_req_mask, sm_req_vpn[35:0]));
      if (trace && sm_rsp_ready)
        for (int slot = 0; slot < SLOTS; slot++)
          if (sm_rsp_valid[slot] === 1'b1)
            note($sformatf("SM response slot %0d warp %0d mask %08x ppn %07x bitmap %02x fault %0d", slot,
                           sm_rsp_warp[slot*WARP_BITS +: WARP_BITS], sm_rsp_mask[slot*LANES +: LANES],
                           sm_rsp_ppn[slot*PPN_BITS +: PPN_BITS], sm_rsp_bitmap[slot*PAGES +: PAGES], sm_rsp_fault[slot]));
      if (sm_req_valid && sm_req_ready === 1'b1)
        port_check::take();

      // responses, translations ahead of faults taken at the same edge
      if (sm_rsp_ready && !in_reset)
        for (int pass = 0; pass < 2; pass++)
          for (int slot = 0; slot < SLOTS; slot++)
            if (sm_rsp_valid[slot] === 1'b1 && ((sm_rsp_bitmap[slot*PAGES +: PAGES] == 0) == (pass == 1)))
              port_check::respond(slot);

      if (core_fall_edges == 3)
        sb_core_reset();
    end
    last_valid <= sm_rsp_valid;
    last_ready <= sm_rsp_ready;
    last_fields <= fields;
  end

  // Fields of one slot: warp, mask, ppn, bitmap and fault.
  function automatic logic [WARP_BITS+LANES+PPN_BITS+PAGES:0] slot_fields(
      logic [SLOTS*(WARP_BITS+LANES+PPN_BITS+PAGES+1)-1:0] fields, int slot);
    logic [SLOTS*WARP_BITS-1:0] warps;
    logic [SLOTS*LANES-1:0] masks;
    logic [SLOTS*PPN_BITS-1:0] ppns;
    logic [SLOTS*PAGES-1:0] bitmaps;
    logic [SLOTS-1:0] faults;
    {warps, masks, ppns, bitmaps, faults} = fields;
    return {warps[slot*WARP_BITS +: WARP_BITS], masks[slot*LANES +: LANES], ppns[slot*PPN_BITS +: PPN_BITS],
            bitmaps[slot*PAGES +: PAGES], faults[slot]};
  endfunction

  // APB MONITOR
  int apb_fall_edges;

  always @(posedge pclk) begin : apb_monitor
    if (!presetn)
      apb_fall_edges++;
    else
      apb_fall_edges = 0;
    if (trace && apb_fall_edges > 0 && apb_fall_edges < 6)
      note($sformatf("APB reset edge %0d: apb_pready %b psel %b", apb_fall_edges, apb_pready, apb_psel));
    // The reset reaches the APB registers through two synchronizer stages.
    if ((checks_on || port_checks_on) && apb_fall_edges >= 4 && apb_pready !== 1'b0)
      fail_repeated("apb_pready in reset", $sformatf("apb_pready high %0d pclk edges into the APB reset", apb_fall_edges));
    if (checks_on) begin
      if (presetn && apb_psel && $isunknown(apb_pready))
        fail("apb_pready unknown");
      if (presetn && apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr))
        fail("apb_pslverr unknown");
    end
  end

  // APB MASTER
  realtime apb_setup_time;

  always @(negedge presetn) begin : apb_master_reset
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // One process drives every transfer, so that the tasks that ask for one stay small where they are used.
  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
  } apb_command_t;

  apb_command_t apb_commands [$];
  int apb_issued;
  int apb_completed;
  bit [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;

  initial begin : apb_agent
    apb_command_t command;
    int waited;
    apb_issued = 0;
    apb_completed = 0;
    forever begin
      wait (apb_issued > apb_completed);
      command = apb_commands.pop_front();
      apb_result_data = '0;
      apb_result_error = 1'b0;
      apb_result_aborted = 1'b0;
      @(posedge pclk);
      while (!presetn)
        @(posedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= command.write;
      apb_paddr <= command.address;
      apb_pwdata <= command.data;
      apb_setup_time = $realtime;
      @(posedge pclk);
      if (!presetn) begin
        apb_result_aborted = 1'b1;
      end else begin
        apb_penable <= 1'b1;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            apb_result_aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            break;
          end
          waited++;
          if (waited > 400) begin
            fail($sformatf("APB %0s of %03x: no apb_pready in 400 pclk cycles", command.write ? "write" : "read",
                           command.address));
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_result_aborted = 1'b1;
            break;
          end
        end
      end
      if (trace)
        note($sformatf("APB %0s %03x data %08x pslverr %0d", command.write ? "write" : "read", command.address,
                       command.write ? command.data : apb_result_data, apb_result_error));
      apb_completed++;
    end
  end

  // Steps of the runs are methods of one class, so that each is built once rather than
  // copied into every place that uses it.
  class bench;

    static task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                                output bit [31:0] read_data, output bit error, output bit aborted);
      int ticket;
      apb_command_t command;
      command.write = write;
      command.address = address;
      command.data = write_data;
      apb_commands.push_back(command);
      apb_issued++;
      ticket = apb_issued;
      wait (apb_completed >= ticket);
      read_data = apb_result_data;
      error = apb_result_error;
      aborted = apb_result_aborted;
    endtask

    static task apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 1'b0);
      bit [31:0] unused;
      bit error;
      bit aborted;
      apb_transfer(1'b1, address, data, unused, error, aborted);
      if (!aborted && error != expect_error)
        fail($sformatf("APB write of %08x to %03x: apb_pslverr %0d, expected %0d", data, address, error, expect_error));
    endtask

    static task apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
      bit error;
      bit aborted;
      apb_transfer(1'b0, address, 32'b0, data, error, aborted);
      if (!aborted && error != expect_error)
        fail($sformatf("APB read of %03x: apb_pslverr %0d, expected %0d", address, error, expect_error));
    endtask

    static task apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] care = '1);
      bit [31:0] data;
      apb_read(address, data);
      if ((data & care) != (expected & care))
        fail($sformatf("APB read of %03x gave %08x, expected %08x under %08x", address, data, expected, care));
    endtask

    // STEPS SHARED BY THE RUNS
    static task cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task program_context(int ctx);
      apb_write(12'h100 + 12'(4 * ctx), {6'b0, root_of(ctx)});
      base_ppn[ctx] = root_of(ctx);
      base_valid[ctx] = 1'b1;
      base_cycle[ctx] = now_cycle;
    endtask

    static task wait_busy_clear(int limit_reads = 200);
      bit [31:0] status;
      for (int reads = 0; reads < limit_reads; reads++) begin
        apb_read(12'h000, status);
        if (!status[0])
          return;
      end
      fail($sformatf("STATUS BUSY still set after %0d reads", limit_reads));
    endtask

    static longint command_cycle;                  // start of the last INVALIDATE write

    static task write_invalidate(bit [1:0] kind, int ctx, bit [32:0] cluster);
      command_cycle = now_cycle;
      apb_write(12'h004, {18'b0, 6'(ctx), 6'b0, kind});
      grace_cut(kind, ctx, cluster);
    endtask

    static task start_invalidate(bit [1:0] kind, int ctx, bit [32:0] cluster);
      if (kind == IV_CLUSTER) begin
        apb_write(12'h008, cluster[31:0]);
        apb_write(12'h00C, {31'b0, cluster[32]});
      end
      write_invalidate(kind, ctx, cluster);
    endtask

    // Once BUSY reads 0, no request taken before the command may still wait for an answer.
    static task finish_invalidate(bit [1:0] kind, int ctx, bit [32:0] cluster, bit drained = 1'b0);
      wait_busy_clear();
      grace_expire(kind, ctx, cluster);
      if (drained)
        for (int warp = 0; warp < 64; warp++)
          if (requests[warp].busy && requests[warp].take_cycle < command_cycle)
            fail($sformatf("BUSY clear while warp %0d, taken at cycle %0d before the command, waits for an answer",
                           warp, requests[warp].take_cycle));
    endtask

    static task invalidate(bit [1:0] kind, int ctx, bit [32:0] cluster, bit drained = 1'b0);
      start_invalidate(kind, ctx, cluster);
      finish_invalidate(kind, ctx, cluster, drained);
    endtask

    static task wait_drained(string what, int limit = DRAIN_CYCLES);
      int waited;
      waited = 0;
      while ((request_queue.size() > 0 || offering || busy_warps() > 0) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("%s: %0d requests still unanswered after %0d cycles, %0d not yet taken",
                       what, busy_warps(), limit, request_queue.size()));
        report_unanswered(6);
        request_queue.delete();
      end
    endtask

    static task send(sm_request_t request);
      request_queue.push_back(request);
    endtask

    // Request on the given clusters, a block of lanes each, in the given order.
    static function sm_request_t cluster_request(int ctx, bit [32:0] clusters [$], bit [7:0] pages = 8'hFF,
                                                     bit random_pages = 1'b0);
      sm_request_t request;
      int lane;
      request = new_request(-1, ctx);
      lane = 0;
      foreach (clusters[i])
        add_lanes(request, lane, clusters[i], pages, (LANES - lane) / (clusters.size() - i), random_pages);
      return request;
    endfunction

    // Walk every page of the clusters once so that later lookups hit.
    static task warm(int ctx, bit [32:0] clusters [$]);
      bit [32:0] group [$];
      foreach (clusters[i]) begin
        group.push_back(clusters[i]);
        if (group.size() == SLOTS || i == clusters.size() - 1) begin
          send(cluster_request(ctx, group));
          group.delete();
        end
      end
      wait_drained("warm-up");
    endtask

    static function bit [32:0] unused_cluster(int bank);
      bit [32:0] cluster;
      cluster = random_cluster_in_bank(bank);
      return cluster;
    endfunction

    // Pool of clusters with distinct bank and set, so that none evicts another.
    static task build_pool(int count, int contexts [$], bit mixed);
      bit used [int];
      pool.delete();
      while (pool.size() < count) begin
        bit [32:0] cluster;
        int key;
        cluster = 33'(random64());
        key = bank_of_cluster(cluster) * SETS + set_of_cluster(cluster);
        if (used.exists(key))
          continue;
        used[key] = 1'b1;
        pool.push_back(cluster);
        foreach (contexts[i])
          set_line(contexts[i], cluster, mixed ? random_line(int'(random_below(6))) : contiguous_line(26'(random64()), random64() & 1));
      end
    endtask

    static function int lookups_of(int warp);
      return requests[warp].count;
    endfunction

    // Start of every run: both resets from the first edge, at more than the minimum length.
    static task power_on();
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS + 20.0);
      @(negedge clk);
      rst_n = 1'b1;
      #(PCLK_NS * 1.3);
      presetn = 1'b1;
      cycles(8);
      checks_on = 1'b1;
      cycles(8);
    endtask

    // Start of the reset runs: each reset for exactly the minimum length, from whatever state
    // the registers start in, with the ports checked from the first edge. A core reset alone
    // must also clear the APB half of the crossing, so presetn stays high unless both resets
    // are asked for together. An APB reset alone cannot clear the core, so it only follows.
    static task power_on_minimum(bit together, bit apb_after);
      port_checks_on = 1'b1;
      rst_n = 1'b0;
      presetn = !together;
      // The first request is offered once the reset holds, so that sm_req_ready takes it at the
      // first edge it is high.
      #(RESET_NS - 4.0 * period_ns);
      send(cluster_request(1, '{33'(random64())}));
      #(4.0 * period_ns);
      rst_n = 1'b1;
      presetn = 1'b1;
      checks_on = 1'b1;
      if (apb_after) begin
        cycles(8);
        apb_reset_pulse(RESET_NS);
      end
      first_apb_access(apb_after ? "APB reset" : "power-on reset");
      wait_drained("first request after the power-on reset");
    endtask

    // An APB access in the first pclk cycle after a reset may end with apb_pslverr, but never shows
    // a base from before a core reset. Four pclk cycles later no access gets apb_pslverr.
    static task first_apb_access(string what);
      bit [31:0] data;
      bit error;
      bit aborted;
      apb_transfer(1'b0, 12'h100 + 12'(4 * 1), 32'b0, data, error, aborted);
      if (!error && data[31])
        fail($sformatf("PT_BASE[1] VALID in the first access after the %s", what));
      repeat (4) @(posedge pclk);
      apb_expect(12'h000, 32'h0);
    endtask

    // RUNS
    `include "tarpon_tb_runs.svh"
  endclass

  // WATCHDOG
  initial begin : watchdog
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run not finished after %0.0f ns", RUN_LIMIT_NS));
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin : main
    int seed;
    string name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    initialize(seed);
    trace = $test$plusargs("trace");
    offering = 1'b0;
    stream_enable = 1'b0;
    stream_gap_percent = 0;
    stream_clusters_min = SLOTS;
    stream_clusters_max = SLOTS;
    stream_random_mask = 1'b0;
    stream_scatter = 1'b0;
    warp_pointer = 0;
    rsp_ready_mode = 0;
    rsp_ready_percent = 50;
    checks_on = 1'b0;
    core_fall_edges = 0;
    core_rise_edges = 1000;
    apb_fall_edges = 0;
    bench::command_cycle = 0;
    request_queue.delete();
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    port_checks_on = 1'b0;
    if (name == "reset_core")
      bench::power_on_minimum(1'b0, 1'b0);
    else if (name == "reset_apb")
      bench::power_on_minimum(1'b0, 1'b1);
    else if (name == "reset_both")
      bench::power_on_minimum(1'b1, 1'b0);
    else
      bench::power_on();
    case (name)
      "workload": bench::run_workload();
      "latency": bench::run_latency();
      "runs": bench::run_runs();
      "invalidate": bench::run_invalidate();
      "exhaust": bench::run_exhaust();
      "faults": bench::run_faults();
      "handshake": begin
        bench::run_handshake();
        bench::run_merge_toggle();
      end
      "merge_toggle": bench::run_merge_toggle();
      "reset_core": bench::run_reset_core();
      "reset_apb": bench::run_reset_apb();
      "reset_both": bench::run_reset_both();
      "apb": bench::run_apb();
      "replacement": bench::run_replacement();
      default: fail($sformatf("unknown test %s", name));
    endcase
    stream_enable = 1'b0;
    bench::wait_drained("end of run");
    bench::cycles(20);
    if (response_count == 0)
      fail("no response was checked");
    $display("INFO %s: %0d requests, %0d responses (%0d faults), %0d lookups, %0d AXI reads, %0d cycles",
             name, taken_requests, response_count, fault_responses, completed_lookups, read_count, now_cycle);
    report_repeats();
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
