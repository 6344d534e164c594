// Configuration ring station

module lsu_ring_station (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_port_rst_n,
    input  logic        scan_en,
    input  logic [6:0]  ring_id,
    input  logic [47:0] ring_in,
    output logic [47:0] ring_out,

    input  logic        cfg_request,
    output logic        cfg_ack,
    output logic [2:0]  cfg_holding,
    output logic        cfg_update_wanted,
    output logic        cfg_reset_seen,
    input  logic        status_parity_error,
    input  logic        status_core_in_reset
);

    localparam logic [5:0] ADDRESS_CONFIG = 6'h00;
    localparam logic [5:0] ADDRESS_STATUS = 6'h01;

    logic        request;
    logic        parity_seen;
    logic        core_in_reset;

    logic [2:0]  config_value;
    logic        parity_error;
    logic        config_current;
    logic        handshake_ending;
    logic        gclk_holding;
    logic        load_holding;

    logic        flit_valid;
    logic        flit_write;
    logic        flit_response;
    logic [6:0]  flit_node;
    logic [5:0]  flit_register;
    logic [2:0]  flit_data;
    logic        addressed;
    logic        config_write;
    logic        status_clear;
    logic [2:0]  config_next;
    logic        parity_next;
    logic        current_next;
    logic [31:0] answer;

    lsu_sync u_sync_request (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_request),
        .q     (request)
    );

    lsu_sync u_sync_parity (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_parity_error),
        .q     (parity_seen)
    );

    lsu_sync u_sync_core_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_core_in_reset),
        .q     (core_in_reset)
    );

    // Decode the incoming flit
    assign flit_valid = ring_in[47];
    assign flit_write = ring_in[46];
    assign flit_response = ring_in[45];
    assign flit_node = ring_in[44:38];
    assign flit_register = ring_in[37:32];
    assign flit_data = ring_in[2:0];
    assign addressed = flit_valid & !flit_response & (flit_node == ring_id);
    assign config_write = addressed & flit_write & (flit_register == ADDRESS_CONFIG);
    assign status_clear = addressed & flit_write & (flit_register == ADDRESS_STATUS) & flit_data[1];

    // Compute each register as it stands after this edge
    assign config_next = config_write ? flit_data[2:0] : config_value;
    assign parity_next = parity_seen | (parity_error & !status_clear);
    assign current_next = !config_write
                        & !core_in_reset
                        & (config_current | (handshake_ending & !cfg_update_wanted));

    always_comb begin
        answer = 32'd0;
        if (flit_register == ADDRESS_CONFIG) begin
            answer[2:0] = config_next;
        end
        else if (flit_register == ADDRESS_STATUS) begin
            answer[2:0] = {core_in_reset, parity_next, current_next};
        end
    end

    // Answer flits for this node in place and pass the rest.
    // ring_out goes to zero one edge before the station's registers reset, so
    // that no flit leaves at the edge at which they take their reset values.
    always_ff @(posedge ring_clk) begin
        if (!ring_port_rst_n) begin
            ring_out <= 48'd0;
        end
        else if (!flit_valid) begin
            ring_out <= 48'd0;
        end
        else if (addressed) begin
            ring_out <= {1'b1, flit_write, 1'b1, flit_node, flit_register, answer};
        end
        else begin
            ring_out <= ring_in;
        end
    end

    // Keep CONFIG and STATUS
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            config_value <= 3'b101;
            parity_error <= 1'b0;
            config_current <= 1'b0;
        end
        else begin
            config_value <= config_next;
            parity_error <= parity_next;
            config_current <= current_next;
        end
    end

    // Copy CONFIG into the holding register while the core asks and before acknowledging.
    // Ring reset leaves the holding register alone, so that a handshake under way completes.
    assign load_holding = request & !cfg_ack & !core_in_reset;

    lsu_clock_gate u_gate_holding (
        .clk         (ring_clk),
        .enable      (load_holding),
        .test_enable (scan_en),
        .gclk        (gclk_holding)
    );

    always_ff @(posedge gclk_holding) begin
        cfg_holding <= config_value;
    end

    // Acknowledge the request, and return the core's reset flag, which ends
    // the core's wait after its reset. While the flag is seen, hold the
    // acknowledge low and ignore the request, which may still carry a request
    // that the core reset cut short.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            cfg_ack <= 1'b0;
            handshake_ending <= 1'b0;
            cfg_reset_seen <= 1'b0;
        end
        else begin
            cfg_ack <= request & !core_in_reset;
            handshake_ending <= cfg_ack & !request;
            cfg_reset_seen <= core_in_reset;
        end
    end

    // Mark an update wanted after each CONFIG write. The flag leaves the ring
    // domain, so it clears with ring_out: a write taken at the edge at which
    // ring_out goes idle is dropped, and must not ask the core for a new copy.
    always_ff @(posedge ring_clk) begin
        if (!ring_port_rst_n) begin
            cfg_update_wanted <= 1'b0;
        end
        else begin
            cfg_update_wanted <= config_write | (cfg_update_wanted & !load_holding);
        end
    end

endmodule
