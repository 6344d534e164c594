// Tag queue and tag output registers

module lsu_slice_out #(
    parameter int ADDRESS_PIPES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // Groups leaving the pipes
    input  logic                        first_done,
    input  logic                        beat_done,
    input  logic [ADDRESS_PIPES*49-1:0] pipe_tag,
    input  logic                        beat_store,
    input  logic                        beat_last,
    input  logic [7:0]                  beat_num,
    input  logic [5:0]                  beat_slot,
    input  logic [1:0]                  beat_size,

    input  logic                        tag_pop,
    output logic                        tag_valid,
    output logic [407:0]                tag_lane,
    output logic [5:0]                  tag_slot,
    output logic                        tag_store,
    output logic                        tag_last,
    output logic [7:0]                  tag_beat
);

    // Seven entries and the output registers hold the eight beats that the top allows a column
    localparam int DEPTH = 7;
    localparam int LOW_BITS = ADDRESS_PIPES * 49;
    localparam int HIGH_TAG_BITS = 392 - LOW_BITS;
    localparam int HIGH_BITS = HIGH_TAG_BITS + 18;

    logic                 pop_q;
    logic [2:0]           write_ptr;
    logic [2:0]           read_ptr;
    logic [2:0]           count;
    logic                 out_free;
    logic                 take;
    logic                 bypass;
    logic                 push;
    logic                 out_load;
    logic                 out_clk;
    logic [HIGH_BITS-1:0] high_in;
    logic [LOW_BITS-1:0]  entry_low [DEPTH];
    logic [HIGH_BITS-1:0] entry_high [DEPTH];
    logic [LOW_BITS-1:0]  head_low;
    logic [HIGH_BITS-1:0] head_high;
    logic [LOW_BITS-1:0]  out_low;
    logic [HIGH_BITS-3:0] out_high;
    logic [15:0]          out_size;
    logic [391:0]         lane_tags;

    assign high_in = {beat_size, beat_slot, beat_store, beat_last, beat_num, pipe_tag[HIGH_TAG_BITS-1:0]};

    // Pop request register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_q <= 1'b0;
        end
        else begin
            pop_q <= tag_pop;
        end
    end

    // Move the head to the output registers, or a beat straight past an empty queue
    assign out_free = ~tag_valid | pop_q;
    assign take = out_free & (count != 3'd0);
    assign bypass = out_free & (count == 3'd0) & beat_done;
    assign push = beat_done & ~bypass;
    assign out_load = take | bypass;

    // Queue entries. The first group's tags are written a cycle ahead of the rest of the beat, so a beat
    // that passes an empty queue still takes them from its entry.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic                 low_clk;
        logic                 high_clk;
        logic [LOW_BITS-1:0]  low;
        logic [HIGH_BITS-1:0] high;

        lsu_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (first_done & (write_ptr == 3'(entry))),
            .test_enable (scan_en),
            .gclk        (low_clk)
        );

        lsu_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (push & (write_ptr == 3'(entry))),
            .test_enable (scan_en),
            .gclk        (high_clk)
        );

        always_ff @(posedge low_clk) begin
            low <= pipe_tag[LOW_BITS-1:0];
        end

        always_ff @(posedge high_clk) begin
            high <= high_in;
        end

        assign entry_low[entry] = low;
        assign entry_high[entry] = high;
    end

    // Queue pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            count <= 3'd0;
        end
        else begin
            if (push) begin
                write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
            end
            if (take) begin
                read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
            end
            count <= count + 3'(push) - 3'(take);
        end
    end

    // Select the head entry
    always_comb begin
        head_low = '0;
        head_high = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (read_ptr == 3'(entry)) begin
                head_low = entry_low[entry];
                head_high = entry_high[entry];
            end
        end
    end

    // Tag output registers
    lsu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_low <= head_low;
        out_high <= take ? head_high[HIGH_BITS-3:0] : high_in[HIGH_BITS-3:0];
        out_size <= {8{take ? head_high[HIGH_BITS-1 -: 2] : beat_size}};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
        end
        else begin
            tag_valid <= out_load | (tag_valid & ~pop_q);
        end
    end

    // Give every lane its own copy of the beat's size, so that each size flop drives one port
    assign lane_tags = {out_high[HIGH_TAG_BITS-1:0], out_low};

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        assign tag_lane[51*lane +: 51] = {lane_tags[49*lane+1 +: 48], out_size[2*lane +: 2], lane_tags[49*lane]};
    end

    assign tag_slot = out_high[HIGH_TAG_BITS+10 +: 6];
    assign tag_store = out_high[HIGH_TAG_BITS+9];
    assign tag_last = out_high[HIGH_TAG_BITS+8];
    assign tag_beat = out_high[HIGH_TAG_BITS +: 8];

endmodule
