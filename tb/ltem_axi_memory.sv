// AXI4 slave memory for the testbench
`timescale 1ns/1ps
module ltem_axi_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        awid,
  input  logic [39:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic        bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic        arid,
  input  logic [39:0] araddr,
  input  logic [7:0]  arlen,
  input  logic        arvalid,
  output logic        arready,
  output logic        rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  localparam real DRIVE_DELAY = 1.0;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam byte WRITTEN = 1;
  localparam byte ACKNOWLEDGED = 2;

  // Settings, written by the testbench
  int unsigned aw_ready_percent = 60;
  int unsigned w_ready_percent = 70;
  int unsigned ar_ready_percent = 60;
  int unsigned r_gap_percent = 10;
  int unsigned latency_min = 2;
  int unsigned latency_max = 24;
  bit interleave = 0;
  bit quiesce = 0;
  bit stall = 0;
  bit hold_b = 0;
  bit flush_allowed = 0;
  bit flush_required = 0;
  bit forget_request = 0;
  bit checks_enable = 1;
  bit ring_check = 0;
  logic [39:0] ring_base_0 = '0;
  logic [39:0] ring_base_1 = '0;
  logic [39:0] ring_size = '0;
  bit write_error_enable = 0;
  logic [39:0] write_error_low = '0;
  logic [39:0] write_error_high = '0;
  bit read_error_enable = 0;
  logic [39:0] read_error_low = '0;
  logic [39:0] read_error_high = '0;

  // Counters, read by the testbench
  int errors = 0;
  int aw_count = 0;
  int w_beat_count = 0;
  int flushed_beat_count = 0;
  int b_count = 0;
  int b_error_count = 0;
  int ar_count = 0;
  int r_beat_count = 0;
  int r_error_count = 0;
  int outstanding_writes = 0;
  int outstanding_reads = 0;
  int beats_in_burst = 0;
  int awaiting_count = 0;
  int writes_by_id [2] = '{0, 0};
  int reads_by_id [2] = '{0, 0};
  int most_writes [2] = '{0, 0};
  bit write_seen [2] = '{0, 0};
  logic [39:0] next_write [2];
  int cycles_out_of_reset = 0;
  bit w_gap_check = 0;

  typedef struct {
    logic        id;
    logic [39:0] address;
    int          beat;
    logic [7:0]  written;
    bit          flushed;
  } write_burst_t;

  typedef struct {
    logic        id;
    logic [1:0]  response;
    longint      due;
    logic [39:0] address;
    logic [7:0]  written;
  } write_response_t;

  typedef struct {
    logic        id;
    logic [39:0] address;
    int          beat;
    logic [1:0]  response;
    longint      due;
  } read_burst_t;

  // Sparse storage of 64-bit words by address[39:3]
  logic [63:0] storage [logic [36:0]];
  byte state [logic [36:0]];

  write_burst_t awaiting_data [$];
  write_response_t b_queue_0 [$];
  write_response_t b_queue_1 [$];
  read_burst_t r_queue_0 [$];
  read_burst_t r_queue_1 [$];

  longint cycle = 0;
  logic next_awready = 0;
  logic next_wready = 0;
  logic next_arready = 0;
  logic next_bvalid = 0;
  logic next_bid = 0;
  logic [1:0] next_bresp = OKAY;
  logic next_rvalid = 0;
  logic next_rid = 0;
  logic [63:0] next_rdata = '0;
  logic [1:0] next_rresp = OKAY;
  logic next_rlast = 0;
  bit read_locked = 0;
  logic read_locked_id = 0;

  // Previous sample, for the AXI stability rules
  logic last_awvalid = 0;
  logic last_awready = 0;
  logic [40:0] last_aw = '0;
  logic [7:0] last_awlen = '0;
  logic last_wvalid = 0;
  logic last_wready = 0;
  logic [72:0] last_w = '0;
  logic last_arvalid = 0;
  logic last_arready = 0;
  logic [40:0] last_ar = '0;
  logic [7:0] last_arlen = '0;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = OKAY;
    rvalid = 0;
    rid = 0;
    rdata = '0;
    rresp = OKAY;
    rlast = 0;
  end

  function automatic void report(string message);
    if (!checks_enable)
      return;
    errors++;
    if (errors <= 20)
      $display("check failed: axi memory: %s at %0t ns", message, $time);
  endfunction

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic longint due_time();
    return cycle + longint'($urandom_range(latency_max, latency_min));
  endfunction

  function automatic bit in_range(logic [39:0] address, logic [39:0] low, logic [39:0] high);
    return address >= low && address <= high;
  endfunction

  function automatic void check_burst(string channel, logic [39:0] address, logic [7:0] length);
    if (length != 8'd7)
      report($sformatf("%s burst length %0d beats, expected 8", channel, length + 1));
    if (address[5:0] != 6'd0)
      report($sformatf("%s address %h is not aligned to 16 positions", channel, address));
    if (13'(address[11:0]) + (13'(length) + 13'd1) * 13'd8 > 13'h1000)
      report($sformatf("%s burst at %h crosses a 4 KB boundary", channel, address));
  endfunction

  // Bench-side reset of the acknowledged map, taken between streams
  function automatic void forget();
    storage.delete();
    state.delete();
    write_seen[0] = 0;
    write_seen[1] = 0;
  endfunction

  // Each leg writes its ring in order and reads only inside it
  function automatic void check_ring(string channel, logic id, logic [39:0] address);
    logic [39:0] base;
    if (!ring_check)
      return;
    base = id ? ring_base_1 : ring_base_0;
    if (address < base || address >= base + ring_size) begin
      report($sformatf("%s burst of ID %0d at %h outside its ring", channel, id, address));
      return;
    end
    if (channel != "write")
      return;
    if (write_seen[id] && address != next_write[id] && address != base)
      report($sformatf("write burst of ID %0d at %h, expected %h or the ring start", id, address, next_write[id]));
    write_seen[id] = 1;
    next_write[id] = address + 40'd64 == base + ring_size ? base : address + 40'd64;
  endfunction

  function automatic void clear_queues();
    awaiting_data.delete();
    awaiting_count = 0;
    b_queue_0.delete();
    b_queue_1.delete();
    r_queue_0.delete();
    r_queue_1.delete();
    outstanding_writes = 0;
    outstanding_reads = 0;
    writes_by_id = '{0, 0};
    reads_by_id = '{0, 0};
    beats_in_burst = 0;
    read_locked = 0;
    w_gap_check = 0;
  endfunction

  // Write channel
  function automatic void accept_aw();
    write_burst_t burst;
    check_burst("write", awaddr, awlen);
    check_ring("write", awid, awaddr);
    writes_by_id[awid]++;
    if (writes_by_id[awid] > most_writes[awid])
      most_writes[awid] = writes_by_id[awid];
    if (writes_by_id[awid] > 4)
      report($sformatf("%0d write bursts of ID %0d outstanding", writes_by_id[awid], awid));
    burst.id = awid;
    burst.address = awaddr;
    burst.beat = 0;
    burst.written = '0;
    burst.flushed = 0;
    awaiting_data.push_back(burst);
    awaiting_count = awaiting_data.size();
    aw_count++;
    outstanding_writes++;
  endfunction

  function automatic void accept_w();
    write_burst_t burst;
    write_response_t response;
    logic [36:0] word;
    if (awaiting_data.size() == 0) begin
      report("write data beat without an accepted write address");
      return;
    end
    burst = awaiting_data[0];
    word = 37'(burst.address >> 3) + 37'(burst.beat);
    if (wlast !== (burst.beat == 7))
      report($sformatf("WLAST %b on beat %0d of the burst at %h", wlast, burst.beat, burst.address));
    if (wstrb == 8'hFF) begin
      if (burst.flushed)
        report($sformatf("WSTRB returns to FF after a flushed beat in the burst at %h", burst.address));
      if (flush_required)
        report($sformatf("beat with WSTRB FF to %h while the stream is stopped", burst.address));
      storage[word] = wdata;
      state[word] = WRITTEN;
      burst.written[burst.beat] = 1'b1;
    end else if (wstrb == 8'h00) begin
      if (!flush_allowed)
        report($sformatf("beat with WSTRB 00 to %h while the stream runs", burst.address));
      burst.flushed = 1;
      flushed_beat_count++;
    end else begin
      report($sformatf("partial WSTRB %h to %h", wstrb, burst.address));
    end
    w_beat_count++;
    burst.beat++;
    w_gap_check = burst.beat != 8;
    beats_in_burst = burst.beat % 8;
    if (burst.beat == 8) begin
      void'(awaiting_data.pop_front());
      awaiting_count = awaiting_data.size();
      response.id = burst.id;
      response.address = burst.address;
      response.written = burst.written;
      response.due = due_time();
      response.response = (write_error_enable && in_range(burst.address, write_error_low, write_error_high)) ? SLVERR : OKAY;
      if (burst.id)
        b_queue_1.push_back(response);
      else
        b_queue_0.push_back(response);
    end else begin
      awaiting_data[0] = burst;
    end
  endfunction

  function automatic void complete_b();
    write_response_t response;
    logic [36:0] word;
    if (bid)
      response = b_queue_1.pop_front();
    else
      response = b_queue_0.pop_front();
    for (int beat = 0; beat < 8; beat++) begin
      word = 37'(response.address >> 3) + 37'(beat);
      if (response.written[beat])
        state[word] = ACKNOWLEDGED;
    end
    b_count++;
    writes_by_id[bid]--;
    if (response.response != OKAY)
      b_error_count++;
    outstanding_writes--;
  endfunction

  // Read channel
  function automatic void accept_ar();
    read_burst_t burst;
    logic [36:0] word;
    int unacknowledged = 0;
    check_burst("read", araddr, arlen);
    check_ring("read", arid, araddr);
    reads_by_id[arid]++;
    if (reads_by_id[arid] > 4)
      report($sformatf("%0d read bursts of ID %0d outstanding", reads_by_id[arid], arid));
    for (int beat = 0; beat < 8; beat++) begin
      word = 37'(araddr >> 3) + 37'(beat);
      if (!state.exists(word) || state[word] != ACKNOWLEDGED)
        unacknowledged++;
    end
    if (unacknowledged != 0)
      report($sformatf("read of %h covers %0d beats whose write was not acknowledged", araddr, unacknowledged));
    burst.id = arid;
    burst.address = araddr;
    burst.beat = 0;
    burst.due = due_time();
    burst.response = (read_error_enable && in_range(araddr, read_error_low, read_error_high)) ? SLVERR : OKAY;
    if (arid)
      r_queue_1.push_back(burst);
    else
      r_queue_0.push_back(burst);
    ar_count++;
    outstanding_reads++;
  endfunction

  function automatic void complete_r();
    read_burst_t burst;
    burst = rid ? r_queue_1[0] : r_queue_0[0];
    burst.beat++;
    r_beat_count++;
    if (rresp != OKAY)
      r_error_count++;
    if (burst.beat == 8) begin
      if (rid)
        void'(r_queue_1.pop_front());
      else
        void'(r_queue_0.pop_front());
      outstanding_reads--;
      reads_by_id[rid]--;
      read_locked = 0;
    end else begin
      if (rid)
        r_queue_1[0] = burst;
      else
        r_queue_0[0] = burst;
      read_locked = !interleave;
      read_locked_id = rid;
    end
  endfunction

  function automatic void choose_b();
    bit ready_0;
    bit ready_1;
    bit pick;
    write_response_t response;
    ready_0 = b_queue_0.size() != 0 && b_queue_0[0].due <= cycle;
    ready_1 = b_queue_1.size() != 0 && b_queue_1[0].due <= cycle;
    next_bvalid = 0;
    if (stall || hold_b || !(ready_0 || ready_1))
      return;
    pick = ready_0 && ready_1 ? 1'($urandom_range(1)) : ready_1;
    response = pick ? b_queue_1[0] : b_queue_0[0];
    next_bvalid = 1;
    next_bid = pick;
    next_bresp = response.response;
  endfunction

  function automatic void choose_r();
    bit ready_0;
    bit ready_1;
    bit pick;
    read_burst_t burst;
    logic [36:0] word;
    ready_0 = r_queue_0.size() != 0 && r_queue_0[0].due <= cycle;
    ready_1 = r_queue_1.size() != 0 && r_queue_1[0].due <= cycle;
    next_rvalid = 0;
    if (stall || chance(r_gap_percent))
      return;
    if (read_locked) begin
      pick = read_locked_id;
    end else begin
      if (!(ready_0 || ready_1))
        return;
      pick = ready_0 && ready_1 ? 1'($urandom_range(1)) : ready_1;
    end
    burst = pick ? r_queue_1[0] : r_queue_0[0];
    word = 37'(burst.address >> 3) + 37'(burst.beat);
    next_rvalid = 1;
    next_rid = pick;
    next_rdata = storage.exists(word) ? storage[word] : 64'hDEAD_BEEF_DEAD_BEEF;
    next_rresp = burst.response;
    next_rlast = burst.beat == 7;
  endfunction

  // Sample at the falling edge, drive after the rising edge
  always @(negedge clk) begin
    cycle++;
    if (forget_request) begin
      forget();
      forget_request = 0;
    end
    if (!rst_n) begin
      if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0)
        report("AWVALID, WVALID or ARVALID not low while rst_mem_n is low");
      clear_queues();
      next_awready = 0;
      next_wready = 0;
      next_arready = 0;
      next_bvalid = 0;
      next_rvalid = 0;
      last_awvalid = 0;
      last_wvalid = 0;
      last_arvalid = 0;
      cycles_out_of_reset = 0;
    end else begin
      cycles_out_of_reset++;
      if ($isunknown({awvalid, wvalid, arvalid, bready, rready}))
        report("unknown value on a valid or ready output");
      if (cycles_out_of_reset > 4 && bready !== 1'b1)
        report("BREADY low while clk_mem is out of reset");
      if (w_gap_check && wvalid !== 1'b1)
        report("WVALID dropped between two beats of a burst");
      w_gap_check = 0;

      // Stability until the handshake
      if (last_awvalid && !last_awready && (awvalid !== 1'b1 || {awid, awaddr} !== last_aw || awlen !== last_awlen))
        report("AWVALID dropped or the write address changed before AWREADY");
      if (last_wvalid && !last_wready && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== last_w))
        report("WVALID dropped or the write data changed before WREADY");
      if (last_arvalid && !last_arready && (arvalid !== 1'b1 || {arid, araddr} !== last_ar || arlen !== last_arlen))
        report("ARVALID dropped or the read address changed before ARREADY");
      if (flush_required && (awvalid === 1'b1 || arvalid === 1'b1))
        report("new AXI burst requested while the stream is stopped");

      // Handshakes at the coming rising edge
      if (awvalid && awready)
        accept_aw();
      if (wvalid && wready)
        accept_w();
      if (bvalid && bready)
        complete_b();
      if (arvalid && arready)
        accept_ar();
      if (rvalid && rready)
        complete_r();

      last_awvalid = awvalid;
      last_awready = awready;
      last_aw = {awid, awaddr};
      last_awlen = awlen;
      last_wvalid = wvalid;
      last_wready = wready;
      last_w = {wdata, wstrb, wlast};
      last_arvalid = arvalid;
      last_arready = arready;
      last_ar = {arid, araddr};
      last_arlen = arlen;

      // Outputs for the next cycle
      next_awready = !quiesce && !stall && awaiting_data.size() < 4 && chance(aw_ready_percent);
      next_wready = !stall && awaiting_data.size() != 0 && chance(w_ready_percent);
      next_arready = !quiesce && !stall && chance(ar_ready_percent);
      if (!(bvalid && !bready))
        choose_b();
      if (!(rvalid && !rready))
        choose_r();
    end
  end

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    awready = next_awready;
    wready = next_wready;
    arready = next_arready;
    bvalid = next_bvalid;
    bid = next_bid;
    bresp = next_bresp;
    rvalid = next_rvalid;
    rid = next_rid;
    rdata = next_rdata;
    rresp = next_rresp;
    rlast = next_rlast;
  end

endmodule
