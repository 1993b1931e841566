module tarpon_axi_memory
  import tarpon_pkg::*;
  import tarpon_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [37:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit busy;
    bit [37:0] address;
    bit [37:0] line;                             // address that hold_lines and errors name
    bit leaf;
    int beats;
    int beat;
    bit [1:0][255:0] data;
    bit [1:0][1:0] resp;
    bit [1:0] wrong_last;                        // beats whose rlast is inverted
    longint ready_cycle;
  } read_t;

  read_t reads [16];

  // previous cycle, for the address hold check
  logic        last_arvalid;
  logic        last_arready;
  logic [3:0]  last_arid;
  logic [37:0] last_araddr;
  logic [7:0]  last_arlen;

  function automatic bit [255:0] beat_data(bit [37:0] address);
    bit [255:0] data;
    for (int k = 0; k < 4; k++)
      data[64*k +: 64] = read_word({address[37:5], 2'(k), 3'b000});
    return data;
  endfunction

  function automatic void accept(bit [3:0] id, bit [37:0] address, bit [7:0] length, bit [2:0] size, bit [1:0] burst);
    read_t read;
    read_count++;
    if (reads[id].busy)
      fail($sformatf("AXI read on ID %0d while its read of %010x is outstanding", id, reads[id].address));
    if (size != 3'd5 || burst != 2'd1)
      fail($sformatf("AXI read of %010x with arsize %0d arburst %0d, expected 5 and 1", address, size, burst));
    if (length > 8'd1)
      fail($sformatf("AXI read of %010x with arlen %0d", address, length));
    if (length == 8'd1 && address[5:0] != 0)
      fail($sformatf("AXI leaf read at %010x is not 64-byte aligned", address));
    if (length == 8'd0 && address[2:0] != 0)
      fail($sformatf("AXI entry read at %010x is not 8-byte aligned", address));
    if (check_read_targets && !table_pages.exists(address[37:12]))
      fail($sformatf("AXI read at %010x is outside every page table", address));
    if (trace)
      note($sformatf("AXI AR id %0d addr %010x len %0d", id, address, length));
    read = '{default: '0};
    read.busy = 1'b1;
    read.address = address;
    read.leaf = length == 8'd1;
    read.beats = read.leaf ? 2 : 1;
    read.line = read.leaf ? {address[37:6], 6'b0} : {address[37:5], 5'b0};
    read.data[0] = beat_data(read.line);
    read.data[1] = beat_data({address[37:6], 6'b100000});
    for (int beat = 0; beat < read.beats; beat++)
      if (error_percent > 0 && random_percent(error_percent))
        read.resp[beat] = 2'(random_range(2, 3));
    if (error_targets.exists(read.line)) begin
      read.resp[error_targets[read.line] % read.beats] = 2'b10;
      error_targets.delete(read.line);
      error_hits++;
    end
    // An inverted rlast leaves the burst at arlen + 1 beats, so a faulted walk still owes the rest.
    for (int beat = 0; beat < read.beats; beat++)
      if (rlast_percent > 0 && random_percent(rlast_percent))
        read.wrong_last[beat] = 1'b1;
    if (rlast_targets.exists(read.line)) begin
      read.wrong_last[rlast_targets[read.line] % read.beats] = 1'b1;
      rlast_targets.delete(read.line);
      rlast_hits++;
    end
    read.ready_cycle = now_cycle + random_range(latency_min, latency_max);
    if (read.leaf)
      line_reads[read.line] = line_reads.exists(read.line) ? line_reads[read.line] + 1 : 1;
    reads[id] = read;
    outstanding_reads++;
  endfunction

  function automatic bit eligible(int id);
    return reads[id].busy && now_cycle >= reads[id].ready_cycle && !hold_all
        && !hold_lines.exists(reads[id].line);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // the subordinate loses every read owed to a walk
      for (int id = 0; id < 16; id++)
        reads[id].busy = 1'b0;
      outstanding_reads = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      last_arvalid <= 1'b0;
      last_arready <= 1'b0;
    end else begin
      // read data channel, ahead of the address channel so that an ID freed
      // by its last beat may be reused at the same edge
      if (rvalid && rready === 1'b1) begin
        int id;
        id = int'(rid);
        if (rresp != 2'b00 || rlast != (reads[id].beat == reads[id].beats - 1)) begin
          axi_error_t item;
          item.address = reads[id].line;
          item.cycle = now_cycle;
          axi_errors.push_back(item);
        end
        reads[id].beat++;
        if (reads[id].beat == reads[id].beats) begin
          reads[id].busy = 1'b0;
          outstanding_reads--;
        end
      end
      if (!rvalid || rready === 1'b1) begin
        int choices [$];
        choices.delete();
        for (int id = 0; id < 16; id++)
          if (eligible(id))
            choices.push_back(id);
        if (choices.size() > 0 && !random_percent(rvalid_gap_percent)) begin
          int id;
          id = choices[random_below(choices.size())];
          if (trace)
            note($sformatf("AXI R id %0d beat %0d resp %0d rlast inverted %0d", id, reads[id].beat,
                           reads[id].resp[reads[id].beat], reads[id].wrong_last[reads[id].beat]));
          rvalid <= 1'b1;
          rid <= 4'(id);
          rdata <= reads[id].data[reads[id].beat];
          rresp <= reads[id].resp[reads[id].beat];
          rlast <= (reads[id].beat == reads[id].beats - 1) ^ reads[id].wrong_last[reads[id].beat];
        end else begin
          rvalid <= 1'b0;
        end
      end

      // address channel
      if (last_arvalid && !last_arready
          && (!arvalid || arid !== last_arid || araddr !== last_araddr || arlen !== last_arlen))
        fail($sformatf("axi_arvalid or its address changed before axi_arready (was ID %0d at %010x)", last_arid, last_araddr));
      if (arvalid === 1'b1 && arready)
        accept(arid, araddr, arlen, arsize, arburst);
      last_arvalid <= arvalid === 1'b1;
      last_arready <= arready;
      last_arid <= arid;
      last_araddr <= araddr;
      last_arlen <= arlen;
      case (arready_mode)
        0: arready <= 1'b1;
        1: arready <= !arready;
        default: arready <= random_percent(50);
      endcase
    end
  end

endmodule
