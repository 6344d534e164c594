// Address-slice partition

module lsu_slice #(
    parameter int ADDRESS_PIPES = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         lane_valid,
    input  logic         lane_second,
    input  logic [3:0]   lane_mask,
    input  logic [191:0] lane_coord,
    input  logic [383:0] lane_data,
    input  logic         lane_store,
    input  logic         lane_last,
    input  logic [7:0]   lane_beat,

    input  logic         desc_valid,
    input  logic         desc_hit,
    input  logic [47:0]  desc_base,
    input  logic [31:0]  desc_mip_offset,
    input  logic [15:0]  desc_width,
    input  logic [15:0]  desc_height,
    input  logic [15:0]  desc_layers,
    input  logic [23:0]  desc_pitch,
    input  logic [31:0]  desc_array_stride,
    input  logic [2:0]   desc_format,
    input  logic [1:0]   desc_swizzle,
    input  logic         cfg_oob_clamp,

    output logic         tag_valid,
    output logic [407:0] tag_lane,
    output logic [5:0]   tag_slot,
    output logic         tag_store,
    output logic         tag_last,
    output logic [7:0]   tag_beat,
    input  logic         tag_pop,

    input  logic         stage_rd_valid,
    input  logic [5:0]   stage_rd_slot,
    output logic [511:0] stage_rd_data,
    output logic         stage_rd_done,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic [ADDRESS_PIPES-1:0]    pipe_active;
    logic [ADDRESS_PIPES*48-1:0] pipe_coord;
    logic [ADDRESS_PIPES*96-1:0] pipe_data;
    logic [15:0]                 width;
    logic [15:0]                 height;
    logic [15:0]                 layers;
    logic [15:0]                 last_x;
    logic [15:0]                 last_y;
    logic [15:0]                 last_layer;
    logic                        extents_nonzero;
    logic                        oob_clamp;
    logic [1:0]                  swizzle;
    logic [2:0]                  format;
    logic [1:0]                  size;
    logic [23:0]                 s1_pitch;
    logic [31:0]                 s1_stride;
    logic [47:0]                 s3_base;
    logic [1:0]                  s3_size;
    logic                        s5_valid;
    logic                        s5_second;
    logic                        s5_store;
    logic                        s5_last;
    logic [7:0]                  s5_beat;
    logic [5:0]                  s5_slot;
    logic [1:0]                  s5_size;
    logic [ADDRESS_PIPES*49-1:0] pipe_tag;
    logic [ADDRESS_PIPES*64-1:0] pipe_texel;
    logic                        first_done;
    logic                        beat_done;
    logic [16:0]                 unused_scan;

    // Tie off scan until the chains are stitched after synthesis
    assign scan_out = 16'd0;
    assign unused_scan = {test_mode, scan_in};

    lsu_slice_in #(
        .ADDRESS_PIPES (ADDRESS_PIPES)
    ) u_in (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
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
        .pipe_active       (pipe_active),
        .pipe_coord        (pipe_coord),
        .pipe_data         (pipe_data),
        .width             (width),
        .height            (height),
        .layers            (layers),
        .last_x            (last_x),
        .last_y            (last_y),
        .last_layer        (last_layer),
        .extents_nonzero   (extents_nonzero),
        .oob_clamp         (oob_clamp),
        .swizzle           (swizzle),
        .format            (format),
        .size              (size),
        .s1_pitch          (s1_pitch),
        .s1_stride         (s1_stride),
        .s3_base           (s3_base),
        .s3_size           (s3_size),
        .s5_valid          (s5_valid),
        .s5_second         (s5_second),
        .s5_store          (s5_store),
        .s5_last           (s5_last),
        .s5_beat           (s5_beat),
        .s5_slot           (s5_slot),
        .s5_size           (s5_size)
    );

    for (genvar pipe = 0; pipe < ADDRESS_PIPES; pipe++) begin : g_pipe
        lsu_addr_pipe u_pipe (
            .clk             (clk),
            .lane_active     (pipe_active[pipe]),
            .lane_coord      (pipe_coord[48*pipe +: 48]),
            .lane_data       (pipe_data[96*pipe +: 96]),
            .width           (width),
            .height          (height),
            .layers          (layers),
            .last_x          (last_x),
            .last_y          (last_y),
            .last_layer      (last_layer),
            .extents_nonzero (extents_nonzero),
            .oob_clamp       (oob_clamp),
            .swizzle         (swizzle),
            .format          (format),
            .size            (size),
            .s1_pitch        (s1_pitch),
            .s1_stride       (s1_stride),
            .s3_base         (s3_base),
            .s3_size         (s3_size),
            .tag             (pipe_tag[49*pipe +: 49]),
            .texel           (pipe_texel[64*pipe +: 64])
        );
    end

    assign first_done = s5_valid & ~s5_second;
    assign beat_done = s5_valid & s5_second;

    lsu_stage_buf #(
        .ADDRESS_PIPES (ADDRESS_PIPES)
    ) u_stage_buf (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .first_store    (first_done & s5_store),
        .second_store   (beat_done & s5_store),
        .slot           (s5_slot),
        .texel          (pipe_texel),
        .stage_rd_valid (stage_rd_valid),
        .stage_rd_slot  (stage_rd_slot),
        .stage_rd_data  (stage_rd_data),
        .stage_rd_done  (stage_rd_done)
    );

    lsu_slice_out #(
        .ADDRESS_PIPES (ADDRESS_PIPES)
    ) u_out (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .first_done (first_done),
        .beat_done  (beat_done),
        .pipe_tag   (pipe_tag),
        .beat_store (s5_store),
        .beat_last  (s5_last),
        .beat_num   (s5_beat),
        .beat_slot  (s5_slot),
        .beat_size  (s5_size),
        .tag_pop    (tag_pop),
        .tag_valid  (tag_valid),
        .tag_lane   (tag_lane),
        .tag_slot   (tag_slot),
        .tag_store  (tag_store),
        .tag_last   (tag_last),
        .tag_beat   (tag_beat)
    );

endmodule
