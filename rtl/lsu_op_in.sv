// Operand input and column registers

module lsu_op_in (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          port_rst_n,
    input  logic          scan_en,

    input  logic          op_valid,
    output logic          op_ready,
    input  logic          op_last,
    input  logic          op_store,
    input  logic [19:0]   op_handle,
    input  logic [15:0]   op_lane_mask,
    input  logic [767:0]  op_coord,
    input  logic [2047:0] op_data,

    input  logic          cfg_enable,
    input  logic          cfg_hold,
    input  logic          desc_fill_valid,
    input  logic [1:0]    pop_column,
    input  logic [1:0]    staged_column,

    output logic          lookup_valid,
    output logic          lookup_blocked,
    output logic [19:0]   lookup_handle,
    input  logic          lookup_hit,
    output logic          replay_valid,
    output logic [5:0]    replay_handle,
    input  logic          replay_issue,

    output logic [1:0]    col_first,
    output logic [1:0]    col_second,
    output logic [1:0]    col_store,
    output logic [1:0]    col_last,
    output logic [15:0]   col_beat,
    output logic [15:0]   half_mask,
    output logic [767:0]  half_coord,
    output logic [1535:0] half_data,

    output logic          op_open,
    output logic          beats_inside
);

    logic        next_column;
    logic        replay_column;
    logic        oldest_column;
    logic [7:0]  beat_number;
    logic [1:0]  held;
    logic [1:0]  replaying;
    logic [1:0]  take_second;
    logic [3:0]  pending [2];
    logic [5:0]  staged [2];
    logic [19:0] handle [2];

    logic        accept;
    logic [1:0]  accept_column;
    logic [1:0]  advance;
    logic [1:0]  held_next;
    logic        lookup_miss;
    logic        next_column_next;
    logic        op_open_next;
    logic [3:0]  pending_step [2];
    logic [3:0]  pending_next [2];
    logic [5:0]  staged_step [2];
    logic [5:0]  staged_next [2];
    logic [1:0]  room;
    logic        ready_accept;
    logic        ready_idle;
    logic        ready_next;

    // Split the offered beat into the two half beats of each partition
    logic [7:0]    first_mask;
    logic [7:0]    second_mask;
    logic [383:0]  first_coord;
    logic [383:0]  second_coord;
    logic [1535:0] used_data;
    logic [767:0]  first_data;
    logic [767:0]  second_data;

    assign first_mask = {op_lane_mask[11:8], op_lane_mask[3:0]};
    assign second_mask = {op_lane_mask[15:12], op_lane_mask[7:4]};
    assign first_coord = {op_coord[575:384], op_coord[191:0]};
    assign second_coord = {op_coord[767:576], op_coord[383:192]};
    // Keep the 96 bits of each lane that some format packs.
    // The upper halves of c2 and c3 reach no texel, so they are not registered.
    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            assign used_data[96*lane +: 96] = {op_data[128*lane+96 +: 16], op_data[128*lane+64 +: 16], op_data[128*lane +: 64]};
        end
    endgenerate

    assign first_data = {used_data[1151:768], used_data[383:0]};
    assign second_data = {used_data[1535:1152], used_data[767:384]};

    // Steer accepted beats to the columns in turn
    assign accept = op_valid & op_ready;
    assign accept_column[0] = accept & !next_column;
    assign accept_column[1] = accept & next_column;
    assign next_column_next = next_column ^ accept;

    // Block a lookup while an older beat waits in the other column
    assign lookup_valid = col_first[0] | col_first[1];
    assign lookup_blocked = (col_first[0] & held[1] & oldest_column) | (col_first[1] & held[0] & !oldest_column);
    assign lookup_handle = col_first[1] ? handle[1] : handle[0];
    assign lookup_miss = lookup_valid & !lookup_blocked & !lookup_hit;

    // Replay the oldest waiting beat first
    assign replay_valid = held[replay_column] & !replaying[replay_column];
    assign replay_handle = handle[replay_column][5:0];

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_column
            logic          gclk_first;
            logic          gclk_second;
            logic [7:0]    reg_first_mask;
            logic [383:0]  reg_first_coord;
            logic [767:0]  reg_first_data;
            logic [7:0]    reg_second_mask;
            logic [383:0]  reg_second_coord;
            logic [767:0]  reg_second_data;
            logic          reg_store;
            logic          reg_last;
            logic [7:0]    reg_beat;
            logic [19:0]   reg_handle;

            assign advance[c] = col_first[c] & lookup_hit;
            assign held_next[c] = (col_first[c] & !lookup_hit) | (held[c] & !replaying[c]);

            // Count beats unpopped and stores unread, with the late accept as the last select
            assign pending_step[c] = pending[c] - {3'd0, pop_column[c]};
            assign pending_next[c] = accept_column[c] ? pending_step[c] + 4'd1 : pending_step[c];
            assign staged_step[c] = staged[c] - {5'd0, staged_column[c]};
            assign staged_next[c] = (accept_column[c] & op_store) ? staged_step[c] + 6'd1 : staged_step[c];

            // Find room for a beat in this column after this edge
            assign room[c] = (!pending[c][3] | pop_column[c]) & ((staged[c] != 6'd48) | staged_column[c]);

            // Load the first half register at acceptance, then the second half after a hit
            lsu_clock_gate u_gate_first (
                .clk         (clk),
                .enable      (accept_column[c] | advance[c]),
                .test_enable (scan_en),
                .gclk        (gclk_first)
            );

            // Select the second half with a copy of col_first of its own.
            // It fans out to 1,416 flip-flops and must not slow the partition ports.
            always_ff @(posedge gclk_first) begin
                if (take_second[c]) begin
                    reg_first_mask <= reg_second_mask;
                    reg_first_coord <= reg_second_coord;
                    reg_first_data <= reg_second_data;
                end
                else begin
                    reg_first_mask <= first_mask;
                    reg_first_coord <= first_coord;
                    reg_first_data <= first_data;
                end
            end

            // Keep the second half and the beat fields until the next acceptance
            lsu_clock_gate u_gate_second (
                .clk         (clk),
                .enable      (accept_column[c]),
                .test_enable (scan_en),
                .gclk        (gclk_second)
            );

            always_ff @(posedge gclk_second) begin
                reg_second_mask <= second_mask;
                reg_second_coord <= second_coord;
                reg_second_data <= second_data;
                reg_store <= op_store;
                reg_last <= op_last;
                reg_beat <= beat_number;
                reg_handle <= op_handle;
            end

            // Track the half beats and the waiting state
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    col_first[c] <= 1'b0;
                    take_second[c] <= 1'b0;
                    col_second[c] <= 1'b0;
                    held[c] <= 1'b0;
                    replaying[c] <= 1'b0;
                    pending[c] <= 4'd0;
                    staged[c] <= 6'd0;
                end
                else begin
                    col_first[c] <= accept_column[c] | (held[c] & replaying[c]);
                    take_second[c] <= accept_column[c] | (held[c] & replaying[c]);
                    col_second[c] <= advance[c];
                    held[c] <= held_next[c];
                    replaying[c] <= held[c] & !replaying[c] & replay_issue & (replay_column == 1'(c));
                    pending[c] <= pending_next[c];
                    staged[c] <= staged_next[c];
                end
            end

            assign handle[c] = reg_handle;
            assign col_store[c] = reg_store;
            assign col_last[c] = reg_last;
            assign col_beat[8*c+7:8*c] = reg_beat;
            assign half_mask[8*c+7:8*c] = reg_first_mask;
            assign half_coord[384*c+383:384*c] = reg_first_coord;
            assign half_data[768*c+767:768*c] = reg_first_data;
        end
    endgenerate

    assign op_open_next = accept ? !op_last : op_open;

    // Take no beat into a column with 8 beats unpopped or 48 stores unread.
    // The next beat goes to the other column after an accept, so neither case needs the new counts.
    assign ready_accept = room[!next_column] & (!op_last | !cfg_hold);
    assign ready_idle = room[next_column] & (op_open | !cfg_hold);

    // Hold new operations while the configuration is fetched or updated
    assign ready_next = cfg_enable
                      & !desc_fill_valid
                      & !held_next[0]
                      & !held_next[1]
                      & (accept ? ready_accept : ready_idle);

    // Drop op_ready one edge before the logic behind it resets
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            op_ready <= 1'b0;
        end
        else begin
            op_ready <= ready_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_column <= 1'b0;
            replay_column <= 1'b0;
            oldest_column <= 1'b0;
            beat_number <= 8'd0;
            op_open <= 1'b0;
        end
        else begin
            next_column <= next_column_next;
            beat_number <= beat_number + {7'd0, accept};
            op_open <= op_open_next;
            if (lookup_miss) begin
                replay_column <= col_first[1];
            end
            else if (replay_issue) begin
                replay_column <= !replay_column;
            end
            if (lookup_miss) begin
                oldest_column <= col_first[1];
            end
            else if (advance[oldest_column]) begin
                oldest_column <= !oldest_column;
            end
        end
    end

    assign beats_inside = (pending[0] != 4'd0) | (pending[1] != 4'd0);

endmodule
