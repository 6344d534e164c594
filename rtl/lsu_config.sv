// Core copy of the configuration

module lsu_config (
    input  logic       clk,
    input  logic       rst_n,

    output logic       cfg_request,
    input  logic       ring_ack,
    input  logic       ring_update_wanted,
    input  logic [2:0] ring_holding,
    input  logic       ring_reset_seen,

    input  logic       op_open,
    input  logic       op_ready,
    input  logic       beats_inside,
    input  logic       coal_busy,
    input  logic       parity_error,

    output logic       cfg_enable,
    output logic       cfg_oob_clamp,
    output logic       cfg_parity_check,
    output logic       cfg_hold,
    output logic       status_parity_error,
    output logic       status_core_in_reset
);

    logic       ack;
    logic       reset_seen;
    logic       update_wanted;
    logic       fetched;
    logic       releasing;
    logic       start;
    logic [3:0] parity_count;

    lsu_sync u_sync_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_ack),
        .q     (ack)
    );

    lsu_sync u_sync_wanted (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_update_wanted),
        .q     (update_wanted)
    );

    lsu_sync u_sync_seen (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_reset_seen),
        .q     (reset_seen)
    );

    // Request a copy after reset or when one is wanted, with no operation open and nothing inside.
    // op_ready must already be low, so that no beat can slip in at the edge that raises the request.
    // After a core reset the request also waits until the ring has seen the reset flag rise and
    // fall, because only then has the ring cleared the handshake that the reset cut short.
    assign start = !cfg_request
                 & !releasing
                 & !ack
                 & !status_core_in_reset
                 & !reset_seen
                 & (!fetched | update_wanted)
                 & !op_open
                 & !op_ready
                 & !beats_inside
                 & !coal_busy;

    // Run the four-phase handshake and load every bit at one edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_request <= 1'b0;
            releasing <= 1'b0;
            fetched <= 1'b0;
            cfg_enable <= 1'b0;
            cfg_oob_clamp <= 1'b0;
            cfg_parity_check <= 1'b0;
        end
        else if (cfg_request & ack) begin
            cfg_request <= 1'b0;
            releasing <= 1'b1;
            fetched <= 1'b1;
            cfg_enable <= ring_holding[0];
            cfg_oob_clamp <= ring_holding[1];
            cfg_parity_check <= ring_holding[2];
        end
        else if (releasing & !ack) begin
            releasing <= 1'b0;
        end
        else if (start) begin
            cfg_request <= 1'b1;
        end
    end

    // Hold new operations until a wanted copy is loaded
    assign cfg_hold = !fetched | update_wanted | cfg_request;

    // Stretch each parity error to 16 cycles so that the ring clock samples it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            parity_count <= 4'd0;
            status_parity_error <= 1'b0;
        end
        else begin
            status_parity_error <= parity_error | (parity_count != 4'd0);
            if (parity_error) begin
                parity_count <= 4'd15;
            end
            else if (parity_count != 4'd0) begin
                parity_count <= parity_count - 4'd1;
            end
        end
    end

    // Flag core reset to the ring from a register, not from the reset net.
    // Hold the flag until the ring returns it, so that a reset of any length is seen there.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_core_in_reset <= 1'b1;
        end
        else if (reset_seen) begin
            status_core_in_reset <= 1'b0;
        end
    end

endmodule
