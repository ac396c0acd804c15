// seq_buffer or delay_ram with its clock gate, against a model of the gated macro

module sram_gate_tb;

    parameter DELAY_RAM = 0;
    parameter RANDOM_CYCLES = 200000;

    localparam ADDR_BITS = DELAY_RAM ? 8 : 11;
    localparam DATA_BITS = DELAY_RAM ? 64 : 39;
    localparam WORDS = 1 << ADDR_BITS;
    localparam string UNIT = DELAY_RAM ? "delay_ram" : "seq_buffer";

    reg clk = 1'b0;
    always #1 clk = ~clk;

    // The stimulus sets the next access on the falling edge. It passes a
    // request stage that leads the ports by a cycle, as in the RTL, where ce
    // is the registered request.
    bit                 next_test = 1'b0;
    bit                 next_ce = 1'b0;
    bit                 next_we = 1'b0;
    bit [ADDR_BITS-1:0] next_addr = '0;
    bit [DATA_BITS-1:0] next_wdata = '0;
    string              next_case = "start";

    reg                 request_test = 1'b0;
    reg                 request_ce = 1'b0;
    reg                 request_we = 1'b0;
    reg [ADDR_BITS-1:0] request_addr = '0;
    reg [DATA_BITS-1:0] request_wdata = '0;
    string              request_case = "start";
    string              port_case = "start";

    reg                  test_en = 1'b0;
    reg                  ce = 1'b0;
    reg                  we = 1'b0;
    reg  [ADDR_BITS-1:0] addr = '0;
    reg  [DATA_BITS-1:0] wdata = '0;
    wire [DATA_BITS-1:0] rdata;

    always @(posedge clk) begin
        request_test <= next_test;
        request_ce <= next_ce;
        request_we <= next_we;
        request_addr <= next_addr;
        request_wdata <= next_wdata;
        request_case <= next_case;
        port_case <= request_case;
        test_en <= request_test;
        ce <= request_ce;
        we <= request_we;
        addr <= request_addr;
        wdata <= request_wdata;
    end

    generate
        if (DELAY_RAM) begin : g_dut
            delay_ram u_sram (
                .clk     (clk),
                .test_en (test_en),
                .ce      (ce),
                .we      (we),
                .addr    (addr),
                .wdata   (wdata),
                .rdata   (rdata)
            );
        end
        else begin : g_dut
            seq_buffer u_sram (
                .clk     (clk),
                .test_en (test_en),
                .ce      (ce),
                .we      (we),
                .addr    (addr),
                .wdata   (wdata),
                .rdata   (rdata)
            );
        end
    endgenerate

    // results
    string case_name = "start";
    string sampled_case = "start";
    int    cycle = 0;
    int    passed = 0;
    int    failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end
        else begin
            failed++;
            if (failed <= 30)
                $display("- cycle %0d, %s: %s", cycle, sampled_case, what);
        end
    endfunction

    // the port values at the last rising edge, which the macro samples
    reg                 sampled_test = 1'b0;
    reg                 sampled_ce = 1'b0;
    reg                 sampled_we = 1'b0;
    reg [ADDR_BITS-1:0] sampled_addr = '0;
    reg [DATA_BITS-1:0] sampled_wdata = '0;

    always @(posedge clk) begin
        sampled_test <= test_en;
        sampled_ce <= ce;
        sampled_we <= we;
        sampled_addr <= addr;
        sampled_wdata <= wdata;
        sampled_case <= port_case;
    end

    // rising edges at the macro's clock pin
    int macro_edges = 0;

    always @(posedge g_dut.u_sram.u_macro.clk)
        macro_edges = macro_edges + 1;

    // reference model and checks
    // The macro's edges come with the rising clock, so the checks run on the
    // falling edge. The gate's latch holds a random state until the clock
    // first falls, so the first cycle goes unchecked.
    reg [DATA_BITS-1:0] memory [0:WORDS-1];
    bit                 known [0:WORDS-1];
    reg [DATA_BITS-1:0] previous_rdata;
    reg [DATA_BITS-1:0] expected;
    int  edges_seen = 0;
    int  edges;
    bit  checking = 1'b0;
    int  access_cycles = 0;
    int  access_missed = 0;
    int  idle_cycles = 0;
    int  idle_passed = 0;
    int  idle_changed = 0;
    int  test_cycles = 0;
    int  test_missed = 0;
    int  reads_checked = 0;
    int  reads_wrong = 0;
    bit  ce_1 = 1'b0;
    bit  ce_2 = 1'b0;
    int  bursts = 0;
    int  lone_accesses = 0;

    initial begin
        for (int a = 0; a < WORDS; a++)
            known[a] = 1'b0;
    end

    always @(negedge clk) begin
        edges = macro_edges - edges_seen;
        edges_seen = macro_edges;
        if (checking) begin
            if (sampled_ce) begin
                access_cycles++;
                if (edges != 1)
                    access_missed++;
                check(edges == 1, $sformatf("%0d edges in an access cycle", edges));
                if (known[sampled_addr]) begin
                    expected = memory[sampled_addr];
                    reads_checked++;
                    if (rdata != expected)
                        reads_wrong++;
                    if (sampled_we)
                        check(rdata == expected, $sformatf("write to address %0d read %h, expected %h",
                                                           sampled_addr, rdata, expected));
                    else
                        check(rdata == expected, $sformatf("read of address %0d gave %h, expected %h",
                                                           sampled_addr, rdata, expected));
                end
                if (sampled_we) begin
                    memory[sampled_addr] = sampled_wdata;
                    known[sampled_addr] = 1'b1;
                end
            end
            else if (sampled_test) begin
                test_cycles++;
                if (edges != 1)
                    test_missed++;
                check(edges == 1, $sformatf("%0d edges in an idle cycle with test_en high", edges));
                check(rdata == ~previous_rdata, "rd_out not inverted in an idle cycle with test_en high");
            end
            else begin
                idle_cycles++;
                if (edges != 0)
                    idle_passed++;
                if (rdata != previous_rdata)
                    idle_changed++;
                check(edges == 0, $sformatf("%0d edges in an idle cycle", edges));
                check(rdata == previous_rdata, "rd_out changed in an idle cycle");
            end
        end
        if (sampled_case == "random") begin
            if (sampled_ce && !ce_1)
                bursts++;
            if (!sampled_ce && ce_1 && !ce_2)
                lone_accesses++;
        end
        ce_2 = ce_1;
        ce_1 = sampled_ce;
        checking = 1'b1;
        previous_rdata = rdata;
        cycle++;
    end

    // stimulus
    function automatic [DATA_BITS-1:0] random_word();
        random_word = DATA_BITS'({$urandom, $urandom});
    endfunction

    task automatic step(input bit test, input bit enable, input bit write, input int address);
        next_test = test;
        next_ce = enable;
        next_we = enable && write;
        next_addr = ADDR_BITS'(address);
        next_wdata = random_word();
        next_case = case_name;
        @(negedge clk);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            step(1'b0, 1'b0, 1'b0, $urandom);
    endtask

    task automatic scan_idle(input int cycles);
        repeat (cycles)
            step(1'b1, 1'b0, 1'b0, $urandom);
    endtask

    task automatic write(input int address);
        step(1'b0, 1'b1, 1'b1, address);
    endtask

    task automatic read(input int address);
        step(1'b0, 1'b1, 1'b0, address);
    endtask

    // random traffic
    // Each run of up to 40 cycles draws an access density, a write share, an
    // address window of eight words and, one time in eight, test_en high.
    task automatic random_traffic(input int cycles);
        int run_left = 0;
        int density = 0;
        int write_share = 0;
        int base = 0;
        bit test = 1'b0;

        for (int c = 0; c < cycles; c++) begin
            if (run_left == 0) begin
                run_left = $urandom_range(1, 40);
                case ($urandom_range(0, 4))
                    0: density = 0;
                    1: density = 5;
                    2: density = 50;
                    3: density = 95;
                    default: density = 100;
                endcase
                write_share = $urandom_range(0, 100);
                base = $urandom;
                test = $urandom_range(0, 7) == 0;
            end
            run_left--;
            step(test, $urandom_range(0, 99) < density, $urandom_range(0, 99) < write_share,
                 $urandom_range(0, 3) == 0 ? $urandom : base + $urandom_range(0, 7));
        end
    endtask

    initial begin
        @(negedge clk);

        case_name = "fill after idle";
        idle(8);
        for (int a = 0; a < WORDS; a++)
            write(a);

        case_name = "idle";
        idle(64);

        case_name = "lone write, then read";
        for (int gap = 0; gap < 4; gap++) begin
            for (int n = 0; n < 4; n++) begin
                automatic int address = $urandom;
                idle(4);
                write(address);
                idle(gap);
                read(address);
            end
        end

        case_name = "lone read";
        for (int n = 0; n < 8; n++) begin
            idle(n + 1);
            read($urandom);
        end

        case_name = "bursts of writes, then reads";
        for (int length = 1; length <= 6; length++) begin
            automatic int base = $urandom;
            idle(5);
            for (int a = 0; a < length; a++)
                write(base + a);
            idle(1);
            for (int a = 0; a < length; a++)
                read(base + a);
        end

        case_name = "alternating access and idle";
        idle(4);
        for (int n = 0; n < 16; n++) begin
            if (n % 4 == 3)
                read(n);
            else
                write(n);
            idle(1);
        end

        case_name = "test_en in idle cycles";
        for (int length = 1; length <= 5; length++) begin
            idle(3);
            scan_idle(length);
        end
        idle(3);

        case_name = "accesses with test_en high";
        for (int n = 0; n < 8; n++) begin
            step(1'b1, 1'b1, n < 4, 32 + n % 4);
            step(1'b1, 1'b0, 1'b0, 0);
        end
        idle(4);

        case_name = "random";
        random_traffic(RANDOM_CYCLES);
        idle(4);

        $display("%s: %0d access cycles, %0d with no single edge", UNIT, access_cycles, access_missed);
        $display("%s: %0d idle cycles, %0d with an edge, %0d with rd_out changed", UNIT,
                 idle_cycles, idle_passed, idle_changed);
        $display("%s: %0d idle cycles with test_en high, %0d with no single edge", UNIT, test_cycles, test_missed);
        $display("%s: %0d accesses checked against the model, %0d wrong", UNIT, reads_checked, reads_wrong);
        $display("%s: random traffic with %0d bursts, %0d of them lone accesses", UNIT, bursts, lone_accesses);
        sampled_case = "end";
        check(access_cycles > 0 && idle_cycles > 0 && test_cycles > 0 && reads_checked > 0,
              "a class of cycles went unchecked");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "%s clock gate test failed", UNIT);
        $finish;
    end

endmodule
