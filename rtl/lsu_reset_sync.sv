// Reset synchronizer

module lsu_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // Take assertion and release alike through two flops, with no clear pin
    always_ff @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
    end

    // Hand the pin straight through in scan test
    assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
