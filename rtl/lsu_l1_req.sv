// L1 request and store data channels

module lsu_l1_req (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         scan_en,

    input  logic         push,
    input  logic         push_store,
    input  logic [3:0]   push_slot,
    input  logic [40:0]  push_line,
    input  logic [15:0]  push_mask,
    input  logic [111:0] push_offset,
    input  logic [1:0]   push_size,
    input  logic [7:0]   push_beat,
    input  logic         push_beat_last,
    output logic         req_space,
    output logic         req_accept_store,
    output logic [3:0]   req_accept_slot,
    output logic         request_stalled,

    output logic         l1req_valid,
    input  logic         l1req_ready,
    output logic         l1req_store,
    output logic [40:0]  l1req_line,
    output logic [15:0]  l1req_lane_mask,
    output logic [111:0] l1req_offset,
    output logic [1:0]   l1req_size,
    output logic [7:0]   l1req_beat,
    output logic         l1req_beat_last,

    input  logic         sd_in_valid,
    input  logic [40:0]  sd_in_line,
    input  logic [1:0]   sd_in_sector,
    input  logic         sd_in_last,
    input  logic [3:0]   sd_in_slot,
    input  logic [255:0] sd_in_data,
    input  logic [31:0]  sd_in_mask,
    output logic         sd_take,
    output logic         sd_accept_last,
    output logic [3:0]   sd_accept_slot,

    output logic         l1req_sd_valid,
    input  logic         l1req_sd_ready,
    output logic [40:0]  l1req_sd_line,
    output logic [1:0]   l1req_sd_sector,
    output logic         l1req_sd_last,
    output logic [255:0] l1req_sd_data,
    output logic [31:0]  l1req_sd_mask
);

    localparam int ENTRY_BITS = 185;

    // Clear the load fields of a store line request
    logic                  load_fields;
    logic [ENTRY_BITS-1:0] push_entry;

    assign load_fields = ~push_store;
    assign push_entry  = {push_store, push_slot, push_line,
                          {16{load_fields}} & push_mask,
                          {112{load_fields}} & push_offset,
                          {2{load_fields}} & push_size,
                          {8{load_fields}} & push_beat,
                          load_fields & push_beat_last};

    // Request channel output register and skid entry
    logic                  skid_valid;
    logic                  accept;
    logic                  out_load;
    logic                  skid_load;
    logic                  out_clock;
    logic                  skid_clock;
    logic [ENTRY_BITS-1:0] out_entry;
    logic [ENTRY_BITS-1:0] skid_entry;
    logic [3:0]            out_slot;

    assign accept    = l1req_valid & l1req_ready;
    assign out_load  = (push & (~l1req_valid | accept)) | (skid_valid & accept);
    assign skid_load = push & l1req_valid & ~accept;
    assign req_space = ~skid_valid;

    lsu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gclk        (out_clock)
    );

    lsu_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gclk        (skid_clock)
    );

    always_ff @(posedge out_clock) begin
        out_entry <= skid_valid ? skid_entry : push_entry;
    end

    always_ff @(posedge skid_clock) begin
        skid_entry <= push_entry;
    end

    // Withdraw the request one edge before the logic resets. The skid entry
    // resets with the logic, so that the merge buffer's view of it holds until then.
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            l1req_valid <= 1'b0;
        end
        else begin
            l1req_valid <= (l1req_valid & ~l1req_ready) | skid_valid | push;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid      <= 1'b0;
            request_stalled <= 1'b0;
        end
        else begin
            skid_valid      <= (skid_valid & ~accept) | skid_load;
            request_stalled <= l1req_valid & ~l1req_ready;
        end
    end

    assign {l1req_store, out_slot, l1req_line, l1req_lane_mask, l1req_offset, l1req_size,
            l1req_beat, l1req_beat_last} = out_entry;

    assign req_accept_store = accept & l1req_store;
    assign req_accept_slot  = out_slot;

    // Store data channel output register and skid entry. The merge buffer sees
    // only the registered skid flag, so the port's ready reaches no read logic.
    localparam int SECTOR_BITS = 336;

    logic                   sd_skid_valid;
    logic                   sd_accept;
    logic                   sd_in_take;
    logic                   sd_out_load;
    logic                   sd_skid_load;
    logic                   sd_out_clock;
    logic                   sd_skid_clock;
    logic [SECTOR_BITS-1:0] sd_in_entry;
    logic [SECTOR_BITS-1:0] sd_out_entry;
    logic [SECTOR_BITS-1:0] sd_skid_entry;
    logic [3:0]             sd_slot;

    assign sd_take      = ~sd_skid_valid;
    assign sd_accept    = l1req_sd_valid & l1req_sd_ready;
    assign sd_in_take   = sd_in_valid & ~sd_skid_valid;
    assign sd_out_load  = (sd_in_take & (~l1req_sd_valid | sd_accept)) | (sd_skid_valid & sd_accept);
    assign sd_skid_load = sd_in_take & l1req_sd_valid & ~sd_accept;
    assign sd_in_entry  = {sd_in_slot, sd_in_line, sd_in_sector, sd_in_last, sd_in_data, sd_in_mask};

    lsu_clock_gate u_sd_out_gate (
        .clk         (clk),
        .enable      (sd_out_load),
        .test_enable (scan_en),
        .gclk        (sd_out_clock)
    );

    lsu_clock_gate u_sd_skid_gate (
        .clk         (clk),
        .enable      (sd_skid_load),
        .test_enable (scan_en),
        .gclk        (sd_skid_clock)
    );

    always_ff @(posedge sd_out_clock) begin
        sd_out_entry <= sd_skid_valid ? sd_skid_entry : sd_in_entry;
    end

    always_ff @(posedge sd_skid_clock) begin
        sd_skid_entry <= sd_in_entry;
    end

    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            l1req_sd_valid <= 1'b0;
        end
        else begin
            l1req_sd_valid <= (l1req_sd_valid & ~l1req_sd_ready) | sd_skid_valid | sd_in_take;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sd_skid_valid <= 1'b0;
        end
        else begin
            sd_skid_valid <= (sd_skid_valid & ~sd_accept) | sd_skid_load;
        end
    end

    assign {sd_slot, l1req_sd_line, l1req_sd_sector, l1req_sd_last, l1req_sd_data, l1req_sd_mask} = sd_out_entry;

    assign sd_accept_last = sd_accept & l1req_sd_last;
    assign sd_accept_slot = sd_slot;

endmodule
