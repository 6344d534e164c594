// Store byte crossbar of one column

module lsu_crossbar #(
    parameter int COLUMN = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         tag_valid_north,
    input  logic         tag_store_north,
    input  logic [5:0]   tag_slot_north,
    input  logic [407:0] tag_lane_north,
    input  logic [407:0] tag_lane_south,
    input  logic         beat_popped,
    output logic         beat_space,

    output logic         stage_rd_valid,
    output logic [5:0]   stage_rd_slot,
    input  logic [511:0] stage_rd_data_north,
    input  logic         stage_rd_done_north,
    input  logic [511:0] stage_rd_data_south,
    input  logic         stage_rd_done_south,

    input  logic         job_valid,
    input  logic         job_column,
    input  logic [15:0]  job_mask,
    input  logic [111:0] job_offset,
    input  logic [1:0]   job_size,
    input  logic [1:0]   job_sector,
    input  logic         job_sector_last,
    input  logic         job_beat_last,
    input  logic         job_soon_gather,
    input  logic         job_soon_idle,
    input  logic         staged_other,

    output logic         staged_ready,
    output logic [255:0] sector_data,
    output logic [31:0]  sector_mask,
    output logic [1:0]   staged_column
);

    localparam int LANES = 16;
    localparam int SLOTS = 4;

    // Take each store beat as soon as it reaches the head of the north partition's
    // tag queue. Reading its slot a cycle before the pop puts the read between the
    // partition's staging writes, which keeps a read to three edges.
    logic [15:0] head_lanes;
    logic        head_new;
    logic        head_take;
    logic        beat_empty;
    logic        seen_valid;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            head_lanes[lane]     = tag_lane_north[lane*51];
            head_lanes[lane + 8] = tag_lane_south[lane*51];
        end
    end

    assign head_new   = tag_valid_north & tag_store_north & ~seen_valid;
    assign head_take  = head_new & beat_space;
    assign beat_empty = ~|head_lanes;

    // Forget the taken beat when the coalescer's pop pulse arrives. The partition
    // shows the popped beat until that edge and its next beat after it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen_valid <= 1'b0;
        end
        else begin
            seen_valid <= head_take | (seen_valid & ~beat_popped);
        end
    end

    // Slots of store beats waiting to be read
    logic [5:0] slot_queue [SLOTS];
    logic [1:0] slot_read;
    logic [1:0] slot_write;
    logic [2:0] slot_count;
    logic       slot_push;
    logic       slot_any;
    logic [5:0] slot_next;
    logic       issue;

    assign slot_push  = head_take & ~beat_empty;
    assign slot_any   = (slot_count != 3'd0) | slot_push;
    assign slot_next  = (slot_count != 3'd0) ? slot_queue[slot_read] : tag_slot_north;
    assign beat_space = (slot_count != 3'd4);

    always_ff @(posedge clk) begin
        if (slot_push) begin
            slot_queue[slot_write] <= tag_slot_north;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_read  <= 2'd0;
            slot_write <= 2'd0;
            slot_count <= 3'd0;
        end
        else begin
            if (slot_push) begin
                slot_write <= slot_write + 2'd1;
            end
            if (issue) begin
                slot_read <= slot_read + 2'd1;
            end
            slot_count <= slot_count + {2'd0, slot_push} - {2'd0, issue};
        end
    end

    // Track the staged register and the reads ahead of it
    logic       staged_valid;
    logic       arrived_north;
    logic       arrived_south;
    logic       landed;
    logic       gather;
    logic       freeing;
    logic       staged_free;
    logic       copy;
    logic [1:0] outstanding;
    logic [1:0] outstanding_after;
    logic       empty_after;
    logic       head_gathers;
    logic       job_soon;

    assign landed      = (arrived_north | stage_rd_done_north) & (arrived_south | stage_rd_done_south);
    assign gather      = job_valid & (job_column == COLUMN[0]) & staged_valid;
    assign freeing     = gather & job_sector_last & job_beat_last;
    assign staged_free = ~staged_valid | freeing;
    assign copy        = landed & staged_free;

    // Whether the merge buffer's head job gathers in this cycle, from either crossbar
    assign head_gathers = job_valid & ((job_column == COLUMN[0]) ? staged_valid : staged_other);
    assign job_soon     = head_gathers ? job_soon_gather : job_soon_idle;

    // A read may land two edges after it is issued, so the beat ahead of it
    // must be sure to leave the partition's output by then.
    assign outstanding_after = outstanding - {1'b0, copy};
    assign empty_after       = staged_free & ~copy;
    assign issue = slot_any & ~stage_rd_valid
                 & ((outstanding_after == 2'd0) | ((outstanding_after == 2'd1) & (empty_after | job_soon)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_valid   <= 1'b0;
            arrived_north  <= 1'b0;
            arrived_south  <= 1'b0;
            outstanding    <= 2'd0;
            stage_rd_valid <= 1'b0;
        end
        else begin
            staged_valid   <= copy | (staged_valid & ~freeing);
            arrived_north  <= ~copy & (arrived_north | stage_rd_done_north);
            arrived_south  <= ~copy & (arrived_south | stage_rd_done_south);
            outstanding    <= outstanding_after + {1'b0, issue};
            stage_rd_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            stage_rd_slot <= slot_next;
        end
    end

    assign staged_ready = staged_valid;

    // Staged texels, lanes 0 to 7 from the north partition
    logic        staged_clock;
    logic [63:0] texel [LANES];

    lsu_clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gclk        (staged_clock)
    );

    always_ff @(posedge staged_clock) begin
        for (int lane = 0; lane < 8; lane++) begin
            texel[lane]     <= stage_rd_data_north[lane*64 +: 64];
            texel[lane + 8] <= stage_rd_data_south[lane*64 +: 64];
        end
    end

    // Find the lanes that cover each byte of the sector: the eight-byte group that
    // holds the lane's texel, and the texel's bytes within the group
    logic [31:0] lane_cover [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [6:0] offset;
            logic [3:0] group;
            logic [7:0] texel_bytes;
            offset = job_offset[lane*7 +: 7];
            group  = {4{job_mask[lane] & (offset[6:5] == job_sector)}} & (4'd1 << offset[4:3]);
            for (int place = 0; place < 8; place++) begin
                logic [2:0] position;
                position = 3'(place);
                texel_bytes[place] = ((job_size == 2'd3) | (offset[2] == position[2]))
                                   & (job_size[1] | (offset[1] == position[1]))
                                   & ((job_size != 2'd0) | (offset[0] == position[0]));
            end
            for (int byte_index = 0; byte_index < 32; byte_index++) begin
                lane_cover[lane][byte_index] = group[byte_index / 8] & texel_bytes[byte_index % 8];
            end
        end
    end

    // Repeat each texel over eight bytes by its size
    logic [7:0] repeated [LANES][8];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int place = 0; place < 8; place++) begin
                logic [2:0] place_bits;
                logic [2:0] pick;
                place_bits = 3'(place);
                pick       = place_bits & {job_size == 2'd3, job_size[1], job_size != 2'd0};
                repeated[lane][place] = texel[lane][pick*8 +: 8];
            end
        end
    end

    // Gather each byte from its lane. The merge buffer leaves out of a job each
    // lane that a higher lane overwrites, so at most one lane covers a byte.
    logic [255:0] gathered_data;
    logic [31:0]  gathered_mask;

    always_comb begin
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
            logic [LANES-1:0] covers;
            for (int lane = 0; lane < LANES; lane++) begin
                covers[lane] = lane_cover[lane][byte_index];
            end
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                logic [LANES-1:0] candidate;
                for (int lane = 0; lane < LANES; lane++) begin
                    candidate[lane] = covers[lane] & repeated[lane][byte_index % 8][bit_index];
                end
                gathered_data[byte_index*8 + bit_index] = |candidate;
            end
            gathered_mask[byte_index] = |covers;
        end
    end

    // Sector register toward the merge buffer
    logic sector_clock;

    lsu_clock_gate u_sector_gate (
        .clk         (clk),
        .enable      (gather),
        .test_enable (scan_en),
        .gclk        (sector_clock)
    );

    always_ff @(posedge sector_clock) begin
        sector_data <= gathered_data;
        sector_mask <= gathered_mask;
    end

    // Report each store beat whose slot has been read
    logic [1:0] empty_count;
    logic       staged_pulse;
    logic       empty_pulse;

    assign empty_pulse = ~copy & (empty_count != 2'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            empty_count  <= 2'd0;
            staged_pulse <= 1'b0;
        end
        else begin
            empty_count  <= empty_count + {1'b0, head_take & beat_empty} - {1'b0, empty_pulse};
            staged_pulse <= copy | empty_pulse;
        end
    end

    assign staged_column = (COLUMN == 0) ? {1'b0, staged_pulse} : {staged_pulse, 1'b0};

endmodule
