// Descriptor cache

module lsu_desc_cache (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         scan_en,
    input  logic         cfg_parity_check,

    input  logic         op_valid,
    input  logic         op_ready,
    input  logic [5:0]   op_handle,

    input  logic         lookup_valid,
    input  logic         lookup_blocked,
    input  logic [19:0]  lookup_handle,
    output logic         lookup_hit,
    output logic [255:0] lookup_desc,
    output logic         parity_error,

    input  logic         replay_valid,
    input  logic [5:0]   replay_handle,
    output logic         replay_issue,

    output logic         desc_miss_valid,
    input  logic         desc_miss_ready,
    output logic [19:0]  desc_miss_handle,
    input  logic         desc_fill_valid,
    input  logic [19:0]  desc_fill_handle,
    input  logic [255:0] desc_fill_data
);

    logic [63:0]  set_valid;
    logic         port_write;
    logic         port_read;
    logic [5:0]   port_set;
    logic         miss_open;

    logic         gclk_fill;
    logic [19:0]  fill_handle;
    logic         fill_parity;
    logic [255:0] fill_data;

    logic         memory_enable;
    logic [5:0]   memory_set;
    logic [20:0]  tag_word;
    logic         set_hit;
    logic         hit_parity_ok;
    logic         tag_parity_ok;
    logic         tag_match;
    logic         raw_hit;
    logic         lookup_miss;
    logic         fill_serves;

    // Capture a fill for its write in the next cycle
    lsu_clock_gate u_gate_fill (
        .clk         (clk),
        .enable      (desc_fill_valid),
        .test_enable (scan_en),
        .gclk        (gclk_fill)
    );

    always_ff @(posedge gclk_fill) begin
        fill_handle <= desc_fill_handle;
        fill_parity <= ^desc_fill_handle;
        fill_data <= desc_fill_data;
    end

    // Address the memories straight from the operand port while it is ready.
    // op_ready is low in every cycle that carries a fill write or a replay read.
    assign memory_enable = (op_ready & op_valid) | port_write | port_read;
    assign memory_set = op_ready ? op_handle : port_set;

    lsu_sram_64x21 u_desc_tag (
        .clk   (clk),
        .ce    (memory_enable),
        .we    (port_write),
        .addr  (memory_set),
        .wdata ({fill_parity, fill_handle}),
        .rdata (tag_word)
    );

    lsu_sram_64x256 u_desc_data (
        .clk   (clk),
        .ce    (memory_enable),
        .we    (port_write),
        .addr  (memory_set),
        .wdata (fill_data),
        .rdata (lookup_desc)
    );

    // Check the set read at the last edge.
    // Where the handles match, the stored parity is that of the beat's handle, which is known early,
    // so the hit waits for one gate after the compare and not for the tag's parity tree.
    assign set_hit = set_valid[lookup_handle[5:0]];
    assign tag_match = tag_word[19:0] == lookup_handle;
    assign hit_parity_ok = (tag_word[20] == ^lookup_handle) | !cfg_parity_check;
    assign raw_hit = set_hit & tag_match & hit_parity_ok;
    assign lookup_hit = lookup_valid & !lookup_blocked & raw_hit;
    assign lookup_miss = lookup_valid & !lookup_blocked & !raw_hit;

    // Report a parity mismatch of any valid set that a lookup reads
    assign tag_parity_ok = (tag_word[20] == ^tag_word[19:0]) | !cfg_parity_check;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            parity_error <= 1'b0;
        end
        else begin
            parity_error <= lookup_valid & !lookup_blocked & set_hit & !tag_parity_ok;
        end
    end

    // Replay a waiting beat once its miss is served and no fill write is due.
    // A replay that meets a new miss of an older beat is blocked at its lookup and waits again.
    assign replay_issue = replay_valid & !desc_fill_valid & !miss_open & !desc_miss_valid;
    // A fill taken before the request is accepted does not serve it, because the
    // L1 still owes the answer to that request and would otherwise meet the next miss.
    assign fill_serves = desc_fill_valid & (desc_fill_handle == desc_miss_handle) & (!desc_miss_valid | desc_miss_ready);

    // Schedule the memory port for the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_write <= 1'b0;
            port_read <= 1'b0;
        end
        else begin
            port_write <= desc_fill_valid;
            port_read <= replay_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (desc_fill_valid) begin
            port_set <= desc_fill_handle[5:0];
        end
        else begin
            port_set <= replay_handle;
        end
    end

    // Mark a set valid when its fill is written
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            set_valid <= 64'd0;
        end
        else if (port_write) begin
            set_valid[port_set] <= 1'b1;
        end
    end

    // Request the missing descriptor, and withdraw the request one edge before the logic resets
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            desc_miss_valid <= 1'b0;
        end
        else if (lookup_miss) begin
            desc_miss_valid <= 1'b1;
        end
        else if (desc_miss_ready) begin
            desc_miss_valid <= 1'b0;
        end
    end

    // Wait for the fill
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            miss_open <= 1'b0;
        end
        else if (lookup_miss) begin
            miss_open <= 1'b1;
        end
        else if (fill_serves) begin
            miss_open <= 1'b0;
        end
    end

    // Follow the lookups while no miss is open, so that the handle stands when the request rises
    always_ff @(posedge clk) begin
        if (!miss_open & !desc_miss_valid) begin
            desc_miss_handle <= lookup_handle;
        end
    end

endmodule
