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
    input  logic         req_beat_last,
    input  logic         req_op_last,
    input  logic         req_column,
    output logic         req_take,

    input  logic         req_space,
    output logic         l1_push,
    output logic         l1_push_store,
    output logic [3:0]   l1_push_slot,
    input  logic         req_accept_store,
    input  logic [3:0]   req_accept_slot,
    input  logic         store_request_stalled,

    output logic         job_valid,
    output logic         job_column,
    output logic [15:0]  job_mask,
    output logic [111:0] job_offset,
    output logic [1:0]   job_size,
    output logic [1:0]   job_sector,
    output logic         job_sector_last,
    output logic         job_beat_last,
    output logic [1:0]   job_soon,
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

    function automatic logic [3:0] lowest_of(input logic [3:0] set);
        return {set[3] & ~|set[2:0], set[2] & ~|set[1:0], set[1] & ~set[0], set[0]};
    endfunction

    function automatic logic [1:0] sector_of(input logic [3:1] one_hot);
        return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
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

    // Match the request's line
    logic [LINES-1:0] line_equal;
    logic [LINES-1:0] store_hits;
    logic [LINES-1:0] load_hits;
    logic [LINES-1:0] free_lines;
    logic [LINES-1:0] free_pick;
    logic             store_hit;
    logic             free_any;
    logic             load_wait;
    logic [3:0]       hit_slot;
    logic [3:0]       free_slot;

    always_comb begin
        for (int slot = 0; slot < LINES; slot++) begin
            line_equal[slot] = (line_address[slot] == req_line);
        end
    end

    always_comb begin
        for (int slot = 0; slot < LINES; slot++) begin
            free_pick[slot] = free_lines[slot];
            for (int lower = 0; lower < slot; lower++) begin
                free_pick[slot] = free_pick[slot] & ~free_lines[lower];
            end
        end
    end

    assign store_hits = line_valid & ~line_leaving & line_equal;
    assign load_hits  = line_valid & line_equal;
    assign free_lines = ~line_valid;
    assign store_hit  = |store_hits;
    assign free_any   = |free_lines;
    assign load_wait  = |load_hits & |req_mask;
    assign hit_slot   = encode(store_hits);
    assign free_slot  = encode(free_pick);

    // Take the request when its next stage has room
    logic       job_space;
    logic       store_take;
    logic       load_take;
    logic       allocate;
    logic       flush_all;
    logic [3:0] job_slot;

    assign store_take = req_valid & req_store & job_space & (store_hit | (free_any & req_space));
    assign load_take  = req_valid & ~req_store & ~load_wait & req_space;
    assign req_take   = store_take | load_take;
    assign allocate   = store_take & ~store_hit;
    assign flush_all  = store_take & req_op_last & req_beat_last;
    assign job_slot   = store_hit ? hit_slot : free_slot;

    assign l1_push       = load_take | allocate;
    assign l1_push_store = req_store;
    assign l1_push_slot  = free_slot;

    // Sectors that the job touches
    logic [3:0] job_sectors;
    logic [2:0] job_count_sectors;

    always_comb begin
        job_sectors = 4'd0;
        for (int lane = 0; lane < 16; lane++) begin
            job_sectors = job_sectors | ({4{req_mask[lane]}} & (4'd1 << req_offset[lane*7+5 +: 2]));
        end
    end

    assign job_count_sectors = {2'd0, job_sectors[0]} + {2'd0, job_sectors[1]}
                             + {2'd0, job_sectors[2]} + {2'd0, job_sectors[3]};

    // Job queue behind the head job register
    logic [JOB_BITS-1:0] job_entry [JOBS];
    logic [JOBS-1:0]     job_few;
    logic [JOB_BITS-1:0] job_new;
    logic [JOB_INDEX-1:0] job_read;
    logic [JOB_INDEX-1:0] job_write;
    logic [JOB_INDEX:0]   job_count;
    logic                queue_any;
    logic                queue_push;
    logic                queue_pop;

    assign queue_any = (job_count != '0);
    assign job_space = (job_count != (JOB_INDEX+1)'(JOBS));
    assign job_new   = {job_slot, req_mask, req_offset, req_size, req_column, req_beat_last, job_sectors};

    for (genvar entry = 0; entry < JOBS; entry++) begin : g_job
        logic                entry_clock;
        logic [JOB_BITS-1:0] entry_value;
        logic                entry_few;

        lsu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (queue_push & (job_write == JOB_INDEX'(entry))),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_value <= job_new;
            entry_few   <= (job_count_sectors <= 3'd2);
        end

        assign job_entry[entry] = entry_value;
        assign job_few[entry]   = entry_few;
    end

    // Head job toward the crossbars, straight from its own register
    logic [JOB_BITS-1:0] head_entry;
    logic                head_clock;
    logic                head_load;
    logic [3:0]          head_done;
    logic [3:0]          head_slot;
    logic [3:0]          head_sectors;
    logic [3:0]          head_remaining;
    logic [3:0]          head_lowest;
    logic [2:0]          head_remaining_count;
    logic                gather;
    logic                head_pop;

    assign head_load  = (store_take | queue_any) & (~job_valid | head_pop);
    assign queue_pop  = head_load & queue_any;
    assign queue_push = store_take & ~(head_load & ~queue_any);

    lsu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gclk        (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_entry <= queue_any ? job_entry[job_read] : job_new;
    end

    assign {head_slot, job_mask, job_offset, job_size, job_column, job_beat_last,
            head_sectors} = head_entry;

    assign head_remaining  = head_sectors & ~head_done;
    assign head_lowest     = lowest_of(head_remaining);
    assign job_sector      = sector_of(head_lowest[3:1]);
    assign job_sector_last = ~|(head_remaining & ~head_lowest);
    assign gather          = job_valid & staged_ready[job_column];
    assign head_pop        = gather & job_sector_last;

    assign head_remaining_count = {2'd0, head_remaining[0]} + {2'd0, head_remaining[1]}
                                + {2'd0, head_remaining[2]} + {2'd0, head_remaining[3]};

    // Tell each crossbar whether its staged beat will be gathered within two cycles
    logic next_column;
    logic next_beat_last;
    logic next_few;
    logic after_valid;
    logic after_column;
    logic after_beat_last;
    logic after_few;

    assign next_column     = job_entry[job_read][5];
    assign next_beat_last  = job_entry[job_read][4];
    assign next_few        = job_few[job_read];
    assign after_valid     = head_pop ? queue_any : job_valid;
    assign after_column    = head_pop ? next_column : job_column;
    assign after_beat_last = head_pop ? next_beat_last : job_beat_last;
    assign after_few       = head_pop ? next_few : (head_remaining_count <= (gather ? 3'd3 : 3'd2));
    assign job_soon[0]     = after_valid & after_beat_last & after_few & ~after_column;
    assign job_soon[1]     = after_valid & after_beat_last & after_few & after_column;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_read  <= '0;
            job_write <= '0;
            job_count <= '0;
            head_done <= 4'd0;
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
            if (head_load) begin
                head_done <= 4'd0;
            end
            else if (gather) begin
                head_done <= head_done | head_lowest;
            end
        end
    end

    // Write the gathered sector into the register files a cycle later
    logic         write_valid;
    logic [3:0]   write_slot;
    logic [1:0]   write_sector;
    logic         write_column;
    logic [255:0] write_data;
    logic [31:0]  write_bytes;
    logic         write_first;
    logic [255:0] write_bits;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end
        else begin
            write_valid <= gather;
        end
    end

    always_ff @(posedge clk) begin
        if (gather) begin
            write_slot   <= head_slot;
            write_sector <= job_sector;
            write_column <= job_column;
        end
    end

    assign write_data  = write_column ? sector_data_east : sector_data_west;
    assign write_bytes = write_column ? sector_mask_east : sector_mask_west;
    assign write_first = ~sector_written[write_slot][write_sector];

    always_comb begin
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
            write_bits[byte_index*8 +: 8] = {8{write_bytes[byte_index]}};
        end
    end

    // Pick the oldest line that may leave
    logic [LINES-1:0] line_full;
    logic [LINES-1:0] eligible;
    logic [LINES-1:0] leave_pick;
    logic [LINES-1:0] victim;
    logic             need_slot;
    logic             departing;

    always_comb begin
        for (int slot = 0; slot < LINES; slot++) begin
            line_full[slot] = &sector_full[slot];
            eligible[slot]  = line_valid[slot] & ~line_leaving[slot] & line_accepted[slot]
                            & (sector_pending[slot] == 5'd0)
                            & (line_flush[slot] | line_full[slot] | store_request_stalled)
                            & ~(req_valid & req_store & store_hits[slot]);
        end
    end

    assign leave_pick = oldest(eligible, line_older);
    assign victim     = oldest(line_valid & ~line_leaving, line_older);
    assign need_slot  = req_valid & req_store & ~store_hit & ~free_any;
    assign departing  = |(line_valid & (line_leaving | line_flush | line_full));

    // Pick the next line to leave ahead of its turn, so that the store data
    // channel's ready only has to move it into place.
    logic       next_valid;
    logic [3:0] next_slot;
    logic [3:0] next_sectors;
    logic       next_move;
    logic       next_load;

    // Read the leaving line one written sector a cycle
    logic       leave_active;
    logic [3:0] leave_slot;
    logic [3:0] leave_sectors;
    logic [3:0] read_lowest;
    logic [1:0] read_sector;
    logic       read_last;
    logic       can_read;
    logic       read_valid;

    assign read_lowest = lowest_of(leave_sectors);
    assign read_sector = sector_of(read_lowest[3:1]);
    assign read_last   = ~|(leave_sectors & ~read_lowest);
    assign can_read    = leave_active & (~read_valid | sd_take);
    assign next_move   = next_valid & (~leave_active | (can_read & read_last));
    assign next_load   = |eligible & (~next_valid | next_move);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_valid   <= 1'b0;
            leave_active <= 1'b0;
            read_valid   <= 1'b0;
        end
        else begin
            next_valid   <= next_load | (next_valid & ~next_move);
            leave_active <= next_move | (leave_active & ~(can_read & read_last));
            read_valid   <= can_read | (read_valid & ~sd_take);
        end
    end

    always_ff @(posedge clk) begin
        if (next_load) begin
            next_slot    <= encode(leave_pick);
            next_sectors <= sector_written[encode(leave_pick)];
        end
    end

    always_ff @(posedge clk) begin
        if (next_move) begin
            leave_slot    <= next_slot;
            leave_sectors <= next_sectors;
        end
        else if (can_read) begin
            leave_sectors <= leave_sectors & ~read_lowest;
        end
    end

    always_ff @(posedge clk) begin
        if (can_read) begin
            sd_slot   <= leave_slot;
            sd_sector <= read_sector;
            sd_last   <= read_last;
        end
    end

    assign sd_valid = read_valid;
    assign sd_line  = line_address[sd_slot];

    // Update the line flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid    <= '0;
            line_leaving  <= '0;
            line_accepted <= '0;
            line_flush    <= '0;
        end
        else begin
            for (int slot = 0; slot < LINES; slot++) begin
                if (allocate & (free_slot == 4'(slot))) begin
                    line_valid[slot]    <= 1'b1;
                    line_leaving[slot]  <= 1'b0;
                    line_accepted[slot] <= 1'b0;
                    line_flush[slot]    <= flush_all;
                end
                else begin
                    if (sd_accept_last & (sd_accept_slot == 4'(slot))) begin
                        line_valid[slot] <= 1'b0;
                    end
                    if (next_load & leave_pick[slot]) begin
                        line_leaving[slot] <= 1'b1;
                    end
                    if (req_accept_store & (req_accept_slot == 4'(slot))) begin
                        line_accepted[slot] <= 1'b1;
                    end
                    if (flush_all & line_valid[slot]) begin
                        line_flush[slot] <= 1'b1;
                    end
                    if (req_valid & ~req_store & |req_mask & load_hits[slot]) begin
                        line_flush[slot] <= 1'b1;
                    end
                    if (need_slot & ~departing & victim[slot]) begin
                        line_flush[slot] <= 1'b1;
                    end
                end
            end
        end
    end

    // Update the sector flags and the sectors still to be written
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < LINES; slot++) begin
            logic [4:0] added;
            logic [4:0] written;
            added   = (store_take & (job_slot == 4'(slot))) ? {2'd0, job_count_sectors} : 5'd0;
            written = {4'd0, write_valid & (write_slot == 4'(slot))};
            if (allocate & (free_slot == 4'(slot))) begin
                sector_written[slot] <= 4'd0;
                sector_full[slot]    <= 4'd0;
                sector_pending[slot] <= added;
            end
            else begin
                sector_pending[slot] <= sector_pending[slot] + added - written;
                if (written[0]) begin
                    sector_written[slot][write_sector] <= 1'b1;
                    sector_full[slot][write_sector]    <= sector_full[slot][write_sector] | (&write_bytes);
                end
            end
        end
    end

    // Make each new line the youngest
    always_ff @(posedge clk) begin
        if (allocate) begin
            for (int first = 0; first < LINES; first++) begin
                for (int second = first + 1; second < LINES; second++) begin
                    if (free_slot == 4'(second)) begin
                        line_older[pair_index(first, second)] <= 1'b1;
                    end
                    if (free_slot == 4'(first)) begin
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
            .enable      (allocate & (free_slot == 4'(slot))),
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
        .wdata ({32'd0, write_first ? write_bytes : 32'hffff_ffff}),
        .wmask ({32'd0, write_first ? 32'hffff_ffff : write_bytes}),
        .ren   (can_read),
        .raddr (read_address),
        .rdata (mask_rdata)
    );

    assign sd_mask = mask_rdata[31:0];

endmodule
