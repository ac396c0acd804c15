// PRACH long- and short-sequence receive front end for eight antennas.
// Samples are mixed to DC, decimated, captured per antenna into a sequence
// buffer and transformed there in place; the selected bins leave on the
// output stream with a block exponent per antenna.

module prach_fe #(
    parameter NUM_ENGINES = 1
) (
    input         core_clk,
    input         core_rst_n,

    input  [31:0] s_axis_tdata,
    input  [2:0]  s_axis_tuser,
    input         s_axis_tvalid,
    input         sf_strobe,

    output [31:0] m_axis_tdata,
    output [16:0] m_axis_tuser,
    output        m_axis_tvalid,
    output        m_axis_tlast,
    input         m_axis_tready,

    input         ring_clk,
    input         ring_rst_n,
    input         ring_in_frame,
    input  [7:0]  ring_in_data,
    output        ring_out_frame,
    output [7:0]  ring_out_data,

    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    localparam SETTINGS_WIDTH = 63;
    localparam STATUS_WIDTH = 25;
    localparam WORD_WIDTH = 39;

    // resets
    wire core_reset;
    wire ring_reset;

    reset_sync u_core_rst (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    reset_sync u_ring_rst (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .scan_mode (scan_mode),
        .reset     (ring_reset)
    );

    // scan chains are stitched after placement
    assign scan_out = 8'b0;

    // input registers
    wire        smp_valid;
    wire [2:0]  smp_ant;
    wire [15:0] smp_i;
    wire [15:0] smp_q;
    wire        strobe;

    sample_in u_sample_in (
        .clk           (core_clk),
        .reset         (core_reset),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .sf_strobe     (sf_strobe),
        .smp_valid     (smp_valid),
        .smp_ant       (smp_ant),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .strobe        (strobe)
    );

    // configuration ring and crossing
    wire [SETTINGS_WIDTH-1:0] staged_settings;
    wire                      commit_req;
    wire                      commit_ack;
    wire [STATUS_WIDTH-1:0]   status_data;
    wire                      status_req;
    wire                      status_ack;

    cfg_ring u_cfg_ring (
        .clk             (ring_clk),
        .reset           (ring_reset),
        .test_en         (scan_en),
        .ring_in_frame   (ring_in_frame),
        .ring_in_data    (ring_in_data),
        .ring_out_frame  (ring_out_frame),
        .ring_out_data   (ring_out_data),
        .staged_settings (staged_settings),
        .commit_req      (commit_req),
        .commit_ack      (commit_ack),
        .status_data     (status_data),
        .status_req      (status_req),
        .status_ack      (status_ack)
    );

    wire [SETTINGS_WIDTH-1:0] active_settings;
    wire                      settings_load;
    wire                      strobe_d;
    wire [7:0]                drop_count;
    wire [15:0]               sat_count;

    cfg_sync u_cfg_sync (
        .clk             (core_clk),
        .reset           (core_reset),
        .test_en         (scan_en),
        .strobe          (strobe),
        .staged_settings (staged_settings),
        .commit_req      (commit_req),
        .commit_ack      (commit_ack),
        .active_settings (active_settings),
        .settings_load   (settings_load),
        .strobe_d        (strobe_d),
        .drop_count      (drop_count),
        .sat_count       (sat_count),
        .status_data     (status_data),
        .status_req      (status_req),
        .status_ack      (status_ack)
    );

    // occasion control and capture
    wire        occ_open;
    wire        occ_run;
    wire [31:0] occ_freq;
    wire [1:0]  occ_rate;

    wire        mix_open;
    wire        mix_valid;
    wire [2:0]  mix_ant;
    wire [17:0] mix_i;
    wire [17:0] mix_q;

    nco_mixer u_nco_mixer (
        .clk       (core_clk),
        .reset     (core_reset),
        .test_en   (scan_en),
        .occ_open  (occ_open),
        .occ_run   (occ_run),
        .freq      (occ_freq),
        .in_valid  (smp_valid),
        .in_ant    (smp_ant),
        .in_i      (smp_i),
        .in_q      (smp_q),
        .out_open  (mix_open),
        .out_valid (mix_valid),
        .out_ant   (mix_ant),
        .out_i     (mix_i),
        .out_q     (mix_q)
    );

    wire        cic_open;
    wire        cic_valid;
    wire [2:0]  cic_ant;
    wire [15:0] cic_i;
    wire [15:0] cic_q;

    cic_decim u_cic_decim (
        .clk       (core_clk),
        .reset     (core_reset),
        .test_en   (scan_en),
        .in_open   (mix_open),
        .in_valid  (mix_valid),
        .in_ant    (mix_ant),
        .in_i      (mix_i),
        .in_q      (mix_q),
        .out_open  (cic_open),
        .out_valid (cic_valid),
        .out_ant   (cic_ant),
        .out_i     (cic_i),
        .out_q     (cic_q)
    );

    wire        fir_open;
    wire        fir_valid;
    wire [2:0]  fir_ant;
    wire [15:0] fir_i;
    wire [15:0] fir_q;

    wire        dl0_ce;
    wire        dl0_we;
    wire [7:0]  dl0_addr;
    wire [63:0] dl0_wdata;
    wire [63:0] dl0_rdata;
    wire        dl1_ce;
    wire        dl1_we;
    wire [7:0]  dl1_addr;
    wire [63:0] dl1_wdata;
    wire [63:0] dl1_rdata;

    fir_array u_fir_array (
        .clk       (core_clk),
        .reset     (core_reset),
        .test_en   (scan_en),
        .rate      (occ_rate),
        .in_open   (cic_open),
        .in_valid  (cic_valid),
        .in_ant    (cic_ant),
        .in_i      (cic_i),
        .in_q      (cic_q),
        .out_open  (fir_open),
        .out_valid (fir_valid),
        .out_ant   (fir_ant),
        .out_i     (fir_i),
        .out_q     (fir_q),
        .dl0_ce    (dl0_ce),
        .dl0_we    (dl0_we),
        .dl0_addr  (dl0_addr),
        .dl0_wdata (dl0_wdata),
        .dl0_rdata (dl0_rdata),
        .dl1_ce    (dl1_ce),
        .dl1_we    (dl1_we),
        .dl1_addr  (dl1_addr),
        .dl1_wdata (dl1_wdata),
        .dl1_rdata (dl1_rdata)
    );

    delay_ram u_dline_0 (
        .clk     (core_clk),
        .test_en (scan_en),
        .ce      (dl0_ce),
        .we      (dl0_we),
        .addr    (dl0_addr),
        .wdata   (dl0_wdata),
        .rdata   (dl0_rdata)
    );

    delay_ram u_dline_1 (
        .clk     (core_clk),
        .test_en (scan_en),
        .ce      (dl1_ce),
        .we      (dl1_we),
        .addr    (dl1_addr),
        .wdata   (dl1_wdata),
        .rdata   (dl1_rdata)
    );

    wire [7:0]              cap_req;
    wire                    cap_we;
    wire [10:0]             cap_addr;
    wire [WORD_WIDTH-1:0]   cap_wdata;
    wire [8*WORD_WIDTH-1:0] buf_rdata;

    wire                    job_valid;
    wire [1:0]              job_region;
    wire                    job_halved;
    wire [7:0]              job_mask;
    wire [39:0]             job_bitlen;
    wire [NUM_ENGINES-1:0]  job_full;

    wire                    release_valid;
    wire [2:0]              release_ant;
    wire [1:0]              release_region;

    seq_capture #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_seq_capture (
        .clk             (core_clk),
        .reset           (core_reset),
        .test_en         (scan_en),
        .strobe_d        (strobe_d),
        .settings_load   (settings_load),
        .settings        (active_settings),
        .occ_open        (occ_open),
        .occ_run         (occ_run),
        .occ_freq        (occ_freq),
        .occ_rate        (occ_rate),
        .in_open         (fir_open),
        .in_valid        (fir_valid),
        .in_ant          (fir_ant),
        .in_i            (fir_i),
        .in_q            (fir_q),
        .cap_req         (cap_req),
        .cap_we          (cap_we),
        .cap_addr        (cap_addr),
        .cap_wdata       (cap_wdata),
        .buf_rdata       (buf_rdata),
        .release_valid   (release_valid),
        .release_ant     (release_ant),
        .release_region  (release_region),
        .job_valid       (job_valid),
        .job_region      (job_region),
        .job_halved      (job_halved),
        .job_mask        (job_mask),
        .job_bitlen      (job_bitlen),
        .job_full        (job_full),
        .drop_count      (drop_count)
    );

    // sequence buffers, one per antenna
    wire [7:0]              buf_ce;
    wire [7:0]              buf_we;
    wire [8*11-1:0]         buf_addr;
    wire [8*WORD_WIDTH-1:0] buf_wdata;

    seq_buffer u_seqbuf_0 (.clk(core_clk), .test_en(scan_en), .ce(buf_ce[0]), .we(buf_we[0]), .addr(buf_addr[0*11 +: 11]), .wdata(buf_wdata[0*WORD_WIDTH +: WORD_WIDTH]), .rdata(buf_rdata[0*WORD_WIDTH +: WORD_WIDTH]));
    seq_buffer u_seqbuf_1 (.clk(core_clk), .test_en(scan_en), .ce(buf_ce[1]), .we(buf_we[1]), .addr(buf_addr[1*11 +: 11]), .wdata(buf_wdata[1*WORD_WIDTH +: WORD_WIDTH]), .rdata(buf_rdata[1*WORD_WIDTH +: WORD_WIDTH]));
    seq_buffer u_seqbuf_2 (.clk(core_clk), .test_en(scan_en), .ce(buf_ce[2]), .we(buf_we[2]), .addr(buf_addr[2*11 +: 11]), .wdata(buf_wdata[2*WORD_WIDTH +: WORD_WIDTH]), .rdata(buf_rdata[2*WORD_WIDTH +: WORD_WIDTH]));
    seq_buffer u_seqbuf_3 (.clk(core_clk), .test_en(scan_en), .ce(buf_ce[3]), .we(buf_we[3]), .addr(buf_addr[3*11 +: 11]), .wdata(buf_wdata[3*WORD_WIDTH +: WORD_WIDTH]), .rdata(buf_rdata[3*WORD_WIDTH +: WORD_WIDTH]));
    seq_buffer u_seqbuf_4 (.clk(core_clk), .test_en(scan_en), .ce(buf_ce[4]), .we(buf_we[4]), .addr(buf_addr[4*11 +: 11]), .wdata(buf_wdata[4*WORD_WIDTH +: WORD_WIDTH]), .rdata(buf_rdata[4*WORD_WIDTH +: WORD_WIDTH]));
    seq_buffer u_seqbuf_5 (.clk(core_clk), .test_en(scan_en), .ce(buf_ce[5]), .we(buf_we[5]), .addr(buf_addr[5*11 +: 11]), .wdata(buf_wdata[5*WORD_WIDTH +: WORD_WIDTH]), .rdata(buf_rdata[5*WORD_WIDTH +: WORD_WIDTH]));
    seq_buffer u_seqbuf_6 (.clk(core_clk), .test_en(scan_en), .ce(buf_ce[6]), .we(buf_we[6]), .addr(buf_addr[6*11 +: 11]), .wdata(buf_wdata[6*WORD_WIDTH +: WORD_WIDTH]), .rdata(buf_rdata[6*WORD_WIDTH +: WORD_WIDTH]));
    seq_buffer u_seqbuf_7 (.clk(core_clk), .test_en(scan_en), .ce(buf_ce[7]), .we(buf_we[7]), .addr(buf_addr[7*11 +: 11]), .wdata(buf_wdata[7*WORD_WIDTH +: WORD_WIDTH]), .rdata(buf_rdata[7*WORD_WIDTH +: WORD_WIDTH]));

    // transform engines, each owning a contiguous group of buffers
    wire [NUM_ENGINES-1:0]    bin_pending;
    wire [NUM_ENGINES-1:0]    bin_grant;
    wire [NUM_ENGINES-1:0]    bin_issue;
    wire [NUM_ENGINES-1:0]    bin_issue_last;
    wire [NUM_ENGINES-1:0]    bin_valid;
    wire [NUM_ENGINES*19-1:0] bin_i;
    wire [NUM_ENGINES*19-1:0] bin_q;
    wire [NUM_ENGINES*3-1:0]  bin_ant;
    wire [NUM_ENGINES*10-1:0] bin_index;
    wire [NUM_ENGINES*4-1:0]  bin_exp;
    wire [NUM_ENGINES-1:0]    bin_last;
    wire [NUM_ENGINES*2-1:0]  bin_region;

    genvar engine;
    generate
        for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin : g_engine
            localparam FIRST = (engine * 8 + NUM_ENGINES - 1) / NUM_ENGINES;
            localparam LAST = ((engine + 1) * 8 + NUM_ENGINES - 1) / NUM_ENGINES;
            localparam COUNT = LAST - FIRST;

            xform_engine #(
                .FIRST_ANT (FIRST),
                .NUM_ANT   (COUNT)
            ) u_engine (
                .clk            (core_clk),
                .reset          (core_reset),
                .test_en        (scan_en),
                .job_valid      (job_valid),
                .job_region     (job_region),
                .job_halved     (job_halved),
                .job_mask       (job_mask),
                .job_bitlen     (job_bitlen),
                .job_full       (job_full[engine]),
                .cap_req        (cap_req),
                .cap_we         (cap_we),
                .cap_addr       (cap_addr),
                .cap_wdata      (cap_wdata),
                .buf_ce         (buf_ce[FIRST +: COUNT]),
                .buf_we         (buf_we[FIRST +: COUNT]),
                .buf_addr       (buf_addr[FIRST*11 +: COUNT*11]),
                .buf_wdata      (buf_wdata[FIRST*WORD_WIDTH +: COUNT*WORD_WIDTH]),
                .buf_rdata      (buf_rdata[FIRST*WORD_WIDTH +: COUNT*WORD_WIDTH]),
                .bin_pending    (bin_pending[engine]),
                .bin_grant      (bin_grant[engine]),
                .bin_issue      (bin_issue[engine]),
                .bin_issue_last (bin_issue_last[engine]),
                .bin_valid      (bin_valid[engine]),
                .bin_i          (bin_i[engine*19 +: 19]),
                .bin_q          (bin_q[engine*19 +: 19]),
                .bin_ant        (bin_ant[engine*3 +: 3]),
                .bin_index      (bin_index[engine*10 +: 10]),
                .bin_exp        (bin_exp[engine*4 +: 4]),
                .bin_last       (bin_last[engine]),
                .bin_region     (bin_region[engine*2 +: 2])
            );
        end
    endgenerate

    // output stream
    bin_out #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_bin_out (
        .clk            (core_clk),
        .reset          (core_reset),
        .test_en        (scan_en),
        .bin_pending    (bin_pending),
        .bin_grant      (bin_grant),
        .bin_issue      (bin_issue),
        .bin_issue_last (bin_issue_last),
        .bin_valid      (bin_valid),
        .bin_i          (bin_i),
        .bin_q          (bin_q),
        .bin_ant        (bin_ant),
        .bin_index      (bin_index),
        .bin_exp        (bin_exp),
        .bin_last       (bin_last),
        .bin_region     (bin_region),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .release_valid  (release_valid),
        .release_ant    (release_ant),
        .release_region (release_region),
        .sat_count      (sat_count)
    );

endmodule
