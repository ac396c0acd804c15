// Configuration ring node on ring_clk. Every byte goes on to the next node one
// cycle later, with the hop byte decremented, and a frame that arrives with hop 0
// writes a register or has its data byte replaced by a read. COMMIT copies the
// shadow registers into the staging registers and offers them to the core by a
// four-phase handshake, and the core's status comes back by another. A COMMIT
// while a commit is in flight is rejected and flagged in STATUS. A read of
// SAT_LO holds the high byte of the same status copy for SAT_HELD.

module cfg_ring (
    input             clk,
    input             reset,
    input             test_en,

    input             ring_in_frame,
    input      [7:0]  ring_in_data,
    output reg        ring_out_frame,
    output reg [7:0]  ring_out_data,

    output reg [62:0] staged_settings,
    output reg        commit_req,
    input             commit_ack,

    input      [24:0] status_data,
    input             status_req,
    output reg        status_ack
);

    localparam [7:0] WRITE = 8'h01;
    localparam [7:0] READ = 8'h02;

    localparam [7:0] PERIOD = 8'h00;
    localparam [7:0] FORMAT = 8'h01;
    localparam [7:0] SKIP_LO = 8'h02;
    localparam [7:0] SKIP_HI = 8'h03;
    localparam [7:0] FREQ_0 = 8'h04;
    localparam [7:0] FREQ_1 = 8'h05;
    localparam [7:0] FREQ_2 = 8'h06;
    localparam [7:0] FREQ_3 = 8'h07;
    localparam [7:0] COMMIT = 8'h08;
    localparam [7:0] STATUS = 8'h09;
    localparam [7:0] DROPS = 8'h0A;
    localparam [7:0] SAT_LO = 8'h0B;
    localparam [7:0] SAT_HI = 8'h0C;
    localparam [7:0] SAT_HELD = 8'h0D;
    localparam [7:0] REVISION = 8'h0E;
    localparam [7:0] ID = 8'h0F;

    localparam [7:0] FORMAT_RESET = 8'h10;
    localparam [7:0] ID_VALUE = 8'hA7;
    localparam [7:0] REVISION_VALUE = 8'h01;

    // frame position
    reg       armed;
    reg [1:0] position;
    reg       write_hit;
    reg       read_hit;

    wire taking = armed & ring_in_frame;
    wire data_byte = taking & (position == 2'd3);
    wire write_strobe = data_byte & write_hit;
    wire read_strobe = data_byte & read_hit;

    // When the data byte arrives, the address byte is still in the output
    // register, so the address is decoded from there and needs no copy.
    wire [7:0] address = ring_out_data;

    // The marker is watched during reset too, so that a frame starting in the
    // first cycle after the reset is taken if the input was low just before.
    always @(posedge clk) begin
        if (reset)
            armed <= ~ring_in_frame;
        else if (!ring_in_frame)
            armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset || !taking)
            position <= 2'd0;
        else
            position <= position + 2'd1;
    end

    // hop and command decode
    always @(posedge clk) begin
        if (position == 2'd0) begin
            write_hit <= (ring_in_data == 8'd0);
            read_hit <= (ring_in_data == 8'd0);
        end else if (position == 2'd1) begin
            write_hit <= write_hit & (ring_in_data == WRITE);
            read_hit <= read_hit & (ring_in_data == READ);
        end
    end

    // shadow registers
    reg [7:0] shadow [0:7];
    wire      shadow_write = write_strobe & (address[7:3] == 5'd0);
    wire      shadow_clk;
    integer   index;

    clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    (reset | shadow_write),
        .test_en   (test_en),
        .gated_clk (shadow_clk)
    );

    // The gate opens only for reset and for a write to the bank, so the write
    // needs no enable of its own. Only FORMAT (index 1) resets to non-zero.
    always @(posedge shadow_clk) begin
        if (reset) begin
            for (index = 0; index < 8; index = index + 1)
                shadow[index] <= (index == 1) ? FORMAT_RESET : 8'h00;
        end else begin
            shadow[address[2:0]] <= ring_in_data;
        end
    end

    // commit handshake
    wire commit_ack_seen;
    reg  commit_rejected;

    sync_2ff u_commit_ack_sync (
        .clk (clk),
        .d   (commit_ack),
        .q   (commit_ack_seen)
    );

    // A commit is in flight until the acknowledge has fallen again. After a
    // ring reset this also holds off a new commit while the core still
    // acknowledges the old one. A COMMIT write in flight is rejected: staging
    // keeps the first commit's settings, and a sticky flag records the
    // rejection until a COMMIT write is accepted.
    wire commit_write = write_strobe & (address == COMMIT);
    wire commit_busy = commit_req | commit_ack_seen;
    wire commit_start = ~reset & ~commit_busy & commit_write;

    always @(posedge clk) begin
        if (reset) begin
            commit_req <= 1'b0;
            commit_rejected <= 1'b0;
        end else begin
            if (commit_start)
                commit_req <= 1'b1;
            else if (commit_ack_seen)
                commit_req <= 1'b0;
            if (commit_write)
                commit_rejected <= commit_busy;
        end
    end

    // FREQ, SKIP, REPS, SHORT with RATE, PERIOD
    wire [62:0] shadow_settings = {shadow[7], shadow[6], shadow[5], shadow[4],
                                   shadow[3], shadow[2],
                                   shadow[1][7:4], shadow[1][2:0],
                                   shadow[0]};

    // Staging has no reset, so a ring reset cannot change it while the core
    // may be loading it. Its gate opens only when a commit starts.
    wire staging_clk;

    clock_gate u_staging_gate (
        .clk       (clk),
        .enable    (commit_start),
        .test_en   (test_en),
        .gated_clk (staging_clk)
    );

    always @(posedge staging_clk) begin
        staged_settings <= shadow_settings;
    end

    // status handshake
    wire       status_req_seen;
    reg [24:0] status_copy;

    sync_2ff u_status_req_sync (
        .clk (clk),
        .d   (status_req),
        .q   (status_req_seen)
    );

    // The acknowledge is held high in reset. The core then withdraws any word
    // it offered before, and the first word copied after the reset is one
    // taken after the acknowledge fell.
    always @(posedge clk) begin
        if (reset)
            status_ack <= 1'b1;
        else
            status_ack <= status_req_seen;
    end

    always @(posedge clk) begin
        if (reset)
            status_copy <= 25'd0;
        else if (status_req_seen && !status_ack)
            status_copy <= status_data;
    end

    // held high byte of SAT
    // The status copy can change between the two byte reads of SAT, so the
    // high byte is taken in the same cycle as the low byte that is read.
    wire      sat_lo_read = read_strobe & (address == SAT_LO);
    reg [7:0] sat_held;

    always @(posedge clk) begin
        if (reset)
            sat_held <= 8'h00;
        else if (sat_lo_read)
            sat_held <= status_copy[24:17];
    end

    // read data
    reg [7:0] read_value;

    always @(*) begin
        case (address)
            PERIOD, FORMAT, SKIP_LO, SKIP_HI, FREQ_0, FREQ_1, FREQ_2, FREQ_3:
                read_value = shadow[address[2:0]];
            STATUS:
                read_value = {5'd0, commit_rejected, status_copy[0], commit_busy};
            DROPS:
                read_value = status_copy[8:1];
            SAT_LO:
                read_value = status_copy[16:9];
            SAT_HI:
                read_value = status_copy[24:17];
            SAT_HELD:
                read_value = sat_held;
            REVISION:
                read_value = REVISION_VALUE;
            ID:
                read_value = ID_VALUE;
            default:
                read_value = 8'h00;
        endcase
    end

    // forwarding
    always @(posedge clk) begin
        if (reset)
            ring_out_frame <= 1'b0;
        else
            ring_out_frame <= taking;
    end

    always @(posedge clk) begin
        if (taking && position == 2'd0)
            ring_out_data <= ring_in_data - 8'd1;
        else if (read_strobe)
            ring_out_data <= read_value;
        else
            ring_out_data <= ring_in_data;
    end

endmodule
