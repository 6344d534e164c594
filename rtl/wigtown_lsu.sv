// Load-store address unit top

module wigtown_lsu (
    // Core clock and reset
    input  logic           clk,
    input  logic           rst_n,

    // Operand in
    input  logic           op_valid,
    output logic           op_ready,
    input  logic           op_last,
    input  logic           op_store,
    input  logic [19:0]    op_handle,
    input  logic [15:0]    op_lane_mask,
    input  logic [767:0]   op_coord,
    input  logic [2047:0]  op_data,

    // L1 request channel
    output logic           l1req_valid,
    input  logic           l1req_ready,
    output logic           l1req_store,
    output logic [40:0]    l1req_line,
    output logic [15:0]    l1req_lane_mask,
    output logic [111:0]   l1req_offset,
    output logic [1:0]     l1req_size,
    output logic [7:0]     l1req_beat,
    output logic           l1req_beat_last,

    // L1 store data channel
    output logic           l1req_sd_valid,
    input  logic           l1req_sd_ready,
    output logic [40:0]    l1req_sd_line,
    output logic [1:0]     l1req_sd_sector,
    output logic           l1req_sd_last,
    output logic [255:0]   l1req_sd_data,
    output logic [31:0]    l1req_sd_mask,

    // Descriptor miss and fill
    output logic           desc_miss_valid,
    input  logic           desc_miss_ready,
    output logic [19:0]    desc_miss_handle,
    input  logic           desc_fill_valid,
    input  logic [19:0]    desc_fill_handle,
    input  logic [255:0]   desc_fill_data,

    // Return bus
    input  logic [539:0]   ret_in,
    output logic [539:0]   ret_out,

    // Configuration ring
    input  logic           ring_clk,
    input  logic           ring_rst_n,
    input  logic [6:0]     ring_id,
    input  logic [47:0]    ring_in,
    output logic [47:0]    ring_out,

    // Scan
    input  logic           scan_en,
    input  logic           test_mode,
    input  logic [83:0]    scan_in,
    output logic [83:0]    scan_out
);

    // Resets, each domain's port registers apart from the rest
    logic core_port_rst_n;
    logic core_rst_n;
    logic ring_port_rst_n;
    logic ring_core_rst_n;

    lsu_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n_pin  (rst_n),
        .test_mode  (test_mode),
        .port_rst_n (core_port_rst_n),
        .rst_n      (core_rst_n)
    );

    lsu_reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n_pin  (ring_rst_n),
        .test_mode  (test_mode),
        .port_rst_n (ring_port_rst_n),
        .rst_n      (ring_core_rst_n)
    );

    // Configuration
    logic        cfg_enable;
    logic        cfg_oob_clamp;
    logic        cfg_parity_check;
    logic        cfg_hold;
    logic        cfg_request;
    logic        cfg_ack;
    logic [2:0]  cfg_holding;
    logic        cfg_update_wanted;
    logic        cfg_reset_seen;
    logic        status_parity_error;
    logic        status_core_in_reset;
    logic        parity_error;
    logic        op_open;
    logic        beats_inside;
    logic        coal_busy;

    lsu_config u_config (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .cfg_request          (cfg_request),
        .ring_ack             (cfg_ack),
        .ring_update_wanted   (cfg_update_wanted),
        .ring_holding         (cfg_holding),
        .ring_reset_seen      (cfg_reset_seen),
        .op_open              (op_open),
        .op_ready             (op_ready),
        .beats_inside         (beats_inside),
        .coal_busy            (coal_busy),
        .parity_error         (parity_error),
        .cfg_enable           (cfg_enable),
        .cfg_oob_clamp        (cfg_oob_clamp),
        .cfg_parity_check     (cfg_parity_check),
        .cfg_hold             (cfg_hold),
        .status_parity_error  (status_parity_error),
        .status_core_in_reset (status_core_in_reset)
    );

    lsu_ring_station u_ring_station (
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_core_rst_n),
        .ring_port_rst_n      (ring_port_rst_n),
        .scan_en              (scan_en),
        .ring_id              (ring_id),
        .ring_in              (ring_in),
        .ring_out             (ring_out),
        .cfg_request          (cfg_request),
        .cfg_ack              (cfg_ack),
        .cfg_holding          (cfg_holding),
        .cfg_update_wanted    (cfg_update_wanted),
        .cfg_reset_seen       (cfg_reset_seen),
        .status_parity_error  (status_parity_error),
        .status_core_in_reset (status_core_in_reset)
    );

    // Operand registers and descriptor lookup
    logic [1:0]    pop_column;
    logic [1:0]    staged_column;
    logic [1:0]    staged_west;
    logic [1:0]    staged_east;
    logic          lookup_valid;
    logic          lookup_blocked;
    logic [19:0]   lookup_handle;
    logic          lookup_hit;
    logic [255:0]  lookup_desc;
    logic          replay_valid;
    logic [5:0]    replay_handle;
    logic          replay_issue;
    logic [1:0]    col_first;
    logic [1:0]    col_second;
    logic [1:0]    col_store;
    logic [1:0]    col_last;
    logic [15:0]   col_beat;
    logic [15:0]   half_mask;
    logic [767:0]  half_coord;
    logic [1535:0] half_data;

    lsu_op_in u_op_in (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .port_rst_n      (core_port_rst_n),
        .scan_en         (scan_en),
        .op_valid        (op_valid),
        .op_ready        (op_ready),
        .op_last         (op_last),
        .op_store        (op_store),
        .op_handle       (op_handle),
        .op_lane_mask    (op_lane_mask),
        .op_coord        (op_coord),
        .op_data         (op_data),
        .cfg_enable      (cfg_enable),
        .cfg_hold        (cfg_hold),
        .desc_fill_valid (desc_fill_valid),
        .pop_column      (pop_column),
        .staged_column   (staged_column),
        .lookup_valid    (lookup_valid),
        .lookup_blocked  (lookup_blocked),
        .lookup_handle   (lookup_handle),
        .lookup_hit      (lookup_hit),
        .replay_valid    (replay_valid),
        .replay_handle   (replay_handle),
        .replay_issue    (replay_issue),
        .col_first       (col_first),
        .col_second      (col_second),
        .col_store       (col_store),
        .col_last        (col_last),
        .col_beat        (col_beat),
        .half_mask       (half_mask),
        .half_coord      (half_coord),
        .half_data       (half_data),
        .op_open         (op_open),
        .beats_inside    (beats_inside)
    );

    lsu_desc_cache u_desc_cache (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .port_rst_n       (core_port_rst_n),
        .scan_en          (scan_en),
        .cfg_parity_check (cfg_parity_check),
        .op_valid         (op_valid),
        .op_ready         (op_ready),
        .op_handle        (op_handle[5:0]),
        .lookup_valid     (lookup_valid),
        .lookup_blocked   (lookup_blocked),
        .lookup_handle    (lookup_handle),
        .lookup_hit       (lookup_hit),
        .lookup_desc      (lookup_desc),
        .parity_error     (parity_error),
        .replay_valid     (replay_valid),
        .replay_handle    (replay_handle),
        .replay_issue     (replay_issue),
        .desc_miss_valid  (desc_miss_valid),
        .desc_miss_ready  (desc_miss_ready),
        .desc_miss_handle (desc_miss_handle),
        .desc_fill_valid  (desc_fill_valid),
        .desc_fill_handle (desc_fill_handle),
        .desc_fill_data   (desc_fill_data)
    );

    // Half beats to the partitions
    logic [3:0]    lane_valid;
    logic [3:0]    lane_second;
    logic [15:0]   lane_mask;
    logic [767:0]  lane_coord;
    logic [1535:0] lane_data;
    logic [3:0]    lane_store;
    logic [3:0]    lane_last;
    logic [31:0]   lane_beat;
    logic [3:0]    desc_valid;
    logic [3:0]    desc_hit;
    logic [47:0]   desc_base;
    logic [31:0]   desc_mip_offset;
    logic [15:0]   desc_width;
    logic [15:0]   desc_height;
    logic [15:0]   desc_layers;
    logic [23:0]   desc_pitch;
    logic [31:0]   desc_array_stride;
    logic [2:0]    desc_format;
    logic [1:0]    desc_swizzle;
    logic          slice_oob_clamp;

    lsu_dispatch u_dispatch (
        .col_first         (col_first),
        .col_second        (col_second),
        .col_store         (col_store),
        .col_last          (col_last),
        .col_beat          (col_beat),
        .half_mask         (half_mask),
        .half_coord        (half_coord),
        .half_data         (half_data),
        .lookup_hit        (lookup_hit),
        .lookup_desc       (lookup_desc),
        .config_oob_clamp  (cfg_oob_clamp),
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
        .cfg_oob_clamp     (slice_oob_clamp)
    );

    // Partitions: 0 northwest, 1 southwest, 2 northeast, 3 southeast
    logic [3:0]    tag_valid;
    logic [1631:0] tag_lane;
    logic [23:0]   tag_slot;
    logic [3:0]    tag_store;
    logic [3:0]    tag_last;
    logic [31:0]   tag_beat;
    logic [3:0]    tag_pop;
    logic          stage_rd_valid_west;
    logic [5:0]    stage_rd_slot_west;
    logic          stage_rd_valid_east;
    logic [5:0]    stage_rd_slot_east;
    logic [2047:0] stage_rd_data;
    logic [3:0]    stage_rd_done;

    lsu_slice u_slice_nw (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lane_valid        (lane_valid[0]),
        .lane_second       (lane_second[0]),
        .lane_mask         (lane_mask[3:0]),
        .lane_coord        (lane_coord[191:0]),
        .lane_data         (lane_data[383:0]),
        .lane_store        (lane_store[0]),
        .lane_last         (lane_last[0]),
        .lane_beat         (lane_beat[7:0]),
        .desc_valid        (desc_valid[0]),
        .desc_hit          (desc_hit[0]),
        .desc_base         (desc_base),
        .desc_mip_offset   (desc_mip_offset),
        .desc_width        (desc_width),
        .desc_height       (desc_height),
        .desc_layers       (desc_layers),
        .desc_pitch        (desc_pitch),
        .desc_array_stride (desc_array_stride),
        .desc_format       (desc_format),
        .desc_swizzle      (desc_swizzle),
        .cfg_oob_clamp     (slice_oob_clamp),
        .tag_valid         (tag_valid[0]),
        .tag_lane          (tag_lane[407:0]),
        .tag_slot          (tag_slot[5:0]),
        .tag_store         (tag_store[0]),
        .tag_last          (tag_last[0]),
        .tag_beat          (tag_beat[7:0]),
        .tag_pop           (tag_pop[0]),
        .stage_rd_valid    (stage_rd_valid_west),
        .stage_rd_slot     (stage_rd_slot_west),
        .stage_rd_data     (stage_rd_data[511:0]),
        .stage_rd_done     (stage_rd_done[0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[35:20]),
        .scan_out          (scan_out[35:20])
    );

    lsu_slice u_slice_sw (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lane_valid        (lane_valid[1]),
        .lane_second       (lane_second[1]),
        .lane_mask         (lane_mask[7:4]),
        .lane_coord        (lane_coord[383:192]),
        .lane_data         (lane_data[767:384]),
        .lane_store        (lane_store[1]),
        .lane_last         (lane_last[1]),
        .lane_beat         (lane_beat[15:8]),
        .desc_valid        (desc_valid[1]),
        .desc_hit          (desc_hit[1]),
        .desc_base         (desc_base),
        .desc_mip_offset   (desc_mip_offset),
        .desc_width        (desc_width),
        .desc_height       (desc_height),
        .desc_layers       (desc_layers),
        .desc_pitch        (desc_pitch),
        .desc_array_stride (desc_array_stride),
        .desc_format       (desc_format),
        .desc_swizzle      (desc_swizzle),
        .cfg_oob_clamp     (slice_oob_clamp),
        .tag_valid         (tag_valid[1]),
        .tag_lane          (tag_lane[815:408]),
        .tag_slot          (tag_slot[11:6]),
        .tag_store         (tag_store[1]),
        .tag_last          (tag_last[1]),
        .tag_beat          (tag_beat[15:8]),
        .tag_pop           (tag_pop[1]),
        .stage_rd_valid    (stage_rd_valid_west),
        .stage_rd_slot     (stage_rd_slot_west),
        .stage_rd_data     (stage_rd_data[1023:512]),
        .stage_rd_done     (stage_rd_done[1]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[51:36]),
        .scan_out          (scan_out[51:36])
    );

    lsu_slice u_slice_ne (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lane_valid        (lane_valid[2]),
        .lane_second       (lane_second[2]),
        .lane_mask         (lane_mask[11:8]),
        .lane_coord        (lane_coord[575:384]),
        .lane_data         (lane_data[1151:768]),
        .lane_store        (lane_store[2]),
        .lane_last         (lane_last[2]),
        .lane_beat         (lane_beat[23:16]),
        .desc_valid        (desc_valid[2]),
        .desc_hit          (desc_hit[2]),
        .desc_base         (desc_base),
        .desc_mip_offset   (desc_mip_offset),
        .desc_width        (desc_width),
        .desc_height       (desc_height),
        .desc_layers       (desc_layers),
        .desc_pitch        (desc_pitch),
        .desc_array_stride (desc_array_stride),
        .desc_format       (desc_format),
        .desc_swizzle      (desc_swizzle),
        .cfg_oob_clamp     (slice_oob_clamp),
        .tag_valid         (tag_valid[2]),
        .tag_lane          (tag_lane[1223:816]),
        .tag_slot          (tag_slot[17:12]),
        .tag_store         (tag_store[2]),
        .tag_last          (tag_last[2]),
        .tag_beat          (tag_beat[23:16]),
        .tag_pop           (tag_pop[2]),
        .stage_rd_valid    (stage_rd_valid_east),
        .stage_rd_slot     (stage_rd_slot_east),
        .stage_rd_data     (stage_rd_data[1535:1024]),
        .stage_rd_done     (stage_rd_done[2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[67:52]),
        .scan_out          (scan_out[67:52])
    );

    lsu_slice u_slice_se (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .lane_valid        (lane_valid[3]),
        .lane_second       (lane_second[3]),
        .lane_mask         (lane_mask[15:12]),
        .lane_coord        (lane_coord[767:576]),
        .lane_data         (lane_data[1535:1152]),
        .lane_store        (lane_store[3]),
        .lane_last         (lane_last[3]),
        .lane_beat         (lane_beat[31:24]),
        .desc_valid        (desc_valid[3]),
        .desc_hit          (desc_hit[3]),
        .desc_base         (desc_base),
        .desc_mip_offset   (desc_mip_offset),
        .desc_width        (desc_width),
        .desc_height       (desc_height),
        .desc_layers       (desc_layers),
        .desc_pitch        (desc_pitch),
        .desc_array_stride (desc_array_stride),
        .desc_format       (desc_format),
        .desc_swizzle      (desc_swizzle),
        .cfg_oob_clamp     (slice_oob_clamp),
        .tag_valid         (tag_valid[3]),
        .tag_lane          (tag_lane[1631:1224]),
        .tag_slot          (tag_slot[23:18]),
        .tag_store         (tag_store[3]),
        .tag_last          (tag_last[3]),
        .tag_beat          (tag_beat[31:24]),
        .tag_pop           (tag_pop[3]),
        .stage_rd_valid    (stage_rd_valid_east),
        .stage_rd_slot     (stage_rd_slot_east),
        .stage_rd_data     (stage_rd_data[2047:1536]),
        .stage_rd_done     (stage_rd_done[3]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[83:68]),
        .scan_out          (scan_out[83:68])
    );

    // Coalescer
    logic [1:0]    xbar_space;
    logic          req_valid;
    logic          req_take;
    logic          req_store;
    logic [40:0]   req_line;
    logic [15:0]   req_mask;
    logic [111:0]  req_offset;
    logic [1:0]    req_size;
    logic [3:0]    req_sectors;
    logic [7:0]    req_beat;
    logic          req_beat_last;
    logic          req_op_last;
    logic          req_column;
    logic          store_flush;
    logic          preview_load;
    logic          preview_from_skid;
    logic [40:0]   preview_line;

    lsu_coalescer u_coalescer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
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

    // Crossbars, one beside each column
    logic          job_valid;
    logic          job_column;
    logic [15:0]   job_mask;
    logic [111:0]  job_offset;
    logic [1:0]    job_size;
    logic [3:0]    job_sector;
    logic          job_sector_last;
    logic          job_beat_last;
    logic [1:0]    job_soon_gather;
    logic [1:0]    job_soon_idle;
    logic [1:0]    staged_ready;
    logic [255:0]  sector_data_west;
    logic [31:0]   sector_mask_west;
    logic [255:0]  sector_data_east;
    logic [31:0]   sector_mask_east;

    lsu_crossbar #(
        .COLUMN (0)
    ) u_crossbar_w (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .tag_valid_north     (tag_valid[0]),
        .tag_store_north     (tag_store[0]),
        .tag_slot_north      (tag_slot[5:0]),
        .tag_lane_north      (tag_lane[407:0]),
        .tag_lane_south      (tag_lane[815:408]),
        .beat_popped         (pop_column[0]),
        .beat_space          (xbar_space[0]),
        .stage_rd_valid      (stage_rd_valid_west),
        .stage_rd_slot       (stage_rd_slot_west),
        .stage_rd_data_north (stage_rd_data[511:0]),
        .stage_rd_done_north (stage_rd_done[0]),
        .stage_rd_data_south (stage_rd_data[1023:512]),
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
        .sector_data         (sector_data_west),
        .sector_mask         (sector_mask_west),
        .staged_column       (staged_west)
    );

    lsu_crossbar #(
        .COLUMN (1)
    ) u_crossbar_e (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .tag_valid_north     (tag_valid[2]),
        .tag_store_north     (tag_store[2]),
        .tag_slot_north      (tag_slot[17:12]),
        .tag_lane_north      (tag_lane[1223:816]),
        .tag_lane_south      (tag_lane[1631:1224]),
        .beat_popped         (pop_column[1]),
        .beat_space          (xbar_space[1]),
        .stage_rd_valid      (stage_rd_valid_east),
        .stage_rd_slot       (stage_rd_slot_east),
        .stage_rd_data_north (stage_rd_data[1535:1024]),
        .stage_rd_done_north (stage_rd_done[2]),
        .stage_rd_data_south (stage_rd_data[2047:1536]),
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
        .sector_data         (sector_data_east),
        .sector_mask         (sector_mask_east),
        .staged_column       (staged_east)
    );

    assign staged_column = staged_west | staged_east;

    // Merge buffer and L1 channels
    logic          req_space;
    logic          l1_push;
    logic          l1_push_store;
    logic [3:0]    l1_push_slot;
    logic          req_accept_store;
    logic [3:0]    req_accept_slot;
    logic          request_stalled;
    logic          sd_take;
    logic          sd_valid;
    logic [40:0]   sd_line;
    logic [1:0]    sd_sector;
    logic          sd_last;
    logic [3:0]    sd_slot;
    logic [255:0]  sd_data;
    logic [31:0]   sd_mask;
    logic          sd_accept_last;
    logic [3:0]    sd_accept_slot;

    lsu_merge_buffer u_merge_buffer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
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
        .sector_data_west  (sector_data_west),
        .sector_mask_west  (sector_mask_west),
        .sector_data_east  (sector_data_east),
        .sector_mask_east  (sector_mask_east),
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
        .rst_n            (core_rst_n),
        .port_rst_n       (core_port_rst_n),
        .scan_en          (scan_en),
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

    // Return bus, whose only reset register is the port's valid bit
    lsu_return_stage u_return_stage (
        .clk     (clk),
        .rst_n   (core_port_rst_n),
        .scan_en (scan_en),
        .ret_in  (ret_in),
        .ret_out (ret_out)
    );

    // Own scan chains are stitched in the layout
    // Chains 0 to 19 are the top's own. Each partition brings its 16 chains
    // to ports of their own, 20 to 35 from u_slice_nw, then sw, ne and se.
    assign scan_out[19:0] = 20'd0;

endmodule
