// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    parameter string LEVEL = "lsu_slice";

    localparam bit TOP = LEVEL == "wigtown_lsu";
    localparam int CHAINS = TOP ? 84 : 16;
    localparam int SLICE_CHAINS = 16;
    localparam int TOP_CHAINS = 20;
    localparam int MAX_LENGTH = 800;
    localparam int CYCLES = MAX_LENGTH + 256;
    localparam real HALF_PERIOD = 5.0;

    // Each clock stops for a while, ring_clk first, so that a flop of the
    // other domain in a chain breaks its stream
    localparam int STOP = 64;
    localparam int RING_STOP = 128;
    localparam int CORE_STOP = 384;

    // A delay is accepted only with at least this many bits compared after it
    localparam int MIN_COMPARED = 64;

    logic                base_clock = 1'b0;
    logic                core_running = 1'b1;
    logic                ring_running = 1'b1;
    wire                 clk = base_clock & core_running;
    wire                 ring_clk = base_clock & ring_running;
    logic                rst_n = 1'b1;
    logic                ring_rst_n = 1'b1;
    logic                scan_en = 1'b1;
    logic                test_mode = 1'b1;
    logic [CHAINS-1:0]   scan_in = '0;
    wire  [CHAINS-1:0]   scan_out;

    logic [CYCLES-1:0]   sent [CHAINS];
    logic [CYCLES-1:0]   seen [CHAINS];
    int                  length [CHAINS];
    bit                  inverted [CHAINS];
    int                  expected [CHAINS];
    int                  errors = 0;

    // Both domains shift at 100 MHz
    always #HALF_PERIOD base_clock = ~base_clock;

    if (TOP) begin : g_top
        wigtown_lsu dut (
            .clk        (clk),
            .ring_clk   (ring_clk),
            .rst_n      (rst_n),
            .ring_rst_n (ring_rst_n),
            .scan_en    (scan_en),
            .test_mode  (test_mode),
            .scan_in    (scan_in),
            .scan_out   (scan_out)
        );
    end else begin : g_slice
        lsu_slice dut (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .test_mode  (test_mode),
            .scan_in    (scan_in),
            .scan_out   (scan_out)
        );
    end

    function automatic bit on_ring_clk(int chain);
        return TOP && chain == TOP_CHAINS - 1;
    endfunction

    function automatic string chain_owner(int chain);
        string owners [4] = '{"u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se"};
        if (!TOP) return "lsu_slice";
        if (chain < TOP_CHAINS - 1) return "core";
        if (chain == TOP_CHAINS - 1) return "ring";
        return owners[(chain - TOP_CHAINS) / SLICE_CHAINS];
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("scan shift: ERROR %s", message);
    endfunction

    // Read the expected lengths, one "chain length" pair a line
    function automatic void read_lengths(string path);
        int file;
        int chain;
        int flops;
        int count;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read the chain lengths in %s", path));
            return;
        end
        count = 0;
        while ($fscanf(file, "%d %d\n", chain, flops) == 2) begin
            if (chain < 0 || chain >= CHAINS || expected[chain] >= 0)
                fail($sformatf("%s: chain %0d is out of range or given twice", path, chain));
            else begin
                expected[chain] = flops;
                count++;
            end
        end
        if (!$feof(file))
            fail($sformatf("%s: a line that is not a chain and a length", path));
        $fclose(file);
        if (count != CHAINS)
            fail($sformatf("%s gives %0d chains, not %0d", path, count, CHAINS));
    endfunction

    // Find the delay and polarity at which a chain gives back its stream
    function automatic bit find_delay(int chain, output int delay, output bit invert);
        logic [CYCLES-1:0] full;
        logic [CYCLES-1:0] shifted;
        for (int candidate = 1; candidate <= CYCLES - MIN_COMPARED; candidate++) begin
            full = {CYCLES{1'b1}} << candidate;
            shifted = sent[chain] << candidate;
            if (((seen[chain] ^ shifted) & full) === '0) begin
                delay = candidate;
                invert = 0;
                return 1;
            end
            if (((seen[chain] ^ ~shifted) & full) === '0) begin
                delay = candidate;
                invert = 1;
                return 1;
            end
        end
        return 0;
    endfunction

    // Describe a chain that gives back no delayed copy of its stream
    function automatic void report_broken(int chain);
        int unknown;
        int first_unknown;
        unknown = 0;
        first_unknown = -1;
        for (int cycle = MAX_LENGTH; cycle < CYCLES; cycle++)
            if ($isunknown(seen[chain][cycle])) begin
                unknown++;
                if (first_unknown < 0) first_unknown = cycle;
            end
        if (unknown > 0)
            fail($sformatf("chain %0d (%s): scan_out[%0d] is X in %0d cycles after cycle %0d, the first at cycle %0d",
                           chain, chain_owner(chain), chain, unknown, MAX_LENGTH, first_unknown));
        else
            fail($sformatf("chain %0d (%s): scan_out[%0d] gives its stream back at no delay up to %0d cycles (%s)",
                           chain, chain_owner(chain), chain, CYCLES - MIN_COMPARED,
                           "a break, or a flop of the other clock"));
    endfunction

    // Sum the lengths of a group of chains against its count of scan flops
    function automatic void check_sum(string name, int first, int last, int flops);
        int total = 0;
        for (int chain = first; chain <= last; chain++)
            total += length[chain];
        if (total == flops)
            $display("scan shift: %s chains %0d to %0d hold %0d flops, every scan flop of the netlist",
                     name, first, last, total);
        else
            fail($sformatf("%s chains %0d to %0d hold %0d flops, but the netlist has %0d scan flops",
                           name, first, last, total, flops));
    endfunction

    initial begin
        int seed;
        int slice_flops;
        int top_flops;
        int plain_flops;
        string lengths_file;
        bit have_lengths;

        // Read the counts of the netlist
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("slice_flops=%d", slice_flops)) slice_flops = -1;
        if (!$value$plusargs("top_flops=%d", top_flops)) top_flops = -1;
        if (!$value$plusargs("plain_flops=%d", plain_flops)) plain_flops = -1;
        foreach (expected[chain]) expected[chain] = -1;
        have_lengths = $value$plusargs("lengths=%s", lengths_file);

        $display("scan shift: %s, %0d chains, %0d cycles, seed %0d", LEVEL, CHAINS, CYCLES + STOP, seed);
        if (slice_flops < 0 || (TOP && top_flops < 0) || plain_flops < 0)
            fail("the flop counts of the netlist were not given");
        if (plain_flops > 0)
            fail($sformatf("%0d flops of the netlist are not scan flops", plain_flops));
        if (have_lengths)
            read_lengths(lengths_file);
        else
            $display("scan shift: no chain report given, so lengths are checked by their sum alone");

        // Shift a random stream into every chain and record every output
        // A chain takes a bit and gives one only in cycles in which its clock runs.
        void'($urandom(seed));
        for (int cycle = 0, core_ticks = 0, ring_ticks = 0; cycle < CYCLES + STOP; cycle++) begin
            @(negedge base_clock);
            core_running = !(cycle >= CORE_STOP && cycle < CORE_STOP + STOP);
            ring_running = !(cycle >= RING_STOP && cycle < RING_STOP + STOP);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int tick;
                tick = on_ring_clk(chain) ? ring_ticks : core_ticks;
                if (!(on_ring_clk(chain) ? ring_running : core_running) || tick >= CYCLES)
                    continue;
                seen[chain][tick] = scan_out[chain];
                sent[chain][tick] = $urandom_range(1);
                scan_in[chain] = sent[chain][tick];
            end
            core_ticks += core_running;
            ring_ticks += ring_running;
            if ((cycle + 1) % 256 == 0)
                $display("scan shift: %0d of %0d cycles shifted", cycle + 1, CYCLES + STOP);
        end
        $display("scan shift: %0d cycles shifted, clk stopped in cycles %0d to %0d, ring_clk in %0d to %0d",
                 CYCLES + STOP, CORE_STOP, CORE_STOP + STOP - 1, RING_STOP, RING_STOP + STOP - 1);

        // Check each chain's delay, polarity and length
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!find_delay(chain, length[chain], inverted[chain])) begin
                length[chain] = 0;
                report_broken(chain);
                continue;
            end
            if (inverted[chain] != length[chain][0])
                fail($sformatf("chain %0d (%s): %0d inverting stages give the stream %s",
                               chain, chain_owner(chain), length[chain],
                               inverted[chain] ? "inverted" : "as sent"));
            else if (length[chain] > MAX_LENGTH)
                fail($sformatf("chain %0d (%s): %0d flops, more than %0d",
                               chain, chain_owner(chain), length[chain], MAX_LENGTH));
            else if (expected[chain] >= 0 && expected[chain] != length[chain])
                fail($sformatf("chain %0d (%s): delay of %0d cycles, but the chain report gives %0d flops",
                               chain, chain_owner(chain), length[chain], expected[chain]));
            else
                $display("scan shift: chain %0d (%s) %0d flops, %s, pass", chain, chain_owner(chain),
                         length[chain], inverted[chain] ? "inverted" : "not inverted");
        end

        // Check that the chains hold every scan flop
        if (TOP) begin
            check_sum("core and ring", 0, TOP_CHAINS - 1, top_flops);
            for (int slice = 0; slice < 4; slice++)
                check_sum(chain_owner(TOP_CHAINS + slice * SLICE_CHAINS), TOP_CHAINS + slice * SLICE_CHAINS,
                          TOP_CHAINS + (slice + 1) * SLICE_CHAINS - 1, slice_flops);
        end else
            check_sum("lsu_slice", 0, CHAINS - 1, slice_flops);

        $display("scan shift: %0d errors", errors);
        if (errors == 0)
            $display("SCAN SHIFT PASS");
        else begin
            $error("scan shift failed");
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
