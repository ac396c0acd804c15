// Scan shift and one capture through every chain of the stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

    localparam real PERIOD = 5.0;
    localparam real RING_OFFSET = 1.3;
    localparam int WALK_FIELD = 64;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    logic [7:0]  scan_in = 8'b0;
    wire  [7:0]  scan_out;
    wire  [31:0] m_axis_tdata;
    wire  [16:0] m_axis_tuser;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         ring_out_frame;
    wire  [7:0]  ring_out_data;

    prach_fe dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .s_axis_tdata   (32'b0),
        .s_axis_tuser   (3'b0),
        .s_axis_tvalid  (1'b0),
        .sf_strobe      (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_frame  (1'b0),
        .ring_in_data   (8'b0),
        .ring_out_frame (ring_out_frame),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks
    always #(PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(RING_OFFSET);
        forever #(PERIOD / 2) ring_clk = ~ring_clk;
    end

    int seed = 1;
    int shift_cycles;
    int checked [CHAIN_COUNT];
    int errors [CHAIN_COUNT];
    int capture_checked = 0;
    int capture_errors = 0;

    // Pattern into chain k: alternating bits for one chain length, then a
    // single one in a field of zeros, then pseudo-random bits. The single one
    // catches a chain that is short or long by an even count, which the
    // alternating part cannot tell.
    function automatic logic pattern_bit(int chain, int cycle);
        int length = CHAIN_LENGTH[chain];
        logic [31:0] hash;
        if (cycle < length)
            return cycle[0];
        if (cycle < length + WALK_FIELD)
            return cycle == length + 8 + chain;
        hash = cycle * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B ^ seed * 32'hC2B2AE35;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B3C6D;
        hash = hash ^ (hash >> 12);
        return hash[7];
    endfunction

    // shift
    task automatic shift_domain(bit on_ring);
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            if (on_ring)
                @(negedge ring_clk);
            else
                @(negedge core_clk);
            for (int k = 0; k < CHAIN_COUNT; k++) begin
                if (CHAIN_ON_RING[k] != on_ring)
                    continue;
                if (cycle >= CHAIN_LENGTH[k]) begin
                    logic expected;
                    // Every stage drives QN, so the pattern leaves inverted
                    // once per flop.
                    expected = pattern_bit(k, cycle - CHAIN_LENGTH[k]) ^ CHAIN_LENGTH[k][0];
                    checked[k]++;
                    if (scan_out[k] !== expected) begin
                        errors[k]++;
                        if (errors[k] <= 4)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                                     k, cycle, scan_out[k], expected, cycle - CHAIN_LENGTH[k]);
                    end
                end
                scan_in[k] = pattern_bit(k, cycle);
            end
        end
    endtask

    // Flop p holds the pattern bit shifted in p + 1 edges before the last
    // shift edge, inverted p + 1 times. The last bit driven in the shift loop
    // meets the capture edge, so it never enters.
    function automatic logic held_before_capture(int chain, int position);
        return pattern_bit(chain, shift_cycles - 2 - position) ^ !position[0];
    endfunction

    // unload after capture
    task automatic unload_domain(bit on_ring, logic core_pin, logic ring_pin);
        int cycles = 0;
        for (int s = 0; s < SYNC_COUNT; s++)
            if (SYNC_ON_RING[s] == on_ring) begin
                int first = SYNC_META[s] < SYNC_HELD[s] ? SYNC_META[s] : SYNC_HELD[s];
                if (CHAIN_LENGTH[SYNC_CHAIN[s]] - first > cycles)
                    cycles = CHAIN_LENGTH[SYNC_CHAIN[s]] - first;
            end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (on_ring)
                @(negedge ring_clk);
            else
                @(negedge core_clk);
            for (int s = 0; s < SYNC_COUNT; s++) begin
                int chain = SYNC_CHAIN[s];
                int position = CHAIN_LENGTH[chain] - 1 - cycle;
                logic expected;
                string stage;
                if (SYNC_ON_RING[s] != on_ring)
                    continue;
                if (position == SYNC_META[s]) begin
                    // The first stage takes the inverted pin, and its QN gives the pin back.
                    stage = "meta";
                    expected = on_ring ? ring_pin : core_pin;
                end
                else if (position == SYNC_HELD[s]) begin
                    stage = "held";
                    expected = held_before_capture(chain, SYNC_META[s]);
                end
                else
                    continue;
                expected ^= cycle[0];
                capture_checked++;
                if (scan_out[chain] !== expected) begin
                    capture_errors++;
                    $display("capture: %s of the %s reset synchronizer (chain %0d position %0d) unloads %b, expected %b",
                             stage, on_ring ? "ring" : "core", chain, position, scan_out[chain], expected);
                end
            end
        end
    endtask

    initial begin
        int longest;
        int failed;
        void'($value$plusargs("seed=%d", seed));
        longest = 0;
        failed = 0;
        for (int k = 0; k < CHAIN_COUNT; k++) begin
            checked[k] = 0;
            errors[k] = 0;
            longest = CHAIN_LENGTH[k] > longest ? CHAIN_LENGTH[k] : longest;
        end
        shift_cycles = 2 * longest + WALK_FIELD;

        // Both clocks shift the same count, so their loops end less than a
        // period apart and the capture below sees one edge of each.
        fork
            shift_domain(1'b0);
            shift_domain(1'b1);
        join

        // one capture edge on each clock, with the reset pins apart
        scan_en = 1'b0;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b1;
        fork
            @(posedge core_clk);
            @(posedge ring_clk);
        join
        #1 scan_en = 1'b1;
        fork
            unload_domain(1'b0, core_rst_n, ring_rst_n);
            unload_domain(1'b1, core_rst_n, ring_rst_n);
        join

        for (int k = 0; k < CHAIN_COUNT; k++) begin
            $display("chain %0d on %s: %0d flops, %0d bits checked, %0d mismatches",
                     k, CHAIN_ON_RING[k] ? "ring_clk" : "core_clk", CHAIN_LENGTH[k], checked[k], errors[k]);
            if (errors[k] != 0 || checked[k] < CHAIN_LENGTH[k] + WALK_FIELD)
                failed++;
        end
        $display("capture: %0d reset synchronizer stages checked, %0d mismatches", capture_checked, capture_errors);
        if (capture_checked != 2 * SYNC_COUNT)
            capture_errors++;
        if (failed != 0 || capture_errors != 0) begin
            $error("SCAN FAIL: %0d chains failed the shift, %0d capture mismatches", failed, capture_errors);
            $finish;
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
