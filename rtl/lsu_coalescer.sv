// Coalescer

module lsu_coalescer (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic [3:0]    tag_valid,
    input  logic [1631:0] tag_lane,
    input  logic [3:0]    tag_store,
    input  logic [3:0]    tag_last,
    input  logic [31:0]   tag_beat,
    output logic [3:0]    tag_pop,

    input  logic [1:0]    xbar_space,

    output logic          req_valid,
    input  logic          req_take,
    output logic          req_store,
    output logic [40:0]   req_line,
    output logic [15:0]   req_mask,
    output logic [111:0]  req_offset,
    output logic [1:0]    req_size,
    output logic [7:0]    req_beat,
    output logic          req_beat_last,
    output logic          req_op_last,
    output logic          req_column,

    output logic [1:0]    pop_column,
    output logic          coal_busy
);

    localparam int LANES = 16;
    localparam int PAIRS = LANES * (LANES - 1) / 2;
    localparam int TAG_BITS = 51;
    localparam int ENTRY_BITS = 183;

    function automatic int pair_index(input int low, input int high);
        return low * (2 * LANES - low - 1) / 2 + high - low - 1;
    endfunction

    function automatic logic [LANES-1:0] below(input int lane);
        logic [LANES-1:0] mask;
        for (int bit_index = 0; bit_index < LANES; bit_index++) begin
            mask[bit_index] = (bit_index < lane);
        end
        return mask;
    endfunction

    // Column that owns the next beat
    logic                      turn;
    logic                      column_valid;
    logic                      column_store;
    logic [LANES*TAG_BITS-1:0] column_lanes;
    logic                      column_last;
    logic [7:0]                column_beat;

    assign column_valid = turn ? (tag_valid[2] & tag_valid[3]) : (tag_valid[0] & tag_valid[1]);
    assign column_store = turn ? tag_store[2] : tag_store[0];
    assign column_lanes = turn ? tag_lane[1631:816] : tag_lane[815:0];
    assign column_last  = turn ? tag_last[2] : tag_last[0];
    assign column_beat  = turn ? tag_beat[23:16] : tag_beat[7:0];

    // Unpack the lanes, north lanes first
    logic [LANES-1:0] in_valid;
    logic [40:0]      in_line [LANES];
    logic [6:0]       in_offset [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            in_valid[lane]  = column_lanes[lane*TAG_BITS];
            in_offset[lane] = column_lanes[lane*TAG_BITS+3 +: 7];
            in_line[lane]   = column_lanes[lane*TAG_BITS+10 +: 41];
        end
    end

    // Compare the line of every pair of valid lanes
    logic [PAIRS-1:0] in_match;

    always_comb begin
        for (int low = 0; low < LANES; low++) begin
            for (int high = low + 1; high < LANES; high++) begin
                in_match[pair_index(low, high)] = in_valid[low] & in_valid[high] & (in_line[low] == in_line[high]);
            end
        end
    end

    // Pop both partitions of the column
    logic pop;
    logic beat_done;
    logic ir_valid;

    assign pop = column_valid & (~ir_valid | beat_done) & (~column_store | xbar_space[turn]);

    assign tag_pop[0] = pop & ~turn;
    assign tag_pop[1] = pop & ~turn;
    assign tag_pop[2] = pop & turn;
    assign tag_pop[3] = pop & turn;

    // Input register
    logic             ir_clock;
    logic [40:0]      ir_line [LANES];
    logic [6:0]       ir_offset [LANES];
    logic [PAIRS-1:0] ir_match;
    logic [1:0]       ir_size;
    logic             ir_store;
    logic             ir_last;
    logic [7:0]       ir_beat;
    logic             ir_column;

    lsu_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gclk        (ir_clock)
    );

    always_ff @(posedge ir_clock) begin
        ir_line   <= in_line;
        ir_offset <= in_offset;
        ir_match  <= in_match;
        ir_size   <= column_lanes[2:1];
        ir_store  <= column_store;
        ir_last   <= column_last;
        ir_beat   <= column_beat;
        ir_column <= turn;
    end

    // Leader-select loop
    logic [LANES-1:0] pending;
    logic [LANES-1:0] leader;
    logic [LANES-1:0] leader_row;
    logic [LANES-1:0] remaining;
    logic             beat_empty;
    logic             skid_valid;
    logic             request_make;
    logic             request_last;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            leader[lane] = pending[lane] & ~|(pending & below(lane));
        end
    end

    // Lanes below the leader are never pending, so its row needs only the lanes above it
    always_comb begin
        for (int other = 0; other < LANES; other++) begin
            logic [LANES-1:0] candidate;
            candidate = '0;
            for (int lane = 0; lane <= other; lane++) begin
                if (other == lane) begin
                    candidate[lane] = leader[lane];
                end
                else begin
                    candidate[lane] = leader[lane] & ir_match[pair_index(lane, other)];
                end
            end
            leader_row[other] = |candidate;
        end
    end

    // Find whether the leader's line holds every pending lane without waiting for
    // its row, because the pop toward the partitions depends on it.
    logic [LANES-1:0] takes_rest;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [LANES-1:0] covered;
            for (int other = 0; other < LANES; other++) begin
                if (other <= lane) begin
                    covered[other] = 1'b1;
                end
                else begin
                    covered[other] = ~pending[other] | ir_match[pair_index(lane, other)];
                end
            end
            takes_rest[lane] = &covered;
        end
    end

    assign remaining    = pending & ~leader_row;
    assign beat_empty   = ~|pending;
    assign request_last = beat_empty | |(leader & takes_rest);
    assign request_make = ir_valid & ~(ir_store & beat_empty) & ~skid_valid;
    assign beat_done    = ir_valid & ((ir_store & beat_empty) | (~skid_valid & request_last));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn     <= 1'b0;
            ir_valid <= 1'b0;
            pending  <= '0;
        end
        else begin
            if (pop) begin
                turn     <= ~turn;
                ir_valid <= 1'b1;
                pending  <= in_valid;
            end
            else begin
                if (beat_done) begin
                    ir_valid <= 1'b0;
                end
                if (request_make) begin
                    pending <= remaining;
                end
            end
        end
    end

    // Form the request of the leader's line
    logic [40:0]  request_line;
    logic [111:0] request_offset;

    always_comb begin
        for (int bit_index = 0; bit_index < 41; bit_index++) begin
            logic [LANES-1:0] candidate;
            for (int lane = 0; lane < LANES; lane++) begin
                candidate[lane] = leader[lane] & ir_line[lane][bit_index];
            end
            request_line[bit_index] = |candidate;
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            request_offset[lane*7 +: 7] = {7{leader_row[lane]}} & ir_offset[lane];
        end
    end

    logic [ENTRY_BITS-1:0] new_entry;

    assign new_entry = {ir_store, request_line, leader_row, request_offset, ir_size, ir_beat,
                        request_last, ir_last & request_last, ir_column};

    // Output queue with one skid entry
    logic                  head_valid;
    logic                  head_load;
    logic                  skid_load;
    logic                  head_clock;
    logic                  skid_clock;
    logic [ENTRY_BITS-1:0] head_entry;
    logic [ENTRY_BITS-1:0] skid_entry;

    assign head_load = (request_make & (~head_valid | req_take)) | (req_take & skid_valid);
    assign skid_load = request_make & head_valid & ~req_take;

    lsu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gclk        (head_clock)
    );

    lsu_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gclk        (skid_clock)
    );

    always_ff @(posedge head_clock) begin
        head_entry <= skid_valid ? skid_entry : new_entry;
    end

    always_ff @(posedge skid_clock) begin
        skid_entry <= new_entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end
        else begin
            head_valid <= (head_valid & ~req_take) | skid_valid | request_make;
            skid_valid <= (skid_valid & ~req_take) | skid_load;
        end
    end

    assign req_valid = head_valid;
    assign {req_store, req_line, req_mask, req_offset, req_size, req_beat,
            req_beat_last, req_op_last, req_column} = head_entry;

    // Report pops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_column <= 2'b00;
        end
        else begin
            pop_column <= {pop & turn, pop & ~turn};
        end
    end

    assign coal_busy = ir_valid | head_valid;

endmodule
