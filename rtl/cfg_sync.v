// Core side of the configuration crossing. A commit request from the ring is
// taken at the first strobe that finds it high: the staged settings become the
// active settings and the request is acknowledged. Status runs the other way in
// a loop of four-phase transfers, and each word holds still while its request is
// high.

module cfg_sync (
    input             clk,
    input             reset,
    input             test_en,
    input             strobe,

    input      [62:0] staged_settings,
    input             commit_req,
    output reg        commit_ack,

    output reg [62:0] active_settings,
    output reg        settings_load,
    output reg        strobe_d,

    input      [7:0]  drop_count,
    input      [15:0] sat_count,
    output reg [24:0] status_data,
    output reg        status_req,
    input             status_ack
);

    // PERIOD 0 opens no occasion, REPS 1
    localparam [62:0] SETTINGS_RESET = 63'h800;

    // commit handshake
    wire commit_req_seen;

    sync_2ff u_commit_req_sync (
        .clk (clk),
        .d   (commit_req),
        .q   (commit_req_seen)
    );

    wire load = strobe & commit_req_seen & ~commit_ack;

    always @(posedge clk) begin
        if (reset)
            commit_ack <= 1'b0;
        else if (load)
            commit_ack <= 1'b1;
        else if (!commit_req_seen)
            commit_ack <= 1'b0;
    end

    // active settings
    wire settings_clk;

    clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (reset | load),
        .test_en   (test_en),
        .gated_clk (settings_clk)
    );

    always @(posedge settings_clk) begin
        if (reset)
            active_settings <= SETTINGS_RESET;
        else
            active_settings <= staged_settings;
    end

    always @(posedge clk) begin
        if (reset) begin
            strobe_d <= 1'b0;
            settings_load <= 1'b0;
        end else begin
            strobe_d <= strobe;
            settings_load <= load;
        end
    end

    // core-reset flag, held until a commit is loaded
    reg core_was_reset;

    always @(posedge clk) begin
        if (reset)
            core_was_reset <= 1'b1;
        else if (load)
            core_was_reset <= 1'b0;
    end

    // status handshake
    wire status_ack_seen;

    sync_2ff u_status_ack_sync (
        .clk (clk),
        .d   (status_ack),
        .q   (status_ack_seen)
    );

    // The request follows the inverted acknowledge, which gives the four
    // phases. It has no reset, because a core reset must not withdraw a word
    // that the ring may be sampling, and the loop settles from any start.
    always @(posedge clk) begin
        status_req <= ~status_ack_seen;
    end

    // The word is taken in the cycle the request rises.
    wire status_clk;

    clock_gate u_status_gate (
        .clk       (clk),
        .enable    (~status_req & ~status_ack_seen),
        .test_en   (test_en),
        .gated_clk (status_clk)
    );

    always @(posedge status_clk) begin
        status_data <= {sat_count, drop_count, core_was_reset};
    end

endmodule
