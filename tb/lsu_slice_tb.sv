// Address-slice partition testbench

module lsu_slice_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import lsu_ref_pkg::*;

  // Partition ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         lane_valid;
  logic         lane_second;
  logic [3:0]   lane_mask;
  logic [191:0] lane_coord;
  logic [383:0] lane_data;
  logic         lane_store;
  logic         lane_last;
  logic [7:0]   lane_beat;
  logic         desc_valid;
  logic         desc_hit;
  logic [47:0]  desc_base;
  logic [31:0]  desc_mip_offset;
  logic [15:0]  desc_width;
  logic [15:0]  desc_height;
  logic [15:0]  desc_layers;
  logic [23:0]  desc_pitch;
  logic [31:0]  desc_array_stride;
  logic [2:0]   desc_format;
  logic [1:0]   desc_swizzle;
  logic         cfg_oob_clamp;
  wire          tag_valid;
  wire  [407:0] tag_lane;
  wire  [5:0]   tag_slot;
  wire          tag_store;
  wire          tag_last;
  wire  [7:0]   tag_beat;
  logic         tag_pop;
  logic         stage_rd_valid;
  logic [5:0]   stage_rd_slot;
  wire  [511:0] stage_rd_data;
  wire          stage_rd_done;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  lsu_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_valid        (lane_valid),
    .lane_second       (lane_second),
    .lane_mask         (lane_mask),
    .lane_coord        (lane_coord),
    .lane_data         (lane_data),
    .lane_store        (lane_store),
    .lane_last         (lane_last),
    .lane_beat         (lane_beat),
    .desc_valid        (desc_valid),
    .desc_hit          (desc_hit),
    .desc_base         (desc_base),
    .desc_mip_offset   (desc_mip_offset),
    .desc_width        (desc_width),
    .desc_height       (desc_height),
    .desc_layers       (desc_layers),
    .desc_pitch        (desc_pitch),
    .desc_array_stride (desc_array_stride),
    .desc_format       (desc_format),
    .desc_swizzle      (desc_swizzle),
    .cfg_oob_clamp     (cfg_oob_clamp),
    .tag_valid         (tag_valid),
    .tag_lane          (tag_lane),
    .tag_slot          (tag_slot),
    .tag_store         (tag_store),
    .tag_last          (tag_last),
    .tag_beat          (tag_beat),
    .tag_pop           (tag_pop),
    .stage_rd_valid    (stage_rd_valid),
    .stage_rd_slot     (stage_rd_slot),
    .stage_rd_data     (stage_rd_data),
    .stage_rd_done     (stage_rd_done),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // One beat of eight lanes as the column hands it to the partition
  typedef struct {
    logic [7:0]   mask;
    logic [383:0] coord;
    logic [767:0] data;
    logic         store;
    logic         last;
    logic [7:0]   number;
    descriptor_t  desc;
    logic         clamp;
  } slice_beat_t;

  // What one cycle drives onto the input ports
  typedef struct {
    logic         lane_valid;
    logic         lane_second;
    logic [3:0]   mask;
    logic [191:0] coord;
    logic [383:0] data;
    logic         store;
    logic         last;
    logic [7:0]   number;
    logic         desc_valid;
    logic         desc_hit;
    descriptor_t  desc;
    logic         clamp;
  } half_t;

  typedef struct {
    logic [407:0] tags;
    logic [5:0]   slot;
    logic         store;
    logic         last;
    logic [7:0]   number;
    logic [511:0] texels;
  } tag_expect_t;

  typedef struct {
    logic [5:0]   slot;
    logic [511:0] texels;
  } read_expect_t;

  // Run control
  string       test_name;
  int unsigned seed;
  int unsigned max_cycles;
  int          errors = 0;
  int unsigned cycle = 0;
  logic [63:0] rng;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return next_random() % limit;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR %s", cycle, message);
    if (errors == 41)
      $display("[%0d] further errors not printed", cycle);
  endfunction

  // Clock from the run's period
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Reference: tags and staged texels of a beat
  // ------------------------------------------------------------------

  // Widen a lane's 96 component bits to {c3, c2, c1, c0}
  function automatic logic [127:0] components(logic [95:0] lane);
    return {16'd0, lane[95:80], 16'd0, lane[79:64], lane[63:0]};
  endfunction

  function automatic tag_expect_t expect_beat(slice_beat_t b, logic [5:0] slot);
    tag_expect_t want;
    logic [47:0] address;
    logic        keep;
    logic [1:0]  size;
    size = texel_size(b.desc.format);
    want.slot = slot;
    want.store = b.store;
    want.last = b.last;
    want.number = b.number;
    for (int lane = 0; lane < 8; lane++) begin
      keep = b.mask[lane] && lane_address(b.desc, b.clamp, b.coord[48*lane +: 48], address);
      want.tags[51*lane +: 51] = {address, size, keep};
      want.texels[64*lane +: 64] = pack_texel(b.desc.format, components(b.data[96*lane +: 96]));
    end
    return want;
  endfunction

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  half_t        drive_queue[$];
  tag_expect_t  tag_queue[$];
  read_expect_t read_queue[$];
  read_expect_t read_wait[$];
  logic [511:0] staged[64];
  logic [63:0]  staged_known;
  logic [63:0]  slot_busy;
  logic [63:0]  slot_unread;
  logic [5:0]   next_slot;
  logic [7:0]   next_number;
  int unsigned  outstanding;
  int unsigned  pop_percent;
  int unsigned  pop_wait;
  int unsigned  read_gap;
  int unsigned  read_age;
  logic         read_held;
  logic [511:0] read_held_data;
  logic         in_reset;
  logic         run_done = 1'b1;

  int unsigned  beats_taken;
  int unsigned  beats_refused;
  int unsigned  tags_checked;
  int unsigned  lanes_checked;
  int unsigned  reads_checked;
  int unsigned  rereads_checked;

  // ------------------------------------------------------------------
  // Input driver
  // ------------------------------------------------------------------

  // Idle inputs carry noise that the partition must ignore
  function automatic void drive_idle();
    lane_valid = 1'b0;
    lane_second = 1'(next_random());
    lane_mask = 4'(next_random());
    for (int word = 0; word < 6; word++)
      lane_coord[32*word +: 32] = next_random();
    for (int word = 0; word < 12; word++)
      lane_data[32*word +: 32] = next_random();
    lane_store = 1'(next_random());
    lane_last = 1'(next_random());
    lane_beat = 8'(next_random());
    desc_valid = 1'b0;
    desc_hit = 1'(next_random());
    desc_base = {16'(next_random()), next_random()};
    desc_width = 16'(next_random());
    desc_format = 3'(next_random());
  endfunction

  function automatic void drive_half(half_t h);
    lane_valid = h.lane_valid;
    lane_second = h.lane_second;
    lane_mask = h.mask;
    lane_coord = h.coord;
    lane_data = h.data;
    lane_store = h.store;
    lane_last = h.last;
    lane_beat = h.number;
    desc_valid = h.desc_valid;
    desc_hit = h.desc_hit;
    desc_base = h.desc.base;
    desc_mip_offset = h.desc.mip_offset;
    desc_width = h.desc.width;
    desc_height = h.desc.height;
    desc_layers = h.desc.layers;
    desc_pitch = h.desc.pitch;
    desc_array_stride = h.desc.array_stride;
    desc_format = h.desc.format;
    desc_swizzle = h.desc.swizzle;
    cfg_oob_clamp = h.clamp;
  endfunction

  // A descriptor of random fields, for the second half where no field is read
  function automatic descriptor_t noise_descriptor();
    descriptor_t d;
    d.base = {16'(next_random()), next_random()};
    d.mip_offset = next_random();
    d.width = 16'(next_random());
    d.height = 16'(next_random());
    d.layers = 16'(next_random());
    d.pitch = 24'(next_random());
    d.array_stride = next_random();
    d.format = 3'(next_random());
    d.swizzle = 2'(next_random());
    return d;
  endfunction

  function automatic half_t half_of(slice_beat_t b, bit second);
    half_t h;
    h.lane_valid = 1'b1;
    h.lane_second = second;
    h.mask = second ? b.mask[7:4] : b.mask[3:0];
    h.coord = second ? b.coord[383:192] : b.coord[191:0];
    h.data = second ? b.data[767:384] : b.data[383:0];
    h.store = b.store;
    h.last = b.last;
    h.number = b.number;
    h.desc_valid = !second;
    h.desc_hit = 1'b1;
    h.desc = second ? noise_descriptor() : b.desc;
    h.clamp = second ? 1'(next_random()) : b.clamp;
    return h;
  endfunction

  // Queue a beat that hits; its tags and slot are expected
  function automatic void offer_taken(slice_beat_t b);
    tag_expect_t want;
    want = expect_beat(b, next_slot);
    tag_queue.push_back(want);
    if (b.store) begin
      slot_busy[next_slot] = 1'b1;
      slot_unread[next_slot] = 1'b1;
      next_slot++;
    end
    outstanding++;
    beats_taken++;
    drive_queue.push_back(half_of(b, 1'b0));
    drive_queue.push_back(half_of(b, 1'b1));
  endfunction

  // Queue a beat that the partition must drop: a miss, with lane_valid gated as
  // the top gates it or left high, or a descriptor with no half offered
  function automatic void offer_refused(slice_beat_t b, int kind);
    half_t first;
    first = half_of(b, 1'b0);
    case (kind)
      0: begin
        first.desc_hit = 1'b0;
        first.lane_valid = 1'b0;
      end
      1: first.desc_hit = 1'b0;
      default: first.lane_valid = 1'b0;
    endcase
    beats_refused++;
    drive_queue.push_back(first);
    drive_queue.push_back(half_of(b, 1'b1));
  endfunction

  // ------------------------------------------------------------------
  // Monitors, once a cycle at the falling edge
  // ------------------------------------------------------------------

  function automatic void check_tags(tag_expect_t want);
    logic [50:0] got;
    logic [50:0] expected_tag;
    tags_checked++;
    if (tag_store !== want.store || tag_last !== want.last || tag_beat !== want.number)
      fail($sformatf("beat %0d: store %b last %b beat %0d, expected store %b last %b beat %0d", want.number,
                     tag_store, tag_last, tag_beat, want.store, want.last, want.number));
    if (want.store && tag_slot !== want.slot)
      fail($sformatf("store beat %0d: slot %0d, expected %0d", want.number, tag_slot, want.slot));
    for (int lane = 0; lane < 8; lane++) begin
      got = tag_lane[51*lane +: 51];
      expected_tag = want.tags[51*lane +: 51];
      if (got[2:0] !== expected_tag[2:0])
        fail($sformatf("beat %0d lane %0d: size and valid %b, expected %b", want.number, lane, got[2:0],
                       expected_tag[2:0]));
      else if (expected_tag[0] && got[50:3] !== expected_tag[50:3])
        fail($sformatf("beat %0d lane %0d: address %012h, expected %012h", want.number, lane, got[50:3],
                       expected_tag[50:3]));
      if (expected_tag[0])
        lanes_checked++;
    end
  endfunction

  // Compare the head, pop it, and skip the cycle before the next head stands
  function automatic void tag_monitor();
    tag_expect_t want;
    tag_pop = 1'b0;
    if (tag_valid !== 1'b0 && tag_valid !== 1'b1) begin
      fail("tag_valid unknown");
      return;
    end
    if (pop_wait > 0) begin
      pop_wait--;
      return;
    end
    if (!tag_valid)
      return;
    if (tag_queue.size() == 0) begin
      fail($sformatf("tag_valid with no beat expected (beat %0d, store %b)", tag_beat, tag_store));
      tag_pop = 1'b1;
      pop_wait = 1;
      return;
    end
    if (pick(100) >= pop_percent)
      return;
    want = tag_queue.pop_front();
    check_tags(want);
    if (want.store) begin
      staged[want.slot] = want.texels;
      staged_known[want.slot] = 1'b1;
      slot_busy[want.slot] = 1'b0;
    end
    tag_pop = 1'b1;
    pop_wait = 1;
    outstanding--;
  endfunction

  // Reads go out at most every second cycle and are answered in order
  function automatic void read_monitor();
    read_expect_t want;
    stage_rd_valid = 1'b0;
    read_gap++;
    if (stage_rd_done !== 1'b0 && stage_rd_done !== 1'b1)
      fail("stage_rd_done unknown");
    else if (stage_rd_done) begin
      if (read_wait.size() == 0)
        fail("stage_rd_done with no read asked");
      else begin
        want = read_wait.pop_front();
        for (int lane = 0; lane < 8; lane++)
          if (stage_rd_data[64*lane +: 64] !== want.texels[64*lane +: 64])
            fail($sformatf("slot %0d lane %0d: staged texel %016h, expected %016h", want.slot, lane,
                           stage_rd_data[64*lane +: 64], want.texels[64*lane +: 64]));
        if (slot_unread[want.slot])
          reads_checked++;
        else
          rereads_checked++;
        slot_unread[want.slot] = 1'b0;
        read_held = 1'b1;
        read_held_data = stage_rd_data;
        read_age = 0;
      end
    end else if (read_held && stage_rd_data !== read_held_data)
      fail("stage_rd_data changed with no read");
    if (read_wait.size() > 0) begin
      read_age++;
      if (read_age > 6) begin
        fail($sformatf("no stage_rd_done for slot %0d", read_wait[0].slot));
        void'(read_wait.pop_front());
        read_age = 0;
      end
    end
    if (read_queue.size() > 0 && read_gap >= 2 && read_wait.size() == 0) begin
      want = read_queue.pop_front();
      stage_rd_valid = 1'b1;
      stage_rd_slot = want.slot;
      read_wait.push_back(want);
      read_gap = 0;
      read_age = 0;
    end else
      stage_rd_slot = 6'(next_random());
  endfunction

  function automatic void cycle_step();
    if (scan_out !== 16'd0)
      fail("scan_out is not tied low");
    if (in_reset)
      return;
    tag_monitor();
    read_monitor();
    if (drive_queue.size() > 0)
      drive_half(drive_queue.pop_front());
    else
      drive_idle();
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles reached", max_cycles));
      finish_run();
    end
  endfunction

  always @(negedge clk)
    if (!run_done)
      cycle_step();

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  function automatic descriptor_t random_descriptor();
    descriptor_t d;
    int          shape;
    d = noise_descriptor();
    shape = pick(10);
    if (shape == 0)
      d.base[47:36] = 12'hFFF;
    if (shape < 7) begin
      d.width = 16'(1 + pick(64));
      d.height = 16'(1 + pick(64));
      d.layers = 16'(1 + pick(4));
    end else if (shape == 7)
      case (pick(3))
        0: d.width = 16'd0;
        1: d.height = 16'd0;
        default: d.layers = 16'd0;
      endcase
    return d;
  endfunction

  function automatic logic [15:0] random_coordinate(logic [15:0] extent);
    case (pick(8))
      0: return 16'(next_random());
      1: return extent;
      2: return 16'hFFFF;
      default: return (extent == 0) ? 16'd0 : 16'(pick(32'(extent)));
    endcase
  endfunction

  function automatic slice_beat_t random_beat(descriptor_t d, logic clamp, bit store);
    slice_beat_t b;
    b.desc = d;
    b.clamp = clamp;
    b.store = store;
    b.last = pick(4) == 0;
    b.number = next_number;
    next_number++;
    case (pick(10))
      0: b.mask = 8'h00;
      1, 2, 3: b.mask = 8'hFF;
      default: b.mask = 8'(next_random());
    endcase
    for (int lane = 0; lane < 8; lane++) begin
      b.coord[48*lane +: 48] = {random_coordinate(d.layers), random_coordinate(d.height),
                                random_coordinate(d.width)};
      for (int word = 0; word < 3; word++)
        b.data[96*lane + 32*word +: 32] = next_random();
    end
    return b;
  endfunction

  task automatic phase(string name);
    $display("[%0d] phase %s", cycle, name);
  endtask

  // Wait until the slot for a new store is free and the queue has room
  task automatic wait_room(bit store);
    int unsigned start;
    start = cycle;
    while ((outstanding >= 8 || drive_queue.size() > 2 ||
            (store && (slot_busy[next_slot] || slot_unread[next_slot] || read_slot_pending(next_slot)))) &&
           cycle - start < 2000)
      @(posedge clk);
    if (cycle - start >= 2000)
      fail("no room for a beat in 2000 cycles");
  endtask

  function automatic bit read_slot_pending(logic [5:0] slot);
    foreach (read_queue[i])
      if (read_queue[i].slot == slot)
        return 1'b1;
    foreach (read_wait[i])
      if (read_wait[i].slot == slot)
        return 1'b1;
    return 1'b0;
  endfunction

  // Ask for a slot whose texels are staged and not about to be replaced
  function automatic void read_slot(logic [5:0] slot);
    read_expect_t r;
    r.slot = slot;
    r.texels = staged[slot];
    read_queue.push_back(r);
  endfunction

  // First reads of the staged store beats, and now and then a slot read again
  function automatic void schedule_reads(int unsigned reread_percent);
    logic [5:0] slot;
    for (int s = 0; s < 64; s++) begin
      slot = 6'(s);
      if (slot_unread[slot] && staged_known[slot] && !slot_busy[slot] && !read_slot_pending(slot))
        read_slot(slot);
    end
    if (pick(100) < reread_percent) begin
      slot = 6'(next_random());
      if (staged_known[slot] && !slot_busy[slot] && !slot_unread[slot] && !read_slot_pending(slot))
        read_slot(slot);
    end
  endfunction

  task automatic wait_drained(int unsigned timeout = 3000);
    int unsigned start;
    start = cycle;
    while ((drive_queue.size() > 0 || tag_queue.size() > 0 || read_queue.size() > 0 || read_wait.size() > 0 ||
            slot_unread != 0) && cycle - start < timeout) begin
      schedule_reads(0);
      @(posedge clk);
    end
    if (cycle - start >= timeout)
      fail($sformatf("not drained after %0d cycles: %0d halves, %0d tags, %0d reads left", timeout,
                     drive_queue.size(), tag_queue.size(), read_queue.size() + read_wait.size()));
    repeat (12) @(posedge clk);
    if (tag_valid !== 1'b0)
      fail("tag_valid high with every expected beat popped");
  endtask

  task automatic core_reset(int unsigned length);
    phase("core reset in mid-traffic");
    @(negedge clk);
    in_reset = 1'b1;
    rst_n = 1'b0;
    drive_idle();
    tag_pop = 1'b0;
    stage_rd_valid = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    drive_queue.delete();
    tag_queue.delete();
    read_queue.delete();
    read_wait.delete();
    staged_known = '0;
    slot_busy = '0;
    slot_unread = '0;
    next_slot = '0;
    outstanding = 0;
    pop_wait = 0;
    read_held = 1'b0;
    in_reset = 1'b0;
  endtask

  // Random beats, misses among them, with random pops, reads and re-reads
  task automatic run_stream();
    descriptor_t d;
    logic        clamp;
    slice_beat_t b;
    int          kind;
    d = random_descriptor();
    clamp = 1'b0;
    for (int i = 0; i < 900; i++) begin
      if (i % 150 == 0) begin
        pop_percent = 30 + pick(71);
        phase($sformatf("stream: beat %0d, pops at %0d%%", i, pop_percent));
      end
      if (pick(4) == 0) begin
        d = random_descriptor();
        clamp = 1'(next_random());
      end
      b = random_beat(d, clamp, pick(2) == 1);
      wait_room(b.store);
      kind = pick(12);
      if (kind < 3)
        offer_refused(b, kind);
      else
        offer_taken(b);
      schedule_reads(40);
      repeat (pick(3)) @(posedge clk);
      if (i == 450)
        core_reset(3 + pick(4));
    end
    wait_drained();
  endtask

  // The qualifiers of a first half, and slots read more than once
  task automatic run_qualifiers();
    descriptor_t d;
    slice_beat_t b;
    slice_beat_t c;
    logic [5:0]  recent[$];
    pop_percent = 100;
    d = random_descriptor();
    d.width = 16'd64;
    d.height = 16'd64;
    d.layers = 16'd2;

    phase("a miss is dropped with its second half, also with lane_valid high");
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < 8; i++) begin
        b = random_beat(d, 1'b0, i % 2 == 0);
        b.mask = 8'hFF;
        wait_room(1'b1);
        offer_refused(b, kind);
        c = random_beat(d, 1'b0, 1'b1);
        wait_room(1'b1);
        offer_taken(c);
        repeat (i % 3) @(posedge clk);
      end
    wait_drained();

    phase("halves offered back to back after a dropped beat");
    for (int i = 0; i < 16; i++) begin
      b = random_beat(d, 1'b1, 1'b1);
      wait_room(1'b1);
      offer_refused(b, i % 3);
      b = random_beat(d, 1'b1, 1'b1);
      offer_taken(b);
      b = random_beat(d, 1'b0, 1'b0);
      offer_refused(b, (i + 1) % 3);
      b = random_beat(d, 1'b0, i % 2 == 1);
      wait_room(b.store);
      offer_taken(b);
    end
    wait_drained();

    phase("each slot read again, with other texels through the pipes between");
    for (int i = 0; i < 128; i++) begin
      b = random_beat(d, 1'b0, 1'b1);
      wait_room(1'b1);
      recent.push_back(next_slot);
      offer_taken(b);
      b = random_beat(d, 1'b0, 1'b0);
      wait_room(1'b0);
      offer_taken(b);
      schedule_reads(0);
      if (recent.size() > 0 && staged_known[recent[0]] && !slot_unread[recent[0]] && !slot_busy[recent[0]] &&
          !read_slot_pending(recent[0]))
        read_slot(recent.pop_front());
    end
    wait_drained();
    for (int s = 0; s < 64; s++) begin
      b = random_beat(d, 1'b0, 1'b0);
      wait_room(1'b0);
      offer_taken(b);
      read_slot(6'(s));
      read_slot(6'(63 - s));
    end
    wait_drained();
  endtask

  // ------------------------------------------------------------------
  // End of a run
  // ------------------------------------------------------------------

  function automatic void finish_run();
    run_done = 1'b1;
    $display("[%0d] beats taken %0d, refused %0d, tags %0d (lanes %0d), reads %0d, reads again %0d", cycle,
             beats_taken, beats_refused, tags_checked, lanes_checked, reads_checked, rereads_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9E37_79B9_7F4A_7C15 ^ {seed, seed};
    for (int i = 0; i < 8; i++)
      void'(next_random());
    max_cycles = 20000;

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tag_pop = 1'b0;
    stage_rd_valid = 1'b0;
    stage_rd_slot = '0;
    desc_mip_offset = '0;
    desc_height = '0;
    desc_layers = '0;
    desc_pitch = '0;
    desc_array_stride = '0;
    desc_swizzle = '0;
    cfg_oob_clamp = 1'b0;
    drive_idle();
    staged_known = '0;
    slot_busy = '0;
    slot_unread = '0;
    next_slot = '0;
    next_number = '0;
    outstanding = 0;
    pop_percent = 70;
    pop_wait = 0;
    read_gap = 0;
    read_age = 0;
    read_held = 1'b0;
    in_reset = 1'b1;
    beats_taken = 0;
    beats_refused = 0;
    tags_checked = 0;
    lanes_checked = 0;
    reads_checked = 0;
    rereads_checked = 0;
    $display("run %s, seed %0d, clock period %0d ps", test_name, seed, clock_period_ps());

    // Reset for a few cycles, then start the monitors
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    run_done = 1'b0;

    case (test_name)
      "stream":     run_stream();
      "qualifiers": run_qualifiers();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
