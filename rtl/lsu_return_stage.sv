// Return bus register

module lsu_return_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [539:0] ret_in,
    output logic [539:0] ret_out
);

    logic         gclk_payload;
    logic         valid;
    logic [538:0] payload;

    // Clock the payload only for a valid beat
    lsu_clock_gate u_gate_payload (
        .clk         (clk),
        .enable      (ret_in[539]),
        .test_enable (scan_en),
        .gclk        (gclk_payload)
    );

    always_ff @(posedge gclk_payload) begin
        payload <= ret_in[538:0];
    end

    // Keep the valid bit on the free clock so that it falls after one beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end
        else begin
            valid <= ret_in[539];
        end
    end

    assign ret_out = {valid, payload};

endmodule
