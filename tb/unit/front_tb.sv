// Spine front unit testbench
`timescale 1ps/1ps

module front_tb;

    // Clocks and pins
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n_pin = 1'b0;
    logic ring_rst_n_pin = 1'b0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;

    always #471 clk = ~clk;
    initial begin
        #1300;
        forever #2000 ring_clk = ~ring_clk;
    end

    logic          op_valid = 1'b0;
    logic          op_ready;
    logic          op_last = 1'b0;
    logic          op_store = 1'b0;
    logic [19:0]   op_handle = '0;
    logic [15:0]   op_lane_mask = '0;
    logic [767:0]  op_coord = '0;
    logic [2047:0] op_data = '0;
    logic [1:0]    pop_column = 2'b00;
    logic [1:0]    staged_column = 2'b00;
    logic          coal_busy = 1'b0;
    logic          desc_miss_valid;
    logic          desc_miss_ready = 1'b0;
    logic [19:0]   desc_miss_handle;
    logic          desc_fill_valid = 1'b0;
    logic [19:0]   desc_fill_handle = '0;
    logic [255:0]  desc_fill_data = '0;
    logic [6:0]    ring_id = 7'h2a;
    logic [47:0]   ring_in = '0;
    logic [47:0]   ring_out;

    logic rst_n;
    logic ring_rst_n;
    logic port_rst_n;
    logic ring_port_rst_n;

    logic          lookup_valid;
    logic          lookup_blocked;
    logic [19:0]   lookup_handle;
    logic          lookup_hit;
    logic [255:0]  lookup_desc;
    logic          parity_error;
    logic          replay_valid;
    logic [5:0]    replay_handle;
    logic          replay_issue;
    logic [1:0]    col_first;
    logic [1:0]    col_second;
    logic [1:0]    col_store;
    logic [1:0]    col_last;
    logic [15:0]   col_beat;
    logic [15:0]   half_mask;
    logic [767:0]  half_coord;
    logic [1535:0] half_data;
    logic          op_open;
    logic          beats_inside;
    logic          cfg_enable;
    logic          cfg_oob_clamp;
    logic          cfg_parity_check;
    logic          cfg_hold;
    logic          cfg_request;
    logic          cfg_ack;
    logic [2:0]    cfg_holding;
    logic          cfg_update_wanted;
    logic          cfg_reset_seen;
    logic          status_parity_error;
    logic          status_core_in_reset;

    logic [3:0]    lane_valid;
    logic [3:0]    lane_second;
    logic [15:0]   lane_mask;
    logic [767:0]  lane_coord;
    logic [1535:0] lane_data;
    logic [3:0]    lane_store;
    logic [3:0]    lane_last;
    logic [31:0]   lane_beat;
    logic [3:0]    desc_valid;
    logic [3:0]    desc_hit;
    logic [47:0]   desc_base;
    logic [31:0]   desc_mip_offset;
    logic [15:0]   desc_width;
    logic [15:0]   desc_height;
    logic [15:0]   desc_layers;
    logic [23:0]   desc_pitch;
    logic [31:0]   desc_array_stride;
    logic [2:0]    desc_format;
    logic [1:0]    desc_swizzle;
    logic          part_oob_clamp;

    // Units under test, connected as in the top
    lsu_reset_sync u_core_reset (.clk(clk), .rst_n_pin(rst_n_pin), .test_mode(test_mode), .port_rst_n(port_rst_n),
                                 .rst_n(rst_n));
    lsu_reset_sync u_ring_reset (.clk(ring_clk), .rst_n_pin(ring_rst_n_pin), .test_mode(test_mode),
                                 .port_rst_n(ring_port_rst_n), .rst_n(ring_rst_n));

    lsu_op_in u_op_in (
        .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n), .scan_en(scan_en),
        .op_valid(op_valid), .op_ready(op_ready), .op_last(op_last), .op_store(op_store),
        .op_handle(op_handle), .op_lane_mask(op_lane_mask), .op_coord(op_coord), .op_data(op_data),
        .cfg_enable(cfg_enable), .cfg_hold(cfg_hold), .desc_fill_valid(desc_fill_valid),
        .pop_column(pop_column), .staged_column(staged_column),
        .lookup_valid(lookup_valid), .lookup_blocked(lookup_blocked), .lookup_handle(lookup_handle),
        .lookup_hit(lookup_hit), .replay_valid(replay_valid), .replay_handle(replay_handle),
        .replay_issue(replay_issue),
        .col_first(col_first), .col_second(col_second), .col_store(col_store), .col_last(col_last),
        .col_beat(col_beat), .half_mask(half_mask), .half_coord(half_coord), .half_data(half_data),
        .op_open(op_open), .beats_inside(beats_inside)
    );

    lsu_desc_cache u_desc_cache (
        .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n), .scan_en(scan_en), .cfg_parity_check(cfg_parity_check),
        .op_valid(op_valid), .op_ready(op_ready), .op_handle(op_handle[5:0]),
        .lookup_valid(lookup_valid), .lookup_blocked(lookup_blocked), .lookup_handle(lookup_handle),
        .lookup_hit(lookup_hit), .lookup_desc(lookup_desc), .parity_error(parity_error),
        .replay_valid(replay_valid), .replay_handle(replay_handle), .replay_issue(replay_issue),
        .desc_miss_valid(desc_miss_valid), .desc_miss_ready(desc_miss_ready),
        .desc_miss_handle(desc_miss_handle), .desc_fill_valid(desc_fill_valid),
        .desc_fill_handle(desc_fill_handle), .desc_fill_data(desc_fill_data)
    );

    lsu_dispatch u_dispatch (
        .col_first(col_first), .col_second(col_second), .col_store(col_store), .col_last(col_last),
        .col_beat(col_beat), .half_mask(half_mask), .half_coord(half_coord), .half_data(half_data),
        .lookup_hit(lookup_hit), .lookup_desc(lookup_desc), .config_oob_clamp(cfg_oob_clamp),
        .lane_valid(lane_valid), .lane_second(lane_second), .lane_mask(lane_mask),
        .lane_coord(lane_coord), .lane_data(lane_data), .lane_store(lane_store),
        .lane_last(lane_last), .lane_beat(lane_beat), .desc_valid(desc_valid), .desc_hit(desc_hit),
        .desc_base(desc_base), .desc_mip_offset(desc_mip_offset), .desc_width(desc_width),
        .desc_height(desc_height), .desc_layers(desc_layers), .desc_pitch(desc_pitch),
        .desc_array_stride(desc_array_stride), .desc_format(desc_format),
        .desc_swizzle(desc_swizzle), .cfg_oob_clamp(part_oob_clamp)
    );

    lsu_config u_config (
        .clk(clk), .rst_n(rst_n), .cfg_request(cfg_request), .ring_ack(cfg_ack),
        .ring_update_wanted(cfg_update_wanted), .ring_holding(cfg_holding), .ring_reset_seen(cfg_reset_seen),
        .op_open(op_open), .op_ready(op_ready), .beats_inside(beats_inside), .coal_busy(coal_busy),
        .parity_error(parity_error), .cfg_enable(cfg_enable), .cfg_oob_clamp(cfg_oob_clamp),
        .cfg_parity_check(cfg_parity_check), .cfg_hold(cfg_hold),
        .status_parity_error(status_parity_error), .status_core_in_reset(status_core_in_reset)
    );

    lsu_ring_station u_ring (
        .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_port_rst_n(ring_port_rst_n), .scan_en(scan_en),
        .ring_id(ring_id),
        .ring_in(ring_in), .ring_out(ring_out), .cfg_request(cfg_request), .cfg_ack(cfg_ack),
        .cfg_holding(cfg_holding), .cfg_update_wanted(cfg_update_wanted), .cfg_reset_seen(cfg_reset_seen),
        .status_parity_error(status_parity_error), .status_core_in_reset(status_core_in_reset)
    );

    // Reference data
    // Keep the 96 component bits of each of four lanes that formats read
    function automatic logic [383:0] used_bits(input logic [511:0] lanes);
        logic [383:0] result;
        for (int lane = 0; lane < 4; lane++) begin
            result[96*lane +: 96] = {lanes[128*lane+96 +: 16], lanes[128*lane+64 +: 16], lanes[128*lane +: 64]};
        end
        return result;
    endfunction

    function automatic logic [255:0] desc_of(input logic [19:0] handle);
        logic [255:0] word;
        for (int k = 0; k < 8; k++) begin
            word[32*k +: 32] = (32'(handle) + 32'(k)) * 32'h9E3779B1;
        end
        return word;
    endfunction

    logic [19:0] handles [12] = '{20'h00001, 20'h00041, 20'h00081, 20'h12345, 20'h00005, 20'hFFFFF,
                                  20'h0003F, 20'h7FFFF, 20'h00010, 20'h54321, 20'h00002, 20'h00042};

    typedef struct {
        logic [19:0]   handle;
        logic [15:0]   mask;
        logic [767:0]  coord;
        logic [2047:0] data;
        logic          store;
        logic          last;
        logic [7:0]    beat;
        int            column;
        int            op;
    } beat_t;

    int errors = 0;
    int cycle = 0;
    int accepted = 0;
    int dispatched = 0;
    int misses = 0;
    int fills = 0;
    int replays = 0;
    int max_pending = 0;
    bit traffic = 1'b0;
    int op_count = 0;
    int op_remaining = 0;
    int store_share = 30;
    bit rate_mode = 1'b0;
    bit pop_stall = 1'b0;
    bit stage_stall = 1'b0;
    int max_unread = 0;
    logic [19:0] rate_handles [4] = '{20'h12345, 20'h00010, 20'h54321, 20'h00002};

    beat_t order_q [$];
    beat_t column_q [2][$];
    beat_t second_q [2][$];
    int    ready_q [2][$];
    int    pop_order [$];
    int    stage_q [2][$];
    int    accepted_column [2];
    int    popped_column [2];
    int    stores_column [2];
    int    staged_count [2];
    int    op_clamp [int];
    int    fill_due [$];
    logic [19:0] fill_handle_q [$];
    int    coal_timer = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    // Clear the models when the core domain is in reset
    task automatic flush_models();
        order_q.delete();
        pop_order.delete();
        for (int c = 0; c < 2; c++) begin
            column_q[c].delete();
            second_q[c].delete();
            ready_q[c].delete();
            stage_q[c].delete();
            accepted_column[c] = 0;
            popped_column[c] = 0;
            stores_column[c] = 0;
            staged_count[c] = 0;
        end
        accepted = 0;
    endtask

    // Drive the operand port
    always @(negedge clk) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end
        else if (!op_valid && traffic && (rate_mode || $urandom_range(0, 99) < 85)) begin
            if (op_remaining == 0) begin
                op_remaining = $urandom_range(1, 6);
                op_count++;
                op_store <= ($urandom_range(0, 99) < store_share);
            end
            op_valid <= 1'b1;
            op_handle <= rate_mode ? rate_handles[$urandom_range(0, 3)] : handles[$urandom_range(0, 11)];
            op_lane_mask <= 16'($urandom);
            for (int k = 0; k < 24; k++) begin
                op_coord[32*k +: 32] <= $urandom;
            end
            for (int k = 0; k < 64; k++) begin
                op_data[32*k +: 32] <= $urandom;
            end
            op_remaining--;
            op_last <= (op_remaining == 0);
        end
    end

    // Record accepted beats and retire the port
    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            flush_models();
        end
        else if (op_valid && op_ready) begin
            beat_t b;
            b.handle = op_handle;
            b.mask = op_lane_mask;
            b.coord = op_coord;
            b.data = op_data;
            b.store = op_store;
            b.last = op_last;
            b.beat = 8'(accepted);
            b.column = accepted % 2;
            b.op = op_count;
            order_q.push_back(b);
            column_q[b.column].push_back(b);
            accepted_column[b.column]++;
            if (b.store) begin
                stores_column[b.column]++;
            end
            accepted++;
            op_valid <= 1'b0;
        end
    end

    // Check the partition ports of each column
    always @(posedge clk) begin
        if (rst_n) begin
            for (int c = 0; c < 2; c++) begin
                int north;
                int south;
                north = 2 * c;
                south = 2 * c + 1;
                if (lane_valid[north] !== lane_valid[south] || lane_second[north] !== lane_second[south]) begin
                    fail($sformatf("column %0d partitions disagree", c));
                end
                if (desc_valid[north] && desc_hit[north] !== lane_valid[north]) begin
                    fail($sformatf("column %0d hit and valid disagree", c));
                end
                if (lane_valid[north] && !lane_second[north]) begin
                    beat_t b;
                    if (!desc_valid[north] || !desc_hit[north]) begin
                        fail("first half without descriptor hit");
                    end
                    if (order_q.size() == 0) begin
                        fail("first half with no beat accepted");
                    end
                    else begin
                        b = order_q.pop_front();
                        if (b.column != c) begin
                            fail($sformatf("beat %0d out of order: column %0d dispatched, %0d expected", b.beat, c, b.column));
                        end
                        void'(column_q[c].pop_front());
                        if (lane_beat[8*north +: 8] !== b.beat || lane_beat[8*south +: 8] !== b.beat) begin
                            fail($sformatf("beat number %0d, expected %0d", lane_beat[8*north +: 8], b.beat));
                        end
                        if (lane_mask[4*north +: 4] !== b.mask[3:0] || lane_mask[4*south +: 4] !== b.mask[11:8]) begin
                            fail($sformatf("beat %0d first mask", b.beat));
                        end
                        if (lane_coord[192*north +: 192] !== b.coord[191:0] || lane_coord[192*south +: 192] !== b.coord[575:384]) begin
                            fail($sformatf("beat %0d first coordinates", b.beat));
                        end
                        if (lane_data[384*north +: 384] !== used_bits(b.data[511:0]) || lane_data[384*south +: 384] !== used_bits(b.data[1535:1024])) begin
                            fail($sformatf("beat %0d first data", b.beat));
                        end
                        if (lane_store[north] !== b.store || lane_last[south] !== b.last) begin
                            fail($sformatf("beat %0d store or last", b.beat));
                        end
                        if ({desc_swizzle, desc_format, desc_array_stride, desc_pitch, desc_layers, desc_height,
                             desc_width, desc_mip_offset, desc_base} !== {desc_of(b.handle)[193:192], desc_of(b.handle)[186:0]}) begin
                            fail($sformatf("beat %0d descriptor of handle %05h", b.beat, b.handle));
                        end
                        if (op_clamp.exists(b.op) && op_clamp[b.op] != int'(part_oob_clamp)) begin
                            fail($sformatf("operation %0d saw two configurations", b.op));
                        end
                        op_clamp[b.op] = int'(part_oob_clamp);
                        second_q[c].push_back(b);
                        dispatched++;
                    end
                end
                if (lane_valid[north] && lane_second[north]) begin
                    beat_t b;
                    if (second_q[c].size() == 0) begin
                        fail("second half without first");
                    end
                    else begin
                        b = second_q[c].pop_front();
                        if (lane_mask[4*north +: 4] !== b.mask[7:4] || lane_mask[4*south +: 4] !== b.mask[15:12]) begin
                            fail($sformatf("beat %0d second mask", b.beat));
                        end
                        if (lane_coord[192*north +: 192] !== b.coord[383:192] || lane_coord[192*south +: 192] !== b.coord[767:576]) begin
                            fail($sformatf("beat %0d second coordinates", b.beat));
                        end
                        if (lane_data[384*north +: 384] !== used_bits(b.data[1023:512]) || lane_data[384*south +: 384] !== used_bits(b.data[2047:1536])) begin
                            fail($sformatf("beat %0d second data", b.beat));
                        end
                        if (lane_beat[8*north +: 8] !== b.beat) begin
                            fail($sformatf("beat %0d second beat number", b.beat));
                        end
                        ready_q[c].push_back(cycle + 6);
                        pop_order.push_back(c);
                        if (b.store) begin
                            stage_q[c].push_back(0);
                        end
                    end
                end
                if (accepted_column[c] - popped_column[c] > 8) begin
                    fail($sformatf("column %0d holds %0d unpopped beats", c, accepted_column[c] - popped_column[c]));
                end
                if (accepted_column[c] - popped_column[c] > max_pending) begin
                    max_pending = accepted_column[c] - popped_column[c];
                end
                if (stores_column[c] - staged_count[c] > max_unread) begin
                    max_unread = stores_column[c] - staged_count[c];
                end
                if (stores_column[c] - staged_count[c] > 48) begin
                    fail($sformatf("column %0d holds more than 48 unread stores", c));
                end
            end
        end
    end

    // Pop beats in order as the coalescer would, and read staged stores
    always @(negedge clk) begin
        pop_column <= 2'b00;
        staged_column <= 2'b00;
        if (coal_timer > 0) begin
            coal_timer--;
        end
        coal_busy <= (coal_timer > 0);
        if (rst_n && !pop_stall && pop_order.size() > 0) begin
            int c;
            c = pop_order[0];
            if (ready_q[c].size() > 0 && ready_q[c][0] <= cycle && (rate_mode || $urandom_range(0, 99) < 70)) begin
                void'(pop_order.pop_front());
                void'(ready_q[c].pop_front());
                pop_column[c] <= 1'b1;
                popped_column[c]++;
                coal_timer = 3;
                coal_busy <= 1'b1;
                if (stage_q[c].size() > 0) begin
                    stage_q[c][0] = 1;
                end
            end
        end
        for (int c = 0; c < 2; c++) begin
            if (rst_n && !stage_stall && stage_q[c].size() > 0 && stage_q[c][0] == 1 && (rate_mode || $urandom_range(0, 99) < 40)) begin
                void'(stage_q[c].pop_front());
                staged_column[c] <= 1'b1;
                staged_count[c]++;
            end
        end
    end

    // Serve descriptor misses, and send fills nobody asked for
    always @(posedge clk) begin
        if (desc_miss_valid && desc_miss_ready) begin
            misses++;
            fill_due.push_back(cycle + $urandom_range(3, 15));
            fill_handle_q.push_back(desc_miss_handle);
        end
    end

    logic [19:0] held_miss_handle;
    logic        held_miss = 1'b0;

    always @(negedge clk) begin
        if (held_miss && desc_miss_valid && desc_miss_handle !== held_miss_handle) begin
            fail("miss handle changed while waiting");
        end
        held_miss <= desc_miss_valid && !(desc_miss_ready);
        held_miss_handle <= desc_miss_handle;
        desc_miss_ready <= ($urandom_range(0, 99) < 50);
        desc_fill_valid <= 1'b0;
        if (fill_due.size() > 0 && fill_due[0] <= cycle) begin
            void'(fill_due.pop_front());
            desc_fill_valid <= 1'b1;
            desc_fill_handle <= fill_handle_q[0];
            desc_fill_data <= desc_of(fill_handle_q[0]);
            void'(fill_handle_q.pop_front());
            fills++;
        end
        else if (traffic && !rate_mode && $urandom_range(0, 99) < 3) begin
            logic [19:0] h;
            h = handles[$urandom_range(0, 11)];
            desc_fill_valid <= 1'b1;
            desc_fill_handle <= h;
            desc_fill_data <= desc_of(h);
            fills++;
        end
    end

    // Check that op_ready is low in the cycle of each fill write
    logic fill_taken = 1'b0;
    always @(posedge clk) begin
        if (fill_taken && op_ready) begin
            fail("op_ready high in a fill write cycle");
        end
        fill_taken <= desc_fill_valid;
    end

    // Check that the core's copy changes only between operations
    logic [2:0] config_seen;
    always @(posedge clk) begin
        if (rst_n && u_config.cfg_request && u_config.ack) begin
            if (op_open || beats_inside) begin
                fail("configuration loaded inside an operation");
            end
        end
        config_seen <= {cfg_parity_check, cfg_oob_clamp, cfg_enable};
        if (u_desc_cache.replay_issue && rst_n) begin
            replays++;
        end
    end

    // Ring access: one flit, then its answer one ring cycle later
    task automatic ring_access(input logic write, input logic [6:0] node, input logic [5:0] address,
                               input logic [31:0] data, output logic [47:0] answer);
        @(negedge ring_clk);
        ring_in <= {1'b1, write, 1'b0, node, address, data};
        @(negedge ring_clk);
        ring_in <= '0;
        answer = ring_out;
    endtask

    task automatic ring_read(input logic [5:0] address, output logic [31:0] value);
        logic [47:0] answer;
        ring_access(1'b0, ring_id, address, 32'd0, answer);
        if (answer[47:32] !== {1'b1, 1'b0, 1'b1, ring_id, address}) begin
            fail($sformatf("ring answer header %h", answer[47:32]));
        end
        value = answer[31:0];
    endtask

    task automatic ring_write(input logic [5:0] address, input logic [31:0] data, output logic [31:0] value);
        logic [47:0] answer;
        ring_access(1'b1, ring_id, address, data, answer);
        if (answer[47:32] !== {1'b1, 1'b1, 1'b1, ring_id, address}) begin
            fail($sformatf("ring answer header %h", answer[47:32]));
        end
        value = answer[31:0];
    endtask

    task automatic wait_current(input logic [2:0] value);
        logic [31:0] status;
        int tries;
        tries = 0;
        status = 32'd0;
        while (status[0] !== 1'b1 && tries < 200) begin
            ring_read(6'h01, status);
            tries++;
        end
        if (status[0] !== 1'b1) begin
            fail("STATUS.config_current never rose");
        end
        if ({cfg_parity_check, cfg_oob_clamp, cfg_enable} !== value) begin
            fail($sformatf("core copy %b, expected %b", {cfg_parity_check, cfg_oob_clamp, cfg_enable}, value));
        end
    endtask

    task automatic drain();
        int wait_cycles;
        traffic = 1'b0;
        wait_cycles = 0;
        while ((op_valid || order_q.size() > 0 || pop_order.size() > 0 || beats_inside) && wait_cycles < 5000) begin
            @(posedge clk);
            wait_cycles++;
        end
        if (wait_cycles >= 5000) begin
            fail($sformatf("no drain: %0d beats undispatched, %0d unpopped", order_q.size(), pop_order.size()));
        end
        repeat (20) @(posedge clk);
    endtask

    initial begin
        logic [31:0] value;
        logic [47:0] answer;
        int ready_wait;

        $display("front_tb: reset");
        repeat (12) @(posedge ring_clk);
        rst_n_pin = 1'b1;
        ring_rst_n_pin = 1'b1;

        // Fetch after reset, before op_ready rises
        ready_wait = 0;
        while (!op_ready && ready_wait < 400) begin
            @(posedge clk);
            ready_wait++;
            if (op_ready && !u_config.fetched) begin
                fail("op_ready rose before the configuration was fetched");
            end
        end
        $display("front_tb: op_ready after %0d cycles", ready_wait);
        if (!op_ready) begin
            fail("op_ready never rose");
        end
        wait_current(3'b101);
        ring_read(6'h00, value);
        if (value !== 32'h5) begin
            fail($sformatf("CONFIG reads %h", value));
        end

        // Flits for another node pass, empty flits leave as zeros
        ring_access(1'b1, 7'h11, 6'h00, 32'hdeadbeef, answer);
        if (answer !== {1'b1, 1'b1, 1'b0, 7'h11, 6'h00, 32'hdeadbeef}) begin
            fail($sformatf("foreign flit changed: %h", answer));
        end
        ring_read(6'h2f, value);
        if (value !== 32'd0) begin
            fail("unlisted register not zero");
        end

        $display("front_tb: sustained rate with hits");
        rate_mode = 1'b1;
        traffic = 1'b1;
        repeat (300) @(posedge clk);
        begin
            int start_count;
            start_count = accepted;
            repeat (1000) @(posedge clk);
            $display("front_tb: %0d beats in 1000 cycles", accepted - start_count);
            if (accepted - start_count < 900) begin
                fail("sustained rate below 0.9 beats a cycle");
            end
        end

        $display("front_tb: coalescer stalled, then staging reads stalled");
        pop_stall = 1'b1;
        repeat (300) @(posedge clk);
        if (max_pending != 8) begin
            fail($sformatf("credits stopped at %0d unpopped beats", max_pending));
        end
        pop_stall = 1'b0;
        stage_stall = 1'b1;
        store_share = 100;
        repeat (600) @(posedge clk);
        if (max_unread != 48) begin
            fail($sformatf("store credits stopped at %0d unread", max_unread));
        end
        stage_stall = 1'b0;
        store_share = 30;
        rate_mode = 1'b0;

        $display("front_tb: traffic");
        traffic = 1'b1;
        repeat (3000) @(posedge clk);

        $display("front_tb: configuration update during traffic");
        ring_write(6'h00, 32'hffff_fffb, value);
        if (value !== 32'h3) begin
            fail($sformatf("CONFIG write answered %h", value));
        end
        repeat (1500) @(posedge clk);
        wait_current(3'b011);
        ring_write(6'h00, 32'h7, value);
        repeat (1500) @(posedge clk);
        wait_current(3'b111);
        drain();

        $display("front_tb: parity error");
        begin
            logic [5:0] set;
            logic [19:0] handle;
            int seen;
            handle = 20'h12345;
            set = handle[5:0];
            if (!u_desc_cache.set_valid[set]) begin
                fail("set of the parity test is not valid");
            end
            u_desc_cache.u_desc_tag.u_macro.mem[set][20] = ~u_desc_cache.u_desc_tag.u_macro.mem[set][20];
            @(negedge clk);
            op_valid <= 1'b1;
            op_handle <= handle;
            op_store <= 1'b0;
            op_last <= 1'b1;
            op_count++;
            seen = 0;
            repeat (30) begin
                @(posedge clk);
                if (desc_miss_valid && desc_miss_handle == handle) begin
                    seen = 1;
                end
            end
            if (!seen) begin
                fail("parity error did not count as a miss");
            end
            drain();
            ring_read(6'h01, value);
            if (value[1] !== 1'b1) begin
                fail($sformatf("STATUS.parity_error not set: %h", value));
            end
            ring_write(6'h01, 32'h2, value);
            if (value[1] !== 1'b0) begin
                fail($sformatf("STATUS.parity_error not cleared: %h", value));
            end
        end

        $display("front_tb: core reset during traffic");
        traffic = 1'b1;
        repeat (500) @(posedge clk);
        @(negedge clk);
        rst_n_pin = 1'b0;
        repeat (3) @(posedge clk);
        traffic = 1'b0;
        repeat (40) @(posedge clk);
        if (op_ready) begin
            fail("op_ready high in core reset");
        end
        ring_read(6'h01, value);
        if (value[2] !== 1'b1 || value[0] !== 1'b0) begin
            fail($sformatf("STATUS in core reset reads %h", value));
        end
        @(negedge clk);
        rst_n_pin = 1'b1;
        @(posedge rst_n);
        @(posedge clk);
        #1;
        if (op_ready) begin
            fail("op_ready high in the first cycle after core reset");
        end
        traffic = 1'b1;
        wait_current(3'b111);
        repeat (1500) @(posedge clk);

        $display("front_tb: ring reset during traffic");
        @(negedge ring_clk);
        ring_rst_n_pin = 1'b0;
        repeat (5) @(posedge ring_clk);
        if (ring_out !== 48'd0) begin
            fail("ring_out not zero in ring reset");
        end
        @(negedge ring_clk);
        ring_rst_n_pin = 1'b1;
        @(posedge ring_rst_n);
        ring_in <= {1'b1, 1'b0, 1'b0, ring_id, 6'h00, 32'd0};
        @(posedge ring_clk);
        #1;
        ring_in <= '0;
        if (ring_out !== {1'b1, 1'b0, 1'b1, ring_id, 6'h00, 32'h5}) begin
            fail($sformatf("first flit after ring reset answered %h", ring_out));
        end
        if ({cfg_parity_check, cfg_oob_clamp, cfg_enable} !== 3'b111) begin
            fail("core copy changed by ring reset");
        end
        repeat (1000) @(posedge clk);

        $display("front_tb: ring reset during an update");
        ring_write(6'h00, 32'h3, value);
        repeat (2) @(posedge ring_clk);
        ring_rst_n_pin = 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n_pin = 1'b1;
        repeat (2000) @(posedge clk);
        ring_write(6'h00, 32'h1, value);
        wait_current(3'b001);
        drain();

        $display("front_tb: %0d beats accepted in the last run, %0d dispatched, %0d misses, %0d fills, %0d replays, at most %0d unpopped, %0d unread",
                 accepted, dispatched, misses, fills, replays, max_pending, max_unread);
        if (errors == 0 && dispatched > 1000 && misses > 10 && replays > 10) begin
            $display("PASS front_tb");
        end
        else begin
            $display("FAIL front_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL front_tb: time-out");
        $finish;
    end

endmodule
