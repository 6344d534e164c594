// Staging buffer for store texels

module lsu_stage_buf #(
    parameter int ADDRESS_PIPES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // Store groups leaving the pipes
    input  logic                        first_store,
    input  logic                        second_store,
    input  logic [5:0]                  slot,
    input  logic [ADDRESS_PIPES*64-1:0] texel,

    // Read port
    input  logic                        stage_rd_valid,
    input  logic [5:0]                  stage_rd_slot,
    output logic [511:0]                stage_rd_data,
    output logic                        stage_rd_done
);

    localparam int HOLD_BITS = ADDRESS_PIPES * 64;
    localparam int REST_BITS = 512 - HOLD_BITS;

    logic                 hold_clk;
    logic [HOLD_BITS-1:0] hold;
    logic [511:0]         beat_texels;

    logic                 read_request;
    logic [5:0]           read_request_slot;
    logic                 read_waiting;
    logic [5:0]           read_waiting_slot;
    logic                 read_wanted;
    logic [5:0]           read_slot;
    logic                 read_go;
    logic                 read_fired;
    logic                 data_clk;

    logic                 ram_ce;
    logic [5:0]           ram_addr;
    logic [255:0]         low_rdata;
    logic [255:0]         high_rdata;

    // Hold the first group's texels for the beat write
    lsu_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (first_store),
        .test_enable (scan_en),
        .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold <= texel[HOLD_BITS-1:0];
    end

    assign beat_texels = {texel[REST_BITS-1:0], hold};

    // Read request register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_request <= 1'b0;
        end
        else begin
            read_request <= stage_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_request_slot <= stage_rd_slot;
    end

    // Serve a read in a cycle with no write. Writes and reads each come at most every second cycle, so
    // a read waits one cycle at most and is served before the next request arrives.
    assign read_wanted = read_request | read_waiting;
    assign read_slot = read_waiting ? read_waiting_slot : read_request_slot;
    assign read_go = read_wanted & ~second_store;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_waiting <= 1'b0;
            read_fired <= 1'b0;
            stage_rd_done <= 1'b0;
        end
        else begin
            read_waiting <= read_wanted & second_store;
            read_fired <= read_go;
            stage_rd_done <= read_fired;
        end
    end

    always_ff @(posedge clk) begin
        read_waiting_slot <= read_slot;
    end

    // Staging SRAMs, lanes 0 to 3 and 4 to 7
    assign ram_ce = second_store | read_go;
    assign ram_addr = second_store ? slot : read_slot;

    lsu_sram_64x256 u_stage_lo (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (second_store),
        .addr  (ram_addr),
        .wdata (beat_texels[255:0]),
        .rdata (low_rdata)
    );

    lsu_sram_64x256 u_stage_hi (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (second_store),
        .addr  (ram_addr),
        .wdata (beat_texels[511:256]),
        .rdata (high_rdata)
    );

    // Hold the read data, since a write also changes the SRAM outputs
    lsu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_fired),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
        stage_rd_data <= {high_rdata, low_rdata};
    end

endmodule
