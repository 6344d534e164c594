// Wigtown-LSU top-level testbench

module wigtown_lsu_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import lsu_ref_pkg::*;

  localparam logic [6:0] RING_ID = 7'h35;
  localparam int unsigned DROPPED = 32'hFFFF_FFFF;

  // Design ports
  logic           clk = 1'b0;
  logic           rst_n;
  logic           ring_clk = 1'b0;
  logic           ring_rst_n;
  logic [6:0]     ring_id;
  logic [47:0]    ring_in;
  wire  [47:0]    ring_out;
  logic           scan_en;
  logic           test_mode;
  logic [83:0]    scan_in;
  wire  [83:0]    scan_out;
  logic           op_valid;
  wire            op_ready;
  logic           op_last;
  logic           op_store;
  logic [19:0]    op_handle;
  logic [15:0]    op_lane_mask;
  logic [767:0]   op_coord;
  logic [2047:0]  op_data;
  wire            l1req_valid;
  logic           l1req_ready;
  wire            l1req_store;
  wire  [40:0]    l1req_line;
  wire  [15:0]    l1req_lane_mask;
  wire  [111:0]   l1req_offset;
  wire  [1:0]     l1req_size;
  wire  [7:0]     l1req_beat;
  wire            l1req_beat_last;
  wire            l1req_sd_valid;
  logic           l1req_sd_ready;
  wire  [40:0]    l1req_sd_line;
  wire  [1:0]     l1req_sd_sector;
  wire            l1req_sd_last;
  wire  [255:0]   l1req_sd_data;
  wire  [31:0]    l1req_sd_mask;
  wire            desc_miss_valid;
  logic           desc_miss_ready;
  wire  [19:0]    desc_miss_handle;
  logic           desc_fill_valid;
  logic [19:0]    desc_fill_handle;
  logic [255:0]   desc_fill_data;
  logic [539:0]   ret_in;
  wire  [539:0]   ret_out;

  wigtown_lsu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_id          (ring_id),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_last          (op_last),
    .op_store         (op_store),
    .op_handle        (op_handle),
    .op_lane_mask     (op_lane_mask),
    .op_coord         (op_coord),
    .op_data          (op_data),
    .l1req_valid      (l1req_valid),
    .l1req_ready      (l1req_ready),
    .l1req_store      (l1req_store),
    .l1req_line       (l1req_line),
    .l1req_lane_mask  (l1req_lane_mask),
    .l1req_offset     (l1req_offset),
    .l1req_size       (l1req_size),
    .l1req_beat       (l1req_beat),
    .l1req_beat_last  (l1req_beat_last),
    .l1req_sd_valid   (l1req_sd_valid),
    .l1req_sd_ready   (l1req_sd_ready),
    .l1req_sd_line    (l1req_sd_line),
    .l1req_sd_sector  (l1req_sd_sector),
    .l1req_sd_last    (l1req_sd_last),
    .l1req_sd_data    (l1req_sd_data),
    .l1req_sd_mask    (l1req_sd_mask),
    .desc_miss_valid  (desc_miss_valid),
    .desc_miss_ready  (desc_miss_ready),
    .desc_miss_handle (desc_miss_handle),
    .desc_fill_valid  (desc_fill_valid),
    .desc_fill_handle (desc_fill_handle),
    .desc_fill_data   (desc_fill_data),
    .ret_in           (ret_in),
    .ret_out          (ret_out)
  );

  // Run control
  string       test_name;
  int unsigned seed;
  int unsigned max_cycles;
  int          errors = 0;
  int unsigned cycle = 0;
  int unsigned ring_edges = 0;

  // The monitors start only once every variable below has its value
  logic        run_done = 1'b1;
  logic        verbose;

  // Random sources, one a process so that a run repeats exactly
  logic [63:0] rng_test;
  logic [63:0] rng_core;
  logic [63:0] rng_ring;

  function automatic int unsigned next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic int unsigned test_random(int unsigned limit);
    return next_random(rng_test) % limit;
  endfunction

  function automatic bit core_chance(int unsigned percent);
    return (next_random(rng_core) % 100) < percent;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR %s", cycle, message);
    if (errors == 41)
      $display("[%0d] further errors not printed", cycle);
  endfunction

  // Clocks; ring_clk has its own odd phase
  function automatic int clock_period_ps();
    real period_ns;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    return int'(period_ns * 1000.0);
  endfunction

  initial begin
    int period_ps;
    period_ps = clock_period_ps();
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // The half picosecond keeps every ring_clk edge off the edges of clk
  initial begin
    #1.3715ns;
    forever begin
      ring_clk = 1'b1;
      #2.0ns;
      ring_clk = 1'b0;
      #2.0ns;
    end
  end

  // Count edges after the edge, so that a test waiting on it reads one value
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // ------------------------------------------------------------------
  // Reference state
  // ------------------------------------------------------------------

  lsu_reference  model;
  beat_expect    expected[$];
  logic [255:0]  descriptor_table[logic [19:0]];
  logic          cache_valid[64];
  logic [19:0]   cache_handle[64];
  logic [1023:0] l1_memory[logic [40:0]];
  int            open_lines[logic [40:0]];
  int unsigned   close_edge[logic [40:0]];
  int            open_total;
  logic [127:0]  strict_mask[logic [40:0]];

  // Configuration as the ring holds it and as the core is expected to hold it
  logic [2:0]    ring_config;
  logic          core_clamp;
  logic          core_enable;
  logic          pending_valid;
  logic [2:0]    pending_value;
  logic          op_open;
  logic          probe_dual;
  int            probe_choice;

  // ------------------------------------------------------------------
  // Operand collector model
  // ------------------------------------------------------------------

  beat_t       op_queue[$];
  int unsigned op_gap_queue[$];
  beat_t       op_current;
  logic        op_presenting;
  int          op_gap_left;
  int unsigned op_idle_percent;
  int unsigned beats_accepted;
  int unsigned lanes_accepted;
  int unsigned completion_bound;
  int unsigned last_accept_edge;
  logic        op_ready_seen;
  int unsigned first_latency[int unsigned];
  beat_t       release_queue[$];
  int unsigned release_delay;
  int          release_edge;
  logic        stream_check;
  int unsigned stream_stalls;

  // ------------------------------------------------------------------
  // L1 model
  // ------------------------------------------------------------------

  int unsigned request_ready_percent;
  int unsigned data_ready_percent;
  int unsigned miss_ready_percent;
  logic        hold_store_requests;
  logic        hold_all_requests;
  int unsigned hold_progress_edge;
  int unsigned deadlocks;
  logic [40:0] stall_request_line;
  int unsigned stall_request_cycles;
  logic [40:0] stall_sector_line;
  int unsigned stall_sector_cycles;
  int unsigned fill_latency_min;
  int unsigned fill_latency_max;
  logic        decoy_fills;

  logic        request_pending;
  request_t    request_previous;
  logic        data_pending;
  logic [331:0] data_previous;
  logic        writeback_active;
  logic [40:0] writeback_line;
  logic [1:0]  writeback_sector;

  logic        miss_pending;
  logic [19:0] miss_pending_handle;
  logic        miss_outstanding;
  logic [19:0] miss_outstanding_handle;
  logic        miss_waiting;
  logic [19:0] miss_waiting_handle;
  logic        miss_busy;

  int unsigned fill_due_edge[$];
  logic [19:0] fill_due_handle[$];
  int unsigned fill_extra_edge[$];
  logic [19:0] fill_extra_handle[$];
  logic        follow_fill_valid;
  logic [19:0] follow_fill_handle;

  int unsigned load_requests_accepted;
  int unsigned store_requests_accepted;
  int unsigned sectors_accepted;
  int unsigned misses_accepted;
  int unsigned fills_sent;
  int unsigned last_progress_edge;
  int unsigned quiet_cycles;

  // Event logs for the rate figures
  logic        log_enable;
  int unsigned log_accept_edge[$];
  int unsigned log_accept_lanes[$];
  int unsigned log_request_edge[$];
  int unsigned log_line_edge[$];
  int unsigned log_data_edge[$];
  int unsigned log_data_bytes[$];

  // Return bus
  int unsigned ret_valid_percent;
  logic [539:0] ret_script[$];
  logic [538:0] ret_payload;
  logic        ret_known;
  int unsigned ret_beats;

  // Core reset control; the pin is low from time 0
  int          core_fall;
  int          core_rise;
  int unsigned core_reset_request;
  int unsigned core_reset_left;
  logic        core_flushed;
  logic        core_domain_reset;
  realtime     core_domain_since;
  logic        fill_after_reset_valid;
  logic [19:0] fill_after_reset_handle;
  logic        fill_during_reset_valid;
  logic [19:0] fill_during_reset_handle;
  logic        fill_last_edge_valid;
  logic [19:0] fill_last_edge_handle;
  int unsigned core_resets;
  int unsigned last_offers[string];

  // Ring model
  int          ring_fall;
  int          ring_rise;
  int unsigned ring_reset_request;
  int unsigned ring_reset_left;
  logic [47:0] flit_queue[$];
  int unsigned flit_seq_queue[$];
  int unsigned flit_driven_seq;
  int unsigned flit_next_seq;
  int unsigned flit_result[int unsigned];
  realtime     flit_taken[int unsigned];
  logic        after_ring_reset_valid;
  logic [47:0] after_ring_reset_flit;
  int unsigned after_ring_reset_seq;
  logic        ring_noise;
  logic        ring_busy;
  int unsigned ring_write_edge;
  int unsigned ring_flits_passed;
  int unsigned ring_flits_dropped;
  int          status_current_expect;
  int unsigned flits_checked;
  int unsigned answers_checked;

  // ------------------------------------------------------------------
  // Reset windows
  // ------------------------------------------------------------------

  // Count the edges of a domain's clock after its reset pin falls as 1, 2, 3.
  // The port registers take their idle values from edge 3 and every other
  // flip-flop its reset value from edge 4, so the last transfer at a port is at
  // edge 3. Both hold until edge 3 after the pin rises. The pin falls after
  // edge fall and rises after edge rise.
  localparam int PORTS_IDLE_EDGE = 3;
  localparam int LOGIC_RESET_EDGE = 4;
  localparam int LAST_RESET_EDGE = 3;

  function automatic bit core_ports_idle_at(int unsigned edge_number);
    return int'(edge_number) >= core_fall + PORTS_IDLE_EDGE &&
           (core_rise < 0 || int'(edge_number) <= core_rise + LAST_RESET_EDGE);
  endfunction

  function automatic bit core_reset_at(int unsigned edge_number);
    return int'(edge_number) >= core_fall + LOGIC_RESET_EDGE &&
           (core_rise < 0 || int'(edge_number) <= core_rise + LAST_RESET_EDGE);
  endfunction

  function automatic bit ring_ports_idle_at(int unsigned edge_number);
    return int'(edge_number) >= ring_fall + PORTS_IDLE_EDGE &&
           (ring_rise < 0 || int'(edge_number) <= ring_rise + LAST_RESET_EDGE);
  endfunction

  function automatic bit ring_reset_at(int unsigned edge_number);
    return int'(edge_number) >= ring_fall + LOGIC_RESET_EDGE &&
           (ring_rise < 0 || int'(edge_number) <= ring_rise + LAST_RESET_EDGE);
  endfunction

  // A fill at one of these edges is lost, being taken or written at an edge that resets the logic
  function automatic bit fill_lost_at(int unsigned edge_number);
    return int'(edge_number) >= core_fall + LOGIC_RESET_EDGE - 1 &&
           (core_rise < 0 || int'(edge_number) <= core_rise + LAST_RESET_EDGE);
  endfunction

  // Name an edge by its count after the fall, or after the rise once the pin is up
  function automatic string reset_edge(int unsigned edge_number, int fall, int rise, string pin);
    if (rise >= 0 && int'(edge_number) > rise)
      return $sformatf("edge %0d after %s rose", int'(edge_number) - rise, pin);
    return $sformatf("edge %0d after %s fell", int'(edge_number) - fall, pin);
  endfunction

  // ------------------------------------------------------------------
  // Descriptor table and beats
  // ------------------------------------------------------------------

  function automatic descriptor_t image(logic [47:0] base, logic [31:0] mip_offset, int width, int height,
                                        int layers, int pitch, int stride, int format, int swizzle);
    descriptor_t d;
    d.base = base;
    d.mip_offset = mip_offset;
    d.width = 16'(width);
    d.height = 16'(height);
    d.layers = 16'(layers);
    d.pitch = 24'(pitch);
    d.array_stride = 32'(stride);
    d.format = 3'(format);
    d.swizzle = 2'(swizzle);
    return d;
  endfunction

  function automatic void define_handle(logic [19:0] handle, descriptor_t d);
    logic [63:0] reserved;
    reserved[63:32] = next_random(rng_test);
    reserved[31:0] = next_random(rng_test);
    descriptor_table[handle] = encode_descriptor(d, reserved);
  endfunction

  // Beat builders; class methods keep one copy of each in the compiled model
  class beat_source;
    function beat_t blank(bit store, bit last, logic [19:0] handle, logic [15:0] mask);
      beat_t b;
      b = '0;
      b.store = store;
      b.last = last;
      b.handle = handle;
      b.lane_mask = mask;
      for (int word = 0; word < 64; word++)
        b.data[32*word +: 32] = next_random(rng_test);
      return b;
    endfunction

    function beat_t place(beat_t b, int lane, int x, int y, int layer);
      b.coord[48*lane +: 48] = {16'(layer), 16'(y), 16'(x)};
      return b;
    endfunction

    // 16 lanes along x from x0 in row y
    function beat_t row(bit store, bit last, logic [19:0] handle, int x0, int y, int step = 1);
      beat_t b;
      b = blank(store, last, handle, 16'hFFFF);
      for (int lane = 0; lane < 16; lane++)
        b.coord[48*lane +: 48] = {16'd0, 16'(y), 16'(x0 + step * lane)};
      return b;
    endfunction

    // Chosen lanes at chosen texels, in row ys[i] or the last row given; the
    // other lanes are inactive
    function beat_t spots(bit store, bit last, logic [19:0] handle, int lanes[$], int xs[$], int ys[$]);
      beat_t b;
      int    y;
      b = blank(store, last, handle, 16'h0000);
      foreach (lanes[i]) begin
        y = (i < ys.size()) ? ys[i] : ys[ys.size() - 1];
        b.lane_mask[lanes[i]] = 1'b1;
        b.coord[48*lanes[i] +: 48] = {16'd0, 16'(y), 16'(xs[i])};
      end
      return b;
    endfunction

    // Load beat with every lane beyond the width, which tells clamp from drop
    function beat_t probe(logic [19:0] handle, int y, bit last = 1'b1);
      beat_t b;
      b = blank(1'b0, last, handle, 16'hFFFF);
      for (int lane = 0; lane < 16; lane++)
        b.coord[48*lane +: 48] = {16'd0, 16'(y), 16'(5000 + lane)};
      return b;
    endfunction
  endclass

  beat_source beats;

  // Address and line of texel (x, y) of an image, in bounds
  function automatic logic [47:0] address_at(logic [19:0] handle, int x, int y);
    logic [47:0] address;
    void'(lane_address(decode_descriptor(descriptor_table[handle]), 1'b0, {16'd0, 16'(y), 16'(x)}, address));
    return address;
  endfunction

  function automatic logic [40:0] line_at(logic [19:0] handle, int x, int y);
    logic [47:0] address;
    address = address_at(handle, x, y);
    return address[47:7];
  endfunction

  // ------------------------------------------------------------------
  // Beat acceptance: the reference's view of a lookup and its requests
  // ------------------------------------------------------------------

  function automatic void accept_beat(beat_t b, int unsigned edge_number);
    beat_expect  x;
    descriptor_t d;
    logic [5:0]  set;
    if (!op_open && pending_valid) begin
      core_enable = pending_value[0];
      core_clamp = pending_value[1];
      pending_valid = 1'b0;
    end
    if (!descriptor_table.exists(b.handle)) begin
      fail($sformatf("bench: handle %05h has no descriptor", b.handle));
      return;
    end
    d = decode_descriptor(descriptor_table[b.handle]);
    x = new();
    x.order = beats_accepted;
    x.number = model.next_number();
    x.store = b.store;
    x.handle = b.handle;
    x.accept_edge = edge_number;
    set = b.handle[5:0];
    x.absent_at_accept = !(cache_valid[set] && cache_handle[set] == b.handle);
    x.absent_seen = x.absent_at_accept;
    if (b.store)
      model.store_beat(b, d, core_clamp, x);
    else begin
      model.load_requests(b, d, core_clamp, x, 1'b0);
      if (probe_dual) begin
        model.load_requests(b, d, !core_clamp, x, 1'b1);
        probe_dual = 1'b0;
      end
    end
    expected.push_back(x);
    if (verbose)
      $display("[%0d] take beat %0d store=%0b last=%0b handle=%05h mask=%04h absent=%0b lines=%0d requests=%0d",
               edge_number, x.number, b.store, b.last, b.handle, b.lane_mask, x.absent_at_accept,
               x.lines.size(), x.requests.size());
    op_open = !b.last;
    beats_accepted++;
    last_accept_edge = edge_number;
    lanes_accepted += $countones(b.lane_mask);
    if (log_enable) begin
      log_accept_edge.push_back(edge_number);
      log_accept_lanes.push_back($countones(b.lane_mask));
    end
  endfunction

  // ------------------------------------------------------------------
  // Request channel checks
  // ------------------------------------------------------------------

  function automatic string describe(request_t r);
    return $sformatf("store=%0b line=%011h mask=%04h size=%0d beat=%0d last=%0b offsets=%028h",
                     r.store, r.line, r.lane_mask, r.size, r.beat, r.beat_last, r.offset);
  endfunction

  // Guarded reads: reading a missing key of an associative array would insert it
  function automatic logic [1023:0] memory_line(logic [40:0] line);
    if (l1_memory.exists(line))
      return l1_memory[line];
    return initial_line(line);
  endfunction

  function automatic int open_count(logic [40:0] line);
    if (open_lines.exists(line))
      return open_lines[line];
    return 0;
  endfunction

  function automatic bit closed_since(logic [40:0] line, int unsigned edge_number);
    if (close_edge.exists(line))
      return close_edge[line] >= edge_number;
    return 1'b0;
  endfunction

  function automatic void miss_must_have_been_made(beat_expect x);
    if (x.absent_at_accept && !x.fill_after_accept && !x.miss_requested)
      fail($sformatf("beat %0d (handle %05h) was not cached when taken, yet no miss request was made",
                     x.number, x.handle));
  endfunction

  // A store beat leaves the queue; every line that it did not request must
  // have been held by the buffer while the beat was inside
  function automatic void retire_store(beat_expect x);
    logic [40:0] line;
    if (!x.first_request_seen)
      miss_must_have_been_made(x);
    for (int unsigned i = x.next_line; i < x.lines.size(); i++) begin
      line = x.lines[i];
      if (open_count(line) == 0 && !closed_since(line, x.accept_edge))
        fail($sformatf("store beat %0d: line %011h was neither held by the buffer nor requested",
                       x.number, line));
    end
  endfunction

  function automatic void check_load_data(beat_expect x, request_t r, int unsigned edge_number);
    logic [47:0]   address;
    logic [63:0]   want;
    logic [63:0]   have;
    logic [1023:0] line_data;
    if (open_count(r.line) > 0)
      fail($sformatf("load beat %0d offered for line %011h while a store to it has not left",
                     x.number, r.line));
    line_data = memory_line(r.line);
    for (int lane = 0; lane < 16; lane++) begin
      if (r.lane_mask[lane]) begin
        address = {r.line, r.offset[7*lane +: 7]};
        want = (x.choice == 1) ? x.alternate_bytes[lane] : x.lane_bytes[lane];
        have = '0;
        for (int b = 0; b < (1 << r.size); b++)
          have[8*b +: 8] = line_data[8*(address[6:0] + 7'(b)) +: 8];
        if (have !== want)
          fail($sformatf("load beat %0d lane %0d at %012h: the L1 holds %016h, expected %016h",
                         x.number, lane, address, have, want));
      end
    end
  endfunction

  function automatic void match_request(request_t r, int unsigned edge_number);
    beat_expect x;
    request_t   want;
    int         found;
    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("request with no beat to serve: %s", describe(r)));
        return;
      end
      x = expected[0];
      if (x.store) begin
        found = -1;
        if (r.store)
          for (int unsigned i = x.next_line; i < x.lines.size() && found < 0; i++)
            if (x.lines[i] == r.line)
              found = int'(i);
        if (found >= 0) begin
          if (r.lane_mask != 0 || r.offset != 0 || r.size != 0 || r.beat != 0 || r.beat_last)
            fail($sformatf("store line request with fields that must be zero: %s", describe(r)));
          if (!x.first_request_seen) begin
            miss_must_have_been_made(x);
            x.first_request_seen = 1'b1;
            first_latency[x.order] = edge_number - x.accept_edge;
          end
          x.next_line = found + 1;
          return;
        end
        retire_store(x);
        void'(expected.pop_front());
        continue;
      end
      if (r.store) begin
        fail($sformatf("store line request %011h before load beat %0d is complete", r.line, x.number));
        return;
      end
      if (x.choice < 0) begin
        x.choice = 0;
        if (x.alternate.size() > 0) begin
          if (r != x.requests[0] && r == x.alternate[0])
            x.choice = 1;
          probe_choice = x.choice;
        end
      end
      if (x.choice == 1)
        want = x.alternate[x.next_request];
      else
        want = x.requests[x.next_request];
      if (r != want)
        fail($sformatf("load beat %0d request %0d:\n    got      %s\n    expected %s",
                       x.number, x.next_request, describe(r), describe(want)));
      if (!x.first_request_seen) begin
        miss_must_have_been_made(x);
        x.first_request_seen = 1'b1;
        first_latency[x.order] = edge_number - x.accept_edge;
      end
      check_load_data(x, r, edge_number);
      x.next_request++;
      if ((x.choice == 1 && x.next_request == x.alternate.size()) ||
          (x.choice != 1 && x.next_request == x.requests.size())) begin
        if (completion_bound > 0 && edge_number - x.accept_edge > completion_bound)
          fail($sformatf("load beat %0d completed %0d cycles after it was taken, bound %0d",
                         x.number, edge_number - x.accept_edge, completion_bound));
        void'(expected.pop_front());
      end
      return;
    end
  endfunction

  // ------------------------------------------------------------------
  // Store data channel checks
  // ------------------------------------------------------------------

  function automatic void check_sector_offer();
    logic [40:0]  line;
    logic [127:0] written_mask;
    line = l1req_sd_line;
    if (open_count(line) == 0)
      fail($sformatf("sector %0d of line %011h offered before its store line request was accepted",
                     l1req_sd_sector, line));
    if (l1req_sd_mask == 0)
      fail($sformatf("sector %0d of line %011h offered with an empty byte mask", l1req_sd_sector, line));
    if (writeback_active) begin
      if (line != writeback_line)
        fail($sformatf("sector of line %011h interleaved into the write-back of line %011h", line, writeback_line));
      else if (l1req_sd_sector <= writeback_sector)
        fail($sformatf("line %011h: sector %0d after sector %0d", line, l1req_sd_sector, writeback_sector));
    end
    if (strict_mask.exists(line)) begin
      written_mask = strict_mask[line];
      if (l1req_sd_mask != written_mask[32*l1req_sd_sector +: 32])
        fail($sformatf("line %011h sector %0d: byte mask %08h, only %08h was written",
                       line, l1req_sd_sector, l1req_sd_mask, written_mask[32*l1req_sd_sector +: 32]));
    end
  endfunction

  function automatic void apply_sector(int unsigned edge_number);
    logic [40:0]   line;
    logic [1023:0] data;
    logic [47:0]   address;
    logic [7:0]    value;
    int            bad;
    line = l1req_sd_line;
    data = memory_line(line);
    bad = 0;
    for (int b = 0; b < 32; b++) begin
      if (l1req_sd_mask[b]) begin
        address = {line, l1req_sd_sector, 5'(b)};
        value = l1req_sd_data[8*b +: 8];
        if (!model.accept_l1_byte(address, value)) begin
          bad++;
          if (bad <= 2)
            fail($sformatf("byte %012h = %02h is not a value that a store wrote there since the L1 last took it",
                           address, value));
        end
        data[8*address[6:0] +: 8] = value;
      end
    end
    l1_memory[line] = data;
    if (l1req_sd_last) begin
      writeback_active = 1'b0;
      if (open_count(line) > 0) begin
        open_lines[line]--;
        open_total--;
      end
      close_edge[line] = edge_number;
    end else begin
      writeback_active = 1'b1;
      writeback_line = line;
      writeback_sector = l1req_sd_sector;
    end
    sectors_accepted++;
    hold_progress_edge = edge_number;
    if (log_enable) begin
      log_data_edge.push_back(edge_number);
      log_data_bytes.push_back($countones(l1req_sd_mask));
    end
  endfunction

  // ------------------------------------------------------------------
  // Core clock: one pass a cycle, at the falling edge
  // ------------------------------------------------------------------

  // Beats in flight and buffered lines are lost, so the L1 image becomes the reference
  function automatic void core_flush();
    logic [40:0] line;
    expected.delete();
    model.core_reset();
    if (l1_memory.first(line))
      do
        model.set_line(line, l1_memory[line]);
      while (l1_memory.next(line));
    for (int s = 0; s < 64; s++)
      cache_valid[s] = 1'b0;
    open_lines.delete();
    open_total = 0;
    writeback_active = 1'b0;
    request_pending = 1'b0;
    data_pending = 1'b0;
    miss_pending = 1'b0;
    miss_outstanding = 1'b0;
    miss_waiting = 1'b0;
    op_open = 1'b0;
    pending_valid = 1'b0;
    core_enable = ring_config[0];
    core_clamp = ring_config[1];
    status_current_expect = -1;
    core_flushed = 1'b1;
  endfunction

  // Every output that offers or accepts a transfer is idle after each edge of the window
  function automatic void check_reset_outputs(int unsigned e, bit ports_idle);
    string busy;
    if (ports_idle) begin
      busy = "";
      if (op_ready !== 1'b0)
        busy = {busy, " op_ready"};
      if (l1req_valid !== 1'b0)
        busy = {busy, " l1req_valid"};
      if (l1req_sd_valid !== 1'b0)
        busy = {busy, " l1req_sd_valid"};
      if (desc_miss_valid !== 1'b0)
        busy = {busy, " desc_miss_valid"};
      if (ret_out[539] !== 1'b0)
        busy = {busy, " ret_out[539]"};
      if (busy != "")
        fail($sformatf("core reset: not idle after %s:%s", reset_edge(e, core_fall, core_rise, "rst_n"), busy));
    end
    if (int'(e) == core_rise + LAST_RESET_EDGE + 1 && op_ready !== 1'b0)
      fail("op_ready high in the first cycle after the core reset ends");
  endfunction

  // No port takes or offers a transfer at an edge at which the logic behind it resets
  function automatic void check_reset_transfers(int unsigned e);
    string late;
    if (!core_reset_at(e + 1))
      return;
    late = "";
    if (op_valid && op_ready === 1'b1)
      late = {late, " operand beat"};
    if (l1req_valid === 1'b1 && l1req_ready)
      late = {late, " L1 request"};
    if (l1req_sd_valid === 1'b1 && l1req_sd_ready)
      late = {late, " store data sector"};
    if (desc_miss_valid === 1'b1 && desc_miss_ready)
      late = {late, " miss request"};
    if (ret_out[539] === 1'b1)
      late = {late, " return beat"};
    if (late != "")
      fail($sformatf("core reset: transfer at %s, at which the core logic resets:%s",
                     reset_edge(e + 1, core_fall, core_rise, "rst_n"), late));
  endfunction

  // Note what each port offers after the edge before the ports go idle
  function automatic void note_last_offers(int unsigned e);
    if (core_fall <= 0 || int'(e) != core_fall + PORTS_IDLE_EDGE - 1)
      return;
    if (op_valid && op_ready === 1'b1)
      last_offers["op_ready"]++;
    if (l1req_valid === 1'b1)
      last_offers["l1req_valid"]++;
    if (l1req_sd_valid === 1'b1)
      last_offers["l1req_sd_valid"]++;
    if (desc_miss_valid === 1'b1)
      last_offers["desc_miss_valid"]++;
    if (ret_out[539] === 1'b1)
      last_offers["ret_out[539]"]++;
  endfunction

  function automatic void check_return(int unsigned e, bit ports_idle);
    logic want_valid;
    want_valid = ret_in[539];
    if (ret_in[539]) begin
      ret_payload = ret_in[538:0];
      ret_known = 1'b1;
    end
    if (!ports_idle && ret_out[539] !== want_valid)
      fail($sformatf("ret_out valid is %b, expected %b", ret_out[539], want_valid));
    if (ret_known && ret_out[538:0] !== ret_payload)
      fail("ret_out payload differs from the last valid ret_in payload");
  endfunction

  function automatic void apply_fill(int unsigned e);
    logic [5:0] set;
    if (!desc_fill_valid)
      return;
    if (fill_lost_at(e))
      return;
    if (op_ready !== 1'b0)
      fail($sformatf("op_ready high in the cycle in which the fill of handle %05h is written", desc_fill_handle));
    set = desc_fill_handle[5:0];
    if (verbose)
      $display("[%0d] fill %05h taken%s", e, desc_fill_handle,
               (miss_outstanding && desc_fill_handle == miss_outstanding_handle) ? ", answers the miss" : "");
    foreach (expected[i]) begin
      if (expected[i].handle == desc_fill_handle && expected[i].accept_edge <= e)
        expected[i].fill_after_accept = 1'b1;
      if (expected[i].handle[5:0] == set && expected[i].handle != desc_fill_handle)
        expected[i].absent_seen = 1'b1;
    end
    cache_valid[set] = 1'b1;
    cache_handle[set] = desc_fill_handle;

    // Only a fill taken at or after the edge that accepts the miss request
    // serves it; the beats waiting for that handle then find it, unless
    // another fill replaces the set before they are looked up again
    if (miss_outstanding && desc_fill_handle == miss_outstanding_handle) begin
      miss_outstanding = 1'b0;
      miss_waiting = 1'b0;
      foreach (expected[i])
        if (expected[i].handle == desc_fill_handle && expected[i].accept_edge < e)
          expected[i].absent_seen = 1'b0;
    end
  endfunction

  // An accepted miss request is answered by the first fill of its handle taken
  // at or after the edge that accepts it, and no other miss request may be
  // shown before that answer. A fill taken earlier is written but serves
  // nothing, so the waiting beats go on only after the answer.
  function automatic void miss_channel(int unsigned e);
    bit legal;
    if (miss_pending) begin
      if (desc_miss_valid !== 1'b1)
        fail("desc_miss_valid withdrawn before it was taken");
      else if (desc_miss_handle !== miss_pending_handle)
        fail("desc_miss_handle changed while waiting for desc_miss_ready");
    end else if (desc_miss_valid === 1'b1) begin
      if (miss_outstanding)
        fail($sformatf("second miss request (handle %05h) while handle %05h is outstanding",
                       desc_miss_handle, miss_outstanding_handle));
      if (verbose)
        $display("[%0d] miss request %05h", e, desc_miss_handle);
      miss_waiting = 1'b1;
      miss_waiting_handle = desc_miss_handle;
      legal = 1'b0;
      foreach (expected[i])
        if (expected[i].handle == desc_miss_handle && expected[i].absent_seen && !expected[i].first_request_seen) begin
          legal = 1'b1;
          expected[i].miss_requested = 1'b1;
        end
      if (!legal)
        fail($sformatf("miss request for handle %05h, which no waiting beat lacks", desc_miss_handle));
    end
    // The L1 takes no miss request while it owes a fill
    desc_miss_ready = core_chance(miss_ready_percent) && !miss_outstanding;
    if (desc_miss_valid === 1'b1 && desc_miss_ready) begin
      if (verbose)
        $display("[%0d] miss request %05h taken at the next edge", e, desc_miss_handle);
      miss_pending = 1'b0;
      miss_outstanding = 1'b1;
      miss_outstanding_handle = desc_miss_handle;
      misses_accepted++;
      last_progress_edge = e;
      if (decoy_fills) begin
        fill_due_edge.push_back(e + 1 + fill_latency_min);
        fill_due_handle.push_back(desc_miss_handle ^ 20'h01000);
        fill_due_edge.push_back(e + 3 + fill_latency_min);
        fill_due_handle.push_back(desc_miss_handle ^ 20'h00001);
      end
      fill_due_edge.push_back(e + 1 + fill_latency_min +
                              next_random(rng_core) % (fill_latency_max - fill_latency_min + 1));
      fill_due_handle.push_back(desc_miss_handle);
    end else begin
      miss_pending = (desc_miss_valid === 1'b1);
      miss_pending_handle = desc_miss_handle;
    end
  endfunction

  function automatic void l1_channels(int unsigned e);
    request_t     r;
    logic [331:0] sector;
    bit           take_data;
    bit           take_request;

    // Store data channel
    sector = {l1req_sd_line, l1req_sd_sector, l1req_sd_last, l1req_sd_data, l1req_sd_mask};
    if (data_pending) begin
      if (l1req_sd_valid !== 1'b1)
        fail("l1req_sd_valid withdrawn before it was taken");
      else if (sector !== data_previous)
        fail("store data sector changed while waiting for l1req_sd_ready");
    end else if (l1req_sd_valid === 1'b1) begin
      if (verbose)
        $display("[%0d] sector line=%011h sector=%0d last=%0b mask=%08h", e, l1req_sd_line, l1req_sd_sector,
                 l1req_sd_last, l1req_sd_mask);
      check_sector_offer();
    end
    l1req_sd_ready = core_chance(data_ready_percent);

    // A test may hold the last sector of one line
    if (l1req_sd_valid === 1'b1 && l1req_sd_last === 1'b1 && l1req_sd_line == stall_sector_line &&
        stall_sector_cycles > 0) begin
      l1req_sd_ready = 1'b0;
      stall_sector_cycles--;
    end
    take_data = (l1req_sd_valid === 1'b1) && l1req_sd_ready;
    data_pending = (l1req_sd_valid === 1'b1) && !l1req_sd_ready;
    data_previous = sector;

    // Request channel
    r.store = l1req_store;
    r.line = l1req_line;
    r.lane_mask = l1req_lane_mask;
    r.offset = l1req_offset;
    r.size = l1req_size;
    r.beat = l1req_beat;
    r.beat_last = l1req_beat_last;
    if (request_pending) begin
      if (l1req_valid !== 1'b1)
        fail("l1req_valid withdrawn before it was taken");
      else if (r !== request_previous)
        fail("request changed while waiting for l1req_ready");
    end else if (l1req_valid === 1'b1) begin
      if (verbose)
        $display("[%0d] request %s", e, describe(r));
      if (r.store && open_count(r.line) > 0)
        fail($sformatf("store line request for line %011h while its earlier write-back is open at the L1",
                       r.line));
      match_request(r, e);
    end

    // A test may hold one store line request for some cycles; the holding L1
    // takes no request while a line that it accepted has not sent its last sector
    if (l1req_valid === 1'b1 && l1req_store === 1'b1 && l1req_line == stall_request_line &&
        stall_request_cycles > 0) begin
      l1req_ready = 1'b0;
      stall_request_cycles--;
      hold_progress_edge = e;
    end else if (hold_all_requests && open_total > 0) begin
      l1req_ready = 1'b0;
      if (l1req_valid !== 1'b1)
        hold_progress_edge = e;
      else if (e - hold_progress_edge > 200) begin
        fail($sformatf("deadlock: a %0s request waits, and none of %0d accepted lines has sent a sector in 200 cycles",
                       l1req_store ? "store line" : "load", open_total));
        deadlocks++;
        hold_all_requests = 1'b0;
      end
    end else if (hold_store_requests && l1req_valid === 1'b1 && l1req_store === 1'b1 && open_total > 0) begin
      l1req_ready = 1'b0;
      if (e - hold_progress_edge > 200) begin
        fail("store data waits while a store line request is held");
        hold_store_requests = 1'b0;
      end
    end else begin
      l1req_ready = core_chance(request_ready_percent);
      hold_progress_edge = e;
    end
    take_request = (l1req_valid === 1'b1) && l1req_ready;
    request_pending = (l1req_valid === 1'b1) && !l1req_ready;
    request_previous = r;

    // Transfers at the next edge
    if (take_data) begin
      apply_sector(e + 1);
      last_progress_edge = e;
    end
    if (take_request) begin
      if (r.store) begin
        if (!open_lines.exists(r.line))
          open_lines[r.line] = 0;
        open_lines[r.line]++;
        open_total++;
        store_requests_accepted++;
        if (log_enable)
          log_line_edge.push_back(e + 1);
      end else begin
        load_requests_accepted++;
        if (log_enable)
          log_request_edge.push_back(e + 1);
      end
      last_progress_edge = e;
    end
  endfunction

  function automatic void drive_fill(int unsigned e);
    int          pick;
    logic [19:0] handle;
    bit          send;
    send = 1'b0;
    if (fill_after_reset_valid && core_rise >= 0 && int'(e) == core_rise + LAST_RESET_EDGE) begin
      handle = fill_after_reset_handle;
      fill_after_reset_valid = 1'b0;
      send = 1'b1;
    end else if (fill_last_edge_valid && core_rise >= 0 && int'(e) == core_rise + LAST_RESET_EDGE - 1) begin
      handle = fill_last_edge_handle;
      fill_last_edge_valid = 1'b0;
      send = 1'b1;
    end else if (fill_during_reset_valid && core_reset_left > 0 && core_reset_left < 8 && core_rise < 0) begin
      handle = fill_during_reset_handle;
      fill_during_reset_valid = 1'b0;
      send = 1'b1;
    end else begin
      pick = -1;
      foreach (fill_due_edge[i])
        if (pick < 0 && fill_due_edge[i] <= e + 1)
          pick = i;
      if (pick >= 0) begin
        handle = fill_due_handle[pick];
        fill_due_edge.delete(pick);
        fill_due_handle.delete(pick);
        send = 1'b1;
      end else if (fill_extra_edge.size() > 0 && fill_extra_edge[0] <= e + 1) begin
        handle = fill_extra_handle.pop_front();
        void'(fill_extra_edge.pop_front());
        send = 1'b1;
      end
    end
    if (send && !descriptor_table.exists(handle)) begin
      fail($sformatf("bench: fill for handle %05h, which has no descriptor", handle));
      send = 1'b0;
    end
    desc_fill_valid = send;
    if (send) begin
      desc_fill_handle = handle;
      desc_fill_data = descriptor_table[handle];
      fills_sent++;

      // A test may follow the serving fill with another at the next edge,
      // or start offering beats from it on
      if (miss_outstanding && handle == miss_outstanding_handle) begin
        if (follow_fill_valid) begin
          fill_extra_edge.push_front(0);
          fill_extra_handle.push_front(follow_fill_handle);
          follow_fill_valid = 1'b0;
        end
        if (release_queue.size() > 0 && release_edge < 0)
          release_edge = int'(e + release_delay);
      end
    end else begin
      desc_fill_handle = 20'(next_random(rng_core));
      desc_fill_data[31:0] = next_random(rng_core);
    end
  endfunction

  function automatic void drive_operand(int unsigned e);
    if (release_edge >= 0 && int'(e) >= release_edge) begin
      while (release_queue.size() > 0) begin
        op_queue.push_back(release_queue.pop_front());
        op_gap_queue.push_back(0);
      end
      release_edge = -1;
    end
    if (!op_presenting && op_queue.size() > 0) begin
      if (op_gap_left < 0)
        op_gap_left = int'(op_gap_queue[0]);
      if (op_gap_left == 0 && !core_chance(op_idle_percent)) begin
        op_current = op_queue.pop_front();
        void'(op_gap_queue.pop_front());
        op_presenting = 1'b1;
        op_gap_left = -1;
      end else if (op_gap_left > 0)
        op_gap_left--;
    end
    op_valid = op_presenting;
    op_last = op_current.last;
    op_store = op_current.store;
    op_handle = op_current.handle;
    op_lane_mask = op_current.lane_mask;
    op_coord = op_current.coord;
    op_data = op_current.data;
    if (op_presenting && op_ready === 1'b1) begin
      if (miss_busy)
        fail("beat taken while a descriptor miss is being served");
      accept_beat(op_current, e + 1);
      op_presenting = 1'b0;
      last_progress_edge = e;
    end else if (op_presenting && stream_check && op_ready !== 1'b1) begin
      stream_stalls++;
      if (stream_stalls <= 4)
        fail("op_ready low in a stream of one-line store beats that hit, with the L1 ready");
    end
    if (op_ready === 1'b1)
      op_ready_seen = 1'b1;
  endfunction

  function automatic void drive_return(int unsigned e);
    if (ret_script.size() > 0)
      ret_in = ret_script.pop_front();
    else begin
      for (int w = 0; w < 17; w++)
        ret_in[32*w +: 32] = next_random(rng_core);
      ret_in[539] = core_chance(ret_valid_percent);
    end
    if (ret_in[539])
      ret_beats++;
  endfunction

  function automatic void drive_core_reset(int unsigned e);
    if (core_reset_request > 0 && rst_n) begin
      rst_n = 1'b0;
      core_fall = int'(e);
      core_rise = -1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_resets++;
      $display("[%0d] core reset asserted for %0d cycles", e, core_reset_left);
    end else if (!rst_n && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        core_rise = int'(e);
        $display("[%0d] core reset released", e);
      end
    end
  endfunction

  function automatic void watchdog(int unsigned e);
    bit busy;
    if (l1req_valid === 1'b1 || l1req_sd_valid === 1'b1 || desc_miss_valid === 1'b1 || op_presenting ||
        op_queue.size() > 0 || fill_due_edge.size() > 0 || last_progress_edge == e)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    busy = op_presenting || loads_expected();
    if (busy && e - last_progress_edge > 4000) begin
      fail($sformatf("no transfer for 4000 cycles with %0d beats expected", expected.size()));
      finish_now();
    end
    if (e > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles reached", max_cycles));
      finish_now();
    end
    if (errors > 60)
      finish_now();
  endfunction

  function automatic void core_cycle();
    int unsigned e;
    bit          in_reset;
    bit          ports_idle;
    e = cycle;
    drive_core_reset(e);
    if (e < 3) begin
      drive_fill(e);
      return;
    end
    in_reset = core_reset_at(e);
    ports_idle = core_ports_idle_at(e);
    if (in_reset != core_domain_reset) begin
      core_domain_reset = in_reset;
      core_domain_since = $realtime;
    end
    if (in_reset && !core_flushed)
      core_flush();
    if (!in_reset)
      core_flushed = 1'b0;
    check_reset_outputs(e, ports_idle);
    check_return(e, ports_idle);
    apply_fill(e);

    // From the second cycle of a miss request until a fill of its handle, op_ready stays low.
    // The L1 channels are idle from the edge before the logic resets, so they are not followed then.
    miss_busy = !ports_idle && miss_waiting;
    if (!ports_idle) begin
      miss_channel(e);
      l1_channels(e);
    end else begin
      l1req_ready = core_chance(50);
      l1req_sd_ready = core_chance(50);
      desc_miss_ready = core_chance(50);
    end
    drive_fill(e);
    drive_operand(e);
    drive_return(e);
    note_last_offers(e);
    check_reset_transfers(e);
    watchdog(e);
  endfunction

  always @(negedge clk)
    if (!run_done)
      core_cycle();

  // ------------------------------------------------------------------
  // Ring clock: configuration ring driver and monitor
  // ------------------------------------------------------------------

  function automatic logic [47:0] flit(bit write, bit response, logic [6:0] node, logic [5:0] reg_address,
                                       logic [31:0] data);
    return {1'b1, write, response, node, reg_address, data};
  endfunction

  // Expected output for the flit taken at an edge, with a compare mask
  function automatic void ring_expect(logic [47:0] incoming, output logic [47:0] want, output logic [47:0] care);
    logic [5:0]  reg_address;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] status_care;
    care = '1;
    if (!incoming[47]) begin
      want = '0;
      return;
    end
    if (incoming[45] || incoming[44:38] != RING_ID) begin
      want = incoming;
      return;
    end
    reg_address = incoming[37:32];
    data = incoming[31:0];
    status_care = 32'hFFFF_FFFA;
    status = '0;
    if (status_current_expect >= 0) begin
      status[0] = status_current_expect[0];
      status_care[0] = 1'b1;
    end
    if ($realtime - core_domain_since > 20.0ns) begin
      status[2] = core_domain_reset;
      status_care[2] = 1'b1;
    end
    case (reg_address)
      6'h00: begin
        if (incoming[46]) begin
          ring_config = data[2:0];
          status_current_expect = -1;
        end
        want = {1'b1, incoming[46], 1'b1, RING_ID, reg_address, 29'd0, ring_config};
      end
      6'h01: begin
        want = {1'b1, incoming[46], 1'b1, RING_ID, reg_address, status};
        care[31:0] = status_care;
      end
      default:
        want = {1'b1, incoming[46], 1'b1, RING_ID, reg_address, 32'd0};
    endcase
  endfunction

  function automatic void ring_cycle();
    int unsigned e;
    bit          in_reset;
    bit          ports_idle;
    logic [47:0] want;
    logic [47:0] care;
    int unsigned kind;
    logic [31:0] head;
    logic [31:0] data;
    e = ring_edges;

    // Ring reset pin
    if (ring_reset_request > 0 && ring_rst_n) begin
      ring_rst_n = 1'b0;
      ring_fall = int'(e);
      ring_rise = -1;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      $display("[%0d] ring reset asserted for %0d ring cycles", cycle, ring_reset_left);
    end else if (!ring_rst_n && ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
        ring_rise = int'(e);
        $display("[%0d] ring reset released", cycle);
      end
    end

    if (e >= 3) begin
      in_reset = ring_reset_at(e);
      ports_idle = ring_ports_idle_at(e);
      if (in_reset) begin
        ring_config = 3'h5;
        status_current_expect = -1;
      end
      if (ports_idle) begin
        want = '0;
        care = '1;
      end else
        ring_expect(ring_in, want, care);
      if (((ring_out ^ want) & care) != 0 || $isunknown(ring_out & care))
        fail($sformatf("ring_out %012h, expected %012h (compare mask %012h) for flit %012h%s",
                       ring_out, want, care, ring_in,
                       ports_idle ? {" taken at ", reset_edge(e, ring_fall, ring_rise, "ring_rst_n")} : ""));
      flits_checked++;
      if (ring_in[47] && !ring_in[45] && ring_in[44:38] == RING_ID && !ports_idle)
        answers_checked++;
      if (flit_driven_seq != 0) begin
        flit_result[flit_driven_seq] = (ports_idle || !ring_in[47]) ? DROPPED : ring_out[31:0];
        flit_taken[flit_driven_seq] = $realtime - 2.0ns;
      end

      // No flit leaves at an edge at which the ring logic resets
      if (ring_reset_at(e + 1) && ring_out[47] !== 1'b0)
        fail($sformatf("ring reset: ring_out offers flit %012h at %s, at which the ring logic resets",
                       ring_out, reset_edge(e + 1, ring_fall, ring_rise, "ring_rst_n")));

      // Count the flits taken just before and in a reset that left or were dropped as they should
      if (ring_fall > 0 && ring_in[47] && int'(e) > ring_fall && (ring_rise < 0 || int'(e) <= ring_rise + LAST_RESET_EDGE)) begin
        if (ports_idle && ring_out === '0)
          ring_flits_dropped++;
        else if (!ports_idle && ring_out[47] === 1'b1)
          ring_flits_passed++;
      end
    end

    // Next flit; a test may place a CONFIG write at one edge after the fall
    flit_driven_seq = 0;
    if (ring_write_edge > 0 && ring_rise < 0 && int'(e) == ring_fall + int'(ring_write_edge) - 1) begin
      ring_in = flit(1'b1, 1'b0, RING_ID, 6'h00, 32'h1);
      ring_write_edge = 0;
    end else if (after_ring_reset_valid && ring_rise >= 0 && int'(e) == ring_rise + LAST_RESET_EDGE) begin
      ring_in = after_ring_reset_flit;
      flit_driven_seq = after_ring_reset_seq;
      after_ring_reset_valid = 1'b0;
    end else if (flit_queue.size() > 0) begin
      ring_in = flit_queue.pop_front();
      flit_driven_seq = flit_seq_queue.pop_front();
    end else if (ring_busy) begin
      kind = next_random(rng_ring) % 4;
      head = next_random(rng_ring);
      data = next_random(rng_ring);
      case (kind)
        0: ring_in = flit(1'b0, 1'b0, RING_ID, 6'h00, data);
        1: ring_in = flit(head[0], 1'b0, RING_ID ^ 7'(1 + head[15:8] % 127), head[21:16], data);
        2: ring_in = flit(head[0], 1'b1, RING_ID, head[21:16], data);
        default: ring_in = flit(1'b0, 1'b0, RING_ID, 6'h01, data);
      endcase
    end else if (ring_noise) begin
      kind = next_random(rng_ring) % 4;
      head = next_random(rng_ring);
      data = next_random(rng_ring);
      case (kind)
        0: ring_in = {1'b0, head[14:0], data};
        1: ring_in = flit(head[0], 1'b0, RING_ID ^ 7'(1 + head[15:8] % 127), head[21:16], data);
        2: ring_in = flit(head[0], 1'b1, RING_ID, head[21:16], data);
        default: ring_in = '0;
      endcase
    end else
      ring_in = '0;
  endfunction

  always @(negedge ring_clk)
    if (!run_done)
      ring_cycle();

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic phase(string name);
    $display("[%0d] phase %s", cycle, name);
  endtask

  task automatic send(beat_t b, int unsigned gap = 0);
    op_queue.push_back(b);
    op_gap_queue.push_back(gap);
  endtask

  task automatic wait_taken(int unsigned timeout = 5000);
    int unsigned start;
    start = cycle;
    while ((op_queue.size() > 0 || op_presenting) && cycle - start < timeout)
      @(posedge clk);
    if (op_queue.size() > 0 || op_presenting)
      fail("beats still waiting at the operand port");
  endtask

  function automatic bit loads_expected();
    foreach (expected[i])
      if (!expected[i].store)
        return 1'b1;
    return 1'b0;
  endfunction

  // Wait until every beat has been taken and served and both channels are idle
  task automatic wait_quiet(int unsigned timeout = 6000);
    int unsigned start;
    start = cycle;
    while ((op_queue.size() > 0 || op_presenting || loads_expected() || miss_outstanding || quiet_cycles < 24) &&
           cycle - start < timeout)
      @(posedge clk);
    if (cycle - start >= timeout)
      fail($sformatf("not quiet after %0d cycles: %0d beats queued, %0d expected", timeout, op_queue.size(),
                     expected.size()));
  endtask

  task automatic ring_send(logic [47:0] value, output int unsigned order);
    flit_next_seq++;
    order = flit_next_seq;
    flit_queue.push_back(value);
    flit_seq_queue.push_back(order);
  endtask

  task automatic ring_wait(int unsigned order, output logic [31:0] answer);
    int unsigned start;
    start = cycle;
    while (!flit_result.exists(order) && cycle - start < 4000)
      @(posedge clk);
    if (!flit_result.exists(order)) begin
      fail("ring flit never returned");
      answer = DROPPED;
    end else
      answer = flit_result[order];
  endtask

  task automatic ring_access(bit write, logic [5:0] reg_address, logic [31:0] data, output logic [31:0] answer);
    int unsigned order;
    ring_send(flit(write, 1'b0, RING_ID, reg_address, data), order);
    ring_wait(order, answer);
  endtask

  task automatic wait_ring_cycles(int unsigned count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic poll_config_current(int unsigned timeout = 3000);
    logic [31:0] status;
    int unsigned start;
    start = cycle;
    status = '0;
    while (!status[0] && cycle - start < timeout) begin
      ring_access(1'b0, 6'h01, 32'd0, status);
      if (status === DROPPED)
        status = '0;
    end
    if (!status[0])
      fail("STATUS.config_current never returned to 1");
    status_current_expect = 1;
  endtask

  // Write CONFIG with no operation open and wait for the core to take it
  task automatic write_config_idle(logic [31:0] value);
    logic [31:0] answer;
    wait_quiet();
    ring_access(1'b1, 6'h00, value, answer);
    poll_config_current();
    core_enable = value[0];
    core_clamp = value[1];
    $display("[%0d] CONFIG %0h taken by the core", cycle, value[2:0]);
  endtask

  // Write CONFIG while an operation is held open; the core takes it at the next gap
  task automatic write_config_in_operation(logic [31:0] value);
    logic [31:0] answer;
    logic [31:0] status;
    ring_access(1'b1, 6'h00, value, answer);
    wait_ring_cycles(12);
    status_current_expect = 0;
    ring_access(1'b0, 6'h01, 32'd0, status);
    status_current_expect = -1;
    pending_valid = 1'b1;
    pending_value = value[2:0];
  endtask

  task automatic wait_op_ready(int unsigned timeout = 4000);
    int unsigned start;
    start = cycle;
    op_ready_seen = 1'b0;
    while (!op_ready_seen && cycle - start < timeout)
      @(posedge clk);
    if (!op_ready_seen) begin
      fail("op_ready never rose");
      finish_now();
    end
  endtask

  // Fill a handle without a miss, and wait until it is written
  task automatic prefill(logic [19:0] handle);
    fill_extra_edge.push_back(0);
    fill_extra_handle.push_back(handle);
    while (fill_extra_edge.size() > 0)
      @(posedge clk);
    wait_cycles(3);
  endtask

  task automatic core_reset_pulse(int unsigned length);
    core_reset_request = length;
    @(posedge clk);
    while (core_reset_request > 0 || core_reset_left > 0)
      @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic ring_reset_pulse(int unsigned length);
    ring_reset_request = length;
    @(posedge ring_clk);
    while (ring_reset_request > 0 || ring_reset_left > 0)
      @(posedge ring_clk);
    wait_ring_cycles(4);
  endtask

  // ------------------------------------------------------------------
  // End of a run
  // ------------------------------------------------------------------

  function automatic void summary();
    $display("[%0d] beats %0d (lanes %0d), load requests %0d, store line requests %0d, sectors %0d",
             cycle, beats_accepted, lanes_accepted, load_requests_accepted, store_requests_accepted,
             sectors_accepted);
    $display("[%0d] misses %0d, fills %0d, return beats %0d, flits checked %0d (answers %0d), core resets %0d",
             cycle, misses_accepted, fills_sent, ret_beats, flits_checked, answers_checked, core_resets);
  endfunction

  function automatic void finish_now();
    run_done = 1'b1;
    summary();
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Flush the buffer with a closing store, then compare the whole L1 image
  task automatic finish_run(logic [19:0] scratch_handle, int scratch_x);
    beat_t       b;
    logic [40:0] line;
    int unsigned lines;
    int unsigned differ;
    phase("drain");
    hold_store_requests = 1'b0;
    hold_all_requests = 1'b0;
    stall_request_cycles = 0;
    stall_sector_cycles = 0;
    request_ready_percent = 100;
    data_ready_percent = 100;
    miss_ready_percent = 100;
    op_idle_percent = 0;
    b = beats.blank(1'b1, 1'b1, scratch_handle, 16'h0001);
    b = beats.place(b, 0, scratch_x, 0, 0);
    send(b);
    wait_quiet();
    while (expected.size() > 0) begin
      if (expected[0].store)
        retire_store(expected[0]);
      else
        fail($sformatf("load beat %0d never completed", expected[0].number));
      void'(expected.pop_front());
    end
    if (open_total != 0)
      fail($sformatf("%0d store line requests never completed their write-back", open_total));
    if (writeback_active)
      fail("a write-back never sent its last sector");
    if (miss_outstanding || miss_pending)
      fail("a descriptor miss is still outstanding at the end");
    lines = 0;
    differ = 0;
    if (model.image.first(line))
      do begin
        lines++;
        if (memory_line(line) !== model.image[line]) begin
          differ++;
          if (differ <= 4)
            fail($sformatf("line %011h in the L1 differs from the reference image", line));
        end
      end while (model.image.next(line));
    if (l1_memory.first(line))
      do
        if (!model.image.exists(line)) begin
          if (l1_memory[line] !== initial_line(line)) begin
            differ++;
            if (differ <= 4)
              fail($sformatf("line %011h was written in the L1 but no store reached it", line));
          end
        end
      while (l1_memory.next(line));
    $display("[%0d] final image: %0d lines compared, %0d differ", cycle, lines, differ);
    run_done = 1'b1;
    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Common images
  // ------------------------------------------------------------------

  localparam logic [19:0] H_RGBA8  = 20'h00101;
  localparam logic [19:0] H_R16    = 20'h00202;
  localparam logic [19:0] H_SCRATCH = 20'h0033F;
  localparam logic [19:0] H_RGBA16 = 20'h00404;
  localparam logic [19:0] H_R8     = 20'h00505;
  localparam logic [19:0] H_R8_PAIRS = 20'h00808;
  localparam logic [19:0] H_RG8_LINES = 20'h00606;
  localparam logic [19:0] H_RGBA8_LINES = 20'h00707;

  function automatic void define_common();
    define_handle(H_RGBA8, image(48'h0000_1000_0000, 32'h0, 4096, 64, 1, 16384, 32'h0010_0000, 2, 0));
    define_handle(H_R16, image(48'h0000_2000_0000, 32'h0, 64, 1024, 1, 128, 32'h0002_0000, 3, 0));
    define_handle(H_SCRATCH, image(48'h0000_7F00_0000, 32'h0, 1024, 1, 1, 1024, 0, 0, 0));
    define_handle(H_RGBA16, image(48'h0000_3000_0000, 32'h0, 16, 256, 1, 128, 32'h8000, 5, 0));
    define_handle(H_R8, image(48'h0000_4000_0000, 32'h100, 128, 512, 1, 128, 32'h10000, 0, 0));
    define_handle(H_R8_PAIRS, image(48'h0000_4800_0000, 32'h0, 128, 256, 1, 128, 32'h8000, 0, 0));
  endfunction

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  function automatic real window_rate(int unsigned edges[$], int unsigned amounts[$], int unsigned skip,
                                      int unsigned length);
    int unsigned start;
    longint unsigned total;
    if (edges.size() == 0)
      return 0.0;
    start = edges[0] + skip;
    total = 0;
    foreach (edges[i])
      if (edges[i] >= start && edges[i] < start + length)
        if (amounts.size() > 0)
          total += amounts[i];
        else
          total++;
    return real'(total) / real'(length);
  endfunction

  task automatic measure_latency(beat_t b, string kind, output int unsigned latency);
    int unsigned order;
    wait_quiet();
    order = beats_accepted;
    send(b);
    wait_quiet();
    if (!first_latency.exists(order)) begin
      fail($sformatf("no first request seen for the %s latency beat", kind));
      latency = 0;
    end else
      latency = first_latency[order];
    $display("[%0d] first-request latency of a %s on a hit: %0d edges", cycle, kind, latency);
    if (latency > 13)
      fail($sformatf("%s first-request latency %0d edges exceeds the bound of 13", kind, latency));
    else if (latency != 11)
      fail($sformatf("%s first-request latency %0d edges; the pipeline gives 11", kind, latency));
  endtask

  // Store stream whose every beat opens a line: beat k holds x = 64j to
  // 64j+15 of row 1 + k/32, with j = k mod 32, in one long operation.
  // Beats, store line requests and sector bytes are counted over a window
  // that starts once the buffer has filled.
  localparam int unsigned NEW_LINE_BEATS = 1024;
  localparam int unsigned NEW_LINE_SKIP = 64;
  localparam int unsigned NEW_LINE_WINDOW = 640;

  task automatic new_line_stream(logic [19:0] handle, string name, output real beat_rate,
                                 output real request_rate, output real byte_rate);
    int unsigned empty[$];
    phase($sformatf("%s stores that open a new line with every beat", name));
    prefill(handle);
    wait_quiet();
    log_accept_edge.delete();
    log_accept_lanes.delete();
    log_line_edge.delete();
    log_data_edge.delete();
    log_data_bytes.delete();
    log_enable = 1'b1;
    for (int k = 0; k < NEW_LINE_BEATS; k++)
      send(beats.row(1'b1, k == NEW_LINE_BEATS - 1, handle, 64 * (k % 32), 1 + k / 32));
    wait_quiet(20000);
    log_enable = 1'b0;
    beat_rate = window_rate(log_accept_edge, empty, NEW_LINE_SKIP, NEW_LINE_WINDOW);
    request_rate = window_rate(log_line_edge, empty, NEW_LINE_SKIP, NEW_LINE_WINDOW);
    byte_rate = window_rate(log_data_edge, log_data_bytes, NEW_LINE_SKIP, NEW_LINE_WINDOW);
    log_accept_edge.delete();
    log_accept_lanes.delete();
    log_line_edge.delete();
    log_data_edge.delete();
    log_data_bytes.delete();
    $display("[%0d] %s new-line stores: %0.3f beats, %0.3f line requests and %0.2f sector bytes a cycle",
             cycle, name, beat_rate, request_rate, byte_rate);
  endtask

  task automatic run_workload();
    int unsigned load_latency;
    int unsigned store_latency;
    real lanes_rate;
    real request_rate;
    real byte_rate;
    real sector_rate;
    real rg8_beats;
    real rg8_requests;
    real rg8_bytes;
    real rgba8_beats;
    real rgba8_requests;
    real rgba8_bytes;
    real window_floor;
    int unsigned empty[$];

    phase("warm-up");
    send(beats.row(1'b0, 1'b1, H_RGBA8, 0, 0));
    send(beats.row(1'b1, 1'b1, H_R16, 0, 1000));
    wait_quiet();

    phase("first-request latency");
    measure_latency(beats.row(1'b0, 1'b1, H_RGBA8, 16, 0), "load", load_latency);
    measure_latency(beats.row(1'b1, 1'b1, H_R16, 16, 1001), "store", store_latency);
    $display("FIGURE first_request_latency %0d", load_latency);

    phase("coalesced loads");
    log_enable = 1'b1;
    for (int i = 0; i < 480; i++)
      send(beats.row(1'b0, (i % 32) == 31, H_RGBA8, 16 * (i % 256), 1 + i / 256));
    wait_quiet();
    lanes_rate = window_rate(log_accept_edge, log_accept_lanes, 16, 400);
    request_rate = window_rate(log_request_edge, empty, 16, 400);
    log_accept_edge.delete();
    log_accept_lanes.delete();
    log_request_edge.delete();
    $display("[%0d] coalesced loads: %0.2f lanes and %0.2f requests a cycle", cycle, lanes_rate, request_rate);

    phase("coalesced 2-byte stores");
    log_data_edge.delete();
    log_data_bytes.delete();
    for (int i = 0; i < 512; i++)
      send(beats.row(1'b1, (i % 64) == 63, H_R16, 16 * (i % 4), i / 4));
    wait_quiet();
    byte_rate = window_rate(log_data_edge, log_data_bytes, 16, 400);
    lanes_rate = (lanes_rate + window_rate(log_accept_edge, log_accept_lanes, 16, 400)) / 2.0;
    log_enable = 1'b0;
    $display("[%0d] coalesced stores: %0.2f bytes a cycle on the store data channel", cycle, byte_rate);

    phase("loads of the stored lines");
    for (int line = 0; line < 128; line++)
      send(beats.row(1'b0, (line % 16) == 15, H_R16, 0, line, 4));
    wait_quiet();

    // One beat a cycle is the sustained rate of one-line beats that hit; the
    // gaps move the stream against the block's internal counts
    phase("store stream with one-cycle gaps, taken at one beat a cycle");
    stream_check = 1'b1;
    stream_stalls = 0;
    for (int i = 0; i < 2048; i++)
      send(beats.row(1'b1, (i % 64) == 63, H_R16, 16 * (i % 4), 128 + i / 4), (i % 16 == 15) ? 1 : 0);
    wait_quiet();
    stream_check = 1'b0;
    $display("[%0d] store stream: %0d cycles with a beat offered and op_ready low", cycle, stream_stalls);

    // One sector a cycle is the sustained rate of the store data channel for
    // one-line beats that hit, also when each beat fills two sectors
    phase("one-line store beats of two sectors, one sector a cycle");
    log_enable = 1'b1;
    log_data_edge.delete();
    log_data_bytes.delete();
    for (int i = 0; i < 512; i++)
      send(beats.row(1'b1, (i % 64) == 63, H_RGBA8, 16 * (i % 256), 8 + i / 256));
    wait_quiet();
    log_enable = 1'b0;
    sector_rate = window_rate(log_data_edge, empty, 16, 400);
    log_accept_edge.delete();
    log_accept_lanes.delete();
    log_request_edge.delete();
    $display("[%0d] two-sector stores: %0.2f sectors a cycle on the store data channel", cycle, sector_rate);
    if (sector_rate < 0.98)
      fail($sformatf("two-sector store beats leave at %0.2f sectors a cycle, not one", sector_rate));

    // Every beat opens a line, so lines must leave as fast as beats come.
    // One event may fall outside each end of the window.
    define_handle(H_RG8_LINES, image(48'h0000_4C00_0000, 32'h0, 2048, 64, 1, 4096, 32'h40000, 1, 0));
    define_handle(H_RGBA8_LINES, image(48'h0000_4E00_0000, 32'h0, 2048, 64, 1, 8192, 32'h80000, 2, 0));
    window_floor = real'(NEW_LINE_WINDOW - 1) / real'(NEW_LINE_WINDOW);
    new_line_stream(H_RG8_LINES, "RG8", rg8_beats, rg8_requests, rg8_bytes);
    if (rg8_beats < window_floor || rg8_requests < window_floor || rg8_bytes < 32.0 * window_floor)
      fail($sformatf("RG8 new-line stores: %0.3f beats, %0.3f line requests, %0.2f bytes a cycle; not 1, 1, 32",
                     rg8_beats, rg8_requests, rg8_bytes));
    new_line_stream(H_RGBA8_LINES, "RGBA8", rgba8_beats, rgba8_requests, rgba8_bytes);
    if (rgba8_bytes < 32.0 * window_floor)
      fail($sformatf("RGBA8 new-line stores: %0.2f bytes a cycle, not 32", rgba8_bytes));

    $display("FIGURE lanes_per_cycle %0.2f", lanes_rate);
    $display("FIGURE requests_per_cycle %0.2f", request_rate);
    $display("FIGURE store_bytes_per_cycle %0.2f", byte_rate);
    $display("FIGURE new_line_rg8_beats_per_cycle %0.2f", rg8_beats);
    $display("FIGURE new_line_rg8_requests_per_cycle %0.2f", rg8_requests);
    $display("FIGURE new_line_rg8_store_bytes_per_cycle %0.2f", rg8_bytes);
    $display("FIGURE new_line_rgba8_beats_per_cycle %0.2f", rgba8_beats);
    $display("FIGURE new_line_rgba8_requests_per_cycle %0.2f", rgba8_requests);
    $display("FIGURE new_line_rgba8_store_bytes_per_cycle %0.2f", rgba8_bytes);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Store then load of the same line, apart and back to back
  task automatic run_store_load();
    beat_t b;
    completion_bound = 120;
    prefill(H_R16);
    prefill(H_RGBA8);
    for (int round = 0; round < 2; round++) begin
      phase(round == 0 ? "store then load, L1 ready" : "store then load, store data throttled");
      data_ready_percent = (round == 0) ? 100 : 35;

      // One sector, then a load of its line after a gap
      send(beats.row(1'b1, 1'b1, H_R16, 16, 10 + round * 20));
      send(beats.row(1'b0, 1'b1, H_R16, 0, 10 + round * 20, 4), 20);

      // The load in the next cycle
      send(beats.row(1'b1, 1'b1, H_R16, 32, 11 + round * 20));
      send(beats.row(1'b0, 1'b1, H_R16, 0, 11 + round * 20, 4));

      // Store and load in one operation, back to back
      send(beats.row(1'b1, 1'b0, H_R16, 48, 12 + round * 20));
      send(beats.row(1'b0, 1'b1, H_R16, 40, 12 + round * 20, 1));

      // Two bytes, then a load in the next cycle, over eight lines
      for (int line = 0; line < 8; line++) begin
        b = beats.blank(1'b1, 1'b1, H_R16, 16'h0001);
        b = beats.place(b, 0, 5 + line, 13 + line + round * 20, 0);
        send(b);
        send(beats.row(1'b0, 1'b1, H_R16, 0, 13 + line + round * 20, 4));
      end

      // Two lines stored, loads of the second and then the first
      b = beats.blank(1'b1, 1'b1, H_R16, 16'hFFFF);
      for (int lane = 0; lane < 16; lane++)
        b = beats.place(b, lane, 2 * lane, 22 + (lane / 8) + round * 20, 0);
      send(b);
      send(beats.row(1'b0, 1'b1, H_R16, 0, 23 + round * 20, 4));
      send(beats.row(1'b0, 1'b1, H_R16, 0, 22 + round * 20, 4));

      // A load that spans a stored line and an untouched one
      send(beats.row(1'b1, 1'b1, H_RGBA8, 0, 30 + round));
      b = beats.blank(1'b0, 1'b1, H_RGBA8, 16'hFFFF);
      for (int lane = 0; lane < 16; lane++)
        b = beats.place(b, lane, 3 * lane, 30 + round + (lane % 2), 0);
      send(b);
      wait_quiet();
      $display("[%0d] %0d beats served, every load within %0d cycles", cycle, beats_accepted, completion_bound);
    end
    completion_bound = 0;
  endtask

  task automatic run_return_beat();
    logic [539:0] value;
    phase("single return beat");
    ret_valid_percent = 0;
    wait_cycles(10);
    value = '0;
    for (int w = 0; w < 17; w++)
      value[32*w +: 32] = next_random(rng_test);
    value[539] = 1'b1;
    ret_script.push_back(value);
    wait_cycles(60);
    phase("return beats with gaps");
    for (int i = 0; i < 24; i++) begin
      for (int w = 0; w < 17; w++)
        value[32*w +: 32] = next_random(rng_test);
      value[539] = (i % 3) != 1;
      ret_script.push_back(value);
    end
    wait_cycles(60);
    phase("return traffic beside loads");
    ret_valid_percent = 40;
    prefill(H_RGBA8);
    for (int i = 0; i < 32; i++)
      send(beats.row(1'b0, (i % 8) == 7, H_RGBA8, 16 * i, 3));
    wait_quiet();
    ret_valid_percent = 0;
    wait_cycles(40);
  endtask

  // Back-to-back operations with different handles, formats and swizzles
  task automatic run_handles();
    logic [19:0] handles[8];
    beat_t       b;
    phase("eight images prefilled");
    for (int h = 0; h < 8; h++) begin
      handles[h] = 20'h10000 + 20'(h * 64 + h + 8);
      define_handle(handles[h], image(48'h0000_5000_0000 + 48'(h) * 48'h0100_0000, 32'(h * 256), 64, 64, 2,
                                      512, 32'h8000, h, h % 4));
      prefill(handles[h]);
    end
    for (int round = 0; round < 3; round++) begin
      phase(round == 0 ? "single-beat loads" : (round == 1 ? "single-beat stores" : "mixed three-beat operations"));
      for (int i = 0; i < 48; i++) begin
        b = beats.blank(round == 1 || (round == 2 && ((i / 3) % 2) == 0), round < 2 || (i % 3) == 2,
                     handles[(i * 3) % 8], 16'hFFFF);
        for (int lane = 0; lane < 16; lane++)
          b = beats.place(b, lane, (i * 5 + lane) % 64, (i + lane / 4) % 64, (i / 8) % 2);
        send(b);
      end
      wait_quiet();
    end
    phase("loads of everything stored");
    for (int i = 0; i < 48; i++) begin
      b = beats.blank(1'b0, 1'b1, handles[(i * 3) % 8], 16'hFFFF);
      for (int lane = 0; lane < 16; lane++)
        b = beats.place(b, lane, (i * 5 + lane) % 64, (i + lane / 4) % 64, (i / 8) % 2);
      send(b);
    end
    wait_quiet();
  endtask

  // Full lines pass through every slot, then partial lines reuse them
  // Three bits of a pair number spread over the offset bits other than one
  function automatic int spread(int pair, int skip);
    int value;
    int position;
    value = 0;
    position = 0;
    for (int i = 0; i < 3; i++) begin
      if (position == skip)
        position++;
      value |= ((pair >> i) & 1) << position;
      position++;
    end
    return value;
  endfunction

  task automatic run_slot_reuse();
    beat_t       stored[$];
    int          first;
    int          second;
    int          base;
    logic [40:0] full;
    logic [40:0] partial;
    beat_t       b;
    logic [47:0] address;
    descriptor_t d;
    logic [127:0] mask;
    int          x;
    int          y;
    int          row;
    int          line;
    int          slot;
    int          slots;
    int          sectors[$];
    int          shapes[13] = '{'h11, 'h111, 'h14, 'h31, 'h1111, 'h22, 'h4, 'h24, 'h32, 'h33, 'h42, 'h44, 'h224};
    prefill(H_RGBA16);
    prefill(H_R8);
    prefill(H_R8_PAIRS);
    d = decode_descriptor(descriptor_table[H_R8]);
    for (int round = 0; round < 2; round++) begin
      phase("full lines through every slot");
      for (int y = 0; y < 20; y++)
        send(beats.row(1'b1, y == 19, H_RGBA16, 0, y + 40 * round));
      wait_quiet();

      phase("partial lines in reused slots");
      strict_mask.delete();
      for (int i = 0; i < 24; i++) begin
        b = beats.blank(1'b1, i == 23, H_R8, (i % 3 == 0) ? 16'h0202 : 16'h0001);
        b = beats.place(b, 0, 3 + i, i + 60 * round, 0);
        b = beats.place(b, 1, 70 + (i % 5), i + 60 * round, 0);
        b = beats.place(b, 9, 70 + (i % 5), i + 60 * round, 0);
        send(b);
        mask = '0;
        void'(lane_address(d, 1'b0, b.coord[47:0], address));
        if (b.lane_mask[0])
          mask[address[6:0]] = 1'b1;
        void'(lane_address(d, 1'b0, b.coord[48 +: 48], address));
        if (b.lane_mask[1])
          mask[address[6:0]] = 1'b1;
        strict_mask[address[47:7]] = mask;
      end
      wait_quiet();
      strict_mask.delete();

      phase("same byte from two beats");
      for (int i = 0; i < 6; i++) begin
        b = beats.blank(1'b1, i == 5, H_R8, 16'h0001);
        b = beats.place(b, 0, 100, 30 + 60 * round + (i % 2), 0);
        send(b);
      end
      phase("loads of the reused lines");
      for (int i = 0; i < 24; i++)
        send(beats.row(1'b0, 1'b1, H_R8, 0, i + 60 * round, 8));
      send(beats.row(1'b0, 1'b1, H_R8, 96, 30 + 60 * round));
      send(beats.row(1'b0, 1'b1, H_R8, 96, 31 + 60 * round));
      wait_quiet();
    end

    // A slot that a full line has left takes a one-texel line, which has no
    // cause to leave while its operation is open; slots below it stay held.
    // With 15 held lines the full line takes the last free slot, so it sends
    // the oldest held line on its way, and the one-texel line takes that slot.
    phase("one-texel line in the slot that a full line has left");
    for (int held = 0; held < 16; held++) begin
      for (int i = 0; i < held; i++)
        send(beats.spots(1'b1, 1'b0, H_RGBA16, '{i % 16}, '{i % 16}, '{100 + i}));
      full = line_at(H_RGBA16, 0, 120 + held);
      send(beats.row(1'b1, 1'b0, H_RGBA16, 0, 120 + held));
      wait_taken();
      wait_cycles(40);
      if (open_count(full) != 0 || !close_edge.exists(full))
        fail($sformatf("full line %011h did not leave within 40 cycles, with no other cause", full));
      partial = line_at(H_RGBA16, 0, 140 + held);
      send(beats.spots(1'b1, 1'b0, H_RGBA16, '{held}, '{held}, '{140 + held}));
      wait_taken();
      wait_cycles(40);
      if (close_edge.exists(partial))
        fail($sformatf("line %011h, one texel, left with its operation open and no other cause", partial));
      send(beats.spots(1'b1, 1'b1, H_RGBA16, '{0}, '{15}, '{140 + held}));
      wait_quiet();
    end

    // Pairs of lanes whose one-byte texels differ in one offset bit, or not at
    // all, for every pair of lanes (15 rounds of eight pairs); both bytes
    // arrive, or the higher lane's where they are equal
    phase("lane pairs whose byte offsets differ in one bit");
    y = 0;
    for (int bit_index = 0; bit_index <= 7; bit_index++) begin
      for (int value = 0; value < ((bit_index < 7) ? 2 : 1); value++) begin
        for (int round = 0; round < 15; round++) begin
          b = beats.blank(1'b1, round == 14, H_R8_PAIRS, 16'hFFFF);
          for (int pair = 0; pair < 8; pair++) begin
            // Round-robin pairing: lane 15 stays, the others turn
            if (pair == 0) begin
              first = round;
              second = 15;
            end else begin
              first = (round + pair) % 15;
              second = (round + 15 - pair) % 15;
            end
            base = spread(pair, bit_index);
            if (bit_index < 7) begin
              b = beats.place(b, first, base | (value << bit_index), y, 0);
              b = beats.place(b, second, base | ((1 - value) << bit_index), y, 0);
            end else begin
              b = beats.place(b, first, base, y, 0);
              b = beats.place(b, second, base, y, 0);
            end
          end
          send(b);
          stored.push_back(b);
          y++;
        end
      end
    end
    wait_quiet();
    foreach (stored[i]) begin
      b = stored[i];
      b.store = 1'b0;
      send(b);
    end
    wait_quiet();

    // Each lane at each byte of a sector, in both columns, with the other
    // byte of its pair unwritten: that byte keeps its mask bit clear
    phase("one-byte texels beside unwritten bytes");
    strict_mask.delete();
    for (int pattern = 0; pattern < 32; pattern++) begin
      for (int copy = 0; copy < 2; copy++) begin
        y = 300 + 2 * pattern + copy;
        b = beats.blank(1'b1, pattern == 31 && copy == 1, H_R8, 16'hFFFF);
        mask = '0;
        for (int lane = 0; lane < 16; lane++) begin
          x = 32 * (pattern % 4) + 2 * ((lane + pattern) % 16) + pattern / 16;
          b = beats.place(b, lane, x, y, 0);
          address = address_at(H_R8, x, y);
          mask[address[6:0]] = 1'b1;
        end
        strict_mask[address[47:7]] = mask;
        send(b);
      end
    end
    wait_quiet();
    strict_mask.delete();
    for (int pattern = 0; pattern < 32; pattern++)
      for (int copy = 0; copy < 2; copy++)
        send(beats.row(1'b0, 1'b1, H_R8, 32 * (pattern % 4) + 1 - pattern / 16, 300 + 2 * pattern + copy, 2));
    wait_quiet();

    // Bursts of two to nine beats whose lines take one to four sectors each,
    // so that jobs of several beats stand in the merge buffer's queue, and
    // the last ones are gathered after the partitions fall idle. A shape
    // gives each line's sector count as a hex digit, the first line highest.
    phase("store beats of several lines and sectors, in bursts");
    row = 0;
    foreach (shapes[shape]) begin
      sectors.delete();
      for (int code = shapes[shape]; code != 0; code = code >> 4)
        sectors.push_front(code & 15);
      slots = 0;
      foreach (sectors[i])
        slots += sectors[i];
      for (int burst = 2; burst < 10; burst++) begin
        for (int i = 0; i < burst; i++) begin
          b = beats.blank(1'b1, i == burst - 1, H_R16, 16'hFFFF);
          for (int lane = 0; lane < 16; lane++) begin
            slot = lane % slots;
            line = 0;
            while (slot >= sectors[line]) begin
              slot -= sectors[line];
              line++;
            end
            b = beats.place(b, lane, 16 * slot + lane / slots, 600 + (row + line) % 420, 0);
          end
          send(b);
          row += sectors.size();
        end
        wait_quiet();
      end
    end
  endtask

  task automatic traffic_burst(int count, logic [19:0] load_handle, logic [19:0] store_handle, int row);
    for (int i = 0; i < count; i++) begin
      if ((i % 4) == 3)
        send(beats.row(1'b0, (i % 8) == 7, load_handle, 16 * (i % 64), row));
      else
        send(beats.row(1'b1, (i % 8) == 7, store_handle, 16 * (i % 4), row + i / 4));
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset against a configuration fetch
  // ------------------------------------------------------------------

  // Bounds in ring cycles of 4 ns. The ring learns of a core reset through
  // two flops, so STATUS may show the old config_current for a few cycles
  // after the pin falls. Once the core has loaded CONFIG, the ring takes the
  // falling request through two flops and sets config_current at the next
  // edge. The rest of the bound covers the polling interval.
  localparam int unsigned CURRENT_LAG = 5;
  localparam int unsigned CURRENT_BOUND = 12;
  localparam int unsigned CURRENT_PATIENCE = 500;
  localparam real         RING_PERIOD_NS = 4.0;

  int unsigned fetch_trials;
  int unsigned fetch_failures;
  int unsigned fetch_ready_min;
  int unsigned fetch_ready_max;
  real         fetch_current_max;

  // CONFIG 7 and, in the next ring cycle, 5 with the core idle, then a core
  // reset of length cycles from start cycles after the second answer, or
  // after the ring edge that takes the first write
  task automatic fetch_reset_trial(int unsigned start, int unsigned length, bit from_write = 1'b0);
    int unsigned order;
    logic [31:0] answer;
    int          errors_before;
    realtime     fall_time;
    realtime     ready_time;
    realtime     current_time;
    realtime     stale_time;
    realtime     taken;
    int unsigned rise_cycle;
    int unsigned ready_cycles;
    int unsigned ring_mark;
    int unsigned core_mark;
    bit          ring_counted;
    bit          ready;
    bit          early;
    string       faults;

    wait_quiet();
    wait_ring_cycles(8);
    errors_before = errors;
    ring_send(flit(1'b1, 1'b0, RING_ID, 6'h00, 32'h7), order);
    ring_send(flit(1'b1, 1'b0, RING_ID, 6'h00, 32'h5), order);
    if (from_write) begin
      // The queue is driven at the next falling ring edge and taken at the rising one after it
      @(negedge ring_clk);
      @(posedge ring_clk);
      wait_cycles(start);
      core_reset_request = length;
    end else begin
      ring_wait(order, answer);
      wait_cycles(start);
      core_reset_request = length;
    end
    wait (rst_n === 1'b0);
    fall_time = $realtime;
    wait (rst_n === 1'b1);
    rise_cycle = cycle;
    if (from_write)
      ring_wait(order, answer);

    // The reset may start before the writes are answered, so take the core's expected copy here
    core_enable = ring_config[0];
    core_clamp = ring_config[1];

    ready = 1'b0;
    early = 1'b0;
    ready_time = 0.0;
    ready_cycles = 0;
    current_time = -1.0;
    stale_time = -1.0;
    fork
      // Watch op_ready against the fastest fetch begun after the reset: the
      // ring acknowledges at its third edge after the pin rises at the
      // earliest, and the core needs three more edges to load and a fourth
      // to raise op_ready
      begin
        ring_mark = ring_edges;
        ring_counted = 1'b0;
        core_mark = 0;
        while (!ready && cycle - rise_cycle < 3000) begin
          @(negedge clk);
          if (!ring_counted && ring_edges - ring_mark >= 3) begin
            ring_counted = 1'b1;
            core_mark = cycle;
          end
          if (op_ready === 1'b1) begin
            ready = 1'b1;
            ready_time = $realtime;
            ready_cycles = cycle - rise_cycle;
            early = !ring_counted || cycle - core_mark < 3;
          end
        end
      end

      // Read STATUS until config_current reads 1 after op_ready has risen
      begin
        forever begin
          ring_send(flit(1'b0, 1'b0, RING_ID, 6'h01, 32'd0), order);
          ring_wait(order, answer);
          if (answer !== DROPPED && answer[0] === 1'b1) begin
            taken = flit_taken[order];
            if (ready && taken >= ready_time) begin
              current_time = taken;
              break;
            end
            if (taken - fall_time > CURRENT_LAG * RING_PERIOD_NS && stale_time < 0.0)
              stale_time = taken;
          end
          if (ready && $realtime - ready_time > CURRENT_PATIENCE * RING_PERIOD_NS)
            break;
          if (!ready && cycle - rise_cycle >= 3000)
            break;
        end
      end
    join

    faults = "";
    if (!ready)
      faults = "op_ready never rose; ";
    else begin
      if (early)
        faults = $sformatf("op_ready rose %0d cycles after the pin, sooner than a fetch begun after the reset can end; ",
                           ready_cycles);
      if (stale_time >= 0.0)
        faults = {faults, $sformatf("config_current read 1 %0.1f ns after the pin fell, before op_ready rose; ",
                                    stale_time - fall_time)};
      if (current_time < 0.0)
        faults = {faults, $sformatf("config_current still 0 %0d ring cycles after op_ready rose; ", CURRENT_PATIENCE)};
      else if (current_time - ready_time > CURRENT_BOUND * RING_PERIOD_NS)
        faults = {faults, $sformatf("config_current read 1 only %0.1f ns after op_ready rose, bound %0d ring cycles; ",
                                    current_time - ready_time, CURRENT_BOUND)};

      // Check that the core holds the ring's CONFIG: a probe tells clamp from drop
      ring_access(1'b0, 6'h00, 32'd0, answer);
      if (answer !== 32'h5)
        faults = {faults, $sformatf("CONFIG reads %08h, expected 5; ", answer)};
      send(beats.probe(H_RGBA8, 120 + int'(fetch_trials % 64)));
      wait_quiet();
    end
    if (current_time >= 0.0)
      status_current_expect = 1;
    if (errors > errors_before)
      faults = {faults, "the port checks failed; "};

    // Report a failing trial, keep the figures of a passing one
    fetch_trials++;
    if (faults != "") begin
      fetch_failures++;
      fail($sformatf("core reset of %0d cycles from %0d cycles after the %s: %s", length, start,
                     from_write ? "first write" : "CONFIG answer", faults.substr(0, faults.len() - 3)));
    end else begin
      if (ready_cycles < fetch_ready_min)
        fetch_ready_min = ready_cycles;
      if (ready_cycles > fetch_ready_max)
        fetch_ready_max = ready_cycles;
      if (current_time - ready_time > fetch_current_max)
        fetch_current_max = current_time - ready_time;
    end
  endtask

  // Sweep the reset over every phase of the handshake that the two writes start
  task automatic case_reset_meets_fetch();
    fetch_trials = 0;
    fetch_failures = 0;
    fetch_ready_min = 32'hFFFF_FFFF;
    fetch_ready_max = 0;
    fetch_current_max = 0.0;
    phase("CONFIG 7 then 5, and a core reset of 5 cycles from 0 to 14 cycles after the answer");
    for (int start = 0; start <= 14; start++)
      fetch_reset_trial(start, 5);
    for (int length = 3; length <= 6; length++) begin
      phase($sformatf("core reset of %0d cycles from 0 to 40 cycles after the CONFIG answer", length));
      for (int start = 0; start <= 40; start++)
        fetch_reset_trial(start, length);
    end

    // Reach the phases that come before the answer: the request raised and
    // not yet taken by the ring, or taken and not yet acknowledged
    for (int length = 3; length <= 6; length += 3) begin
      phase($sformatf("core reset of %0d cycles from 0 to 14 cycles after the first write is taken", length));
      for (int round = 0; round < 4; round++)
        for (int start = 0; start <= 14; start++)
          fetch_reset_trial(start, length, 1'b1);
    end
    $display("[%0d] reset against a fetch: %0d of %0d trials failed", cycle, fetch_failures, fetch_trials);
    if (fetch_failures < fetch_trials)
      $display("[%0d] op_ready %0d to %0d cycles after the pin rose; config_current 1 at most %0.1f ns after op_ready",
               cycle, fetch_ready_min, fetch_ready_max, fetch_current_max);
  endtask

  task automatic run_core_reset();
    logic [40:0] partial;
    logic [19:0] late_handle;
    logic [19:0] lost_handle;
    logic [19:0] edge_handle;
    logic [31:0] answer;
    late_handle = 20'h00606;
    lost_handle = 20'h00707;
    edge_handle = 20'h00909;
    define_handle(late_handle, image(48'h0000_6000_0000, 32'h0, 256, 16, 1, 1024, 0, 2, 0));
    define_handle(lost_handle, image(48'h0000_6800_0000, 32'h0, 256, 16, 1, 1024, 0, 2, 1));
    define_handle(edge_handle, image(48'h0000_6C00_0000, 32'h0, 256, 16, 1, 1024, 0, 2, 2));
    prefill(H_RGBA8);
    prefill(H_R16);

    phase("traffic before the reset");
    request_ready_percent = 70;
    data_ready_percent = 60;
    traffic_burst(64, H_RGBA8, H_R16, 100);
    wait_quiet();

    phase("core reset in mid-traffic");
    traffic_burst(200, H_RGBA8, H_R16, 200);
    wait_cycles(40);
    fill_after_reset_valid = 1'b1;
    fill_after_reset_handle = late_handle;
    fill_during_reset_valid = 1'b1;
    fill_during_reset_handle = lost_handle;
    fill_last_edge_valid = 1'b1;
    fill_last_edge_handle = edge_handle;
    core_reset_request = 48;
    wait_cycles(24);
    ring_access(1'b0, 6'h01, 32'd0, answer);
    if (answer[2] !== 1'b1)
      fail($sformatf("STATUS %08h during a core reset does not show core_in_reset", answer));
    ring_access(1'b0, 6'h00, 32'd0, answer);
    while (core_reset_left > 0)
      @(posedge clk);
    phase("after the core reset");
    wait_quiet();
    if (fill_after_reset_valid || fill_last_edge_valid)
      fail("bench: a fill for the edges around the end of the reset was not sent");

    // The fill taken at edge 3 after the rise is lost and the one at edge 4 is kept
    phase("lookups after the reset");
    send(beats.row(1'b0, 1'b1, late_handle, 0, 1));
    send(beats.row(1'b0, 1'b1, lost_handle, 0, 2));
    send(beats.row(1'b0, 1'b1, edge_handle, 0, 3));
    send(beats.row(1'b0, 1'b1, H_RGBA8, 0, 5));
    wait_quiet();
    ring_access(1'b0, 6'h01, 32'd0, answer);
    if (answer[2] !== 1'b0)
      fail($sformatf("STATUS %08h still shows core_in_reset", answer));
    poll_config_current();

    phase("traffic after the reset");
    request_ready_percent = 100;
    data_ready_percent = 100;
    traffic_burst(64, H_RGBA8, H_R16, 300);
    wait_quiet();

    phase("second core reset with the L1 stalled");
    traffic_burst(120, H_RGBA8, H_R16, 400);
    request_ready_percent = 10;
    data_ready_percent = 10;
    wait_cycles(60);
    core_reset_request = 6;
    wait_cycles(30);
    request_ready_percent = 100;
    data_ready_percent = 100;
    wait_quiet();

    // The reset also forgets which sectors were full: a partial line stored
    // after it has no cause to leave while its operation is open
    phase("core reset while every slot holds a full line");
    prefill(H_RGBA16);
    data_ready_percent = 0;
    for (int i = 0; i < 16; i++)
      send(beats.row(1'b1, 1'b0, H_RGBA16, 0, 200 + i));
    wait_taken();
    wait_cycles(40);
    core_reset_pulse(6);
    data_ready_percent = 100;
    prefill(H_RGBA16);
    for (int i = 0; i < 4; i++) begin
      partial = line_at(H_RGBA16, 0, 220 + i);
      send(beats.spots(1'b1, 1'b0, H_RGBA16, '{i}, '{i}, '{220 + i}));
      wait_cycles(40);
      if (close_edge.exists(partial))
        fail($sformatf("line %011h, one texel, left with its operation open and no other cause", partial));
    end
    send(beats.spots(1'b1, 1'b1, H_RGBA16, '{0}, '{8}, '{220}));
    wait_quiet();

    // Reset with every channel busy and count the edges after each fall of rst_n.
    // The monitor fails any output that is not idle from edge 3 and any transfer
    // at edge 4 or later. Odd rounds hold a miss request, even rounds stream beats.
    phase("core resets counted edge by edge");
    ret_valid_percent = 100;
    last_offers.delete();
    for (int round = 0; round < 12; round++) begin
      bit          hold_miss;
      int unsigned start;
      hold_miss = (round % 2) == 1;
      prefill(H_RGBA8);
      prefill(H_R16);
      request_ready_percent = 50;
      data_ready_percent = 50;
      miss_ready_percent = hold_miss ? 0 : 100;
      if (hold_miss)
        send(beats.row(1'b0, 1'b1, fresh_handle(round % 8, round), 0, 0));
      traffic_burst(32, H_RGBA8, H_R16, 600 + 8 * round);
      start = cycle;
      while (cycle - start < 600 &&
             !(hold_miss ? miss_pending : (op_valid && op_ready === 1'b1 && l1req_sd_valid === 1'b1)))
        @(posedge clk);
      core_reset_request = 3 + test_random(6);
      while (core_reset_request > 0 || core_reset_left > 0)
        @(posedge clk);
      request_ready_percent = 100;
      data_ready_percent = 100;
      miss_ready_percent = 100;
      wait_quiet();
      if (round >= 3 && last_offers.size() == 5)
        break;
    end
    ret_valid_percent = 30;
    $display("[%0d] counted core resets: offered after edge 2, so taken at edge 3 at the latest: op_ready %0d, l1req_valid %0d, l1req_sd_valid %0d, desc_miss_valid %0d, ret_out[539] %0d",
             cycle, last_offers["op_ready"], last_offers["l1req_valid"], last_offers["l1req_sd_valid"],
             last_offers["desc_miss_valid"], last_offers["ret_out[539]"]);
    if (last_offers.size() != 5)
      fail("bench: some port was never busy at edge 2 of a counted core reset");

    case_reset_meets_fetch();
  endtask

  task automatic run_ring_reset();
    logic [31:0] answer;
    int unsigned order;
    int unsigned ring_dropped_want;
    prefill(H_RGBA8);
    prefill(H_R16);
    write_config_idle(32'h7);

    phase("ring reset in mid-traffic");
    ring_noise = 1'b1;
    traffic_burst(160, H_RGBA8, H_R16, 20);
    for (int i = 0; i < 40; i++)
      send(beats.probe(H_RGBA8, 40 + i), 1);
    wait_cycles(60);
    after_ring_reset_valid = 1'b1;
    flit_next_seq++;
    after_ring_reset_seq = flit_next_seq;
    after_ring_reset_flit = flit(1'b0, 1'b0, RING_ID, 6'h00, 32'h0);
    ring_reset_request = 6;
    wait_ring_cycles(3);
    for (int i = 0; i < 3; i++)
      ring_send(flit(1'b1, 1'b0, RING_ID, 6'h00, 32'h2), order);
    ring_wait(after_ring_reset_seq, answer);
    if (answer !== 32'h5)
      fail($sformatf("CONFIG read in the first cycle after the ring reset gave %08h, expected 5", answer));
    ring_noise = 1'b0;
    wait_quiet();
    $display("[%0d] traffic went on with the core's own CONFIG (clamp)", cycle);

    phase("ring reset during a configuration update");
    send(beats.row(1'b0, 1'b0, H_RGBA8, 0, 50));
    wait_taken();
    write_config_in_operation(32'h1);
    send(beats.row(1'b0, 1'b1, H_RGBA8, 16, 50));
    pending_valid = 1'b0;
    wait_taken();

    // Reset the ring as soon as the operation has left, while the core fetches
    while (expected.size() > 0)
      @(posedge clk);
    after_ring_reset_valid = 1'b1;
    flit_next_seq++;
    after_ring_reset_seq = flit_next_seq;
    after_ring_reset_flit = flit(1'b0, 1'b0, RING_ID, 6'h01, 32'h0);
    ring_reset_request = 3;
    ring_wait(after_ring_reset_seq, answer);
    if (answer === DROPPED || answer[31:3] !== 0)
      fail($sformatf("STATUS read in the first cycle after the ring reset gave %08h", answer));
    wait_quiet();
    probe_dual = 1'b1;
    probe_choice = -1;
    send(beats.probe(H_RGBA8, 51));
    wait_quiet();
    if (probe_choice == 1)
      core_clamp = !core_clamp;
    $display("[%0d] after the ring reset the core clamps: %0b", cycle, core_clamp);
    for (int i = 0; i < 16; i++)
      send(beats.probe(H_RGBA8, 52 + i));
    wait_quiet();

    phase("configuration after the ring reset");
    write_config_idle(32'h3);
    for (int i = 0; i < 16; i++)
      send(beats.probe(H_RGBA8, 52 + i));
    traffic_burst(32, H_RGBA8, H_R16, 70);
    wait_quiet();

    // A flit arrives in every ring cycle. Counting the ring edges after each fall
    // of ring_rst_n, the flits taken at edges 1 and 2 leave on ring_out, those
    // from edge 3 to edge 3 after the rise are dropped, and the flit taken at
    // edge 4 after the rise is answered from the reset CONFIG. In the last round
    // the flit at edge 3 writes CONFIG while the core is idle. Being dropped, it
    // must not make the core fetch CONFIG again, so the probes after it are
    // still clamped as the core's own copy says.
    phase("ring resets counted edge by edge");
    ring_busy = 1'b1;
    ring_flits_passed = 0;
    ring_flits_dropped = 0;
    ring_dropped_want = 0;
    traffic_burst(64, H_RGBA8, H_R16, 90);
    for (int round = 0; round < 5; round++) begin
      int unsigned length;
      if (round == 4) begin
        wait_quiet();
        ring_write_edge = PORTS_IDLE_EDGE;
      end
      wait_ring_cycles(6 + test_random(6));
      after_ring_reset_valid = 1'b1;
      flit_next_seq++;
      after_ring_reset_seq = flit_next_seq;
      after_ring_reset_flit = flit(1'b0, 1'b0, RING_ID, 6'h00, 32'h0);
      length = 2 + test_random(5);
      ring_reset_request = length;
      ring_wait(after_ring_reset_seq, answer);
      if (answer !== 32'h5)
        fail($sformatf("CONFIG read at edge 4 after ring_rst_n rose gave %08h, expected 5", answer));
      ring_dropped_want += length + LAST_RESET_EDGE - PORTS_IDLE_EDGE + 1;
    end
    ring_busy = 1'b0;
    wait_quiet();
    $display("[%0d] counted ring resets: %0d flits taken at edges 1 and 2 left, %0d taken from edge 3 on were dropped",
             cycle, ring_flits_passed, ring_flits_dropped);
    if (ring_flits_passed != 5 * (PORTS_IDLE_EDGE - 1) || ring_flits_dropped != ring_dropped_want)
      fail($sformatf("ring reset: %0d flits left from edges 1 and 2 and %0d were dropped from edge 3, expected %0d and %0d",
                     ring_flits_passed, ring_flits_dropped, 5 * (PORTS_IDLE_EDGE - 1), ring_dropped_want));
    for (int i = 0; i < 16; i++)
      send(beats.probe(H_RGBA8, 52 + i));
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // Cases from the protocol models: descriptor miss, fill and replay
  // ------------------------------------------------------------------

  // A handle of set 40 + group that no earlier round used
  function automatic logic [19:0] fresh_handle(int group, int round);
    logic [19:0] handle;
    handle = 20'h70000 | 20'(round << 6) | 20'(40 + group);
    if (!descriptor_table.exists(handle))
      define_handle(handle, image(48'h0000_E000_0000 + 48'(group) * 48'h0100_0000 + 48'(round) * 48'h0001_0000,
                                  32'(round * 64), 128, 32, 1, 512, 0, (group + round) % 8, round % 4));
    return handle;
  endfunction

  task automatic wait_miss_offered(int unsigned timeout = 400);
    int unsigned start;
    start = cycle;
    while (!miss_pending && cycle - start < timeout)
      @(posedge clk);
    if (!miss_pending)
      fail("bench: no miss request was offered");
  endtask

  task automatic wait_fills_sent(int unsigned timeout = 400);
    int unsigned start;
    start = cycle;
    while (fill_extra_edge.size() > 0 && cycle - start < timeout)
      @(posedge clk);
  endtask

  // A fill of the missed handle taken while desc_miss_ready is low, then a
  // fill of another handle of the same set. Neither serves the miss: the
  // request stays offered and op_ready stays low until the L1 has taken it
  // and answered it.
  task automatic case_fill_before_miss_taken(logic [19:0] cached);
    logic [19:0] handle;
    logic [19:0] other;
    phase("fill_before_miss_taken: fills while desc_miss_ready is low");
    fill_latency_min = 3;
    fill_latency_max = 12;
    for (int round = 0; round < 6; round++) begin
      handle = fresh_handle(0, 2 * round);
      other = fresh_handle(0, 2 * round + 1);
      miss_ready_percent = 0;
      send(beats.row(round % 2 == 1, 1'b1, handle, 0, round));
      send(beats.row(1'b0, 1'b1, cached, 0, round), 4);
      wait_miss_offered();

      // Early fill of the handle, then another handle of its set
      wait_cycles(round % 3);
      fill_extra_edge.push_back(0);
      fill_extra_handle.push_back(handle);
      if (round < 4) begin
        fill_extra_edge.push_back(cycle + 2 + round);
        fill_extra_handle.push_back(other);
      end
      wait_fills_sent();
      wait_cycles(6 + round);
      if (!miss_pending)
        fail($sformatf("the miss request for handle %05h was not held until desc_miss_ready", handle));
      miss_ready_percent = 100;
      wait_quiet();
    end
    $display("[%0d] fill_before_miss_taken: 6 rounds done", cycle);
  endtask

  // The serving fill and another fill on the next edge: the replay of the
  // waiting beats waits out the second write
  task automatic case_fill_after_serving_fill(logic [19:0] cached);
    logic [19:0] handle;
    phase("fill_after_serving_fill: fills on two edges in a row, the first serving the miss");
    fill_latency_min = 2;
    fill_latency_max = 9;
    for (int round = 0; round < 9; round++) begin
      handle = fresh_handle(1, round);

      // Second fill: another set, the same handle, or another handle of its set
      follow_fill_valid = 1'b1;
      case (round % 3)
        0: follow_fill_handle = cached;
        1: follow_fill_handle = handle;
        default: follow_fill_handle = fresh_handle(1, round + 16);
      endcase

      // One or two beats wait behind the miss
      send(beats.row(round % 4 == 3, 1'b1, handle, 0, 8 + round));
      if (round >= 3)
        send(beats.row(1'b0, 1'b1, round >= 6 ? handle : cached, 16, 8 + round));
      wait_quiet();
      if (follow_fill_valid)
        fail("bench: the serving fill was never sent");
      follow_fill_valid = 1'b0;
    end
    $display("[%0d] fill_after_serving_fill: 9 rounds done", cycle);
  endtask

  // Two beats wait behind a miss and a third is offered from the serving fill
  // on: op_ready stays low until both have been looked up again
  task automatic case_beat_during_replay(logic [19:0] cached, logic [19:0] cached_other);
    logic [19:0] handle;
    phase("beat_during_replay: a beat offered from the serving fill on, two beats waiting");
    fill_latency_min = 2;
    fill_latency_max = 9;
    for (int round = 0; round < 10; round++) begin
      handle = fresh_handle(2, round);

      // Two beats offered from the serving fill on, or up to four cycles later
      release_delay = round % 5;
      release_queue.push_back(beats.row(round % 3 == 2, 1'b1, round >= 5 ? handle : cached_other, 32, 20 + round));
      release_queue.push_back(beats.row(1'b0, 1'b1, cached, 48, 20 + round));

      // The missing beat and the one taken in the next cycle
      send(beats.row(1'b0, 1'b1, handle, 0, 20 + round));
      send(beats.row(round % 2 == 1, 1'b1, round % 4 < 2 ? cached : handle, 16, 20 + round));
      wait_quiet();
      if (release_queue.size() > 0)
        fail("bench: the beats held for the serving fill were never offered");
      release_queue.delete();
    end
    $display("[%0d] beat_during_replay: 10 rounds done", cycle);
  endtask

  task automatic run_miss_fill();
    logic [19:0] handles[12];
    beat_t b;
    int    h;
    int    x0;
    int    y0;
    for (int h = 0; h < 12; h++) begin
      handles[h] = 20'h20000 + 20'(h < 8 ? h * 64 + 16 + h : (h - 8) * 64 + 16 + (h - 8));
      handles[h][19:16] = 4'(2 + (h / 8));
      define_handle(handles[h], image(48'h0000_8000_0000 + 48'(h) * 48'h0040_0000, 32'h0, 256, 64, 1,
                                      1024, 0, h % 8, h % 4));
    end
    for (int h = 0; h < 12; h++)
      for (int k = 0; k < 2; k++)
        define_handle(handles[h] ^ (k == 0 ? 20'h01000 : 20'h00001),
                      image(48'h0000_9000_0000, 32'h0, 16, 16, 1, 64, 0, 0, 0));

    phase("misses on first use");
    fill_latency_min = 20;
    fill_latency_max = 20;
    for (int i = 0; i < 4; i++)
      send(beats.row(1'b0, i == 3, handles[0], 16 * i, 0));
    wait_quiet();

    phase("second beat waiting behind a miss");
    fill_latency_min = 1;
    fill_latency_max = 30;
    send(beats.row(1'b0, 1'b1, handles[1], 0, 1));
    send(beats.row(1'b1, 1'b1, handles[2], 0, 1));
    send(beats.row(1'b0, 1'b1, handles[3], 0, 2));
    send(beats.row(1'b0, 1'b1, handles[0], 0, 2));
    wait_quiet();

    phase("waiting beat whose set the fill replaces");
    send(beats.row(1'b0, 1'b1, handles[8], 0, 3));
    send(beats.row(1'b0, 1'b1, handles[0], 16, 3));
    send(beats.row(1'b1, 1'b1, handles[9], 0, 3));
    send(beats.row(1'b1, 1'b1, handles[1], 16, 3));
    wait_quiet();

    phase("fills of other handles while a miss is outstanding");
    decoy_fills = 1'b1;
    fill_latency_min = 6;
    fill_latency_max = 12;
    for (int h = 4; h < 8; h++)
      send(beats.row(1'b0, 1'b1, handles[h], 0, 4));
    wait_quiet();
    decoy_fills = 1'b0;

    phase("fill of the missing handle before its miss request is taken");
    miss_ready_percent = 0;
    fill_latency_min = 40;
    fill_latency_max = 40;
    send(beats.row(1'b0, 1'b1, handles[10], 0, 7));
    send(beats.row(1'b0, 1'b1, handles[11], 0, 7));
    while (!miss_pending)
      @(posedge clk);
    fill_extra_edge.push_back(0);
    fill_extra_handle.push_back(handles[10]);
    wait_cycles(6);
    miss_ready_percent = 100;
    wait_quiet();

    phase("fills racing lookups");
    fill_latency_min = 1;
    fill_latency_max = 8;
    for (int i = 0; i < 160; i++) begin
      h = test_random(12);
      x0 = 16 * test_random(16);
      y0 = 5 + test_random(8);
      b = beats.row(i % 5 == 0, (i % 4) == 3, handles[h], x0, y0);
      send(b);
      if (test_random(3) == 0) begin
        while (op_queue.size() > 2)
          @(posedge clk);
        fill_extra_edge.push_back(cycle + test_random(4));
        fill_extra_handle.push_back(handles[test_random(12)]);
      end
    end
    wait_quiet();

    phase("miss request held by the L1");
    miss_ready_percent = 3;
    for (int i = 0; i < 12; i++)
      send(beats.row(1'b0, 1'b1, handles[(i * 5) % 12] ^ 20'h01000, 0, 6));
    wait_quiet();
    miss_ready_percent = 100;

    prefill(H_RGBA8);
    prefill(H_R16);
    case_fill_before_miss_taken(H_RGBA8);
    case_fill_after_serving_fill(H_RGBA8);
    case_beat_during_replay(H_RGBA8, H_R16);
  endtask

  // ------------------------------------------------------------------
  // Cases from the protocol models: request and store data channels
  // ------------------------------------------------------------------

  // Wait until a stalled request or sector has been let go
  task automatic wait_stall_over(int unsigned timeout = 2000);
    int unsigned start;
    start = cycle;
    while ((stall_request_cycles > 0 || stall_sector_cycles > 0) && cycle - start < timeout)
      @(posedge clk);
    if (stall_request_cycles > 0 || stall_sector_cycles > 0) begin
      fail("bench: the stalled request or sector never appeared");
      stall_request_cycles = 0;
      stall_sector_cycles = 0;
    end
  endtask

  // A store to a line whose last sector is held waits for that sector; the
  // L1 never sees a second store line request for a line whose write-back is
  // open (checked in l1_channels)
  task automatic case_store_to_leaving_line();
    int y;
    phase("store_to_leaving_line: a store to a line while its last sector is held");
    for (int round = 0; round < 12; round++) begin
      y = 300 + round;
      stall_sector_line = line_at(H_R8, 0, y);
      stall_sector_cycles = 24;
      send(beats.spots(1'b1, 1'b1, H_R8, '{0, 5}, '{3, 70}, '{y}));
      send(beats.spots(1'b1, 1'b1, H_R8, '{(3 * round) % 8, 8 + round % 8}, '{4, 100 + round}, '{y}), 2 * round);
      wait_quiet();
      wait_stall_over();
      send(beats.spots(1'b0, 1'b1, H_R8, '{0, 1, 2, 3}, '{3, 4, 70, 100 + round}, '{y}));
      wait_quiet();
    end
    $display("[%0d] store_to_leaving_line: 12 rounds done", cycle);
  endtask

  // A line that takes a lane in a cycle does not start to leave in that cycle.
  // Beat 1 writes line A, then lines D1 to D3, which the L1 accepts. Beat 2
  // allocates line B, whose store line request the L1 holds for one to three
  // cycles so that cause 5 lets A leave, and writes D1 to Dk and then A again,
  // so that A's line match falls k cycles after B's.
  task automatic case_merge_as_line_leaves();
    int y;
    int k;
    int lanes[$];
    int xs[$];
    int ys[$];
    phase("merge_as_line_leaves: l1req_ready low on a store line request while the next beat writes the previous line");
    for (int round = 0; round < 12; round++) begin
      y = 400 + 5 * round;
      k = round % 4;
      stall_request_line = line_at(H_R8, 0, y + 4);
      stall_request_cycles = 1 + round / 4;
      send(beats.spots(1'b1, 1'b0, H_R8, '{0, 1, 2, 3}, '{5, 6, 7, 8}, '{y, y + 1, y + 2, y + 3}));
      lanes = '{0};
      xs = '{9};
      ys = '{y + 4};
      for (int d = 1; d <= k; d++) begin
        lanes.push_back(d);
        xs.push_back(9 + d);
        ys.push_back(y + d);
      end
      lanes.push_back(k + 1);
      xs.push_back(15);
      ys.push_back(y);
      send(beats.spots(1'b1, 1'b0, H_R8, lanes, xs, ys), 12);
      send(beats.spots(1'b1, 1'b1, H_R8, '{2}, '{20}, '{y + 4}), 40);
      wait_quiet();
      wait_stall_over();
      send(beats.spots(1'b0, 1'b1, H_R8, '{0, 1}, '{5, 15}, '{y}));
      for (int d = 1; d <= 4; d++)
        send(beats.spots(1'b0, 1'b1, H_R8, '{0, 1, 2}, '{5 + d, 9 + d, 20}, '{y + d}));
      wait_quiet();
    end
    $display("[%0d] merge_as_line_leaves: 12 rounds done", cycle);
  endtask

  // The holding L1 takes no request after a store line request until that
  // line's last sector has arrived. A load request waiting behind it must let
  // the accepted line leave (cause 5), or the block deadlocks.
  task automatic case_load_behind_held_store_line();
    int ya;
    int yb;
    beat_t empty;
    phase("load_behind_held_store_line: the L1 holds its request channel after a store line request");
    hold_all_requests = 1'b1;
    for (int round = 0; round < 4; round++) begin
      ya = 350 + 2 * round;
      yb = ya + 1;
      empty = beats.blank(1'b0, round % 2 == 1, H_R8, 16'h0000);
      send(beats.spots(1'b1, 1'b0, H_R8, '{round}, '{13 + 32 * round}, '{ya}));
      if (round % 2 == 0) begin
        send(beats.spots(1'b0, 1'b0, H_R8, '{0, 1}, '{1, 2}, '{yb}));
        empty.last = 1'b1;
        send(empty);
      end else begin
        send(empty);
        send(beats.spots(1'b0, 1'b1, H_R8, '{0, 1}, '{1, 2}, '{yb}));
      end
      wait_quiet();
      if (!hold_all_requests) begin
        $display("[%0d] load_behind_held_store_line: deadlocked in round %0d", cycle, round);
        hold_all_requests = 1'b1;
      end
    end
    hold_all_requests = 1'b0;
    $display("[%0d] load_behind_held_store_line: 4 rounds done, %0d deadlocks", cycle, deadlocks);
  endtask

  // A line never leaves while a lane assigned to it has not written its bytes:
  // a one-lane store with op_last whose store line request is taken at once
  task automatic case_flush_before_sector_write();
    logic [47:0]  address;
    logic [127:0] mask;
    int lane;
    int x;
    int y;
    phase("flush_before_sector_write: one-lane stores with op_last, request taken at once");
    strict_mask.delete();
    for (int round = 0; round < 12; round++) begin
      lane = (5 * round) % 16;
      x = (37 * round + 3) % 128;
      y = 370 + round;
      if (round % 2 == 1)
        send(beats.spots(1'b0, 1'b1, H_R8, '{0}, '{x}, '{y}));
      address = address_at(H_R8, x, y);
      mask = '0;
      mask[address[6:0]] = 1'b1;
      strict_mask[address[47:7]] = mask;
      send(beats.spots(1'b1, 1'b1, H_R8, '{lane}, '{x}, '{y}));
      send(beats.spots(1'b0, 1'b1, H_R8, '{lane}, '{x}, '{y}));
      wait_quiet();
    end
    strict_mask.delete();
    $display("[%0d] flush_before_sector_write: 12 rounds done", cycle);
  endtask

  // A line filled while its store line request is held sends no sector
  // before that request is accepted; an older accepted line leaves meanwhile
  task automatic case_line_full_before_request_taken();
    logic [40:0] full;
    logic [40:0] older;
    int yc;
    int ya;
    phase("line_full_before_request_taken: a full line behind its held store line request");
    for (int round = 0; round < 4; round++) begin
      yc = 100 + 2 * round;
      ya = yc + 1;

      // A full line whose request is taken at once leaves by cause 1, its operation still open
      full = line_at(H_RGBA16, 0, 120 + round);
      send(beats.row(1'b1, 1'b0, H_RGBA16, 0, 120 + round));
      wait_cycles(40);
      if (open_count(full) != 0 || !close_edge.exists(full))
        fail($sformatf("full line %011h did not leave within 40 cycles, with no other cause", full));

      // An older accepted line, then a full line whose request the L1 holds
      older = line_at(H_RGBA16, 0, yc);
      send(beats.spots(1'b1, 1'b0, H_RGBA16, '{0, 1, 2, 3}, '{0, 1, 2, 3}, '{yc}));
      wait_cycles(40);
      stall_request_line = line_at(H_RGBA16, 0, ya);
      stall_request_cycles = 40 + 10 * round;
      send(beats.row(1'b1, 1'b0, H_RGBA16, 0, ya));
      wait_stall_over();
      if (open_count(older) != 0 || !close_edge.exists(older))
        fail($sformatf("line %011h, accepted, did not leave while the store line request of line %011h was held",
                       older, stall_request_line));

      // The full line leaves by cause 1 once accepted, with its operation still open
      wait_cycles(40);
      if (open_count(stall_request_line) != 0 || !close_edge.exists(stall_request_line))
        fail($sformatf("full line %011h did not leave within 40 cycles of its store line request", stall_request_line));
      send(beats.spots(1'b1, 1'b1, H_RGBA16, '{0}, '{5}, '{yc}));
      wait_quiet();
      send(beats.row(1'b0, 1'b1, H_RGBA16, 0, ya));
      send(beats.row(1'b0, 1'b1, H_RGBA16, 0, yc));
      wait_quiet();
    end
    $display("[%0d] line_full_before_request_taken: 4 rounds done", cycle);
  endtask

  task automatic run_backpressure();
    int unsigned start_beats;
    prefill(H_RGBA8);
    prefill(H_R16);
    prefill(H_R8);

    phase("random ready on every channel");
    request_ready_percent = 40;
    data_ready_percent = 45;
    miss_ready_percent = 50;
    traffic_burst(160, H_RGBA8, H_R16, 10);
    wait_quiet();

    phase("request channel stopped");
    request_ready_percent = 0;
    start_beats = beats_accepted;
    for (int i = 0; i < 80; i++)
      send(beats.row(1'b0, (i % 8) == 7, H_RGBA8, 16 * (i % 64), 60));
    wait_cycles(300);
    $display("[%0d] %0d beats taken with the request channel stopped", cycle, beats_accepted - start_beats);
    if (beats_accepted - start_beats > 40)
      fail($sformatf("%0d beats taken while the request channel was stopped", beats_accepted - start_beats));
    request_ready_percent = 100;
    wait_quiet();

    phase("store data channel stopped");
    data_ready_percent = 0;
    start_beats = beats_accepted;
    for (int i = 0; i < 80; i++)
      send(beats.row(1'b1, (i % 16) == 15, H_R8, 16 * (i % 8), 100 + i));
    wait_cycles(300);
    $display("[%0d] %0d beats taken with the store data channel stopped", cycle, beats_accepted - start_beats);
    if (beats_accepted - start_beats > 60)
      fail($sformatf("%0d beats taken while the store data channel was stopped", beats_accepted - start_beats));
    data_ready_percent = 100;
    wait_quiet();

    phase("store line requests held until store data arrives");
    hold_store_requests = 1'b1;
    request_ready_percent = 100;
    for (int i = 0; i < 96; i++)
      send(beats.row(1'b1, (i % 32) == 31, H_R8, 16 * (i % 8), 200 + (i * 7) % 40));
    traffic_burst(64, H_RGBA8, H_R16, 90);
    wait_quiet();
    hold_store_requests = 1'b0;

    phase("all channels throttled");
    request_ready_percent = 20;
    data_ready_percent = 20;
    miss_ready_percent = 20;
    op_idle_percent = 30;
    traffic_burst(96, H_RGBA8, H_R16, 120);
    wait_quiet();
    op_idle_percent = 0;
    request_ready_percent = 100;
    data_ready_percent = 100;
    miss_ready_percent = 100;

    prefill(H_RGBA16);
    case_store_to_leaving_line();
    case_merge_as_line_leaves();
    case_load_behind_held_store_line();
    case_flush_before_sector_write();
    case_line_full_before_request_taken();
  endtask

  // ------------------------------------------------------------------
  // A store operation closed by a beat with no lane left
  // ------------------------------------------------------------------

  // Wait until the beat numbered count (from 1) has been taken, and give its edge
  task automatic wait_beat_taken(int unsigned count, output int unsigned edge_number);
    int unsigned start;
    start = cycle;
    while (beats_accepted < count && cycle - start < 2000)
      @(posedge clk);
    if (beats_accepted < count) begin
      fail($sformatf("bench: beat %0d was never taken", count));
      edge_number = cycle;
    end else
      edge_number = last_accept_edge;
  endtask

  // Count the lines that have not sent their last sector since an edge, or
  // that sent it later than a bound after another edge; give the latest sector
  function automatic int late_lines(logic [40:0] lines[$], int unsigned since, int unsigned closing,
                                    int unsigned bound, inout int unsigned latest);
    int late;
    late = 0;
    foreach (lines[i]) begin
      if (!closed_since(lines[i], since + 1) || close_edge[lines[i]] > closing + bound)
        late++;
      else if (close_edge[lines[i]] > closing && close_edge[lines[i]] - closing > latest)
        latest = close_edge[lines[i]] - closing;
    end
    return late;
  endfunction

  // A closing store beat with no lane: an empty lane mask, or every lane
  // beyond the image with oob_clamp clear
  function automatic beat_t empty_closing_store(int kind, int y);
    beat_t b;
    if (kind == 0)
      return beats.blank(1'b1, 1'b1, H_R8, 16'h0000);
    b = beats.blank(1'b1, 1'b1, H_R8, 16'hFFFF);
    for (int lane = 0; lane < 16; lane++)
      b = beats.place(b, lane, 128 + 37 * lane, y, 0);
    return b;
  endfunction

  // One store operation of n one-byte beats, each in a line of its own, closed
  // by a beat with no lane left. Every line must send its sector within the
  // bound after the closing beat is taken: the last byte reaches the buffer
  // about 16 cycles after its beat, and the n one-sector lines then leave one
  // sector a cycle. Behind the closing beat comes nothing, a one-lane store
  // that opens the next operation and must stay in the buffer until that
  // operation closes, or a load of two stored bytes and a load beat with no
  // lane. Each n and kind of closing beat gives one error at most, so that a
  // buffer that never flushes still runs the whole case.
  task automatic case_empty_last_store();
    localparam int unsigned BOUND = 48;
    string         kind_name;
    string         follow_name;
    string         late_report;
    logic [40:0]   lines[$];
    logic [40:0]   follow_line;
    logic [47:0]   address;
    logic [127:0]  mask;
    int            lane;
    int            x;
    int            y0;
    int            round;
    int            late;
    int            failed_rounds;
    int unsigned   start_edge;
    int unsigned   closing_edge;
    int unsigned   closing_beat;
    int unsigned   latest;
    phase("empty_last_store: store operations closed by a beat with no lane left, R8, descriptor hit, L1 ready");
    prefill(H_R8);

    // Start from an empty buffer, with a closing store that has a lane
    send(beats.spots(1'b1, 1'b1, H_R8, '{0}, '{0}, '{500}));
    wait_quiet();
    strict_mask.delete();
    round = 0;
    failed_rounds = 0;
    latest = 0;
    for (int n = 1; n <= 15; n++) begin
      for (int kind = 0; kind < 2; kind++) begin
        kind_name = (kind == 0) ? "lane mask 0" : "16 lanes out of bounds";
        late_report = "";
        for (int follow = 0; follow < 3; follow++) begin
          follow_name = (follow == 0) ? "nothing behind" : (follow == 1) ? "a store behind" : "loads behind";
          y0 = 20 * (round % 20);
          round++;
          start_edge = cycle;
          closing_beat = beats_accepted + n + 1;
          lines.delete();

          // Send n one-lane beats, the closing beat and what follows, back to back
          for (int k = 0; k < n; k++) begin
            lane = (3 * k + n) % 16;
            x = (11 * k + 7 * n + kind) % 128;
            address = address_at(H_R8, x, y0 + k);
            mask = '0;
            mask[address[6:0]] = 1'b1;
            strict_mask[address[47:7]] = mask;
            lines.push_back(address[47:7]);
            send(beats.spots(1'b1, 1'b0, H_R8, '{lane}, '{x}, '{y0 + k}));
          end
          send(empty_closing_store(kind, y0));
          if (follow == 1) begin
            address = address_at(H_R8, 3 + n, y0 + 16);
            mask = '0;
            mask[address[6:0]] = 1'b1;
            strict_mask[address[47:7]] = mask;
            follow_line = address[47:7];
            send(beats.spots(1'b1, 1'b0, H_R8, '{15 - n}, '{3 + n}, '{y0 + 16}));
          end else if (follow == 2) begin
            send(beats.spots(1'b0, 1'b1, H_R8, '{0, 5}, '{(7 * n + kind) % 128, (11 * (n - 1) + 7 * n + kind) % 128},
                             '{y0, y0 + n - 1}));
            if (kind == 0)
              send(beats.blank(1'b0, 1'b1, H_R8, 16'h0000));
            else
              send(beats.probe(H_R8, y0));
          end

          // Check that every stored line leaves within the bound
          wait_beat_taken(closing_beat, closing_edge);
          while (cycle <= closing_edge + BOUND + 1)
            @(posedge clk);
          late = late_lines(lines, start_edge, closing_edge, BOUND, latest);
          if (late > 0)
            late_report = {late_report, $sformatf(", %0d of %0d with %s", late, n, follow_name)};

          // Check that the following store stays until its own operation closes
          if (follow == 1) begin
            if (closed_since(follow_line, start_edge + 1))
              fail($sformatf("empty_last_store n=%0d, %s: line %011h of the next operation left before that operation closed",
                             n, kind_name, follow_line));
            else if (open_count(follow_line) == 0)
              fail($sformatf("empty_last_store n=%0d, %s: the store line request of line %011h was not accepted",
                             n, kind_name, follow_line));
            start_edge = cycle;
            send(empty_closing_store(kind, y0 + 16));
            wait_beat_taken(closing_beat + 2, closing_edge);
            while (cycle <= closing_edge + BOUND + 1)
              @(posedge clk);
            lines.delete();
            lines.push_back(follow_line);
            if (late_lines(lines, start_edge, closing_edge, BOUND, latest) > 0) begin
              late_report = {late_report, ", the next operation's line"};
              late++;
            end
          end

          // Flush what stayed with a closing store that has a lane
          wait_quiet();
          if (late > 0) begin
            failed_rounds++;
            send(beats.spots(1'b1, 1'b1, H_R8, '{0}, '{round % 128}, '{500}));
            wait_quiet();
          end
          strict_mask.delete();
        end
        if (late_report != "")
          fail($sformatf("empty_last_store n=%0d, %s: lines not written back within %0d cycles of the op_last beat: %s",
                         n, kind_name, BOUND, late_report.substr(2, late_report.len() - 1)));
      end
    end
    $display("[%0d] empty_last_store: %0d rounds, %0d failed, latest sector %0d cycles after the op_last beat (bound %0d)",
             cycle, round, failed_rounds, latest, BOUND);
  endtask

  // Images with every format and swizzle, bounds cases and beat-number wrap
  task automatic run_bounds();
    logic [19:0] handles[16];
    beat_t b;
    int    width;
    int    height;
    int    kind;
    int    x;
    int    y;
    int    layer;
    for (int h = 0; h < 16; h++) begin
      handles[h] = 20'h40000 + 20'(h * 64 + 20 + h);
      width = 20 + h;
      height = 10 + h;
      define_handle(handles[h], image((h == 15) ? 48'hFFFF_FFFF_F000 : 48'h0000_A000_0000 + 48'(h) * 48'h0100_0000,
                                      (h == 14) ? 32'hFFFF_FF00 : 32'(h * 128), width, height, 3,
                                      (h == 13) ? 24'hFFFFFF : 256 + 64 * h, (h == 12) ? 32'hFFFF_FFFF : 32'h10000,
                                      h % 8, (h / 8) + 2 * (h % 2)));
    end
    define_handle(20'h4F001, image(48'h0000_B000_0000, 0, 0, 16, 1, 64, 0, 2, 0));
    define_handle(20'h4F002, image(48'h0000_B000_0000, 0, 16, 0, 1, 64, 0, 2, 0));
    define_handle(20'h4F003, image(48'h0000_B000_0000, 0, 16, 16, 0, 64, 0, 2, 0));
    for (int swizzle = 0; swizzle < 3; swizzle++)
      define_handle(20'h4F004 + 20'(swizzle), image(48'hFFF0_0000_0000 + 48'(swizzle) * 48'h1234_5678, 32'hFFFF_FFFF,
                                                    16'hFFFF, 16'hFFFF, 16'hFFFF, 24'hFFFFFF, 32'hFFFF_FFFF,
                                                    5 + swizzle, swizzle));

    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        write_config_idle(32'h7);
      phase(mode == 0 ? "drop: every format and swizzle" : "clamp: every format and swizzle");
      for (int i = 0; i < 96; i++) begin
        int h;
        h = i % 16;
        b = beats.blank(i % 3 == 1, (i % 4) == 3, handles[h], 16'(next_random(rng_test)) | 16'h0101);
        for (int lane = 0; lane < 16; lane++) begin
          kind = test_random(6);
          x = test_random(64);
          y = test_random(64);
          layer = test_random(6);
          case (kind)
            0: b = beats.place(b, lane, 20 + h, y % 10, layer % 3);
            1: b = beats.place(b, lane, x % 20, 10 + h + y % 3, layer % 3);
            2: b = beats.place(b, lane, x % 20, y % 10, 3 + layer % 2);
            3: b = beats.place(b, lane, 16'hFFFF, 16'hFFFF, 16'hFFFF);
            default: b = beats.place(b, lane, x % (20 + h), y % (10 + h), layer % 3);
          endcase
        end
        send(b);
      end
      wait_quiet();

      phase("zero extents and empty masks");
      for (int i = 0; i < 12; i++) begin
        b = beats.row(i % 2 == 1, 1'b1, 20'h4F001 + 20'(i % 3), 0, 0);
        send(b);
        b = beats.row(i % 2 == 0, 1'b1, handles[i], 0, 0);
        b.lane_mask = '0;
        send(b);
        b = beats.row(1'b0, 1'b1, handles[i], 1000, 0);
        send(b);
      end
      wait_quiet();
    end
    write_config_idle(32'h5);

    phase("full-width products and the 48-bit wrap");
    for (int i = 0; i < 24; i++) begin
      b = beats.blank(i % 2 == 0, 1'b1, 20'h4F004 + 20'(i % 3), 16'hFFFF);
      for (int lane = 0; lane < 16; lane++) begin
        x = 16'hFFFE - test_random(4096);
        y = 16'hFFFE - test_random(4096);
        layer = 16'hFFFE - test_random(256);
        b = beats.place(b, lane, x, y, layer);
      end
      send(b);
    end
    for (int i = 0; i < 6; i++)
      send(beats.row(1'b0, 1'b1, 20'h4F004 + 20'(i % 3), 16'hFFF0, 16'hFFFE));
    wait_quiet();

    phase("beat numbers past 256");
    for (int i = 0; i < 200; i++) begin
      b = beats.blank(i % 2 == 0, (i % 10) == 9, handles[i % 16], 16'hFFFF);
      for (int lane = 0; lane < 16; lane++)
        b = beats.place(b, lane, (i + lane) % 20, (i / 20) % 10, 1);
      send(b);
    end
    wait_quiet();
    $display("[%0d] %0d beats, beat number now %0d", cycle, beats_accepted, model.beat_count % 256);

    case_empty_last_store();
  endtask

  task automatic run_ring_access();
    logic [19:0] late;
    logic [31:0] answer;
    int unsigned order;
    logic [47:0] value;
    prefill(H_RGBA8);
    prefill(H_R16);

    phase("reg_address reads and writes");
    ring_access(1'b0, 6'h00, 32'd0, answer);
    if (answer !== 32'h5)
      fail($sformatf("CONFIG reads %08h after reset, expected 5", answer));
    poll_config_current();
    ring_access(1'b1, 6'h01, 32'hFFFF_FFFF, answer);
    ring_access(1'b1, 6'h01, 32'h0000_0002, answer);
    for (int reg_address = 2; reg_address < 64; reg_address++) begin
      ring_send(flit(1'b1, 1'b0, RING_ID, 6'(reg_address), next_random(rng_test)), order);
      ring_send(flit(1'b0, 1'b0, RING_ID, 6'(reg_address), next_random(rng_test)), order);
    end
    ring_wait(order, answer);

    phase("flits for other stations, responses and idle flits");
    for (int i = 0; i < 64; i++) begin
      case (i % 4)
        0: value = flit(1'(i), 1'b0, RING_ID ^ 7'(1 + i), 6'(i), next_random(rng_test));
        1: value = flit(1'b1, 1'b1, RING_ID, 6'h00, next_random(rng_test));
        2: begin
          value[47:32] = 16'(next_random(rng_test)) & 16'h7FFF;
          value[31:0] = next_random(rng_test);
        end
        default: value = flit(1'b0, 1'b0, RING_ID, 6'(i % 3), 32'd0);
      endcase
      ring_send(value, order);
    end
    ring_wait(order, answer);

    phase("CONFIG writes at idle");
    write_config_idle(32'hFFFF_FFFB);
    send(beats.probe(H_RGBA8, 1));
    write_config_idle(32'h1);
    send(beats.probe(H_RGBA8, 2));
    wait_quiet();

    phase("enable cleared");
    write_config_idle(32'h4);
    send(beats.row(1'b0, 1'b1, H_RGBA8, 0, 3));
    wait_cycles(200);
    if (!op_presenting)
      fail("a beat was taken while CONFIG.enable was clear");
    ring_access(1'b1, 6'h00, 32'h5, answer);
    core_enable = 1'b1;
    core_clamp = 1'b0;
    wait_quiet();
    poll_config_current();

    phase("configuration update during traffic");
    ring_noise = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 24; i++)
        send(beats.probe(H_RGBA8, 4 + i, 1'b0));
      wait_taken();
      write_config_in_operation(round == 0 ? 32'h7 : 32'h5);
      for (int i = 0; i < 23; i++)
        send(beats.row(i % 2 == 0, 1'b0, (i % 2 == 0) ? H_R16 : H_RGBA8, 16 * (i % 4), 30 + i));
      send(beats.probe(H_RGBA8, 60));
      for (int i = 0; i < 24; i++)
        send(beats.probe(H_RGBA8, 61 + i));
      wait_quiet();
      poll_config_current();
    end
    ring_noise = 1'b0;
    write_config_idle(32'h5);

    // The last beat of an operation waits for its descriptor in either column
    // while an update is wanted: the core takes the update only after it, so
    // the beat is clamped or dropped as its operation's other beats were
    phase("configuration update wanted while the last beat waits for its descriptor");
    for (int round = 0; round < 4; round++) begin
      late = 20'h1F032 + 20'(round << 12);
      define_handle(late, decode_descriptor(descriptor_table[H_RGBA8]));
      send(beats.probe(H_RGBA8, 90 + round, 1'b0));
      wait_quiet();
      if (model.beat_count % 2 != round % 2) begin
        send(beats.probe(H_RGBA8, 94 + round, 1'b0));
        wait_quiet();
      end
      write_config_in_operation(round % 2 == 0 ? 32'h7 : 32'h5);
      miss_ready_percent = 0;
      send(beats.probe(late, 98 + round));
      wait_cycles(300);
      miss_ready_percent = 100;
      wait_quiet();
      poll_config_current();
    end
    send(beats.probe(H_RGBA8, 102));
    wait_quiet();
  endtask

  task automatic run_random();
    logic [19:0] handles[10];
    beat_t       b;
    int          length;
    int          pool;
    int          core_reset_at;
    int          ring_reset_at;
    int          idle_update_at;
    int          open_update_at;
    int          x0;
    int          y0;
    int          layer;
    bit          store;
    logic [19:0] handle;
    logic [15:0] mask;
    int unsigned gap;
    int          x;
    int          y;
    logic [47:0] base;
    logic [31:0] mip_offset;
    int          width;
    int          height;
    int          layers;
    int          pitch;
    int          format;
    int          swizzle;
    for (int h = 0; h < 10; h++) begin
      handles[h] = 20'h60000 + 20'(h * 64 + 30 + (h % 7));
      if (h == 9)
        handles[h] = handles[2] ^ 20'h10000;
      base = 48'h0000_C000_0000 + 48'(test_random(4)) * 48'h1000;
      mip_offset = 32'(test_random(4) * 256);
      width = 24 + test_random(40);
      height = 8 + test_random(24);
      layers = 1 + test_random(3);
      pitch = 128 * (1 + test_random(4));
      format = test_random(8);
      swizzle = test_random(4);
      define_handle(handles[h], image(base, mip_offset, width, height, layers, pitch, 32'h4000, format, swizzle));
    end
    idle_update_at = 30 + test_random(40);
    core_reset_at = 80 + test_random(40);
    open_update_at = 130 + test_random(40);
    ring_reset_at = 190 + test_random(40);
    for (int operation = 0; operation < 260; operation++) begin
      if (operation % 20 == 0) begin
        request_ready_percent = 30 + test_random(71);
        data_ready_percent = 30 + test_random(71);
        miss_ready_percent = 30 + test_random(71);
        hold_store_requests = test_random(4) == 0;
        op_idle_percent = test_random(3) * 10;
        ret_valid_percent = test_random(100);
        ring_noise = test_random(2) == 1;
        fill_latency_min = 1 + test_random(4);
        fill_latency_max = fill_latency_min + test_random(40);
        phase($sformatf("random: operation %0d, ready %0d/%0d/%0d%%, hold %0b, idle %0d%%", operation,
                        request_ready_percent, data_ready_percent, miss_ready_percent, hold_store_requests,
                        op_idle_percent));
      end

      // One operation of 1 to 6 beats, mostly under one handle
      length = 1 + test_random(6);
      pool = test_random(10);
      for (int i = 0; i < length; i++) begin
        store = test_random(2) == 1;
        handle = handles[pool];
        if (test_random(4) == 0)
          handle = handles[test_random(10)];
        mask = 16'hFFFF;
        if (test_random(8) == 0)
          mask = 16'(next_random(rng_test));
        b = beats.blank(store, i == length - 1, handle, mask);
        x0 = test_random(48);
        y0 = test_random(24);
        layer = test_random(3);
        for (int lane = 0; lane < 16; lane++)
          if (test_random(8) == 0) begin
            x = test_random(64);
            y = test_random(32);
            b = beats.place(b, lane, x, y, test_random(4));
          end else
            b = beats.place(b, lane, x0 + lane % 8, y0 + lane / 8, layer);
        gap = 0;
        if (test_random(4) == 0)
          gap = test_random(5);
        send(b, gap);
      end
      if (test_random(8) == 0) begin
        fill_extra_edge.push_back(cycle + test_random(30));
        fill_extra_handle.push_back(handles[test_random(10)]);
      end

      // Configuration updates and resets at their drawn places
      if (operation == idle_update_at) begin
        phase("random: CONFIG update between operations");
        write_config_idle(32'h7);
      end
      if (operation == open_update_at) begin
        phase("random: CONFIG update inside an operation");
        send(beats.blank(1'b0, 1'b0, handles[pool], 16'hFFFF));
        wait_taken();
        write_config_in_operation(32'h5);
        send(beats.blank(1'b1, 1'b1, handles[pool], 16'h00FF));
      end
      if (operation == core_reset_at) begin
        phase("random: core reset");
        core_reset_request = 4 + test_random(30);
        @(posedge clk);
        while (core_reset_left > 0)
          @(posedge clk);
        wait_cycles(4);
      end
      if (operation == ring_reset_at) begin
        phase("random: ring reset");
        wait_taken();
        ring_reset_pulse(2 + test_random(6));
      end
      while (op_queue.size() > 16)
        @(posedge clk);
    end
    wait_quiet(12000);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    model = new();
    beats = new();
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_test = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    rng_core = 64'hD1B5_4A32_D192_ED03 ^ {seed, 32'd0};
    rng_ring = 64'h8CB9_2BA7_2F3D_8DD7 ^ {16'd0, seed, 16'd0};
    for (int i = 0; i < 8; i++) begin
      void'(next_random(rng_test));
      void'(next_random(rng_core));
      void'(next_random(rng_ring));
    end
    max_cycles = (test_name == "random") ? 40000 : (test_name == "r6_core_reset") ? 400000 : 30000;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_id = RING_ID;
    ring_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_last = 1'b0;
    op_store = 1'b0;
    op_handle = '0;
    op_lane_mask = '0;
    op_coord = '0;
    op_data = '0;
    l1req_ready = 1'b0;
    l1req_sd_ready = 1'b0;
    desc_miss_ready = 1'b0;
    desc_fill_valid = 1'b0;
    desc_fill_handle = '0;
    desc_fill_data = '0;
    ret_in = '0;
    op_current = '0;
    op_presenting = 1'b0;
    beats_accepted = 0;
    lanes_accepted = 0;
    op_ready_seen = 1'b0;
    request_pending = 1'b0;
    request_previous = '0;
    data_pending = 1'b0;
    data_previous = '0;
    writeback_active = 1'b0;
    writeback_line = '0;
    writeback_sector = '0;
    hold_progress_edge = 0;
    miss_pending = 1'b0;
    miss_pending_handle = '0;
    miss_outstanding = 1'b0;
    miss_outstanding_handle = '0;
    miss_waiting = 1'b0;
    miss_waiting_handle = '0;
    miss_busy = 1'b0;
    load_requests_accepted = 0;
    store_requests_accepted = 0;
    sectors_accepted = 0;
    misses_accepted = 0;
    fills_sent = 0;
    last_progress_edge = 0;
    quiet_cycles = 0;
    ret_payload = '0;
    ret_beats = 0;
    fill_after_reset_valid = 1'b0;
    fill_after_reset_handle = '0;
    fill_during_reset_valid = 1'b0;
    fill_during_reset_handle = '0;
    fill_last_edge_valid = 1'b0;
    fill_last_edge_handle = '0;
    core_resets = 0;
    last_offers.delete();
    flit_driven_seq = 0;
    flit_next_seq = 0;
    after_ring_reset_valid = 1'b0;
    after_ring_reset_flit = '0;
    after_ring_reset_seq = 0;
    flits_checked = 0;
    answers_checked = 0;
    op_gap_left = -1;
    op_idle_percent = 0;
    request_ready_percent = 100;
    data_ready_percent = 100;
    miss_ready_percent = 100;
    hold_store_requests = 1'b0;
    hold_all_requests = 1'b0;
    deadlocks = 0;
    stall_request_line = '0;
    stall_request_cycles = 0;
    stall_sector_line = '0;
    stall_sector_cycles = 0;
    follow_fill_valid = 1'b0;
    follow_fill_handle = '0;
    release_delay = 0;
    release_edge = -1;
    stream_check = 1'b0;
    stream_stalls = 0;
    fill_latency_min = 4;
    fill_latency_max = 16;
    decoy_fills = 1'b0;
    ret_valid_percent = 30;
    ret_known = 1'b0;
    core_fall = 0;
    core_rise = -1;
    core_reset_request = 0;
    core_reset_left = 0;
    core_flushed = 1'b0;
    core_domain_reset = 1'b1;
    core_domain_since = 0;
    ring_fall = 0;
    ring_rise = -1;
    ring_reset_request = 0;
    ring_reset_left = 0;
    ring_config = 3'h5;
    core_clamp = 1'b0;
    core_enable = 1'b1;
    pending_valid = 1'b0;
    op_open = 1'b0;
    probe_dual = 1'b0;
    probe_choice = -1;
    status_current_expect = -1;
    ring_noise = 1'b0;
    ring_busy = 1'b0;
    ring_write_edge = 0;
    ring_flits_passed = 0;
    ring_flits_dropped = 0;
    log_enable = 1'b0;
    completion_bound = 0;
    last_accept_edge = 0;
    open_total = 0;
    for (int s = 0; s < 64; s++) begin
      cache_valid[s] = 1'b0;
      cache_handle[s] = '0;
    end

    run_done = 1'b0;
    $display("run %s, seed %0d, clock period %0d ps, ring clock 4000 ps", test_name, seed, clock_period_ps());
    define_common();

    // Power-up reset: a few cycles of each clock
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_rise = int'(cycle);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_rise = int'(ring_edges);
    wait_op_ready();
    phase($sformatf("%s after the initial CONFIG fetch", test_name));

    case (test_name)
      "workload":      run_workload();
      "r2_store_load": run_store_load();
      "r3_return_beat": run_return_beat();
      "r4_handles":    run_handles();
      "r5_slot_reuse": run_slot_reuse();
      "r6_core_reset": run_core_reset();
      "r7_ring_reset": run_ring_reset();
      "miss_fill":     run_miss_fill();
      "backpressure":  run_backpressure();
      "bounds":        run_bounds();
      "ring_access":   run_ring_access();
      "random":        run_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
    finish_run(H_SCRATCH, 8 * int'(cycle % 100));
  end

endmodule
