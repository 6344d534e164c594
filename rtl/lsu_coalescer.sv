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
    output logic [3:0]    req_sectors,
    output logic [7:0]    req_beat,
    output logic          req_beat_last,
    output logic          req_op_last,
    output logic          req_column,
    output logic          store_flush,
    output logic          preview_load,
    output logic          preview_from_skid,
    output logic [40:0]   preview_line,

    output logic [1:0]    pop_column,
    output logic          coal_busy
);

    localparam int LANES = 16;
    localparam int PAIRS = LANES * (LANES - 1) / 2;
    localparam int TAG_BITS = 51;
    localparam int ENTRY_BITS = 187;

    function automatic int pair_index(input int low, input int high);
        return low * (2 * LANES - low - 1) / 2 + high - low - 1;
    endfunction

    // Line of the lowest lane of a set, through a tree of lane pairs; any line when
    // the set is empty
    function automatic logic [40:0] lowest_line(input logic [LANES-1:0] set, input logic [40:0] lines [LANES]);
        logic [LANES-1:0] node_set;
        logic [40:0]      node_line [LANES];
        node_set  = set;
        node_line = lines;
        for (int width = LANES / 2; width >= 1; width = width / 2) begin
            for (int node = 0; node < width; node++) begin
                node_line[node] = node_set[2*node] ? node_line[2*node] : node_line[2*node+1];
                node_set[node]  = node_set[2*node] | node_set[2*node+1];
            end
        end
        return node_line[0];
    endfunction

    // Lowest set bit, with the lanes below each lane found by a prefix tree
    function automatic logic [LANES-1:0] lowest_of(input logic [LANES-1:0] set);
        logic [LANES-1:0] below;
        below = set << 1;
        for (int span = 1; span < LANES; span = span * 2) begin
            below = below | (below << span);
        end
        return set & ~below;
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

    // Compare the line of every pair of lanes; where a match is used, both lanes
    // must also be valid
    logic [PAIRS-1:0] in_match;

    always_comb begin
        for (int low = 0; low < LANES; low++) begin
            for (int high = low + 1; high < LANES; high++) begin
                in_match[pair_index(low, high)] = (in_line[low] == in_line[high]);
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
    logic [LANES-1:0] ir_lanes;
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
        ir_lanes  <= in_valid;
        ir_line   <= in_line;
        ir_offset <= in_offset;
        ir_match  <= in_match;
        ir_size   <= column_lanes[2:1];
        ir_store  <= column_store;
        ir_last   <= column_last;
        ir_beat   <= column_beat;
        ir_column <= turn;
    end

    // Leader-select loop. A line's request is led by its lowest lane, so the leaders
    // are the lanes that share no line with a lower lane, taken in ascending order.
    // The current leader and its line are registers, loaded with the next leader's
    // when a request is made; the leaders done so far include the current one.
    logic [LANES-1:0] leaders;
    logic [LANES-1:0] leaders_done;
    logic [LANES-1:0] leader;
    logic [LANES-1:0] leaders_after;
    logic [LANES-1:0] leader_row;
    logic [40:0]      leader_line;
    logic             beat_empty;
    logic             empty_store;
    logic             empty_hold;
    logic             head_valid;
    logic             skid_valid;
    logic             request_make;
    logic             request_last;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [LANES-1:0] lower;
            lower = '0;
            for (int other = 0; other < lane; other++) begin
                lower[other] = ir_lanes[other] & ir_match[pair_index(other, lane)];
            end
            leaders[lane] = ir_lanes[lane] & ~|lower;
        end
    end

    assign leaders_after = leaders & ~leaders_done;

    // The leader's row needs only the lanes above it, since none below shares its line
    always_comb begin
        for (int other = 0; other < LANES; other++) begin
            logic [LANES-1:0] candidate;
            candidate = '0;
            for (int lane = 0; lane <= other; lane++) begin
                if (other == lane) begin
                    candidate[lane] = leader[lane];
                end
                else begin
                    candidate[lane] = leader[lane] & ir_lanes[other] & ir_match[pair_index(lane, other)];
                end
            end
            leader_row[other] = |candidate;
        end
    end

    // Next leader and its line: the lowest valid lane for a new beat, else the lowest
    // leader after the current one. A beat with no valid lane sends its one request
    // with a zero line. The leader registers are read only while the input register
    // holds a beat, so they need no reset.
    logic [LANES-1:0] next_leader;
    logic [40:0]      next_line;
    logic             leader_load;
    logic             leader_clock;

    assign next_leader = pop ? lowest_of(in_valid) : lowest_of(leaders_after);
    assign next_line   = pop ? ({41{|in_valid}} & lowest_line(in_valid, in_line)) : lowest_line(leaders_after, ir_line);
    assign leader_load = pop | request_make;

    lsu_clock_gate u_leader_gate (
        .clk         (clk),
        .enable      (leader_load),
        .test_enable (scan_en),
        .gclk        (leader_clock)
    );

    always_ff @(posedge leader_clock) begin
        leader       <= next_leader;
        leaders_done <= (pop ? '0 : leaders_done) | next_leader;
        leader_line  <= next_line;
    end

    assign beat_empty   = ~|ir_lanes;
    assign empty_store  = ir_store & beat_empty;
    assign request_last = ~|leaders_after;
    assign request_make = ir_valid & ~empty_store & ~skid_valid;
    assign beat_done    = ir_valid & ~empty_hold & (empty_store | (~skid_valid & request_last));

    // A store beat with no valid lane makes no request. With op_last it waits
    // until the merge buffer has taken every earlier request and then flushes
    // the buffer directly, so that the flush keeps its place in beat order.
    assign empty_hold  = empty_store & ir_last & head_valid;
    assign store_flush = ir_valid & empty_store & ir_last & ~head_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn     <= 1'b0;
            ir_valid <= 1'b0;
        end
        else begin
            if (pop) begin
                turn     <= ~turn;
                ir_valid <= 1'b1;
            end
            else if (beat_done) begin
                ir_valid <= 1'b0;
            end
        end
    end

    // Form the request of the leader's line
    logic [40:0]  request_line;
    logic [111:0] request_offset;
    logic [3:0]   request_sectors;

    assign request_line = leader_line;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            request_offset[lane*7 +: 7] = {7{leader_row[lane]}} & ir_offset[lane];
        end
    end

    // Sectors that the request's lanes touch
    always_comb begin
        request_sectors = 4'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            request_sectors = request_sectors | ({4{leader_row[lane]}} & (4'd1 << ir_offset[lane][6:5]));
        end
    end

    logic [ENTRY_BITS-1:0] new_entry;

    assign new_entry = {ir_store, request_line, leader_row, request_offset, ir_size, request_sectors,
                        ir_beat, request_last, ir_last & request_last, ir_column};

    // Output queue with one skid entry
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
    assign {req_store, req_line, req_mask, req_offset, req_size, req_sectors, req_beat,
            req_beat_last, req_op_last, req_column} = head_entry;

    // Show the line of the request formed in this cycle and where it goes, so that
    // the merge buffer can match it a cycle ahead
    assign preview_load      = head_load;
    assign preview_from_skid = skid_valid;
    assign preview_line      = request_line;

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
