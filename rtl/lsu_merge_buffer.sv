// Write-combining merge buffer

module lsu_merge_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         req_valid,
    input  logic         req_store,
    input  logic [40:0]  req_line,
    input  logic [15:0]  req_mask,
    input  logic [111:0] req_offset,
    input  logic [1:0]   req_size,
    input  logic [3:0]   req_sectors,
    input  logic         req_beat_last,
    input  logic         req_op_last,
    input  logic         req_column,
    output logic         req_take,
    input  logic         store_flush,
    input  logic         preview_load,
    input  logic         preview_from_skid,
    input  logic [40:0]  preview_line,

    input  logic         req_space,
    output logic         l1_push,
    output logic         l1_push_store,
    output logic [3:0]   l1_push_slot,
    input  logic         req_accept_store,
    input  logic [3:0]   req_accept_slot,
    input  logic         request_stalled,

    output logic         job_valid,
    output logic         job_column,
    output logic [15:0]  job_mask,
    output logic [111:0] job_offset,
    output logic [1:0]   job_size,
    output logic [3:0]   job_sector,
    output logic         job_sector_last,
    output logic         job_beat_last,
    output logic [1:0]   job_soon_gather,
    output logic [1:0]   job_soon_idle,
    input  logic [1:0]   staged_ready,
    input  logic [255:0] sector_data_west,
    input  logic [31:0]  sector_mask_west,
    input  logic [255:0] sector_data_east,
    input  logic [31:0]  sector_mask_east,

    input  logic         sd_take,
    output logic         sd_valid,
    output logic [40:0]  sd_line,
    output logic [1:0]   sd_sector,
    output logic         sd_last,
    output logic [3:0]   sd_slot,
    output logic [255:0] sd_data,
    output logic [31:0]  sd_mask,
    input  logic         sd_accept_last,
    input  logic [3:0]   sd_accept_slot
);

    localparam int LINES = 16;
    localparam int PAIRS = LINES * (LINES - 1) / 2;
    localparam int JOBS = 4;
    localparam int JOB_INDEX = 2;
    localparam int JOB_BITS = 140;
    localparam int HEAD_BITS = 136;

    function automatic int pair_index(input int low, input int high);
        return low * (2 * LINES - low - 1) / 2 + high - low - 1;
    endfunction

    function automatic logic [3:0] encode(input logic [LINES-1:0] one_hot);
        logic [3:0] index;
        index = 4'd0;
        for (int slot = 0; slot < LINES; slot++) begin
            index = index | ({4{one_hot[slot]}} & 4'(slot));
        end
        return index;
    endfunction

    function automatic logic [LINES-1:0] decode(input logic [3:0] index);
        return LINES'(1) << index;
    endfunction

    function automatic logic [3:0] lowest_of(input logic [3:0] set);
        return {set[3] & ~|set[2:0], set[2] & ~|set[1:0], set[1] & ~set[0], set[0]};
    endfunction

    function automatic logic single_of(input logic [3:0] set);
        return ~|(set & ~lowest_of(set));
    endfunction

    function automatic logic [1:0] sector_of(input logic [3:1] one_hot);
        return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
    endfunction

    function automatic logic [2:0] count_of(input logic [3:0] set);
        return {2'd0, set[0]} + {2'd0, set[1]} + {2'd0, set[2]} + {2'd0, set[3]};
    endfunction

    // Line state
    logic [LINES-1:0] line_valid;
    logic [LINES-1:0] line_leaving;
    logic [LINES-1:0] line_accepted;
    logic [LINES-1:0] line_flush;
    logic [40:0]      line_address [LINES];
    logic [3:0]       sector_written [LINES];
    logic [3:0]       sector_full [LINES];
    logic [4:0]       sector_pending [LINES];
    logic [PAIRS-1:0] line_older;

    function automatic logic older(input logic [PAIRS-1:0] age, input int first, input int second);
        if (first < second) begin
            return age[pair_index(first, second)];
        end
        return ~age[pair_index(second, first)];
    endfunction

    function automatic logic [LINES-1:0] oldest(input logic [LINES-1:0] candidates, input logic [PAIRS-1:0] age);
        logic [LINES-1:0] pick;
        for (int slot = 0; slot < LINES; slot++) begin
            pick[slot] = candidates[slot];
            for (int other = 0; other < LINES; other++) begin
                if (other != slot) begin
                    pick[slot] = pick[slot] & (~candidates[other] | older(age, slot, other));
                end
            end
        end
        return pick;
    endfunction

    // Pick the lowest free slot
    logic [LINES-1:0] free_lines;
    logic [LINES-1:0] free_pick;
    logic             free_any;
    logic [3:0]       free_slot;

    always_comb begin
        for (int slot = 0; slot < LINES; slot++) begin
            free_pick[slot] = free_lines[slot];
            for (int lower = 0; lower < slot; lower++) begin
                free_pick[slot] = free_pick[slot] & ~free_lines[lower];
            end
        end
    end

    assign free_lines = ~line_valid;
    assign free_any   = |free_lines;
    assign free_slot  = encode(free_pick);

    // Match each request's line a cycle ahead, while the coalescer forms it, and
    // keep the match of a request that waits in the coalescer's skid entry; until
    // that entry fills, its match follows the compare. A slot allocated at the
    // edge where a request enters the output register takes the line of the
    // request that leaves it, which is also the line that the output register held
    // when a waiting request entered the skid entry. So the lowest free slot's
    // match is the compare with that line; the match of a slot that stays free is
    // never read.
    logic [LINES-1:0] line_match;
    logic [LINES-1:0] skid_match;
    logic             skid_same;
    logic [LINES-1:0] preview_equal;
    logic             preview_same;
    logic [LINES-1:0] entering_match;
    logic             entering_same;

    always_comb begin
        for (int slot = 0; slot < LINES; slot++) begin
            preview_equal[slot] = (line_address[slot] == preview_line);
        end
    end

    assign preview_same   = (preview_line == req_line);
    assign entering_match = preview_from_skid ? skid_match : preview_equal;
    assign entering_same  = preview_from_skid ? skid_same : preview_same;

    logic match_clock;

    lsu_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (preview_load),
        .test_enable (scan_en),
        .gclk        (match_clock)
    );

    always_ff @(posedge match_clock) begin
        line_match <= (entering_match & ~free_pick) | (free_pick & {LINES{entering_same}});
    end

    always_ff @(posedge clk) begin
        if (!preview_from_skid) begin
            skid_match <= preview_equal;
            skid_same  <= preview_same;
        end
    end

    // Find the request's line in the buffer
    logic [LINES-1:0] line_here;
    logic [LINES-1:0] store_hits;
    logic             store_hit;
    logic             store_wait;
    logic             load_wait;

    assign line_here  = line_valid & line_match;
    assign store_hits = line_here & ~line_leaving;
    assign store_hit  = |store_hits;
    assign store_wait = |(line_here & line_leaving);
    assign load_wait  = |line_here & |req_mask;

    // Take the request when its next stage has room. A store to a line that is
    // leaving waits until the line's last sector has been accepted, so that the
    // L1 never holds two write-backs of one line.
    logic             job_space;
    logic             store_take;
    logic             load_take;
    logic             allocate;
    logic             flush_all;
    logic [LINES-1:0] allocated;
    logic [LINES-1:0] job_lines;
    logic [3:0]       job_slot;
    logic [2:0]       job_count_sectors;

    assign store_take = req_valid & req_store & job_space & ~store_wait & (store_hit | (free_any & req_space));
    assign load_take  = req_valid & ~req_store & ~load_wait & req_space;
    assign req_take   = store_take | load_take;
    assign allocate   = store_take & ~store_hit;
    assign allocated  = {LINES{allocate}} & free_pick;
    assign flush_all  = (store_take & req_op_last & req_beat_last) | store_flush;
    assign job_lines  = store_hit ? store_hits : free_pick;
    assign job_slot   = encode(job_lines);

    assign job_count_sectors = count_of(req_sectors);

    // Leave out of the job a store lane that a higher lane of its request
    // overwrites. The lanes of a request share its line and texels are aligned to
    // their size, so two lanes share bytes only when their offsets are equal; the
    // crossbars then find at most one lane for each byte.
    logic [15:0] overwritten;
    logic [15:0] job_lanes;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            logic [15:0] above;
            above = '0;
            for (int other = lane + 1; other < 16; other++) begin
                above[other] = req_mask[other] & (req_offset[other*7 +: 7] == req_offset[lane*7 +: 7]);
            end
            overwritten[lane] = |above;
        end
    end

    assign job_lanes = req_mask & ~overwritten;

    assign l1_push       = load_take | allocate;
    assign l1_push_store = req_store;
    assign l1_push_slot  = free_slot;

    // Job queue behind the head job register
    logic [JOB_BITS-1:0]  job_entry [JOBS];
    logic [JOB_BITS-1:0]  job_new;
    logic [JOB_INDEX-1:0] job_read;
    logic [JOB_INDEX-1:0] job_write;
    logic [JOB_INDEX:0]   job_count;
    logic                 queue_any;
    logic                 queue_push;
    logic                 queue_pop;

    assign queue_any = (job_count != '0);
    assign job_space = (job_count != (JOB_INDEX+1)'(JOBS));
    assign job_new   = {job_slot, job_lanes, req_offset, req_size, req_column, req_beat_last, req_sectors};

    for (genvar entry = 0; entry < JOBS; entry++) begin : g_job
        logic                entry_clock;
        logic [JOB_BITS-1:0] entry_value;

        lsu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (queue_push & (job_write == JOB_INDEX'(entry))),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_value <= job_new;
        end

        assign job_entry[entry] = entry_value;
    end

    // Oldest job in the queue: its column, its sectors, and whether it closes its
    // beat within two sectors, kept apart from the queue's wide read port
    logic       queue_head_column;
    logic       queue_head_soon;
    logic [3:0] queue_head_sectors;
    logic [3:0] queue_head_lowest;
    logic       queue_head_single;
    logic [5:0] queue_second;

    assign queue_second = job_entry[job_read + 1'b1][5:0];

    // A new job becomes the oldest when the queue is or becomes empty. When none
    // comes, the queue stays empty and the values are never read, so the choice
    // does not wait for the late take.
    logic queue_refill;

    assign queue_refill = queue_pop ? (job_count == (JOB_INDEX+1)'(1)) : ~queue_any;

    always_ff @(posedge clk) begin
        if (queue_pop & (job_count != (JOB_INDEX+1)'(1))) begin
            queue_head_column  <= queue_second[5];
            queue_head_soon    <= queue_second[4] & (count_of(queue_second[3:0]) <= 3'd2);
            queue_head_sectors <= queue_second[3:0];
            queue_head_lowest  <= lowest_of(queue_second[3:0]);
            queue_head_single  <= single_of(queue_second[3:0]);
        end
        else if (queue_refill) begin
            queue_head_column  <= req_column;
            queue_head_soon    <= req_beat_last & (job_count_sectors <= 3'd2);
            queue_head_sectors <= req_sectors;
            queue_head_lowest  <= lowest_of(req_sectors);
            queue_head_single  <= single_of(req_sectors);
        end
    end

    // Head job toward the crossbars, straight from its own registers. The sectors
    // still to gather, the lowest of them and whether it is the last are kept in
    // flops, so that the crossbars get the sector without logic in front.
    logic [HEAD_BITS-1:0] head_entry;
    logic                 head_clock;
    logic                 head_free;
    logic                 head_load;
    logic [3:0]           head_slot;
    logic [3:0]           head_remaining;
    logic [3:0]           head_lowest;
    logic [1:0]           head_sector;
    logic [1:0]           head_sector_east;
    logic                 head_single;
    logic [2:0]           head_remaining_count;
    logic [3:0]           load_sectors;
    logic [3:0]           load_lowest;
    logic                 load_single;
    logic [3:0]           gather_sectors;
    logic [3:0]           gather_lowest;
    logic                 gather;
    logic                 head_pop;

    assign head_free  = ~job_valid | head_pop;
    assign head_load  = (store_take | queue_any) & head_free;
    assign queue_pop  = queue_any & head_free;
    assign queue_push = store_take & ~(head_load & ~queue_any);

    lsu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_free),
        .test_enable (scan_en),
        .gclk        (head_clock)
    );

    // The wide choice of the head's source has a flop of its own, a copy of the
    // queue's fill state, so that its load stays off the queue's control logic
    logic head_from_queue;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_from_queue <= 1'b0;
        end
        else begin
            head_from_queue <= (job_count + (JOB_INDEX+1)'(queue_push) - (JOB_INDEX+1)'(queue_pop)) != '0;
        end
    end

    always_ff @(posedge head_clock) begin
        head_entry <= head_from_queue ? job_entry[job_read][JOB_BITS-1:4] : job_new[JOB_BITS-1:4];
    end

    assign {head_slot, job_mask, job_offset, job_size, job_column, job_beat_last} = head_entry;

    assign load_sectors         = queue_any ? queue_head_sectors : req_sectors;
    assign load_lowest          = queue_any ? queue_head_lowest : lowest_of(req_sectors);
    assign load_single          = queue_any ? queue_head_single : single_of(req_sectors);
    assign gather_sectors       = head_remaining & ~head_lowest;
    assign gather_lowest        = lowest_of(gather_sectors);
    assign job_sector           = {head_sector_east, head_sector};
    assign job_sector_last      = head_single;
    assign gather               = job_valid & staged_ready[job_column];
    assign head_pop             = gather & head_single;
    assign head_remaining_count = count_of(head_remaining);

    // Tell each crossbar whether its staged beat will be gathered within two
    // cycles, once for a cycle in which the head job gathers and once for one in
    // which it waits. The crossbar chooses with the staged flags, which it holds,
    // so that no path runs from a crossbar through this unit and back.
    logic next_soon;
    logic head_soon_gather;
    logic head_soon_idle;

    assign next_soon        = queue_any & queue_head_soon;
    assign head_soon_gather = job_valid & job_beat_last & (head_remaining_count <= 3'd3);
    assign head_soon_idle   = job_valid & job_beat_last & (head_remaining_count <= 3'd2);

    assign job_soon_gather[0] = head_single ? (next_soon & ~queue_head_column) : (head_soon_gather & ~job_column);
    assign job_soon_gather[1] = head_single ? (next_soon & queue_head_column) : (head_soon_gather & job_column);
    assign job_soon_idle[0]   = head_soon_idle & ~job_column;
    assign job_soon_idle[1]   = head_soon_idle & job_column;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_read  <= '0;
            job_write <= '0;
            job_count <= '0;
        end
        else begin
            job_valid <= head_load | (job_valid & ~head_pop);
            if (queue_push) begin
                job_write <= job_write + 1'b1;
            end
            if (queue_pop) begin
                job_read <= job_read + 1'b1;
            end
            job_count <= job_count + (JOB_INDEX+1)'(queue_push) - (JOB_INDEX+1)'(queue_pop);
        end
    end

    // Sectors of the head job. The crossbars lie apart, so each has its own copy
    // of the sector to gather.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_remaining   <= 4'd0;
            head_lowest      <= 4'd0;
            head_sector      <= 2'd0;
            head_sector_east <= 2'd0;
            head_single      <= 1'b0;
        end
        else if (head_free) begin
            head_remaining   <= load_sectors;
            head_lowest      <= load_lowest;
            head_sector      <= sector_of(load_lowest[3:1]);
            head_sector_east <= sector_of(load_lowest[3:1]);
            head_single      <= load_single;
        end
        else if (gather) begin
            head_remaining   <= gather_sectors;
            head_lowest      <= gather_lowest;
            head_sector      <= sector_of(gather_lowest[3:1]);
            head_sector_east <= sector_of(gather_lowest[3:1]);
            head_single      <= single_of(gather_sectors);
        end
    end

    // Write the gathered sector into the register files a cycle later. Whether it
    // is the sector's first write is found at the gather, from the written flags
    // and the write in flight.
    logic             write_valid;
    logic [LINES-1:0] write_lines;
    logic [3:0]       write_slot;
    logic [1:0]       write_sector;
    logic [3:0]       write_sectors;
    logic             write_column;
    logic             write_mask_column;
    logic             write_first;
    logic [255:0]     write_data;
    logic [31:0]      write_bytes;
    logic [31:0]      mask_bytes;
    logic             write_full;
    logic [255:0]     write_bits;
    logic [LINES-1:0] gather_lines;
    logic             gather_written;
    logic             gather_in_flight;

    assign gather_written   = sector_written[head_slot][head_sector];
    assign gather_in_flight = write_valid & (write_slot == head_slot) & (write_sector == head_sector);

    assign gather_lines = {LINES{gather}} & decode(head_slot);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_lines <= '0;
        end
        else begin
            write_valid <= gather;
            write_lines <= gather_lines;
        end
    end

    always_ff @(posedge clk) begin
        if (gather) begin
            write_slot        <= head_slot;
            write_sector      <= head_sector;
            write_sectors     <= head_lowest;
            write_column      <= job_column;
            write_mask_column <= job_column;
            write_first       <= ~(gather_written | gather_in_flight);
        end
    end

    // The mask register file takes its byte mask through a choice of its own, made
    // by a copy of the column flop, so that neither the data bits nor the data
    // files' write masks load its path
    assign write_data  = write_column ? sector_data_east : sector_data_west;
    assign write_bytes = write_column ? sector_mask_east : sector_mask_west;
    assign mask_bytes  = write_mask_column ? sector_mask_east : sector_mask_west;
    assign write_full  = write_mask_column ? &sector_mask_east : &sector_mask_west;

    always_comb begin
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
            write_bits[byte_index*8 +: 8] = {8{write_bytes[byte_index]}};
        end
    end

    // Pick the oldest line that may leave. A line that a store matches in this
    // cycle does not start to leave, so that a lane merged into it is never left
    // behind; when it is the oldest, no line starts in this cycle.
    logic [LINES-1:0] line_full;
    logic [LINES-1:0] eligible;
    logic [LINES-1:0] matched;
    logic [LINES-1:0] leave_pick;
    logic [LINES-1:0] allocated_last;

    always_comb begin
        for (int slot = 0; slot < LINES; slot++) begin
            line_full[slot] = &sector_full[slot];
            eligible[slot]  = line_valid[slot] & ~line_leaving[slot] & line_accepted[slot]
                            & (sector_pending[slot] == 5'd0)
                            & (line_flush[slot] | line_full[slot] | request_stalled);
        end
    end

    assign matched    = {LINES{req_valid & req_store}} & store_hits;
    assign leave_pick = oldest(eligible, line_older) & ~matched;

    // Choose the next victim from flops. While stores open new lines and at
    // most one slot is free, the oldest line with no other cause to leave is
    // marked in each cycle in which STAYING_LIMIT or more such lines stay, so
    // that slots are free before new lines need them. Nine leaves seven slots:
    // five for the lines on their way out, one free for the new line, and one
    // for the line allocated in the cycle of the count, which the count does
    // not see. Waiting for the last free slot keeps up to 15 lines held while
    // stores revisit them.
    localparam int STAYING_LIMIT = 9;

    logic [LINES-1:0] staying;
    logic [LINES-1:0] victim_lines;
    logic             victim_due;
    logic             crowded;
    logic             opening;
    logic             free_last;
    logic [4:0]       staying_count;

    assign victim_due = crowded & opening;
    assign free_last  = ~|(free_lines & ~free_pick);
    assign staying    = line_valid & ~line_leaving & ~line_flush & ~line_full
                      & ~({LINES{victim_due}} & victim_lines);

    assign staying_count = ({2'd0, count_of(staying[3:0])} + {2'd0, count_of(staying[7:4])})
                         + ({2'd0, count_of(staying[11:8])} + {2'd0, count_of(staying[15:12])});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            crowded <= 1'b0;
            opening <= 1'b0;
        end
        else begin
            crowded <= free_last & (staying_count >= 5'(STAYING_LIMIT));
            opening <= req_valid & req_store & ~store_hit;
        end
    end

    always_ff @(posedge clk) begin
        victim_lines <= oldest(staying & ~allocated_last, line_older);
    end

    // Queue of up to two picked lines in front of the line being read. A pick needs
    // only a free second entry, so it never waits for the store data channel. A
    // picked line takes no more writes, so its written sectors are read when it
    // moves up to be read.
    logic             next_valid;
    logic [LINES-1:0] next_lines;
    logic             later_valid;
    logic [LINES-1:0] later_lines;
    logic             pick;
    logic             next_move;
    logic             next_stays;
    logic [3:0]       next_sectors;

    always_comb begin
        next_sectors = 4'd0;
        for (int slot = 0; slot < LINES; slot++) begin
            next_sectors = next_sectors | ({4{next_lines[slot]}} & sector_written[slot]);
        end
    end

    assign pick       = |leave_pick & ~later_valid;
    assign next_stays = next_valid & ~next_move;

    // Read the leaving line one written sector a cycle
    logic       leave_active;
    logic [3:0] leave_slot;
    logic [3:0] leave_sectors;
    logic [3:0] read_lowest;
    logic [1:0] read_sector;
    logic       read_last;
    logic       read_free;
    logic       can_read;
    logic       read_valid;

    assign read_lowest = lowest_of(leave_sectors);
    assign read_sector = sector_of(read_lowest[3:1]);
    assign read_last   = ~|(leave_sectors & ~read_lowest);
    assign read_free   = ~read_valid | sd_take;
    assign can_read    = leave_active & read_free;
    assign next_move   = next_valid & (~leave_active | (can_read & read_last));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_valid   <= 1'b0;
            later_valid  <= 1'b0;
            leave_active <= 1'b0;
            read_valid   <= 1'b0;
        end
        else begin
            next_valid   <= next_stays | later_valid | pick;
            later_valid  <= next_stays & (later_valid | pick);
            leave_active <= next_move | (leave_active & ~(can_read & read_last));
            read_valid   <= can_read | (read_valid & ~sd_take);
        end
    end

    logic next_clock;

    lsu_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (~next_stays),
        .test_enable (scan_en),
        .gclk        (next_clock)
    );

    always_ff @(posedge next_clock) begin
        next_lines <= later_valid ? later_lines : leave_pick;
    end

    always_ff @(posedge clk) begin
        if (~later_valid) begin
            later_lines <= leave_pick;
        end
    end

    logic leave_clock;
    logic read_clock;

    lsu_clock_gate u_leave_gate (
        .clk         (clk),
        .enable      (next_move | can_read),
        .test_enable (scan_en),
        .gclk        (leave_clock)
    );

    always_ff @(posedge leave_clock) begin
        if (next_move) begin
            leave_slot    <= encode(next_lines);
            leave_sectors <= next_sectors;
        end
        else begin
            leave_sectors <= leave_sectors & ~read_lowest;
        end
    end

    lsu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (can_read),
        .test_enable (scan_en),
        .gclk        (read_clock)
    );

    always_ff @(posedge read_clock) begin
        sd_slot   <= leave_slot;
        sd_sector <= read_sector;
        sd_last   <= read_last;
    end

    assign sd_valid = read_valid;
    assign sd_line  = line_address[sd_slot];

    // Update the line flags. A line's flags clear when its last sector is
    // accepted, so that a new line starts from clear flags without waiting for
    // the late allocation. The lines that a store closing its operation finds,
    // its own included, are marked a cycle after it is taken, when they are the
    // valid lines. A closing store beat with no lane sends no request, and the
    // coalescer flushes for it once the buffer has taken every earlier request.
    logic flush_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_last <= 1'b0;
        end
        else begin
            flush_last <= flush_all;
        end
    end

    logic [LINES-1:0] accept_lines;
    logic [LINES-1:0] release_lines;
    logic [LINES-1:0] pick_lines;
    logic [LINES-1:0] flush_lines;

    assign accept_lines  = {LINES{req_accept_store}} & decode(req_accept_slot);
    assign release_lines = {LINES{sd_accept_last}} & decode(sd_accept_slot);
    assign pick_lines    = {LINES{pick}} & leave_pick;
    assign flush_lines   = ({LINES{flush_last}} & line_valid)
                         | ({LINES{req_valid & ~req_store & |req_mask}} & line_here)
                         | ({LINES{victim_due}} & victim_lines);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid    <= '0;
            line_leaving  <= '0;
            line_accepted <= '0;
            line_flush    <= '0;
        end
        else begin
            line_valid    <= allocated | (line_valid & ~release_lines);
            line_leaving  <= ~release_lines & (line_leaving | pick_lines);
            line_accepted <= ~release_lines & (line_accepted | accept_lines);
            line_flush    <= ~release_lines & (line_flush | flush_lines);
        end
    end

    // Update the sector flags and the sectors still to be written. The flags clear
    // when the line's last sector is accepted; by then no sector is still to be
    // written. The sum for a new job is formed before the take is known, which
    // then only chooses.
    logic [LINES-1:0] take_lines;

    assign take_lines = {LINES{store_take}} & job_lines;

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < LINES; slot++) begin
            logic [4:0] remaining;
            logic [4:0] added;
            remaining = sector_pending[slot] - {4'd0, write_lines[slot]};
            added     = remaining + {2'd0, job_count_sectors};
            if (!rst_n) begin
                sector_pending[slot] <= 5'd0;
                sector_written[slot] <= 4'd0;
                sector_full[slot]    <= 4'd0;
            end
            else begin
                sector_pending[slot] <= take_lines[slot] ? added : remaining;
                if (release_lines[slot]) begin
                    sector_written[slot] <= 4'd0;
                    sector_full[slot]    <= 4'd0;
                end
                else if (write_lines[slot]) begin
                    sector_written[slot] <= sector_written[slot] | write_sectors;
                    sector_full[slot]    <= sector_full[slot] | ({4{write_full}} & write_sectors);
                end
            end
        end
    end

    // Make each new line the youngest, a cycle after its allocation. Until then
    // it is not a victim; it cannot have a cause to leave before its request has
    // been accepted.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocated_last <= '0;
        end
        else begin
            allocated_last <= allocated;
        end
    end

    always_ff @(posedge clk) begin
        if (|allocated_last) begin
            for (int first = 0; first < LINES; first++) begin
                for (int second = first + 1; second < LINES; second++) begin
                    if (allocated_last[second]) begin
                        line_older[pair_index(first, second)] <= 1'b1;
                    end
                    if (allocated_last[first]) begin
                        line_older[pair_index(first, second)] <= 1'b0;
                    end
                end
            end
        end
    end

    // Line addresses, one clock gate a slot
    for (genvar slot = 0; slot < LINES; slot++) begin : g_line
        logic address_clock;

        lsu_clock_gate u_address_gate (
            .clk         (clk),
            .enable      (allocated[slot]),
            .test_enable (scan_en),
            .gclk        (address_clock)
        );

        logic [40:0] address_value;

        always_ff @(posedge address_clock) begin
            address_value <= req_line;
        end

        assign line_address[slot] = address_value;
    end

    // Data in four register files, byte masks in the fifth
    logic [5:0]  write_address;
    logic [5:0]  read_address;
    logic [63:0] mask_rdata;

    assign write_address = {write_slot, write_sector};
    assign read_address  = {leave_slot, read_sector};

    lsu_rf_64x64 u_merge_data0 (
        .clk   (clk),
        .wen   (write_valid),
        .waddr (write_address),
        .wdata (write_data[63:0]),
        .wmask (write_bits[63:0]),
        .ren   (can_read),
        .raddr (read_address),
        .rdata (sd_data[63:0])
    );

    lsu_rf_64x64 u_merge_data1 (
        .clk   (clk),
        .wen   (write_valid),
        .waddr (write_address),
        .wdata (write_data[127:64]),
        .wmask (write_bits[127:64]),
        .ren   (can_read),
        .raddr (read_address),
        .rdata (sd_data[127:64])
    );

    lsu_rf_64x64 u_merge_data2 (
        .clk   (clk),
        .wen   (write_valid),
        .waddr (write_address),
        .wdata (write_data[191:128]),
        .wmask (write_bits[191:128]),
        .ren   (can_read),
        .raddr (read_address),
        .rdata (sd_data[191:128])
    );

    lsu_rf_64x64 u_merge_data3 (
        .clk   (clk),
        .wen   (write_valid),
        .waddr (write_address),
        .wdata (write_data[255:192]),
        .wmask (write_bits[255:192]),
        .ren   (can_read),
        .raddr (read_address),
        .rdata (sd_data[255:192])
    );

    // The first write to a sector sets its whole mask field, so a reused slot
    // carries no old mask. Later writes only add bits under the write mask.
    lsu_rf_64x64 u_merge_mask (
        .clk   (clk),
        .wen   (write_valid),
        .waddr (write_address),
        .wdata ({32'd0, write_first ? mask_bytes : 32'hffff_ffff}),
        .wmask ({32'd0, write_first ? 32'hffff_ffff : mask_bytes}),
        .ren   (can_read),
        .raddr (read_address),
        .rdata (mask_rdata)
    );

    assign sd_mask = mask_rdata[31:0];

endmodule
