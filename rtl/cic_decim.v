// Fourth-order CIC decimator by 8 for eight antennas. A sample reads its
// antenna's four integrators, adds each to the old value of the one before
// and writes them back in the same cycle. Every eighth sample of an antenna
// sends its last integrator down a shared four-stage comb, one differentiator
// per stage, which keeps each antenna's previous inputs in its own registers.

module cic_decim (
    input             clk,
    input             reset,
    input             test_en,

    input             in_open,
    input             in_valid,
    input      [2:0]  in_ant,
    input      [17:0] in_i,
    input      [17:0] in_q,

    output reg        out_open,
    output reg        out_valid,
    output reg [2:0]  out_ant,
    output reg [15:0] out_i,
    output reg [15:0] out_q
);

    wire [7:0] hit = in_valid ? (8'd1 << in_ant) : 8'd0;

    // An opening marks every antenna's integrators and comb as zero instead
    // of writing them, so the state registers are clocked only when their
    // own antenna uses them.
    reg [7:0] cleared;
    reg [7:0] comb_cleared;

    // integrators and sample counter
    wire [8*120-1:0] integ_i_all;
    wire [8*120-1:0] integ_q_all;
    wire [8*3-1:0]   count_all;

    // The read select is one-hot and empty for cleared state, so the
    // multiplexer itself gives the zeros.
    wire [7:0] read_select = (8'd1 << in_ant) & ~cleared & {8{~in_open}};

    reg [119:0] old_i;
    reg [119:0] old_q;
    reg [2:0]   count;
    integer     index;

    always @* begin
        old_i = 120'd0;
        old_q = 120'd0;
        count = 3'd0;
        for (index = 0; index < 8; index = index + 1) begin
            old_i = old_i | (integ_i_all[index*120 +: 120] & {120{read_select[index]}});
            old_q = old_q | (integ_q_all[index*120 +: 120] & {120{read_select[index]}});
            count = count | (count_all[index*3 +: 3] & {3{read_select[index]}});
        end
    end

    wire [29:0] y_i = {{12{in_i[17]}}, in_i};
    wire [29:0] y_q = {{12{in_q[17]}}, in_q};

    // each integrator adds the old value of the one before, modulo 2**30
    wire [119:0] add_i = {old_i[89:0], y_i};
    wire [119:0] add_q = {old_q[89:0], y_q};
    wire [119:0] new_i;
    wire [119:0] new_q;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_add
            assign new_i[k*30 +: 30] = old_i[k*30 +: 30] + add_i[k*30 +: 30];
            assign new_q[k*30 +: 30] = old_q[k*30 +: 30] + add_q[k*30 +: 30];
        end
    endgenerate

    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : g_integ
            wire        integ_clk;
            reg [119:0] integ_i;
            reg [119:0] integ_q;
            reg [2:0]   samples;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (hit[a]),
                .test_en   (test_en),
                .gated_clk (integ_clk)
            );

            always @(posedge integ_clk) begin
                integ_i <= new_i;
                integ_q <= new_q;
                samples <= count + 3'd1;
            end

            assign integ_i_all[a*120 +: 120] = integ_i;
            assign integ_q_all[a*120 +: 120] = integ_q;
            assign count_all[a*3 +: 3] = samples;
        end
    endgenerate

    wire decimate = in_valid & (count == 3'd7);

    always @(posedge clk) begin
        if (reset) begin
            cleared <= 8'hFF;
            comb_cleared <= 8'hFF;
        end
        else if (in_open) begin
            cleared <= ~hit;
            comb_cleared <= 8'hFF;
        end
        else begin
            cleared <= cleared & ~hit;
            if (decimate)
                comb_cleared[in_ant] <= 1'b0;
        end
    end

    // comb pipeline, stage 0 holding the new last integrator
    reg [3:0]    stage_valid;
    reg [3:0]    stage_cleared;
    reg [4*3-1:0]  stage_ant;
    reg [4*30-1:0] stage_i;
    reg [4*30-1:0] stage_q;

    wire [4*30-1:0] diff_i;
    wire [4*30-1:0] diff_q;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_comb
            // the last differentiator also adds half an output step
            localparam [29:0] ROUND = (c == 3) ? 30'h4000 : 30'h0;

            wire [2:0]     ant = stage_ant[c*3 +: 3];
            wire [29:0]    value_i = stage_i[c*30 +: 30];
            wire [29:0]    value_q = stage_q[c*30 +: 30];
            wire [8*30-1:0] previous_i_all;
            wire [8*30-1:0] previous_q_all;

            for (a = 0; a < 8; a = a + 1) begin : g_ant
                wire        comb_clk;
                reg [29:0]  stored_i;
                reg [29:0]  stored_q;

                clock_gate u_gate (
                    .clk       (clk),
                    .enable    (stage_valid[c] & (ant == a)),
                    .test_en   (test_en),
                    .gated_clk (comb_clk)
                );

                always @(posedge comb_clk) begin
                    stored_i <= value_i;
                    stored_q <= value_q;
                end

                assign previous_i_all[a*30 +: 30] = stored_i;
                assign previous_q_all[a*30 +: 30] = stored_q;
            end

            wire [7:0] select = stage_cleared[c] ? 8'd0 : (8'd1 << ant);
            reg [29:0] previous_i;
            reg [29:0] previous_q;
            integer    slot;

            always @* begin
                previous_i = 30'd0;
                previous_q = 30'd0;
                for (slot = 0; slot < 8; slot = slot + 1) begin
                    previous_i = previous_i | (previous_i_all[slot*30 +: 30] & {30{select[slot]}});
                    previous_q = previous_q | (previous_q_all[slot*30 +: 30] & {30{select[slot]}});
                end
            end

            assign diff_i[c*30 +: 30] = value_i - previous_i + ROUND;
            assign diff_q[c*30 +: 30] = value_q - previous_q + ROUND;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            stage_valid <= 4'd0;
        else if (in_open)
            stage_valid <= 4'd0;
        else
            stage_valid <= {stage_valid[2:0], decimate};
    end

    always @(posedge clk) begin
        stage_cleared <= {stage_cleared[2:0], comb_cleared[in_ant]};
        stage_ant <= {stage_ant[8:0], in_ant};
        stage_i <= {diff_i[89:0], new_i[119:90]};
        stage_q <= {diff_q[89:0], new_q[119:90]};
    end

    // output, rounded half to even
    wire [29:0] total_i = diff_i[90 +: 30];
    wire [29:0] total_q = diff_q[90 +: 30];

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_open <= 1'b0;
        end
        else begin
            out_valid <= stage_valid[3] & ~in_open;
            out_open <= in_open;
        end
    end

    always @(posedge clk) begin
        out_ant <= stage_ant[9 +: 3];
        out_i <= {total_i[29], total_i[29:16], total_i[15] & (|total_i[14:0])};
        out_q <= {total_q[29], total_q[29:16], total_q[15] & (|total_q[14:0])};
    end

endmodule
