// Reset synchronizer

module lsu_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic port_rst_n,
    output logic rst_n
);

    logic stage1;
    logic stage2;
    logic stage3;
    logic pin_bypass;

    // Take assertion and release alike through three flops, with no clear pin
    always_ff @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // Gate the pin with test_mode in a cell of its own, so that test_mode at 0
    // holds the bypass at a constant. A mux or an AND-OR cell would keep the
    // pin's arc open to the reset loads under case analysis.
    AND2x2_ASAP7_75t_R u_bypass_gate (
        .A (rst_n_pin),
        .B (test_mode),
        .Y (pin_bypass)
    );

    // Reset the port registers from the second flop and the rest from the third.
    // The port reset is held until the third flop releases, so that the ports go
    // idle one edge before the logic resets and both leave reset at the same edge.
    assign port_rst_n = pin_bypass | (stage2 & stage3 & ~test_mode);
    assign rst_n = pin_bypass | (stage3 & ~test_mode);

endmodule
