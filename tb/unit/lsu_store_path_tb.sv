// Store and request path testbench: coalescer, crossbars, merge buffer, request channels

`timescale 1ns/1ps

module lsu_store_path_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    typedef struct {
        logic [15:0] valid;
        logic [40:0] line [16];
        logic [6:0]  offset [16];
        logic [63:0] texel [16];
        logic [1:0]  size;
        logic        store;
        logic        last;
        logic [7:0]  beat;
    } beat_t;

    typedef struct {
        logic [40:0]  line;
        logic [15:0]  mask;
        logic [111:0] offset;
        logic [7:0]   beat;
        logic         beat_last;
        logic [63:0]  bytes [16];
        logic [7:0]   known [16];
        logic [1:0]   size;
    } load_t;

    // Partition ports
    logic [3:0]    tag_valid;
    logic [1631:0] tag_lane;
    logic [23:0]   tag_slot;
    logic [3:0]    tag_store;
    logic [3:0]    tag_last;
    logic [31:0]   tag_beat;
    logic [3:0]    tag_pop;
    logic [1:0]    stage_rd_valid;
    logic [5:0]    stage_rd_slot [2];
    logic [511:0]  stage_rd_data [4];
    logic [3:0]    stage_rd_done;

    // Coalescer to the rest
    logic [1:0]   xbar_space;
    logic         req_valid;
    logic         req_take;
    logic         req_store;
    logic [40:0]  req_line;
    logic [15:0]  req_mask;
    logic [111:0] req_offset;
    logic [1:0]   req_size;
    logic [3:0]   req_sectors;
    logic [7:0]   req_beat;
    logic         req_beat_last;
    logic         req_op_last;
    logic         req_column;
    logic         store_flush;
    logic         preview_load;
    logic         preview_from_skid;
    logic [40:0]  preview_line;
    logic [1:0]   pop_column;
    logic         coal_busy;

    // Merge buffer, crossbars and request channels
    logic         req_space;
    logic         l1_push;
    logic         l1_push_store;
    logic [3:0]   l1_push_slot;
    logic         req_accept_store;
    logic [3:0]   req_accept_slot;
    logic         request_stalled;
    logic         job_valid;
    logic         job_column;
    logic [15:0]  job_mask;
    logic [111:0] job_offset;
    logic [1:0]   job_size;
    logic [3:0]   job_sector;
    logic         job_sector_last;
    logic         job_beat_last;
    logic [1:0]   job_soon_gather;
    logic [1:0]   job_soon_idle;
    logic [1:0]   staged_ready;
    logic [255:0] sector_data [2];
    logic [31:0]  sector_mask [2];
    logic [1:0]   staged_column_w;
    logic [1:0]   staged_column_e;
    logic [1:0]   staged_column;
    logic         sd_take;
    logic         sd_valid;
    logic [40:0]  sd_line;
    logic [1:0]   sd_sector;
    logic         sd_last;
    logic [3:0]   sd_slot;
    logic [255:0] sd_data;
    logic [31:0]  sd_mask;
    logic         sd_accept_last;
    logic [3:0]   sd_accept_slot;

    // L1 ports
    logic         l1req_valid;
    logic         l1req_ready;
    logic         l1req_store;
    logic [40:0]  l1req_line;
    logic [15:0]  l1req_lane_mask;
    logic [111:0] l1req_offset;
    logic [1:0]   l1req_size;
    logic [7:0]   l1req_beat;
    logic         l1req_beat_last;
    logic         l1req_sd_valid;
    logic         l1req_sd_ready;
    logic [40:0]  l1req_sd_line;
    logic [1:0]   l1req_sd_sector;
    logic         l1req_sd_last;
    logic [255:0] l1req_sd_data;
    logic [31:0]  l1req_sd_mask;

    lsu_coalescer u_coalescer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .tag_valid         (tag_valid),
        .tag_lane          (tag_lane),
        .tag_store         (tag_store),
        .tag_last          (tag_last),
        .tag_beat          (tag_beat),
        .tag_pop           (tag_pop),
        .xbar_space        (xbar_space),
        .req_valid         (req_valid),
        .req_take          (req_take),
        .req_store         (req_store),
        .req_line          (req_line),
        .req_mask          (req_mask),
        .req_offset        (req_offset),
        .req_size          (req_size),
        .req_sectors       (req_sectors),
        .req_beat          (req_beat),
        .req_beat_last     (req_beat_last),
        .req_op_last       (req_op_last),
        .req_column        (req_column),
        .store_flush       (store_flush),
        .preview_load      (preview_load),
        .preview_from_skid (preview_from_skid),
        .preview_line      (preview_line),
        .pop_column        (pop_column),
        .coal_busy         (coal_busy)
    );

    lsu_crossbar #(.COLUMN(0)) u_crossbar_w (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .tag_valid_north     (tag_valid[0]),
        .tag_store_north     (tag_store[0]),
        .tag_slot_north      (tag_slot[5:0]),
        .tag_lane_north      (tag_lane[407:0]),
        .tag_lane_south      (tag_lane[815:408]),
        .beat_popped         (pop_column[0]),
        .beat_space          (xbar_space[0]),
        .stage_rd_valid      (stage_rd_valid[0]),
        .stage_rd_slot       (stage_rd_slot[0]),
        .stage_rd_data_north (stage_rd_data[0]),
        .stage_rd_done_north (stage_rd_done[0]),
        .stage_rd_data_south (stage_rd_data[1]),
        .stage_rd_done_south (stage_rd_done[1]),
        .job_valid           (job_valid),
        .job_column          (job_column),
        .job_mask            (job_mask),
        .job_offset          (job_offset),
        .job_size            (job_size),
        .job_sector          (job_sector[1:0]),
        .job_sector_last     (job_sector_last),
        .job_beat_last       (job_beat_last),
        .job_soon_gather     (job_soon_gather[0]),
        .job_soon_idle       (job_soon_idle[0]),
        .staged_other        (staged_ready[1]),
        .staged_ready        (staged_ready[0]),
        .sector_data         (sector_data[0]),
        .sector_mask         (sector_mask[0]),
        .staged_column       (staged_column_w)
    );

    lsu_crossbar #(.COLUMN(1)) u_crossbar_e (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .tag_valid_north     (tag_valid[2]),
        .tag_store_north     (tag_store[2]),
        .tag_slot_north      (tag_slot[17:12]),
        .tag_lane_north      (tag_lane[1223:816]),
        .tag_lane_south      (tag_lane[1631:1224]),
        .beat_popped         (pop_column[1]),
        .beat_space          (xbar_space[1]),
        .stage_rd_valid      (stage_rd_valid[1]),
        .stage_rd_slot       (stage_rd_slot[1]),
        .stage_rd_data_north (stage_rd_data[2]),
        .stage_rd_done_north (stage_rd_done[2]),
        .stage_rd_data_south (stage_rd_data[3]),
        .stage_rd_done_south (stage_rd_done[3]),
        .job_valid           (job_valid),
        .job_column          (job_column),
        .job_mask            (job_mask),
        .job_offset          (job_offset),
        .job_size            (job_size),
        .job_sector          (job_sector[3:2]),
        .job_sector_last     (job_sector_last),
        .job_beat_last       (job_beat_last),
        .job_soon_gather     (job_soon_gather[1]),
        .job_soon_idle       (job_soon_idle[1]),
        .staged_other        (staged_ready[0]),
        .staged_ready        (staged_ready[1]),
        .sector_data         (sector_data[1]),
        .sector_mask         (sector_mask[1]),
        .staged_column       (staged_column_e)
    );

    assign staged_column = staged_column_w | staged_column_e;

    lsu_merge_buffer u_merge_buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .req_valid         (req_valid),
        .req_store         (req_store),
        .req_line          (req_line),
        .req_mask          (req_mask),
        .req_offset        (req_offset),
        .req_size          (req_size),
        .req_sectors       (req_sectors),
        .req_beat_last     (req_beat_last),
        .req_op_last       (req_op_last),
        .req_column        (req_column),
        .req_take          (req_take),
        .store_flush       (store_flush),
        .preview_load      (preview_load),
        .preview_from_skid (preview_from_skid),
        .preview_line      (preview_line),
        .req_space         (req_space),
        .l1_push           (l1_push),
        .l1_push_store     (l1_push_store),
        .l1_push_slot      (l1_push_slot),
        .req_accept_store  (req_accept_store),
        .req_accept_slot   (req_accept_slot),
        .request_stalled   (request_stalled),
        .job_valid         (job_valid),
        .job_column        (job_column),
        .job_mask          (job_mask),
        .job_offset        (job_offset),
        .job_size          (job_size),
        .job_sector        (job_sector),
        .job_sector_last   (job_sector_last),
        .job_beat_last     (job_beat_last),
        .job_soon_gather   (job_soon_gather),
        .job_soon_idle     (job_soon_idle),
        .staged_ready      (staged_ready),
        .sector_data_west  (sector_data[0]),
        .sector_mask_west  (sector_mask[0]),
        .sector_data_east  (sector_data[1]),
        .sector_mask_east  (sector_mask[1]),
        .sd_take           (sd_take),
        .sd_valid          (sd_valid),
        .sd_line           (sd_line),
        .sd_sector         (sd_sector),
        .sd_last           (sd_last),
        .sd_slot           (sd_slot),
        .sd_data           (sd_data),
        .sd_mask           (sd_mask),
        .sd_accept_last    (sd_accept_last),
        .sd_accept_slot    (sd_accept_slot)
    );

    lsu_l1_req u_l1_req (
        .clk              (clk),
        .rst_n            (rst_n),
        .port_rst_n       (rst_n),
        .scan_en          (1'b0),
        .push             (l1_push),
        .push_store       (l1_push_store),
        .push_slot        (l1_push_slot),
        .push_line        (req_line),
        .push_mask        (req_mask),
        .push_offset      (req_offset),
        .push_size        (req_size),
        .push_beat        (req_beat),
        .push_beat_last   (req_beat_last),
        .req_space        (req_space),
        .req_accept_store (req_accept_store),
        .req_accept_slot  (req_accept_slot),
        .request_stalled  (request_stalled),
        .l1req_valid      (l1req_valid),
        .l1req_ready      (l1req_ready),
        .l1req_store      (l1req_store),
        .l1req_line       (l1req_line),
        .l1req_lane_mask  (l1req_lane_mask),
        .l1req_offset     (l1req_offset),
        .l1req_size       (l1req_size),
        .l1req_beat       (l1req_beat),
        .l1req_beat_last  (l1req_beat_last),
        .sd_in_valid      (sd_valid),
        .sd_in_line       (sd_line),
        .sd_in_sector     (sd_sector),
        .sd_in_last       (sd_last),
        .sd_in_slot       (sd_slot),
        .sd_in_data       (sd_data),
        .sd_in_mask       (sd_mask),
        .sd_take          (sd_take),
        .sd_accept_last   (sd_accept_last),
        .sd_accept_slot   (sd_accept_slot),
        .l1req_sd_valid   (l1req_sd_valid),
        .l1req_sd_ready   (l1req_sd_ready),
        .l1req_sd_line    (l1req_sd_line),
        .l1req_sd_sector  (l1req_sd_sector),
        .l1req_sd_last    (l1req_sd_last),
        .l1req_sd_data    (l1req_sd_data),
        .l1req_sd_mask    (l1req_sd_mask)
    );

    // Test state
    int          errors = 0;
    int          ready_percent = 100;
    int          sd_ready_percent = 100;
    int          next_number = 0;
    beat_t       column_queue [2][$];
    load_t       loads [$];
    logic [7:0]  expected_memory [logic [47:0]];
    logic [7:0]  l1_memory [logic [47:0]];
    int          sent_beats [2] = '{0, 0};
    int          sent_stores [2] = '{0, 0};
    int          popped_beats [2] = '{0, 0};
    int          read_stores [2] = '{0, 0};
    int          popped = 0;
    int          accepted_requests = 0;
    int          accepted_sectors = 0;
    int          store_requests = 0;
    logic        window_open = 1'b0;
    int          window_cycles = 0;
    int          window_bytes = 0;
    int          window_requests = 0;
    int          window_pops = 0;

    task automatic report(input string message);
        errors++;
        $error("%s", message);
    endtask

    // Partition models: tag queue, staging memory and its read port
    logic [511:0] staging [4][64];
    logic [3:0]   pop_seen;
    beat_t        head [2];
    logic [5:0]   head_slot [2];
    logic [5:0]   slot_counter [2];
    logic [63:0]  slot_unread [2];
    logic [1:0]   request_held [4];
    logic [5:0]   request_slot [4][2];
    logic [3:0]   served_last;
    logic [5:0]   served_slot [4];
    logic [3:0]   read_done;
    int           cycle = 0;
    int           store_arrival [2] = '{-1, -1};
    logic [511:0] read_data [4];

    function automatic logic [407:0] pack_half(input beat_t beat, input int first);
        logic [407:0] lanes;
        for (int lane = 0; lane < 8; lane++) begin
            lanes[lane*51 +: 51] = {beat.line[first+lane], beat.offset[first+lane], beat.size, beat.valid[first+lane]};
        end
        return lanes;
    endfunction

    function automatic logic [511:0] pack_texels(input beat_t beat, input int first);
        logic [511:0] texels;
        for (int lane = 0; lane < 8; lane++) begin
            texels[lane*64 +: 64] = beat.texel[first+lane];
        end
        return texels;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_seen     <= 4'd0;
            tag_valid    <= 4'd0;
            slot_counter[0] <= 6'd0;
            slot_counter[1] <= 6'd0;
            slot_unread[0]  <= '0;
            slot_unread[1]  <= '0;
        end
        else begin
            pop_seen <= tag_pop;
            for (int column = 0; column < 2; column++) begin
                int north;
                north = column * 2;
                if (tag_pop[north] && (!tag_valid[north] || pop_seen[north])) begin
                    report($sformatf("bad pop of column %0d", column));
                end
                if (pop_seen[north] || !tag_valid[north]) begin
                    if (column_queue[column].size() != 0) begin
                        logic [5:0] slot;
                        slot = slot_counter[column];
                        head[column] = column_queue[column].pop_front();
                        head_slot[column] = slot;
                        slot_counter[column] <= slot + 6'd1;
                        if (head[column].store && head[column].valid != 16'd0) begin
                            if (slot_unread[column][slot]) begin
                                report($sformatf("column %0d slot %0d written before it was read", column, slot));
                            end
                            staging[north][slot]   = pack_texels(head[column], 0);
                            staging[north+1][slot] = pack_texels(head[column], 8);
                            slot_unread[column][slot] <= 1'b1;
                        end
                        tag_valid[north]   <= 1'b1;
                        tag_valid[north+1] <= 1'b1;
                        tag_lane[north*408 +: 408]     <= pack_half(head[column], 0);
                        tag_lane[(north+1)*408 +: 408] <= pack_half(head[column], 8);
                        tag_slot[north*6 +: 6]     <= slot;
                        tag_slot[(north+1)*6 +: 6] <= slot;
                        tag_store[north]   <= head[column].store;
                        tag_store[north+1] <= head[column].store;
                        tag_last[north]    <= head[column].last;
                        tag_last[north+1]  <= head[column].last;
                        tag_beat[north*8 +: 8]     <= head[column].beat;
                        tag_beat[(north+1)*8 +: 8] <= head[column].beat;
                    end
                    else if (pop_seen[north]) begin
                        tag_valid[north]   <= 1'b0;
                        tag_valid[north+1] <= 1'b0;
                    end
                end
                // A served read frees its slot for the next write
                if (stage_rd_done[north]) begin
                    slot_unread[column][served_slot[north]] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Read port: input register, a read at an edge with no staging write, the memory's own
    // output, then an output register that holds until the next read
    always_ff @(posedge clk) begin
        for (int part = 0; part < 4; part++) begin
            if (!rst_n) begin
                request_held[part]  <= 2'd0;
                stage_rd_done[part] <= 1'b0;
                read_done[part]     <= 1'b0;
                served_last[part]   <= 1'b0;
            end
            else begin
                logic       serve;
                logic [1:0] held;
                logic       incoming;
                held     = request_held[part];
                incoming = stage_rd_valid[part / 2];
                serve    = (held != 2'd0) & (store_arrival[part / 2] != cycle) & ~served_last[part];
                read_done[part]   <= serve;
                served_last[part] <= serve;
                stage_rd_done[part] <= read_done[part];
                if (read_done[part]) begin
                    stage_rd_data[part] <= read_data[part];
                end
                if (serve) begin
                    read_data[part]   <= staging[part][request_slot[part][0]];
                    served_slot[part] <= request_slot[part][0];
                    request_slot[part][0] <= request_slot[part][1];
                    held = held - 2'd1;
                end
                if (incoming) begin
                    if (held == 2'd2) begin
                        report("partition read requests overflow");
                    end
                    request_slot[part][held[0]] <= stage_rd_slot[part / 2];
                    held = held + 2'd1;
                end
                request_held[part] <= held;
            end
        end
    end

    // Reference: expected memory and the expected loads
    function automatic logic [47:0] address_of(input logic [40:0] line, input logic [6:0] offset);
        return {line, offset};
    endfunction

    task automatic apply_beat(input beat_t beat);
        if (beat.store) begin
            for (int lane = 0; lane < 16; lane++) begin
                if (beat.valid[lane]) begin
                    for (int index = 0; index < (1 << beat.size); index++) begin
                        expected_memory[address_of(beat.line[lane], beat.offset[lane]) + 48'(index)] = beat.texel[lane][index*8 +: 8];
                    end
                end
            end
            return;
        end
        begin
            logic [15:0] left;
            load_t       load;
            left = beat.valid;
            if (left == 16'd0) begin
                load = '{line: '0, mask: '0, offset: '0, beat: beat.beat, beat_last: 1'b1,
                         bytes: '{default: '0}, known: '{default: '0}, size: beat.size};
                loads.push_back(load);
                return;
            end
            while (left != 16'd0) begin
                int leader;
                leader = 0;
                while (!left[leader]) begin
                    leader++;
                end
                load = '{line: beat.line[leader], mask: '0, offset: '0, beat: beat.beat, beat_last: 1'b0,
                         bytes: '{default: '0}, known: '{default: '0}, size: beat.size};
                for (int lane = 0; lane < 16; lane++) begin
                    if (left[lane] && beat.line[lane] == beat.line[leader]) begin
                        load.mask[lane] = 1'b1;
                        load.offset[lane*7 +: 7] = beat.offset[lane];
                        for (int index = 0; index < (1 << beat.size); index++) begin
                            logic [47:0] address;
                            address = address_of(beat.line[lane], beat.offset[lane]) + 48'(index);
                            if (expected_memory.exists(address)) begin
                                load.known[lane][index] = 1'b1;
                                load.bytes[lane][index*8 +: 8] = expected_memory[address];
                            end
                        end
                        left[lane] = 1'b0;
                    end
                end
                load.beat_last = (left == 16'd0);
                loads.push_back(load);
            end
        end
    endtask

    // L1 model
    int            open_requests [logic [40:0]];
    logic          sector_open = 1'b0;
    logic [40:0]   sector_line;
    logic [1:0]    sector_index;
    logic          draw_ready;
    logic          draw_sd_ready;

    always_ff @(posedge clk) begin
        draw_ready    <= ($urandom_range(0, 99) < ready_percent);
        draw_sd_ready <= ($urandom_range(0, 99) < sd_ready_percent);
    end

    // An L1 that, once it has taken a store line request, takes no request until
    // that line's last sector arrives, as the interface allows. Directed cases also
    // hold the request of one line for a few cycles, or the last sector of one
    // line. The stimulus changes these controls at a falling edge, so that every
    // process that samples them at a rising edge sees the same value.
    logic        hold_for_data = 1'b0;
    int          open_lines = 0;
    logic [40:0] hold_request_line = '0;
    int          hold_request_cycles = 0;
    logic [40:0] held_line = '0;
    int          held_cycles = 0;
    logic [40:0] hold_sector_line = '0;
    logic        hold_sector = 1'b0;
    logic        request_held_here;
    logic        sector_held_here;
    logic        sector_waited = 1'b0;

    assign request_held_here = l1req_valid & (l1req_line == hold_request_line) & (held_line == hold_request_line)
                             & (held_cycles < hold_request_cycles);
    assign sector_held_here  = hold_sector & l1req_sd_valid & l1req_sd_last & (l1req_sd_line == hold_sector_line);
    assign l1req_ready       = draw_ready & ~(hold_for_data & (open_lines != 0)) & ~request_held_here;
    assign l1req_sd_ready    = draw_sd_ready & ~sector_held_here;

    // One process checks both channels against the state before the edge, then
    // takes the sectors and the requests of this edge. The count of open lines
    // drives l1req_ready, so it changes only after the edge.
    always_ff @(posedge clk) begin
        int opened;
        int closed;
        opened = 0;
        closed = 0;
        if (rst_n) begin
            // Count the held cycles of each line anew
            if (held_line != hold_request_line) begin
                held_line   <= hold_request_line;
                held_cycles <= 0;
            end
            else if (request_held_here) begin
                held_cycles <= held_cycles + 1;
            end

            // A sector may be offered only for a line whose store line request was taken
            sector_waited <= l1req_sd_valid & ~l1req_sd_ready;
            if (l1req_sd_valid && !sector_waited && !open_requests.exists(l1req_sd_line)) begin
                report($sformatf("sector of line %h offered before its store line request was accepted", l1req_sd_line));
            end

            if (l1req_valid && l1req_ready) begin
                accepted_requests++;
                if (l1req_store) begin
                    store_requests++;
                    if (open_requests.exists(l1req_line)) begin
                        report($sformatf("store line request for line %h while its write-back is still open", l1req_line));
                    end
                    if (l1req_lane_mask != 16'd0 || l1req_offset != '0 || l1req_beat_last) begin
                        report("store line request with load fields");
                    end
                end
                else begin
                    load_t want;
                    if (loads.size() == 0) begin
                        report("load request with none expected");
                    end
                    else begin
                        want = loads.pop_front();
                        if (l1req_line != want.line || l1req_lane_mask != want.mask || l1req_offset != want.offset
                            || l1req_beat != want.beat || l1req_beat_last != want.beat_last || l1req_size != want.size) begin
                            report($sformatf("load mismatch: line %h mask %h beat %0d last %0d, expected line %h mask %h beat %0d last %0d",
                                             l1req_line, l1req_lane_mask, l1req_beat, l1req_beat_last,
                                             want.line, want.mask, want.beat, want.beat_last));
                        end
                        if (want.mask != 16'd0 && open_requests.exists(want.line)) begin
                            report($sformatf("load of line %h sent while a store to it is still open", want.line));
                        end
                        // Every byte that earlier stores wrote must already be in the L1
                        for (int lane = 0; lane < 16; lane++) begin
                            for (int index = 0; index < 8; index++) begin
                                if (want.known[lane][index]) begin
                                    logic [47:0] address;
                                    address = address_of(want.line, want.offset[lane*7 +: 7]) + 48'(index);
                                    if (!l1_memory.exists(address) || l1_memory[address] != want.bytes[lane][index*8 +: 8]) begin
                                        report($sformatf("load beat %0d lane %0d byte %h not yet written by its earlier store",
                                                         want.beat, lane, address));
                                    end
                                end
                            end
                        end
                    end
                end
            end

            if (l1req_sd_valid && l1req_sd_ready) begin
                accepted_sectors++;
                if (sector_open && (l1req_sd_line != sector_line || l1req_sd_sector <= sector_index)) begin
                    report("sectors out of order or lines interleaved");
                end
                if (l1req_sd_mask == 32'd0) begin
                    report($sformatf("sector %0d of line %h with an empty byte mask", l1req_sd_sector, l1req_sd_line));
                end
                for (int index = 0; index < 32; index++) begin
                    if (l1req_sd_mask[index]) begin
                        l1_memory[address_of(l1req_sd_line, {l1req_sd_sector, 5'(index)})] = l1req_sd_data[index*8 +: 8];
                    end
                end
                sector_open  = ~l1req_sd_last;
                sector_line  = l1req_sd_line;
                sector_index = l1req_sd_sector;
                if (l1req_sd_last && open_requests.exists(l1req_sd_line)) begin
                    closed = 1;
                    open_requests.delete(l1req_sd_line);
                end
                if (window_open) begin
                    window_bytes = window_bytes + $countones(l1req_sd_mask);
                end
            end

            if (l1req_valid && l1req_ready && l1req_store) begin
                opened = 1;
                open_requests[l1req_line] = 1;
            end
            open_lines <= open_lines + opened - closed;
        end
    end

    // Count beats a column holds and store beats not yet read, as the operand port does.
    // Each count has one writer: the stimulus counts what it sends, this process what leaves.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int column = 0; column < 2; column++) begin
                if (pop_column[column]) begin
                    popped_beats[column]++;
                    popped++;
                end
                if (staged_column[column]) begin
                    read_stores[column]++;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (window_open) begin
            window_cycles++;
            window_pops = window_pops + $countones(pop_column);
            if (l1req_valid && l1req_ready) begin
                window_requests++;
            end
        end
    end

    // Edges from the tag register to the L1 request register, for the first beat after an idle time
    logic latency_armed = 1'b0;
    int   tag_edge = -1;
    int   request_edge = -1;

    always_ff @(posedge clk) begin
        if (latency_armed) begin
            if (tag_edge < 0 && (tag_valid[0] || tag_valid[2])) begin
                tag_edge = cycle;
            end
            if (request_edge < 0 && l1req_valid) begin
                request_edge = cycle;
            end
        end
    end

    // Stimulus
    logic [40:0] line_pool [8];

    function automatic beat_t random_beat(input int lines, input int valid_percent, input int store_percent,
                                          input int last_percent);
        beat_t beat;
        beat.size  = 2'($urandom_range(0, 3));
        beat.store = ($urandom_range(0, 99) < store_percent);
        beat.last  = ($urandom_range(0, 99) < last_percent);
        for (int lane = 0; lane < 16; lane++) begin
            beat.valid[lane]  = ($urandom_range(0, 99) < valid_percent);
            beat.line[lane]   = line_pool[$urandom_range(0, lines - 1)];
            beat.offset[lane] = 7'($urandom) & ~((7'd1 << beat.size) - 7'd1);
            beat.texel[lane]  = {$urandom, $urandom};
        end
        return beat;
    endfunction

    task automatic send(input beat_t beat);
        int column;
        column = next_number % 2;
        while (sent_beats[column] - popped_beats[column] >= 8
               || (beat.store && sent_stores[column] - read_stores[column] >= 48)) begin
            @(posedge clk);
        end
        beat.beat = 8'(next_number);
        next_number++;
        sent_beats[column]++;
        if (beat.store) begin
            sent_stores[column]++;
        end
        apply_beat(beat);
        column_queue[column].push_back(beat);
        // The staging write of a store beat falls on the edge that presents its tag
        if (beat.store) begin
            store_arrival[column] = cycle;
        end
        @(posedge clk);
    endtask

    task automatic finish_test();
        $display("%0d beats, %0d requests (%0d store line requests), %0d sectors",
                 popped, accepted_requests, store_requests, accepted_sectors);
        if (errors == 0) begin
            $display("PASS lsu_store_path");
        end
        else begin
            $display("FAIL lsu_store_path: %0d errors", errors);
        end
        $finish;
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while ((column_queue[0].size() != 0 || column_queue[1].size() != 0 || loads.size() != 0
                || coal_busy || tag_valid != 4'd0 || l1req_valid || l1req_sd_valid
                || job_valid || u_merge_buffer.line_valid != '0) && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 20000) begin
            report($sformatf("drain timed out: %0d loads expected, lines %h, request %0d held, store data %0d held",
                             loads.size(), u_merge_buffer.line_valid, l1req_valid, l1req_sd_valid));
            $display("  lines leaving %h accepted %h flush %h, %0d lines open at the L1, request stalled %0d",
                     u_merge_buffer.line_leaving, u_merge_buffer.line_accepted, u_merge_buffer.line_flush,
                     open_lines, request_stalled);
            finish_test();
        end
    endtask

    // Flush every line with a store beat that closes its operation
    task automatic close_operation();
        beat_t beat;
        beat = random_beat(1, 100, 100, 100);
        beat.line[0]  = line_pool[0];
        beat.valid    = 16'h0001;
        send(beat);
    endtask

    // A beat with no active lane, to which a phase adds its own lanes
    function automatic beat_t empty_beat(input logic store, input logic last, input logic [1:0] size);
        beat_t beat;
        beat = random_beat(1, 0, 0, 0);
        beat.store = store;
        beat.last  = last;
        beat.size  = size;
        return beat;
    endfunction

    function automatic beat_t add_lane(input beat_t beat, input int lane, input logic [40:0] line,
                                       input logic [1:0] sector, input logic [4:0] place);
        beat.valid[lane]  = 1'b1;
        beat.line[lane]   = line;
        beat.offset[lane] = {sector, place & ~((5'd1 << beat.size) - 5'd1)};
        return beat;
    endfunction

    // A line that no other phase uses
    function automatic logic [40:0] fresh_line();
        return {$urandom, $urandom} & {41{1'b1}};
    endfunction

    task automatic compare_memory();
        foreach (expected_memory[address]) begin
            if (!l1_memory.exists(address) || l1_memory[address] != expected_memory[address]) begin
                report($sformatf("byte %h in the L1 is %h, expected %h", address,
                                 l1_memory.exists(address) ? l1_memory[address] : 8'hxx, expected_memory[address]));
            end
        end
        foreach (l1_memory[address]) begin
            if (!expected_memory.exists(address)) begin
                report($sformatf("byte %h written that no store wrote", address));
            end
        end
    endtask

    // Run every phase, or the one that +phase=N names
    int only_phase = 0;

    function automatic logic selected(input int number);
        return (only_phase == 0) || (only_phase == number);
    endfunction

    initial begin
        void'($value$plusargs("phase=%d", only_phase));
        for (int index = 0; index < 8; index++) begin
            line_pool[index] = {$urandom, $urandom} & {41{1'b1}};
        end
        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        if (selected(1)) begin
            $display("phase 1: coalesced 2-byte stores, full lines");
            begin
                logic [40:0] base;
                base = 41'h1_0000_0000;
                fork
                    begin
                        for (int index = 0; index < 600; index++) begin
                            beat_t beat;
                            beat = random_beat(1, 100, 100, 0);
                            beat.size = 2'd1;
                            for (int lane = 0; lane < 16; lane++) begin
                                beat.line[lane]   = base + 41'(index / 4);
                                beat.offset[lane] = {2'(index % 4), 5'(lane * 2)};
                            end
                            send(beat);
                        end
                    end
                    begin
                        repeat (100) @(posedge clk);
                        window_open = 1'b1;
                        repeat (400) @(posedge clk);
                        window_open = 1'b0;
                    end
                join
                $display("  %0d store bytes, %0d beats in %0d cycles", window_bytes, window_pops, window_cycles);
                if (window_bytes < 32 * (window_cycles - 8) || window_pops < window_cycles - 4) begin
                    report("store rate below 32 bytes and one beat a cycle");
                end
            end
            drain();
        end

        if (selected(2)) begin
            $display("phase 2: coalesced loads");
            window_cycles = 0;
            window_requests = 0;
            fork
                begin
                    for (int index = 0; index < 500; index++) begin
                        beat_t beat;
                        beat = random_beat(1, 100, 0, 0);
                        beat.line[0] = line_pool[index % 8] + 41'h100;
                        for (int lane = 1; lane < 16; lane++) begin
                            beat.line[lane] = beat.line[0];
                        end
                        send(beat);
                    end
                end
                begin
                    repeat (60) @(posedge clk);
                    window_open = 1'b1;
                    repeat (300) @(posedge clk);
                    window_open = 1'b0;
                end
            join
            $display("  %0d requests in %0d cycles", window_requests, window_cycles);
            if (window_requests < window_cycles - 4) begin
                report("request rate below one a cycle");
            end
            drain();
        end

        if (selected(3)) begin
            $display("phase 3: a one-sector store, then a load of the same line in the next beat");
            for (int round = 0; round < 20; round++) begin
                beat_t store_beat;
                beat_t load_beat;
                store_beat = random_beat(1, 0, 100, 0);
                store_beat.valid = 16'h0001 << $urandom_range(0, 15);
                load_beat = random_beat(1, 100, 0, 0);
                load_beat.line[0] = store_beat.line[0];
                send(store_beat);
                send(load_beat);
                repeat ($urandom_range(0, 30)) @(posedge clk);
            end
            drain();
        end

        if (selected(4)) begin
            $display("phase 4: store_to_leaving_line: a store to a line whose last sector waits");
            for (int round = 0; round < 8; round++) begin
                beat_t       first;
                beat_t       second;
                logic [40:0] line;
                line   = fresh_line();
                first  = empty_beat(1'b1, 1'b1, 2'd2);
                first  = add_lane(first, 0, line, 2'd0, 5'(round * 4));
                first  = add_lane(first, 1, line, 2'd1, 5'(round * 4));
                second = empty_beat(1'b1, 1'b0, 2'd2);
                second = add_lane(second, round, line, 2'(round), 5'(round * 8));
                @(negedge clk);
                hold_sector_line = line;
                hold_sector = 1'b1;
                send(first);
                for (int waited = 0; waited < 1000 && !sector_held_here; waited++) begin
                    @(posedge clk);
                end
                if (!sector_held_here) begin
                    report("the last sector of the first store never came");
                end
                send(second);
                repeat (30) @(posedge clk);
                @(negedge clk);
                hold_sector = 1'b0;
                close_operation();
                drain();
            end
            compare_memory();
        end

        if (selected(5)) begin
            $display("phase 5: merge_as_line_leaves: a lane merged while a store line request waits");
            for (int round = 0; round < 8; round++) begin
                beat_t       first;
                beat_t       second;
                logic [40:0] line_a;
                logic [40:0] line_b;
                logic [40:0] line_c;
                line_a = fresh_line();
                line_b = fresh_line();
                line_c = fresh_line();
                first  = empty_beat(1'b1, 1'b0, 2'd3);
                first  = add_lane(first, 0, line_a, 2'd0, 5'd0);
                send(first);
                repeat (20) @(posedge clk);
                // Hold the next store line request, so that cause 5 applies when the
                // lane of the line already in the buffer reaches the line match
                second = empty_beat(1'b1, 1'b0, 2'd3);
                second = add_lane(second, 0, line_c, 2'd0, 5'd0);
                second = add_lane(second, 1, line_b, 2'd0, 5'd0);
                second = add_lane(second, 2, line_a, 2'(1 + round % 3), 5'(round * 8));
                @(negedge clk);
                hold_request_line   = line_c;
                hold_request_cycles = 3;
                send(second);
                repeat (20) @(posedge clk);
                close_operation();
                drain();
            end
            compare_memory();
        end

        if (selected(6)) begin
            $display("phase 6: load_behind_held_store_line: the L1 holds every request after a store line request");
            @(negedge clk);
            hold_for_data = 1'b1;
            for (int round = 0; round < 8; round++) begin
                beat_t       store_beat;
                beat_t       load_beat;
                beat_t       empty_load;
                store_beat = empty_beat(1'b1, 1'b0, 2'd2);
                store_beat = add_lane(store_beat, round, fresh_line(), 2'(round), 5'd4);
                load_beat  = empty_beat(1'b0, 1'b0, 2'd2);
                load_beat  = add_lane(load_beat, 15 - round, fresh_line(), 2'd3, 5'd8);
                empty_load = empty_beat(1'b0, 1'b0, 2'd2);
                send(store_beat);
                send(load_beat);
                send(empty_load);
                drain();
            end
            @(negedge clk);
            hold_for_data = 1'b0;
            close_operation();
            drain();
            compare_memory();
        end

        if (selected(7)) begin
            $display("phase 7: flush_before_sector_write: one-lane stores that close their operation");
            for (int round = 0; round < 16; round++) begin
                beat_t beat;
                beat = empty_beat(1'b1, 1'b1, 2'($urandom_range(0, 3)));
                beat = add_lane(beat, round, fresh_line(), 2'($urandom_range(0, 3)), 5'($urandom));
                send(beat);
                drain();
            end
            compare_memory();
        end

        if (selected(8)) begin
            $display("phase 8: line_full_before_request_taken: a line filled while its request is held");
            for (int round = 0; round < 4; round++) begin
                logic [40:0] line;
                line = fresh_line();
                @(negedge clk);
                hold_request_line   = line;
                hold_request_cycles = 40;
                for (int sector = 0; sector < 4; sector++) begin
                    beat_t beat;
                    beat = empty_beat(1'b1, 1'b0, 2'd1);
                    for (int lane = 0; lane < 16; lane++) begin
                        beat = add_lane(beat, lane, line, 2'(sector), 5'(lane * 2));
                    end
                    send(beat);
                end
                drain();
            end
            compare_memory();
        end

        if (selected(9)) begin
            $display("phase 9: first-request latency, from the tag register to the L1 request register");
            for (int round = 0; round < 2; round++) begin
                beat_t beat;
                beat = random_beat(1, 100, round * 100, round * 100);
                tag_edge      = -1;
                request_edge  = -1;
                latency_armed = 1'b1;
                send(beat);
                drain();
                latency_armed = 1'b0;
                $display("  %s beat: tag at edge %0d, request at edge %0d", round == 0 ? "load" : "store",
                         tag_edge, request_edge);
                if (request_edge - tag_edge != 3) begin
                    report($sformatf("first request %0d edges after the tag register, expected 3 (edge 8 to edge 11)",
                                     request_edge - tag_edge));
                end
            end
            close_operation();
            drain();
        end

        if (selected(10)) begin
            $display("phase 10: random mix with back-pressure");
            ready_percent = 60;
            sd_ready_percent = 50;
            for (int index = 0; index < 3000; index++) begin
                send(random_beat($urandom_range(1, 8), $urandom_range(0, 100), 60, 3));
                if ($urandom_range(0, 99) < 5) begin
                    repeat ($urandom_range(0, 20)) @(posedge clk);
                end
            end
            close_operation();
            drain();
        end

        if (selected(11)) begin
            $display("phase 11: request channel held, many lines");
            ready_percent = 10;
            sd_ready_percent = 90;
            for (int index = 0; index < 1000; index++) begin
                send(random_beat(8, 30, 80, 1));
            end
            close_operation();
            drain();
        end

        if (selected(12)) begin
            $display("phase 12: the L1 holds every request until the store data of its accepted lines arrives");
            ready_percent = 80;
            sd_ready_percent = 80;
            @(negedge clk);
            hold_for_data = 1'b1;
            for (int index = 0; index < 1000; index++) begin
                send(random_beat(8, 40, 70, 0));
            end
            close_operation();
            drain();
            @(negedge clk);
            hold_for_data = 1'b0;
            ready_percent = 100;
            sd_ready_percent = 100;
        end

        if (selected(13)) begin
            $display("phase 13: stores 64 beats apart in one column, loads between them");
            for (int round = 0; round < 3; round++) begin
                send(random_beat(4, 100, 100, 0));
                for (int index = 0; index < 127; index++) begin
                    send(random_beat(4, 100, 0, 0));
                end
            end
            close_operation();
            drain();
        end

        compare_memory();
        finish_test();
    end

    initial begin
        #2000000;
        report("watchdog");
        $finish;
    end

endmodule
