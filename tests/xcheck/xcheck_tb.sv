// Four-state run from reset: no X or Z on the control outputs

`timescale 1ns/1ps

module xcheck_tb;

    localparam bit [7:0] REG_PERIOD = 8'h00;
    localparam bit [7:0] REG_FORMAT = 8'h01;
    localparam bit [7:0] REG_COMMIT = 8'h08;
    localparam bit [7:0] REG_ID     = 8'h0F;
    localparam bit [7:0] CMD_WRITE  = 8'h01;
    localparam bit [7:0] CMD_READ   = 8'h02;

    // RATE 2, SHORT, REPS 1: 139 bins per antenna from 256 * 16 samples
    localparam bit [7:0] FORMAT = 8'h16;
    localparam int SAMPLES_PER_ANTENNA = 256 * 16 + 1024;
    localparam int BINS = 139;

    localparam int RESET_CYCLES = 8;
    localparam int CHECK_FROM = 4;
    localparam int READY_HOLD = 200;
    localparam longint WATCHDOG = 400000;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic [31:0] s_axis_tdata = '0;
    logic [2:0]  s_axis_tuser = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        sf_strobe = 1'b0;
    wire  [31:0] m_axis_tdata;
    wire  [16:0] m_axis_tuser;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    logic        m_axis_tready = 1'b0;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_in_data = '0;
    wire         ring_out_frame;
    wire  [7:0]  ring_out_data;
    wire  [7:0]  scan_out;

    prach_fe dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .sf_strobe      (sf_strobe),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_frame  (ring_in_frame),
        .ring_in_data   (ring_in_data),
        .ring_out_frame (ring_out_frame),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // clocks
    always #0.444 core_clk = ~core_clk;

    initial begin
        #3.17;
        forever #5.0 ring_clk = ~ring_clk;
    end

    longint core_cycle = 0;
    longint ring_cycle = 0;

    // findings by output
    localparam int OUTPUTS = 6;
    localparam int TVALID = 0, TLAST = 1, TUSER = 2, TDATA = 3, FRAME = 4, RING_DATA = 5;

    string  output_name [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tuser while valid",
                                      "m_axis_tdata while valid", "ring_out_frame", "ring_out_data in a frame"};
    int     x_cycles [OUTPUTS] = '{default: 0};
    longint x_first [OUTPUTS];
    longint x_last [OUTPUTS];

    function automatic void check_known(int index, logic [31:0] value, longint cycle);
        if (!$isunknown(value))
            return;
        if (x_cycles[index] == 0)
            x_first[index] = cycle;
        x_last[index] = cycle;
        x_cycles[index]++;
    endfunction

    // core outputs, read at the falling edge
    int valid_cycles = 0;
    int bin_count = 0;
    int packet_count = 0;
    bit ready_random = 1'b0;
    bit [31:0] ready_state = 32'h2545F491;

    always @(negedge core_clk) begin
        core_cycle++;
        if (core_cycle >= CHECK_FROM) begin
            check_known(TVALID, m_axis_tvalid, core_cycle);
            check_known(TLAST, m_axis_tlast, core_cycle);
            if (m_axis_tvalid === 1'b1) begin
                valid_cycles++;
                check_known(TUSER, m_axis_tuser, core_cycle);
                check_known(TDATA, m_axis_tdata, core_cycle);
                if (m_axis_tready) begin
                    bin_count++;
                    if (m_axis_tlast === 1'b1)
                        packet_count++;
                end
            end
        end

        // The framer holds TREADY low through reset and for a while after,
        // so that a valid flop without a reset stays X instead of being
        // cleared by the first ready cycle.
        if (ready_random) begin
            ready_state ^= ready_state << 13;
            ready_state ^= ready_state >> 17;
            ready_state ^= ready_state << 5;
            m_axis_tready = ready_state[3:0] != 4'd0;
        end
    end

    // ring outputs, read at the falling edge
    int frame_cycles = 0;
    bit [31:0] ring_back [$];
    bit [7:0] back_bytes [4];
    int back_length = 0;

    always @(negedge ring_clk) begin
        ring_cycle++;
        if (ring_cycle >= CHECK_FROM) begin
            check_known(FRAME, ring_out_frame, ring_cycle);
            if (ring_out_frame === 1'b1) begin
                frame_cycles++;
                check_known(RING_DATA, ring_out_data, ring_cycle);
                if (back_length < 4)
                    back_bytes[back_length] = ring_out_data;
                back_length++;
            end
            else if (back_length != 0) begin
                ring_back.push_back({back_bytes[0], back_bytes[1], back_bytes[2], back_bytes[3]});
                back_length = 0;
            end
        end
    end

    // ring frames
    task automatic ring_frame(bit [7:0] command, bit [7:0] address, bit [7:0] data, output bit [31:0] back);
        bit [7:0] bytes [4] = '{8'h00, command, address, data};
        int waited = 0;
        for (int b = 0; b < 4; b++) begin
            @(negedge ring_clk);
            ring_in_frame = 1'b1;
            ring_in_data = bytes[b];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
        while (ring_back.size() == 0 && waited < 16) begin
            @(negedge ring_clk);
            waited++;
        end
        back = ring_back.size() != 0 ? ring_back.pop_front() : 32'hx;
    endtask

    int ring_errors = 0;

    task automatic ring_write(bit [7:0] address, bit [7:0] data);
        bit [31:0] back;
        ring_frame(CMD_WRITE, address, data, back);
        if (back !== {8'hFF, CMD_WRITE, address, data}) begin
            ring_errors++;
            $display("ring: write of %02h to %02h came back as %08h", data, address, back);
        end
    endtask

    task automatic ring_expect(bit [7:0] address, bit [7:0] want);
        bit [31:0] back;
        ring_frame(CMD_READ, address, 8'h00, back);
        if (back !== {8'hFF, CMD_READ, address, want}) begin
            ring_errors++;
            $display("ring: read of %02h came back as %08h, expected %02h", address, back, want);
        end
        else
            $display("ring: register %02h reads %02h", address, want);
    endtask

    // samples of every antenna in turn, starting with the opening strobe
    task automatic send_occasion();
        bit [31:0] state = 32'h1;
        @(negedge core_clk);
        sf_strobe = 1'b1;
        for (int n = 0; n < 8 * SAMPLES_PER_ANTENNA; n++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            s_axis_tvalid = 1'b1;
            s_axis_tuser = n[2:0];
            s_axis_tdata = {4'h0, state[27:16], 4'h0, state[11:0]};
            @(negedge core_clk);
            sf_strobe = 1'b0;
        end
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
    endtask

    initial begin
        longint started;
        int findings;

        // reset, core pin first
        repeat (RESET_CYCLES) @(negedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (READY_HOLD) @(negedge core_clk);
        ready_random = 1'b1;

        // settings for one short occasion, then its commit
        repeat (2) @(negedge ring_clk);
        ring_write(REG_PERIOD, 8'h01);
        ring_write(REG_FORMAT, FORMAT);
        ring_write(REG_COMMIT, 8'h01);
        ring_expect(REG_FORMAT, FORMAT);
        ring_expect(REG_ID, 8'hA7);
        repeat (50) @(negedge ring_clk);

        send_occasion();
        started = core_cycle;
        while (packet_count < 8 && core_cycle - started < WATCHDOG)
            @(negedge core_clk);

        $display("core: %0d cycles, %0d with m_axis_tvalid high, %0d bins in %0d packets",
                 core_cycle, valid_cycles, bin_count, packet_count);
        $display("ring: %0d cycles, %0d with ring_out_frame high", ring_cycle, frame_cycles);
        findings = 0;
        for (int o = 0; o < OUTPUTS; o++) begin
            if (x_cycles[o] == 0)
                $display("%s: never X or Z", output_name[o]);
            else
                $display("%s: X or Z in %0d %s cycles, first %0d, last %0d", output_name[o], x_cycles[o],
                         o >= FRAME ? "ring" : "core", x_first[o], x_last[o]);
            findings += x_cycles[o];
        end
        if (findings != 0 || ring_errors != 0 || packet_count != 8 || bin_count != 8 * BINS) begin
            $error("XCHECK FAIL");
            $finish;
        end
        $display("XCHECK PASS");
        $finish;
    end

endmodule
