// Single-port SRAM model, 64 words of 256 bits

module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:63];
    integer i;

    // Read the old word and write the new one at the same edge.
    // An unknown enable or address spoils the read and any word it could write.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end
        else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
            mem[addr_in] <= wd_in;
        end
        else if (ce_in !== 1'b0) begin
            rd_out <= {256{1'bx}};
            if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
                mem[addr_in] <= {256{1'bx}};
            end
            else if (we_in !== 1'b0) begin
                for (i = 0; i < 64; i = i + 1) begin
                    mem[i] <= {256{1'bx}};
                end
            end
        end
    end

endmodule
