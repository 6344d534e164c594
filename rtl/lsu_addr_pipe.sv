// Address pipe for one lane

module lsu_addr_pipe (
    input  logic        clk,

    // Lane entering the bounds stage
    input  logic        lane_active,
    input  logic [47:0] lane_coord,
    input  logic [95:0] lane_data,

    // Descriptor fields of the bounds stage
    input  logic [15:0] width,
    input  logic [15:0] height,
    input  logic [15:0] layers,
    input  logic [15:0] last_x,
    input  logic [15:0] last_y,
    input  logic [15:0] last_layer,
    input  logic        extents_nonzero,
    input  logic        oob_clamp,
    input  logic [1:0]  swizzle,
    input  logic [2:0]  format,
    input  logic [1:0]  size,

    // Group fields staged beside the pipe
    input  logic [23:0] s1_pitch,
    input  logic [31:0] s1_stride,
    input  logic [47:0] s3_base,
    input  logic [1:0]  s3_size,

    output logic [48:0] tag,
    output logic [63:0] texel
);

    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] layer;
    logic        x_inside;
    logic        y_inside;
    logic        layer_inside;
    logic        keep;
    logic [15:0] cx;
    logic [15:0] cy;
    logic [15:0] clayer;
    logic [18:0] texel_index;
    logic [15:0] row;
    logic [31:0] c0;
    logic [31:0] c1;
    logic [15:0] c2;
    logic [15:0] c3;
    logic [63:0] packed_texel;

    logic        s1_keep;
    logic [21:0] s1_column;
    logic [15:0] s1_row;
    logic [15:0] s1_layer;
    logic [63:0] s1_texel;

    logic        s2_keep;
    logic [21:0] s2_column;
    logic [31:0] s2_row_low;
    logic [31:0] s2_row_high;
    logic [39:0] s2_layer_low;
    logic [39:0] s2_layer_high;
    logic [63:0] s2_texel;

    logic        s3_keep;
    logic [21:0] s3_column;
    logic [47:0] s3_product;
    logic [63:0] s3_texel;

    logic [47:0] address;
    logic [2:0]  low_keep;
    logic        s4_keep;
    logic [47:0] s4_address;
    logic [63:0] s4_texel;

    assign x = lane_coord[15:0];
    assign y = lane_coord[31:16];
    assign layer = lane_coord[47:32];

    // Check bounds and clamp
    assign x_inside = x < width;
    assign y_inside = y < height;
    assign layer_inside = layer < layers;
    assign keep = lane_active & ((x_inside & y_inside & layer_inside) | (oob_clamp & extents_nonzero));
    assign cx = x_inside ? x : last_x;
    assign cy = y_inside ? y : last_y;
    assign clayer = layer_inside ? layer : last_layer;

    // Place the texel within its row or tile. A tile row holds eight texel rows, so the tiled and
    // Morton forms multiply y with its low three bits cleared.
    always_comb begin
        case (swizzle)
            2'd1: begin
                texel_index = {cx[15:3], cy[2:0], cx[2:0]};
                row = {cy[15:3], 3'b000};
            end
            2'd2: begin
                texel_index = {cx[15:3], cy[2], cx[2], cy[1], cx[1], cy[0], cx[0]};
                row = {cy[15:3], 3'b000};
            end
            default: begin
                texel_index = {3'b000, cx};
                row = cy;
            end
        endcase
    end

    // Pack the store texel here rather than in the tag stage, so that the pipe carries 64 bits a lane
    assign c0 = lane_data[31:0];
    assign c1 = lane_data[63:32];
    assign c2 = lane_data[79:64];
    assign c3 = lane_data[95:80];

    always_comb begin
        case (format)
            3'd0: packed_texel = {56'd0, c0[7:0]};
            3'd1: packed_texel = {48'd0, c1[7:0], c0[7:0]};
            3'd2: packed_texel = {32'd0, c3[7:0], c2[7:0], c1[7:0], c0[7:0]};
            3'd3: packed_texel = {48'd0, c0[15:0]};
            3'd4: packed_texel = {32'd0, c1[15:0], c0[15:0]};
            3'd5: packed_texel = {c3, c2, c1[15:0], c0[15:0]};
            3'd6: packed_texel = {32'd0, c0};
            default: packed_texel = {c1, c0};
        endcase
    end

    // Bounds and swizzle stage
    always_ff @(posedge clk) begin
        s1_keep <= keep;
        s1_column <= {3'b000, texel_index} << size;
        s1_row <= row;
        s1_layer <= clayer;
        s1_texel <= packed_texel;
    end

    // Multiply each byte of row and layer
    always_ff @(posedge clk) begin
        s2_keep <= s1_keep;
        s2_column <= s1_column;
        s2_row_low <= 32'(s1_row[7:0]) * 32'(s1_pitch);
        s2_row_high <= 32'(s1_row[15:8]) * 32'(s1_pitch);
        s2_layer_low <= 40'(s1_layer[7:0]) * 40'(s1_stride);
        s2_layer_high <= 40'(s1_layer[15:8]) * 40'(s1_stride);
        s2_texel <= s1_texel;
    end

    // Add the byte products
    always_ff @(posedge clk) begin
        s3_keep <= s2_keep;
        s3_column <= s2_column;
        s3_product <= 48'(s2_row_low) + 48'({s2_row_high, 8'd0}) + 48'(s2_layer_low) + {s2_layer_high, 8'd0};
        s3_texel <= s2_texel;
    end

    // Sum the address and clear its low size bits
    assign address = s3_base + s3_product + 48'(s3_column);

    always_comb begin
        case (s3_size)
            2'd0: low_keep = 3'b111;
            2'd1: low_keep = 3'b110;
            2'd2: low_keep = 3'b100;
            default: low_keep = 3'b000;
        endcase
    end

    always_ff @(posedge clk) begin
        s4_keep <= s3_keep;
        s4_address <= {address[47:3], address[2:0] & low_keep};
        s4_texel <= s3_texel;
    end

    // Tag stage
    always_ff @(posedge clk) begin
        tag <= {s4_address, s4_keep};
        texel <= s4_texel;
    end

endmodule
