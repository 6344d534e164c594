// Unit test of the address-slice partition

`timescale 1ns/1ps

module lsu_slice_unit_tb #(
    parameter int ADDRESS_PIPES = 4
);

    localparam int BEATS = 800;
    localparam int RESET_AT = 400;
    localparam int WATCHDOG = 20000;

    // Edges from the first half's input register to the tag output register; five pipes start a cycle later
    localparam int TAG_LATENCY = (ADDRESS_PIPES == 4) ? 7 : 8;

    typedef struct packed {
        logic [47:0] base;
        logic [31:0] mip_offset;
        logic [15:0] width;
        logic [15:0] height;
        logic [15:0] layers;
        logic [23:0] pitch;
        logic [31:0] stride;
        logic [2:0]  format;
        logic [1:0]  swizzle;
    } desc_t;

    typedef struct {
        logic [7:0]   mask;
        logic [383:0] coord;
        logic [1023:0] data;
        logic         store;
        logic         last;
        logic [7:0]   number;
        desc_t        desc;
        logic         clamp;
    } beat_t;

    typedef struct {
        logic [407:0] tags;
        logic [5:0]   slot;
        logic         store;
        logic         last;
        logic [7:0]   number;
        logic [511:0] texels;
    } expect_t;

    logic         clk;
    logic         rst_n;
    logic         lane_valid;
    logic         lane_second;
    logic [3:0]   lane_mask;
    logic [191:0] lane_coord;
    logic [383:0] lane_data;
    logic         lane_store;
    logic         lane_last;
    logic [7:0]   lane_beat;
    logic         desc_valid;
    logic         desc_hit;
    logic [47:0]  desc_base;
    logic [31:0]  desc_mip_offset;
    logic [15:0]  desc_width;
    logic [15:0]  desc_height;
    logic [15:0]  desc_layers;
    logic [23:0]  desc_pitch;
    logic [31:0]  desc_array_stride;
    logic [2:0]   desc_format;
    logic [1:0]   desc_swizzle;
    logic         cfg_oob_clamp;
    logic         tag_valid;
    logic [407:0] tag_lane;
    logic [5:0]   tag_slot;
    logic         tag_store;
    logic         tag_last;
    logic [7:0]   tag_beat;
    logic         tag_pop;
    logic         stage_rd_valid;
    logic [5:0]   stage_rd_slot;
    logic [511:0] stage_rd_data;
    logic         stage_rd_done;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    lsu_slice #(
        .ADDRESS_PIPES (ADDRESS_PIPES)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .lane_valid        (lane_valid),
        .lane_second       (lane_second),
        .lane_mask         (lane_mask),
        .lane_coord        (lane_coord),
        .lane_data         (lane_data),
        .lane_store        (lane_store),
        .lane_last         (lane_last),
        .lane_beat         (lane_beat),
        .desc_valid        (desc_valid),
        .desc_hit          (desc_hit),
        .desc_base         (desc_base),
        .desc_mip_offset   (desc_mip_offset),
        .desc_width        (desc_width),
        .desc_height       (desc_height),
        .desc_layers       (desc_layers),
        .desc_pitch        (desc_pitch),
        .desc_array_stride (desc_array_stride),
        .desc_format       (desc_format),
        .desc_swizzle      (desc_swizzle),
        .cfg_oob_clamp     (cfg_oob_clamp),
        .tag_valid         (tag_valid),
        .tag_lane          (tag_lane),
        .tag_slot          (tag_slot),
        .tag_store         (tag_store),
        .tag_last          (tag_last),
        .tag_beat          (tag_beat),
        .tag_pop           (tag_pop),
        .stage_rd_valid    (stage_rd_valid),
        .stage_rd_slot     (stage_rd_slot),
        .stage_rd_data     (stage_rd_data),
        .stage_rd_done     (stage_rd_done),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Reference model, written from the address and format tables

    // Keep the 96 component bits of each of four lanes that formats read
    function automatic logic [383:0] used_bits(input logic [511:0] lanes);
        logic [383:0] result;
        for (int lane = 0; lane < 4; lane++) begin
            result[96*lane +: 96] = {lanes[128*lane+96 +: 16], lanes[128*lane+64 +: 16], lanes[128*lane +: 64]};
        end
        return result;
    endfunction

    function automatic logic [1:0] size_of(logic [2:0] format);
        case (format)
            3'd0: return 2'd0;
            3'd1: return 2'd1;
            3'd3: return 2'd1;
            3'd5: return 2'd3;
            3'd7: return 2'd3;
            default: return 2'd2;
        endcase
    endfunction

    function automatic logic [63:0] pack(logic [2:0] format, logic [127:0] data);
        logic [31:0] c0;
        logic [31:0] c1;
        logic [31:0] c2;
        logic [31:0] c3;
        c0 = data[31:0];
        c1 = data[63:32];
        c2 = data[95:64];
        c3 = data[127:96];
        case (format)
            3'd0: return {56'd0, c0[7:0]};
            3'd1: return {48'd0, c1[7:0], c0[7:0]};
            3'd2: return {32'd0, c3[7:0], c2[7:0], c1[7:0], c0[7:0]};
            3'd3: return {48'd0, c0[15:0]};
            3'd4: return {32'd0, c1[15:0], c0[15:0]};
            3'd5: return {c3[15:0], c2[15:0], c1[15:0], c0[15:0]};
            3'd6: return {32'd0, c0};
            default: return {c1, c0};
        endcase
    endfunction

    function automatic logic [50:0] expect_tag(desc_t desc, logic clamp, logic active, logic [47:0] coord);
        longint unsigned x;
        longint unsigned y;
        longint unsigned layer;
        longint unsigned size;
        longint unsigned offset;
        longint unsigned address;
        logic            in_bounds;
        logic            keep;
        x = 64'(coord[15:0]);
        y = 64'(coord[31:16]);
        layer = 64'(coord[47:32]);
        size = 64'(size_of(desc.format));
        in_bounds = (x < 64'(desc.width)) && (y < 64'(desc.height)) && (layer < 64'(desc.layers));
        keep = active && (in_bounds || (clamp && desc.width != 0 && desc.height != 0 && desc.layers != 0));
        if (x >= 64'(desc.width)) begin
            x = 64'(desc.width) - 1;
        end
        if (y >= 64'(desc.height)) begin
            y = 64'(desc.height) - 1;
        end
        if (layer >= 64'(desc.layers)) begin
            layer = 64'(desc.layers) - 1;
        end
        case (desc.swizzle)
            2'd1: offset = layer * 64'(desc.stride) + (y >> 3) * (64'(desc.pitch) << 3)
                           + ((x >> 3) << (6 + size)) + ((((y & 7) << 3) | (x & 7)) << size);
            2'd2: offset = layer * 64'(desc.stride) + (y >> 3) * (64'(desc.pitch) << 3)
                           + ((x >> 3) << (6 + size))
                           + (((((y >> 2) & 1) << 5) | (((x >> 2) & 1) << 4) | (((y >> 1) & 1) << 3)
                               | (((x >> 1) & 1) << 2) | ((y & 1) << 1) | (x & 1)) << size);
            default: offset = layer * 64'(desc.stride) + y * 64'(desc.pitch) + (x << size);
        endcase
        address = (64'(desc.base) + 64'(desc.mip_offset) + offset) & 64'hFFFF_FFFF_FFFF;
        address = address & ~((64'd1 << size) - 1);
        return {address[47:0], size[1:0], keep};
    endfunction

    // Random stimulus

    function automatic logic [15:0] random_extent();
        case ($urandom_range(9))
            0: return 16'd0;
            1: return 16'd1;
            2: return 16'hFFFF;
            3, 4: return 16'($urandom_range(65535));
            default: return 16'($urandom_range(64, 1));
        endcase
    endfunction

    function automatic desc_t random_desc();
        desc_t desc;
        desc.base = 48'({$urandom, $urandom});
        if ($urandom_range(3) == 0) begin
            desc.base[47:36] = 12'hFFF;
        end
        desc.mip_offset = $urandom;
        desc.width = random_extent();
        desc.height = random_extent();
        desc.layers = random_extent();
        desc.pitch = 24'($urandom);
        desc.stride = $urandom;
        desc.format = 3'($urandom);
        desc.swizzle = 2'($urandom);
        return desc;
    endfunction

    function automatic logic [15:0] random_coord(logic [15:0] extent);
        case ($urandom_range(7))
            0: return 16'($urandom);
            1: return extent;
            2: return 16'hFFFF;
            default: return (extent == 0) ? 16'd0 : 16'($urandom_range(32'(extent) - 1));
        endcase
    endfunction

    function automatic beat_t random_beat(desc_t desc, logic clamp, logic [7:0] number);
        beat_t beat;
        beat.desc = desc;
        beat.clamp = clamp;
        beat.number = number;
        beat.store = 1'($urandom);
        beat.last = ($urandom_range(3) == 0);
        case ($urandom_range(9))
            0: beat.mask = 8'h00;
            1, 2: beat.mask = 8'hFF;
            default: beat.mask = 8'($urandom);
        endcase
        for (int lane = 0; lane < 8; lane++) begin
            beat.coord[48*lane +: 48] = {random_coord(desc.layers), random_coord(desc.height), random_coord(desc.width)};
            beat.data[128*lane +: 128] = {$urandom, $urandom, $urandom, $urandom};
        end
        return beat;
    endfunction

    function automatic expect_t expect_beat(beat_t beat, logic [5:0] slot);
        expect_t result;
        result.slot = slot;
        result.store = beat.store;
        result.last = beat.last;
        result.number = beat.number;
        for (int lane = 0; lane < 8; lane++) begin
            result.tags[51*lane +: 51] = expect_tag(beat.desc, beat.clamp, beat.mask[lane], beat.coord[48*lane +: 48]);
            result.texels[64*lane +: 64] = pack(beat.desc.format, beat.data[128*lane +: 128]);
        end
        return result;
    endfunction

    // Bench state

    expect_t      expected [$];
    expect_t      to_read [$];
    beat_t        pending [$];
    int           errors;
    int           edge_count;
    int           sent;
    int           tags_checked;
    int           lanes_checked;
    int           reads_checked;
    int           outstanding;
    int           unread;
    logic [63:0]  unread_slot;
    logic [5:0]   next_slot;
    logic [7:0]   next_number;
    desc_t        current_desc;
    logic         current_clamp;

    task automatic fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("[%0d] MISMATCH %s", edge_count, text);
        end
    endtask

    task automatic check_tags(expect_t want);
        tags_checked++;
        if (tag_slot !== want.slot || tag_store !== want.store || tag_last !== want.last || tag_beat !== want.number) begin
            fail($sformatf("beat %0d fields: slot %0d/%0d store %b/%b last %b/%b beat %0d/%0d", tags_checked, tag_slot, want.slot,
                           tag_store, want.store, tag_last, want.last, tag_beat, want.number));
        end
        for (int lane = 0; lane < 8; lane++) begin
            logic [50:0] got;
            logic [50:0] ref_tag;
            got = tag_lane[51*lane +: 51];
            ref_tag = want.tags[51*lane +: 51];
            if (got[2:0] !== ref_tag[2:0]) begin
                fail($sformatf("beat %0d lane %0d valid/size %b/%b", want.number, lane, got[2:0], ref_tag[2:0]));
            end
            else if (ref_tag[0] && got[50:3] !== ref_tag[50:3]) begin
                fail($sformatf("beat %0d lane %0d address %h/%h", want.number, lane, got[50:3], ref_tag[50:3]));
            end
            if (ref_tag[0]) begin
                lanes_checked++;
            end
        end
    endtask

    // Idle values, with noise on the buses that must be ignored
    task automatic drive_idle();
        lane_valid <= 1'b0;
        lane_second <= 1'($urandom);
        lane_mask <= 4'($urandom);
        lane_coord <= {6{$urandom}};
        lane_data <= {12{$urandom}};
        desc_valid <= 1'b0;
        desc_hit <= 1'($urandom);
        desc_base <= 48'({$urandom, $urandom});
        desc_width <= 16'($urandom);
    endtask

    task automatic drive_half(beat_t beat, logic second, logic hit);
        lane_valid <= 1'b1;
        lane_second <= second;
        lane_mask <= second ? beat.mask[7:4] : beat.mask[3:0];
        lane_coord <= second ? beat.coord[383:192] : beat.coord[191:0];
        lane_data <= second ? used_bits(beat.data[1023:512]) : used_bits(beat.data[511:0]);
        lane_store <= beat.store;
        lane_last <= beat.last;
        lane_beat <= beat.number;
        desc_valid <= ~second;
        desc_hit <= hit;
        if (second) begin
            desc_base <= 48'({$urandom, $urandom});
            desc_mip_offset <= $urandom;
            desc_width <= 16'($urandom);
            desc_height <= 16'($urandom);
            desc_layers <= 16'($urandom);
            desc_pitch <= 24'($urandom);
            desc_array_stride <= $urandom;
            desc_format <= 3'($urandom);
            desc_swizzle <= 2'($urandom);
            cfg_oob_clamp <= 1'($urandom);
        end
        else begin
            desc_base <= beat.desc.base;
            desc_mip_offset <= beat.desc.mip_offset;
            desc_width <= beat.desc.width;
            desc_height <= beat.desc.height;
            desc_layers <= beat.desc.layers;
            desc_pitch <= beat.desc.pitch;
            desc_array_stride <= beat.desc.stride;
            desc_format <= beat.desc.format;
            desc_swizzle <= beat.desc.swizzle;
            cfg_oob_clamp <= beat.clamp;
        end
    endtask

    // Main sequence: one pass a cycle, at the falling edge, so that outputs are settled and inputs are ready for the next rising edge

    int          half_state;
    beat_t       beat_now;
    logic        beat_hit;
    int          pop_wait;
    int          stall;
    expect_t     reading [$];
    int          read_gap;
    int          read_age;
    expect_t     read_want;
    logic        held_known;
    logic [511:0] held_data;
    int          first_capture;
    int          first_tag;

    initial begin
        errors = 0;
        edge_count = 0;
        sent = 0;
        tags_checked = 0;
        lanes_checked = 0;
        reads_checked = 0;
        outstanding = 0;
        unread = 0;
        unread_slot = 64'd0;
        next_slot = 6'd0;
        next_number = 8'd0;
        half_state = 0;
        pop_wait = 0;
        stall = 0;
        read_gap = 0;
        read_age = 0;
        held_known = 1'b0;
        first_capture = -1;
        first_tag = -1;
        current_desc = random_desc();
        current_clamp = 1'b0;

        rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'd0;
        tag_pop = 1'b0;
        stage_rd_valid = 1'b0;
        stage_rd_slot = 6'd0;
        lane_store = 1'b0;
        lane_last = 1'b0;
        lane_beat = 8'd0;
        desc_mip_offset = 32'd0;
        desc_height = 16'd0;
        desc_layers = 16'd0;
        desc_pitch = 24'd0;
        desc_array_stride = 32'd0;
        desc_format = 3'd0;
        desc_swizzle = 2'd0;
        cfg_oob_clamp = 1'b0;
        drive_idle();

        $display("lsu_slice unit test, ADDRESS_PIPES=%0d, %0d beats", ADDRESS_PIPES, BEATS);
        repeat (4) @(negedge clk);
        rst_n <= 1'b1;

        while (edge_count < WATCHDOG) begin
            @(negedge clk);
            edge_count++;

            if (scan_out !== 16'd0) begin
                fail("scan_out is not tied low");
            end

            // Tags: compare the head, pop it, and look again when the next one is presented
            tag_pop <= 1'b0;
            if (pop_wait > 0) begin
                pop_wait--;
            end
            else if (tag_valid === 1'b1) begin
                if (first_tag < 0) begin
                    first_tag = edge_count;
                end
                if (stall > 0) begin
                    stall--;
                end
                else if ($urandom_range(9) < 7) begin
                    if (expected.size() == 0) begin
                        fail("tag_valid with no beat expected");
                    end
                    else begin
                        expect_t want;
                        want = expected.pop_front();
                        check_tags(want);
                        if (want.store) begin
                            to_read.push_back(want);
                        end
                    end
                    tag_pop <= 1'b1;
                    outstanding--;
                    pop_wait = 1;
                    if ($urandom_range(49) == 0) begin
                        stall = $urandom_range(40, 10);
                    end
                end
            end
            else if (tag_valid !== 1'b0) begin
                fail("tag_valid unknown");
            end

            // Staging reads: asked at most every second cycle, answered in order, data held until the next read
            stage_rd_valid <= 1'b0;
            read_gap++;
            if (reading.size() > 0) begin
                read_age++;
            end
            if (stage_rd_done === 1'b1) begin
                if (reading.size() == 0) begin
                    fail("stage_rd_done without a read");
                end
                else begin
                    read_want = reading.pop_front();
                    reads_checked++;
                    for (int lane = 0; lane < 8; lane++) begin
                        if (stage_rd_data[64*lane +: 64] !== read_want.texels[64*lane +: 64]) begin
                            fail($sformatf("staged texel of slot %0d, beat %0d, lane %0d: %h/%h", read_want.slot, read_want.number, lane,
                                           stage_rd_data[64*lane +: 64], read_want.texels[64*lane +: 64]));
                        end
                    end
                    held_known = 1'b1;
                    held_data = stage_rd_data;
                    read_age = 0;
                    unread--;
                    unread_slot[read_want.slot] = 1'b0;
                end
            end
            else if (stage_rd_done !== 1'b0) begin
                fail("stage_rd_done unknown");
            end
            else if (reading.size() == 0 && held_known && stage_rd_data !== held_data) begin
                fail("stage_rd_data changed between reads");
            end
            if (reading.size() > 0 && read_age > 8) begin
                fail($sformatf("no stage_rd_done for slot %0d", reading[0].slot));
                read_want = reading.pop_front();
                read_age = 0;
                unread--;
                unread_slot[read_want.slot] = 1'b0;
            end
            if (to_read.size() > 0 && read_gap >= 2 && reading.size() < 2 && $urandom_range(2) == 0) begin
                reading.push_back(to_read.pop_front());
                stage_rd_valid <= 1'b1;
                stage_rd_slot <= reading[reading.size() - 1].slot;
                read_gap = 0;
                if (reading.size() == 1) begin
                    read_age = 0;
                end
            end

            // Core reset in mid-traffic: everything in flight is lost
            if (sent == RESET_AT && half_state == 0 && rst_n) begin
                $display("[%0d] reset in mid-traffic", edge_count);
                rst_n <= 1'b0;
                drive_idle();
                repeat (3) @(negedge clk);
                edge_count += 3;
                rst_n <= 1'b1;
                expected.delete();
                to_read.delete();
                pending.delete();
                outstanding = 0;
                unread = 0;
                unread_slot = 64'd0;
                next_slot = 6'd0;
                pop_wait = 0;
                stall = 0;
                reading.delete();
                held_known = 1'b0;
                tag_pop <= 1'b0;
                stage_rd_valid <= 1'b0;
                sent++;
                continue;
            end

            // Half beats: first half with the descriptor, second half next cycle. The top's credits limit beats
            // not yet popped to 8 and store beats not yet read to 48.
            if (half_state == 1) begin
                drive_half(beat_now, 1'b1, 1'b0);
                half_state = 0;
            end
            else if (sent < BEATS && outstanding < 8 && unread < 48 && !unread_slot[next_slot] && $urandom_range(3) != 0) begin
                if (pending.size() > 0) begin
                    beat_now = pending.pop_front();
                end
                else begin
                    if ($urandom_range(3) == 0) begin
                        current_desc = random_desc();
                        current_clamp = 1'($urandom);
                    end
                    beat_now = random_beat(current_desc, current_clamp, next_number);
                    next_number++;
                end
                beat_hit = ($urandom_range(9) != 0);
                drive_half(beat_now, 1'b0, beat_hit);
                half_state = 1;
                if (beat_hit) begin
                    if (first_capture < 0) begin
                        first_capture = edge_count + 1;
                    end
                    expected.push_back(expect_beat(beat_now, next_slot));
                    if (beat_now.store) begin
                        unread++;
                        unread_slot[next_slot] = 1'b1;
                        next_slot++;
                    end
                    outstanding++;
                    sent++;
                    if (sent % 100 == 0) begin
                        $display("[%0d] %0d beats sent, %0d tags and %0d reads checked", edge_count, sent, tags_checked, reads_checked);
                    end
                end
                else begin
                    pending.push_back(beat_now);
                end
            end
            else begin
                drive_idle();
            end

            if (sent >= BEATS && half_state == 0 && expected.size() == 0 && to_read.size() == 0 && reading.size() == 0) begin
                break;
            end
        end

        if (edge_count >= WATCHDOG) begin
            fail($sformatf("watchdog: %0d beats still expected", expected.size()));
        end

        if (first_tag - first_capture != TAG_LATENCY) begin
            fail($sformatf("first tag %0d edges after its first half, not %0d", first_tag - first_capture, TAG_LATENCY));
        end
        else begin
            $display("first tag %0d edges after the first half was captured", first_tag - first_capture);
        end

        $display("%0d beats, %0d tags (%0d valid lanes) and %0d staged reads checked, %0d mismatches",
                 sent, tags_checked, lanes_checked, reads_checked, errors);
        if (errors == 0) begin
            $display("lsu_slice unit test PASS");
            $finish;
        end
        else begin
            $fatal(1, "lsu_slice unit test FAIL");
        end
    end

endmodule
