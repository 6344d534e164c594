// Register file model, 64 words of 64 bits, one write and one read port

module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:63];
    integer i;

    // Write the bits under the mask.
    // An unknown enable or address spoils every bit that the write could touch.
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
        else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= mem[waddr_in] ^ (wmask_in & {64{1'bx}});
        end
        else if (wen_in !== 1'b0) begin
            for (i = 0; i < 64; i = i + 1) begin
                mem[i] <= mem[i] ^ (wmask_in & {64{1'bx}});
            end
        end
    end

    // Read the word as it stood before this edge
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
            rdata_out <= mem[raddr_in];
        end
        else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
