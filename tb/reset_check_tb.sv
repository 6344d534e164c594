// Four-state reset check

`timescale 1ns/1ps

module reset_check_tb;

    logic           clk = 1'b0;
    logic           ring_clk = 1'b0;
    logic           rst_n = 1'b0;
    logic           ring_rst_n = 1'b0;

    logic           op_ready;
    logic           l1req_valid;
    logic           l1req_store;
    logic [40:0]    l1req_line;
    logic [15:0]    l1req_lane_mask;
    logic [111:0]   l1req_offset;
    logic [1:0]     l1req_size;
    logic [7:0]     l1req_beat;
    logic           l1req_beat_last;
    logic           l1req_sd_valid;
    logic [40:0]    l1req_sd_line;
    logic [1:0]     l1req_sd_sector;
    logic           l1req_sd_last;
    logic [255:0]   l1req_sd_data;
    logic [31:0]    l1req_sd_mask;
    logic           desc_miss_valid;
    logic [19:0]    desc_miss_handle;
    logic [539:0]   ret_out;
    logic [47:0]    ring_out;
    logic [83:0]    scan_out;

    int             errors = 0;
    int             checks = 0;
    bit             skip_reset;

    always #0.4715 clk = ~clk;
    always #2.0 ring_clk = ~ring_clk;

    wigtown_lsu dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .op_valid         (1'b0),
        .op_ready         (op_ready),
        .op_last          (1'b0),
        .op_store         (1'b0),
        .op_handle        (20'd0),
        .op_lane_mask     (16'd0),
        .op_coord         (768'd0),
        .op_data          (2048'd0),
        .l1req_valid      (l1req_valid),
        .l1req_ready      (1'b1),
        .l1req_store      (l1req_store),
        .l1req_line       (l1req_line),
        .l1req_lane_mask  (l1req_lane_mask),
        .l1req_offset     (l1req_offset),
        .l1req_size       (l1req_size),
        .l1req_beat       (l1req_beat),
        .l1req_beat_last  (l1req_beat_last),
        .l1req_sd_valid   (l1req_sd_valid),
        .l1req_sd_ready   (1'b1),
        .l1req_sd_line    (l1req_sd_line),
        .l1req_sd_sector  (l1req_sd_sector),
        .l1req_sd_last    (l1req_sd_last),
        .l1req_sd_data    (l1req_sd_data),
        .l1req_sd_mask    (l1req_sd_mask),
        .desc_miss_valid  (desc_miss_valid),
        .desc_miss_ready  (1'b1),
        .desc_miss_handle (desc_miss_handle),
        .desc_fill_valid  (1'b0),
        .desc_fill_handle (20'd0),
        .desc_fill_data   (256'd0),
        .ret_in           (540'd0),
        .ret_out          (ret_out),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_id          (7'd5),
        .ring_in          (48'd0),
        .ring_out         (ring_out),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (84'd0),
        .scan_out         (scan_out)
    );

    // Check one control output
    task automatic expect_known(input string name, input logic [63:0] value, input int bits);
        logic [63:0] mask;
        mask = (bits == 64) ? '1 : ((64'd1 << bits) - 64'd1);
        checks++;
        if ($isunknown(value & mask)) begin
            errors++;
            if (errors <= 20) begin
                $display("  unknown at %0t: %s = %b", $time, name, value & mask);
            end
        end
    endtask

    task automatic check_controls();
        expect_known("op_ready", 64'(op_ready), 1);
        expect_known("l1req_valid", 64'(l1req_valid), 1);
        expect_known("l1req_sd_valid", 64'(l1req_sd_valid), 1);
        expect_known("desc_miss_valid", 64'(desc_miss_valid), 1);
        expect_known("ret_out valid", 64'(ret_out[539]), 1);
        expect_known("ring_out", 64'(ring_out), 48);
        expect_known("scan_out[63:0]", scan_out[63:0], 64);
        expect_known("scan_out[83:64]", 64'(scan_out[83:64]), 20);
    endtask

    initial begin
        skip_reset = $test$plusargs("skip_reset");
        $display("reset check: %s", skip_reset ? "resets held high (expected to fail)" : "both resets applied");
        if (skip_reset) begin
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end

        // Hold both resets long enough for their synchronizers
        repeat (4) @(posedge ring_clk);

        // Check while the synchronized resets are asserted
        repeat (2) @(posedge ring_clk);
        $display("reset check: during reset");
        repeat (8) begin
            @(negedge clk);
            check_controls();
        end

        // Release and check every cycle after
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("reset check: after release");
        repeat (200) begin
            @(negedge clk);
            check_controls();
        end

        $display("reset check: %0d checks, %0d unknown", checks, errors);
        if (errors != 0) begin
            $display("RESET CHECK FAIL");
            $error("control outputs unknown after reset");
        end
        else begin
            $display("RESET CHECK PASS");
        end
        $finish;
    end

endmodule
