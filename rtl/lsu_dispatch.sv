// Half beats and descriptor fields to the partitions

module lsu_dispatch (
    input  logic [1:0]    col_first,
    input  logic [1:0]    col_second,
    input  logic [1:0]    col_store,
    input  logic [1:0]    col_last,
    input  logic [15:0]   col_beat,
    input  logic [15:0]   half_mask,
    input  logic [767:0]  half_coord,
    input  logic [1535:0] half_data,
    input  logic          lookup_hit,
    // Reserved descriptor bits are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0]  lookup_desc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic          config_oob_clamp,

    output logic [3:0]    lane_valid,
    output logic [3:0]    lane_second,
    output logic [15:0]   lane_mask,
    output logic [767:0]  lane_coord,
    output logic [1535:0] lane_data,
    output logic [3:0]    lane_store,
    output logic [3:0]    lane_last,
    output logic [31:0]   lane_beat,
    output logic [3:0]    desc_valid,
    output logic [3:0]    desc_hit,
    output logic [47:0]   desc_base,
    output logic [31:0]   desc_mip_offset,
    output logic [15:0]   desc_width,
    output logic [15:0]   desc_height,
    output logic [15:0]   desc_layers,
    output logic [23:0]   desc_pitch,
    output logic [31:0]   desc_array_stride,
    output logic [2:0]    desc_format,
    output logic [1:0]    desc_swizzle,
    output logic          cfg_oob_clamp
);

    // Partitions 0 to 3 are north-west, south-west, north-east and south-east.
    // The column registers already hold their halves in this order.
    assign lane_mask = half_mask;
    assign lane_coord = half_coord;
    assign lane_data = half_data;

    // Offer a first half only with a hit, and its second half after it
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_partition
            assign lane_valid[p] = (col_first[p/2] & lookup_hit) | col_second[p/2];
            assign lane_second[p] = col_second[p/2];
            assign lane_store[p] = col_store[p/2];
            assign lane_last[p] = col_last[p/2];
            assign lane_beat[8*p+7:8*p] = col_beat[8*(p/2)+7:8*(p/2)];
            assign desc_valid[p] = col_first[p/2];
            assign desc_hit[p] = lookup_hit;
        end
    endgenerate

    // Split the descriptor word into its fields
    assign desc_base = lookup_desc[47:0];
    assign desc_mip_offset = lookup_desc[79:48];
    assign desc_width = lookup_desc[95:80];
    assign desc_height = lookup_desc[111:96];
    assign desc_layers = lookup_desc[127:112];
    assign desc_pitch = lookup_desc[151:128];
    assign desc_array_stride = lookup_desc[183:152];
    assign desc_format = lookup_desc[186:184];
    assign desc_swizzle = lookup_desc[193:192];

    assign cfg_oob_clamp = config_oob_clamp;

endmodule
