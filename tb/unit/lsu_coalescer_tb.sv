// Coalescer unit testbench

`timescale 1ns/1ps

module lsu_coalescer_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    typedef struct {
        logic [15:0] valid;
        logic [40:0] line [16];
        logic [6:0]  offset [16];
        logic [1:0]  size;
        logic        store;
        logic        last;
        logic [7:0]  beat;
    } beat_t;

    typedef struct {
        logic         store;
        logic [40:0]  line;
        logic [15:0]  mask;
        logic [111:0] offset;
        logic [1:0]   size;
        logic [3:0]   sectors;
        logic [7:0]   beat;
        logic         beat_last;
        logic         op_last;
        logic         column;
    } request_t;

    // Design under test
    logic [3:0]    tag_valid;
    logic [1631:0] tag_lane;
    logic [3:0]    tag_store;
    logic [3:0]    tag_last;
    logic [31:0]   tag_beat;
    logic [3:0]    tag_pop;
    logic [1:0]    xbar_space;
    logic          req_valid;
    logic          req_take;
    logic          req_store;
    logic [40:0]   req_line;
    logic [15:0]   req_mask;
    logic [111:0]  req_offset;
    logic [1:0]    req_size;
    logic [3:0]    req_sectors;
    logic [7:0]    req_beat;
    logic          req_beat_last;
    logic          req_op_last;
    logic          req_column;
    logic          store_flush;
    logic          preview_load;
    logic          preview_from_skid;
    logic [40:0]   preview_line;
    logic [1:0]    pop_column;
    logic          coal_busy;

    lsu_coalescer dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .tag_valid         (tag_valid),
        .tag_lane          (tag_lane),
        .tag_store         (tag_store),
        .tag_last          (tag_last),
        .tag_beat          (tag_beat),
        .tag_pop           (tag_pop),
        .xbar_space        (xbar_space),
        .req_valid         (req_valid),
        .req_take          (req_take),
        .req_store         (req_store),
        .req_line          (req_line),
        .req_mask          (req_mask),
        .req_offset        (req_offset),
        .req_size          (req_size),
        .req_sectors       (req_sectors),
        .req_beat          (req_beat),
        .req_beat_last     (req_beat_last),
        .req_op_last       (req_op_last),
        .req_column        (req_column),
        .store_flush       (store_flush),
        .preview_load      (preview_load),
        .preview_from_skid (preview_from_skid),
        .preview_line      (preview_line),
        .pop_column        (pop_column),
        .coal_busy         (coal_busy)
    );

    // Test settings
    int    errors = 0;
    int    phase = 0;
    int    take_percent = 100;
    int    space_percent = 100;
    beat_t column_queue [2][$];
    request_t expected [$];
    int    popped_beats = 0;
    int    taken_requests = 0;
    int    window_cycles = 0;
    int    window_requests = 0;
    logic  window_open = 1'b0;
    logic  take_draw = 1'b1;
    int    next_number = 0;

    task automatic report(input string message);
        errors++;
        $error("%s", message);
    endtask

    // Make a beat: lanes fall in at most `lines` different lines
    function automatic beat_t make_beat(input int lines, input int valid_percent, input logic store,
                                        input logic last, input int number);
        beat_t beat;
        logic [40:0] pool [4];
        for (int index = 0; index < 4; index++) begin
            pool[index] = {$urandom, $urandom} & {41{1'b1}};
        end
        beat.size  = 2'($urandom_range(0, 3));
        beat.store = store;
        beat.last  = last;
        beat.beat  = 8'(number);
        for (int lane = 0; lane < 16; lane++) begin
            beat.valid[lane]  = ($urandom_range(0, 99) < valid_percent);
            beat.line[lane]   = pool[$urandom_range(0, lines - 1)];
            beat.offset[lane] = 7'($urandom) & ~((7'd1 << beat.size) - 7'd1);
        end
        return beat;
    endfunction

    // Reference grouping: one request for each line, in order of its lowest lane
    function automatic void expect_beat(input beat_t beat, input logic column);
        logic [15:0] left;
        request_t    request;
        left = beat.valid;
        if (left == 16'd0) begin
            if (!beat.store) begin
                request = '{store: 1'b0, line: '0, mask: '0, offset: '0, size: beat.size, sectors: '0,
                            beat: beat.beat, beat_last: 1'b1, op_last: beat.last, column: column};
                expected.push_back(request);
            end
            return;
        end
        while (left != 16'd0) begin
            int leader;
            leader = 0;
            while (!left[leader]) begin
                leader++;
            end
            request = '{store: beat.store, line: beat.line[leader], mask: '0, offset: '0, size: beat.size,
                        sectors: '0, beat: beat.beat, beat_last: 1'b0, op_last: 1'b0, column: column};
            for (int lane = 0; lane < 16; lane++) begin
                if (left[lane] && beat.line[lane] == beat.line[leader]) begin
                    request.mask[lane] = 1'b1;
                    request.offset[lane*7 +: 7] = beat.offset[lane];
                    request.sectors[beat.offset[lane][6:5]] = 1'b1;
                    left[lane] = 1'b0;
                end
            end
            request.beat_last = (left == 16'd0);
            request.op_last   = request.beat_last & beat.last;
            expected.push_back(request);
        end
    endfunction

    // Partition tag queues: a pop takes effect two edges later
    logic [3:0] pop_seen;
    beat_t      head [2];

    function automatic logic [407:0] pack_half(input beat_t beat, input int first);
        logic [407:0] lanes;
        for (int lane = 0; lane < 8; lane++) begin
            lanes[lane*51 +: 51] = {beat.line[first+lane], beat.offset[first+lane], beat.size, beat.valid[first+lane]};
        end
        return lanes;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_seen  <= 4'd0;
            tag_valid <= 4'd0;
        end
        else begin
            pop_seen <= tag_pop;
            for (int column = 0; column < 2; column++) begin
                int north;
                north = column * 2;
                if (tag_pop[north] && !tag_valid[north]) begin
                    report($sformatf("pop of column %0d with no beat presented", column));
                end
                if (tag_pop[north] && pop_seen[north]) begin
                    report($sformatf("column %0d popped again before its next beat was presented", column));
                end
                if (tag_pop[north] != tag_pop[north+1]) begin
                    report($sformatf("column %0d partitions popped apart", column));
                end
                if (pop_seen[north] || !tag_valid[north]) begin
                    if (column_queue[column].size() != 0 && (pop_seen[north] || !tag_valid[north])) begin
                        head[column] = column_queue[column].pop_front();
                        tag_valid[north]   <= 1'b1;
                        tag_valid[north+1] <= 1'b1;
                        tag_lane[north*408 +: 408]     <= pack_half(head[column], 0);
                        tag_lane[(north+1)*408 +: 408] <= pack_half(head[column], 8);
                        tag_store[north]   <= head[column].store;
                        tag_store[north+1] <= head[column].store;
                        tag_last[north]    <= head[column].last;
                        tag_last[north+1]  <= head[column].last;
                        tag_beat[north*8 +: 8]     <= head[column].beat;
                        tag_beat[(north+1)*8 +: 8] <= head[column].beat;
                    end
                    else if (pop_seen[north]) begin
                        tag_valid[north]   <= 1'b0;
                        tag_valid[north+1] <= 1'b0;
                    end
                end
            end
        end
    end

    // Expect the requests of every beat that is popped
    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int column = 0; column < 2; column++) begin
                if (tag_pop[column*2]) begin
                    expect_beat(head[column], 1'(column));
                    popped_beats++;
                    if (head[column].store && !xbar_space[column]) begin
                        report($sformatf("store beat popped with no crossbar space"));
                    end
                end
            end
        end
    end

    // Take requests at random and compare them with the reference
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            xbar_space <= 2'b11;
        end
        else begin
            xbar_space <= {$urandom_range(0, 99) < space_percent, $urandom_range(0, 99) < space_percent};
            if (req_valid && req_take) begin
                request_t want;
                taken_requests++;
                if (expected.size() == 0) begin
                    report($sformatf("request with none expected"));
                end
                else begin
                    want = expected.pop_front();
                    if (req_store != want.store || req_line != want.line || req_mask != want.mask
                        || req_offset != want.offset || req_beat != want.beat
                        || req_beat_last != want.beat_last || req_op_last != want.op_last
                        || req_column != want.column || (!req_store && req_size != want.size)
                        || req_sectors != want.sectors) begin
                        report($sformatf("request mismatch: got store %0d line %h mask %h sectors %b beat %0d last %0d/%0d column %0d, expected store %0d line %h mask %h sectors %b beat %0d last %0d/%0d column %0d",
                               req_store, req_line, req_mask, req_sectors, req_beat, req_beat_last, req_op_last, req_column,
                               want.store, want.line, want.mask, want.sectors, want.beat, want.beat_last, want.op_last, want.column));
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        take_draw <= ($urandom_range(0, 99) < take_percent);
    end

    assign req_take = req_valid & take_draw;

    // The lines shown ahead, followed through the skid entry as the merge buffer
    // follows them, must be those that the output register takes
    logic        preview_seen;
    logic [40:0] preview_expected;
    logic [40:0] preview_skid_line;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            preview_seen <= 1'b0;
        end
        else begin
            preview_seen <= preview_load;
            if (preview_load) begin
                preview_expected <= preview_from_skid ? preview_skid_line : preview_line;
            end
            if (!preview_from_skid) begin
                preview_skid_line <= preview_line;
            end
            if (preview_seen && (!req_valid || req_line != preview_expected)) begin
                report($sformatf("line %h shown ahead, but the output register took line %h (valid %0d)",
                                 preview_expected, req_line, req_valid));
            end
            if (req_valid && !req_take && preview_load) begin
                report("output register reloaded while its request waits");
            end
        end
    end

    // Measure the request rate
    always_ff @(posedge clk) begin
        if (window_open) begin
            window_cycles++;
            if (req_valid && req_take) begin
                window_requests++;
            end
        end
    end

    // Stimulus
    task automatic feed(input int count, input int lines, input int valid_percent, input int store_percent);
        for (int index = 0; index < count; index++) begin
            beat_t beat;
            int    number;
            number = next_number;
            next_number++;
            beat = make_beat(lines, valid_percent, $urandom_range(0, 99) < store_percent,
                             $urandom_range(0, 7) == 0, number);
            column_queue[number % 2].push_back(beat);
        end
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while ((column_queue[0].size() != 0 || column_queue[1].size() != 0 || expected.size() != 0
                || coal_busy || tag_valid != 4'd0) && waited < 20000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 20000) begin
            report($sformatf("drain timed out with %0d requests expected", expected.size()));
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        // Sustained rate: each beat in one line
        $display("phase 1: one line a beat, no back-pressure");
        feed(400, 1, 100, 0);
        repeat (30) @(posedge clk);
        window_open = 1'b1;
        repeat (300) @(posedge clk);
        window_open = 1'b0;
        $display("  %0d requests in %0d cycles", window_requests, window_cycles);
        if (window_requests < window_cycles - 2) begin
            report($sformatf("request rate below one a cycle"));
        end
        drain();

        $display("phase 2: random lines, masks, loads and stores, back-pressure");
        take_percent = 60;
        space_percent = 70;
        for (int round = 0; round < 20; round++) begin
            feed(50, $urandom_range(1, 4), $urandom_range(0, 100), 50);
            repeat ($urandom_range(0, 40)) @(posedge clk);
        end
        drain();

        $display("phase 3: empty beats and single lanes");
        take_percent = 90;
        space_percent = 90;
        feed(100, 4, 0, 50);
        feed(100, 4, 6, 50);
        drain();

        $display("phase 4: reset in mid-traffic");
        feed(40, 4, 80, 50);
        repeat (15) @(posedge clk);
        rst_n = 1'b0;
        column_queue[0].delete();
        column_queue[1].delete();
        expected.delete();
        next_number = 0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        feed(60, 3, 80, 50);
        drain();

        $display("%0d beats popped, %0d requests taken", popped_beats, taken_requests);
        if (errors == 0) begin
            $display("PASS lsu_coalescer");
        end
        else begin
            $display("FAIL lsu_coalescer: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #400000;
        report($sformatf("watchdog"));
        $finish;
    end

endmodule
