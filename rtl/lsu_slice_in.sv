// Lane input and descriptor registers

module lsu_slice_in #(
    parameter int ADDRESS_PIPES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic                        lane_valid,
    input  logic                        lane_second,
    input  logic [3:0]                  lane_mask,
    input  logic [191:0]                lane_coord,
    input  logic [383:0]                lane_data,
    input  logic                        lane_store,
    input  logic                        lane_last,
    input  logic [7:0]                  lane_beat,
    input  logic                        desc_valid,
    input  logic                        desc_hit,
    input  logic [47:0]                 desc_base,
    input  logic [31:0]                 desc_mip_offset,
    input  logic [15:0]                 desc_width,
    input  logic [15:0]                 desc_height,
    input  logic [15:0]                 desc_layers,
    input  logic [23:0]                 desc_pitch,
    input  logic [31:0]                 desc_array_stride,
    input  logic [2:0]                  desc_format,
    input  logic [1:0]                  desc_swizzle,
    input  logic                        cfg_oob_clamp,

    // Group entering the bounds stage
    output logic [ADDRESS_PIPES-1:0]    pipe_active,
    output logic [ADDRESS_PIPES*48-1:0] pipe_coord,
    output logic [ADDRESS_PIPES*96-1:0] pipe_data,

    // Descriptor fields of the bounds stage
    output logic [15:0]                 width,
    output logic [15:0]                 height,
    output logic [15:0]                 layers,
    output logic [15:0]                 last_x,
    output logic [15:0]                 last_y,
    output logic [15:0]                 last_layer,
    output logic                        extents_nonzero,
    output logic                        oob_clamp,
    output logic [1:0]                  swizzle,
    output logic [2:0]                  format,
    output logic [1:0]                  size,

    // Group fields staged beside the pipes
    output logic [23:0]                 s1_pitch,
    output logic [31:0]                 s1_stride,
    output logic [47:0]                 s3_base,
    output logic [1:0]                  s3_size,
    output logic                        s5_valid,
    output logic                        s5_second,
    output logic                        s5_store,
    output logic                        s5_last,
    output logic [7:0]                  s5_beat,
    output logic [5:0]                  s5_slot,
    output logic [1:0]                  s5_size
);

    localparam int DESC_BITS = 190;

    logic                 in_valid;
    logic                 in_second;
    logic                 in_desc_valid;
    logic                 in_desc_hit;
    logic                 in_store;
    logic                 in_last;
    logic [7:0]           in_beat;
    logic                 first_take;

    logic [383:0]         used_data;

    logic                 desc_load;
    logic                 desc_clk;
    logic [DESC_BITS-1:0] desc_in;
    logic [DESC_BITS-1:0] desc_q;
    logic [DESC_BITS-1:0] desc;
    logic [47:0]          desc_base_q;
    logic [31:0]          desc_mip_q;
    logic [23:0]          desc_pitch_q;
    logic [31:0]          desc_stride_q;

    logic [5:0]           slot_count;
    logic                 held_store;
    logic                 held_last;
    logic [7:0]           held_beat;
    logic [5:0]           held_slot;

    logic                 group_valid;
    logic                 group_second;
    logic                 group_store;
    logic                 group_last;
    logic [7:0]           group_beat;
    logic [5:0]           group_slot;

    logic                 s1_valid;
    logic                 s1_second;
    logic                 s1_store;
    logic                 s1_last;
    logic [7:0]           s1_beat;
    logic [5:0]           s1_slot;
    logic [47:0]          s1_base;
    logic [1:0]           s1_size;
    logic                 s2_valid;
    logic                 s2_second;
    logic                 s2_store;
    logic                 s2_last;
    logic [7:0]           s2_beat;
    logic [5:0]           s2_slot;
    logic [47:0]          s2_base;
    logic [1:0]           s2_size;
    logic                 s3_valid;
    logic                 s3_second;
    logic                 s3_store;
    logic                 s3_last;
    logic [7:0]           s3_beat;
    logic [5:0]           s3_slot;
    logic                 s4_valid;
    logic                 s4_second;
    logic                 s4_store;
    logic                 s4_last;
    logic [7:0]           s4_beat;
    logic [5:0]           s4_slot;
    logic [1:0]           s4_size;

    // Lanes arrive as the 96 component bits that some format reads
    assign used_data = lane_data;

    // Half-beat control registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_desc_valid <= 1'b0;
        end
        else begin
            in_valid <= lane_valid;
            in_desc_valid <= desc_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_second <= lane_second;
        in_desc_hit <= desc_hit;
        in_store <= lane_store;
        in_last <= lane_last;
        in_beat <= lane_beat;
    end

    assign first_take = in_valid & ~in_second & in_desc_valid & in_desc_hit;

    // Descriptor register
    assign desc_load = desc_valid & ~lane_second;
    assign desc_in = {cfg_oob_clamp, desc_swizzle, desc_format, desc_array_stride, desc_pitch, desc_layers, desc_height, desc_width, desc_mip_offset, desc_base};

    lsu_clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (desc_load),
        .test_enable (scan_en),
        .gclk        (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
        desc_q <= desc_in;
    end

    // Number the store beats taken
    // Loads never use a staging slot, so counting them would let a store's
    // slot be overwritten behind 63 loads before the crossbar reads it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_count <= 6'd0;
        end
        else if (first_take && in_store) begin
            slot_count <= slot_count + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (first_take) begin
            held_store <= in_store;
            held_last <= in_last;
            held_beat <= in_beat;
            held_slot <= slot_count;
        end
    end

    if (ADDRESS_PIPES == 4) begin : g_four
        logic         beat_open;
        logic         half_on;
        logic [3:0]   half_mask;
        logic [191:0] half_coord;
        logic [383:0] half_data;

        // Half beat straight into the pipes, one group a half
        always_ff @(posedge clk) begin
            half_mask <= lane_mask;
            half_coord <= lane_coord;
            half_data <= used_data;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                beat_open <= 1'b0;
            end
            else begin
                beat_open <= first_take;
            end
        end

        assign half_on = first_take | (beat_open & in_valid & in_second);
        assign pipe_active = half_on ? half_mask : 4'd0;
        assign pipe_coord = half_coord;
        assign pipe_data = half_data;
        assign desc = desc_q;

        assign group_valid = first_take | beat_open;
        assign group_second = beat_open;
        assign group_store = beat_open ? held_store : in_store;
        assign group_last = beat_open ? held_last : in_last;
        assign group_beat = beat_open ? held_beat : in_beat;
        assign group_slot = beat_open ? held_slot : slot_count;
    end
    else begin : g_wide
        localparam int REST = 8 - ADDRESS_PIPES;

        logic                 first_load;
        logic                 second_load;
        logic                 first_clk;
        logic                 second_clk;
        logic                 hold_clk;
        logic [3:0]           first_mask;
        logic [191:0]         first_coord;
        logic [383:0]         first_data;
        logic [3:0]           second_mask;
        logic [191:0]         second_coord;
        logic [383:0]         second_data;
        logic [DESC_BITS-1:0] desc_hold;
        logic                 take_a;
        logic                 take_b;
        logic                 second_now;
        logic                 second_seen;
        logic [7:0]           beat_on;
        logic [383:0]         beat_coord;
        logic [767:0]         beat_data;

        // Both halves are held, since the first group takes a lane of the second half
        assign first_load = lane_valid & ~lane_second;
        assign second_load = lane_valid & lane_second;

        lsu_clock_gate u_first_gate (
            .clk         (clk),
            .enable      (first_load),
            .test_enable (scan_en),
            .gclk        (first_clk)
        );

        lsu_clock_gate u_second_gate (
            .clk         (clk),
            .enable      (second_load),
            .test_enable (scan_en),
            .gclk        (second_clk)
        );

        always_ff @(posedge first_clk) begin
            first_mask <= lane_mask;
            first_coord <= lane_coord;
            first_data <= used_data;
        end

        always_ff @(posedge second_clk) begin
            second_mask <= lane_mask;
            second_coord <= lane_coord;
            second_data <= used_data;
        end

        // Hold the descriptor for both groups, because the next one arrives before the second group starts
        lsu_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (first_take),
            .test_enable (scan_en),
            .gclk        (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            desc_hold <= desc_q;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                take_a <= 1'b0;
                take_b <= 1'b0;
                second_seen <= 1'b0;
            end
            else begin
                take_a <= first_take;
                take_b <= take_a;
                second_seen <= second_now;
            end
        end

        // Gather the beat's eight lanes
        assign second_now = in_valid & in_second;
        assign beat_on[3:0] = first_mask;
        assign beat_on[7:4] = second_mask & {4{take_b ? second_seen : second_now}};
        assign beat_coord = {second_coord, first_coord};
        assign beat_data = {second_data, first_data};

        // Select lanes 0 to ADDRESS_PIPES-1, then the rest
        for (genvar pipe = 0; pipe < ADDRESS_PIPES; pipe++) begin : g_pipe
            if (pipe < REST) begin : g_both
                assign pipe_active[pipe] = take_b ? beat_on[ADDRESS_PIPES+pipe] : take_a & beat_on[pipe];
                assign pipe_coord[48*pipe +: 48] = take_b ? beat_coord[48*(ADDRESS_PIPES+pipe) +: 48] : beat_coord[48*pipe +: 48];
                assign pipe_data[96*pipe +: 96] = take_b ? beat_data[96*(ADDRESS_PIPES+pipe) +: 96] : beat_data[96*pipe +: 96];
            end
            else begin : g_first
                assign pipe_active[pipe] = take_a & beat_on[pipe];
                assign pipe_coord[48*pipe +: 48] = beat_coord[48*pipe +: 48];
                assign pipe_data[96*pipe +: 96] = beat_data[96*pipe +: 96];
            end
        end

        assign desc = desc_hold;

        assign group_valid = take_a | take_b;
        assign group_second = take_b;
        assign group_store = held_store;
        assign group_last = held_last;
        assign group_beat = held_beat;
        assign group_slot = held_slot;
    end

    // Descriptor fields
    assign desc_base_q = desc[47:0];
    assign desc_mip_q = desc[79:48];
    assign width = desc[95:80];
    assign height = desc[111:96];
    assign layers = desc[127:112];
    assign desc_pitch_q = desc[151:128];
    assign desc_stride_q = desc[183:152];
    assign format = desc[186:184];
    assign swizzle = desc[188:187];
    assign oob_clamp = desc[189];

    assign last_x = width - 16'd1;
    assign last_y = height - 16'd1;
    assign last_layer = layers - 16'd1;
    assign extents_nonzero = (width != 16'd0) & (height != 16'd0) & (layers != 16'd0);

    always_comb begin
        case (format)
            3'd0: size = 2'd0;
            3'd1: size = 2'd1;
            3'd2: size = 2'd2;
            3'd3: size = 2'd1;
            3'd4: size = 2'd2;
            3'd5: size = 2'd3;
            3'd6: size = 2'd2;
            default: size = 2'd3;
        endcase
    end

    // Group valid bits beside the pipe stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end
        else begin
            s1_valid <= group_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    // Group fields beside the pipe stages
    always_ff @(posedge clk) begin
        s1_second <= group_second;
        s1_store <= group_store;
        s1_last <= group_last;
        s1_beat <= group_beat;
        s1_slot <= group_slot;
        s1_pitch <= desc_pitch_q;
        s1_stride <= desc_stride_q;
        s1_base <= desc_base_q + 48'(desc_mip_q);
        s1_size <= size;

        s2_second <= s1_second;
        s2_store <= s1_store;
        s2_last <= s1_last;
        s2_beat <= s1_beat;
        s2_slot <= s1_slot;
        s2_base <= s1_base;
        s2_size <= s1_size;

        s3_second <= s2_second;
        s3_store <= s2_store;
        s3_last <= s2_last;
        s3_beat <= s2_beat;
        s3_slot <= s2_slot;
        s3_base <= s2_base;
        s3_size <= s2_size;

        s4_second <= s3_second;
        s4_store <= s3_store;
        s4_last <= s3_last;
        s4_beat <= s3_beat;
        s4_slot <= s3_slot;
        s4_size <= s3_size;

        s5_second <= s4_second;
        s5_store <= s4_store;
        s5_last <= s4_last;
        s5_beat <= s4_beat;
        s5_slot <= s4_slot;
        s5_size <= s4_size;
    end

endmodule
