// Bistre-MCC motion-compensated compounding engine.
module bistre_mcc #(
    parameter CORR_WIDTH = 10
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_en,
    output wire        bist_done,
    output wire        bist_fail,
    input  wire        bf_valid,
    output wire        bf_ready,
    input  wire [63:0] bf_data,
    input  wire [5:0]  bf_tag,
    output wire        fp_valid,
    input  wire        fp_ready,
    output wire [31:0] fp_data,
    output wire [1:0]  fp_tag,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,         // connected when the chains are stitched
    output wire [7:0]  scan_out
);

    // RESET AND MODE
    wire         unit_rst_n;
    wire         mode_load;
    wire         bist_mode;

    // FILL SIDE
    wire [1:0]   wr_asc;
    wire [1:0]   wr_desc;
    wire [10:0]  beat_addr;
    wire [63:0]  beat_data;
    wire         beat_parity;
    wire         desc_beat;
    wire         zone_done;
    wire         cfg_write;
    wire         cfg_read;
    wire         beat_dropped;
    wire [127:0] offsets0;
    wire [127:0] offsets1;
    wire         reply_valid;
    wire [31:0]  reply_data;
    wire         reply_ready;
    wire         reply_sent;

    // CORRELATOR
    wire [1:0]   corr_asc_rd;
    wire [10:0]  corr_asc_rd_addr;
    wire [1:0]   corr_rd;
    wire [7:0]   corr_rd_addr;
    wire [1:0]   corr_wr;
    wire [7:0]   corr_wr_addr;
    wire [95:0]  corr_wr_data;
    wire         sum0_valid;
    wire         sum0_parity;
    wire [95:0]  sum0_data;

    // DRAIN SIDE
    wire [1:0]   bank_busy_asc;
    wire [1:0]   bank_busy_desc;
    wire [1:0]   drain_rd_asc;
    wire [1:0]   drain_rd_desc;
    wire [10:0]  drain_rd_addr;
    wire [1:0]   phase_rd;
    wire [7:0]   phase_rd_addr;

    // MEMORY READ DATA
    wire [63:0]  asc_data0;
    wire [63:0]  asc_data1;
    wire [63:0]  desc_data0;
    wire [63:0]  desc_data1;
    wire [95:0]  corr_data0;
    wire [95:0]  corr_data1;

    // SELF-TEST
    wire         bist_bank_write;
    wire         bist_bank_read;
    wire         bist_corr_write;
    wire         bist_corr_read;
    wire [10:0]  bist_addr;
    wire         bist_pattern;
    wire         bist_bank_check;
    wire         bist_corr_check;
    wire         bist_expect;
    wire [9:0]   bist_mismatch;

    // Scan chains are stitched after placement, so the outputs are tied here.
    assign scan_out = 8'd0;

    // RESET AND MODE
    mcc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .unit_rst_n (unit_rst_n),
        .mode_load  (mode_load)
    );

    mcc_mode u_mode (
        .clk       (clk),
        .load      (mode_load),
        .scan_mode (scan_mode),
        .bist_en   (bist_en),
        .bist_mode (bist_mode)
    );

    // FILL SIDE
    mcc_input u_input (
        .clk            (clk),
        .rst_n          (unit_rst_n),
        .bist_mode      (bist_mode),
        .bf_valid       (bf_valid),
        .bf_ready       (bf_ready),
        .bf_data        (bf_data),
        .bf_tag         (bf_tag),
        .bank_busy_asc  (bank_busy_asc),
        .bank_busy_desc (bank_busy_desc),
        .reply_sent     (reply_sent),
        .wr_asc         (wr_asc),
        .wr_desc        (wr_desc),
        .beat_addr      (beat_addr),
        .beat_data      (beat_data),
        .beat_parity    (beat_parity),
        .desc_beat      (desc_beat),
        .zone_done      (zone_done),
        .cfg_write      (cfg_write),
        .cfg_read       (cfg_read),
        .beat_dropped   (beat_dropped)
    );

    mcc_config u_config (
        .clk          (clk),
        .rst_n        (unit_rst_n),
        .scan_en      (scan_en),
        .cfg_write    (cfg_write),
        .cfg_read     (cfg_read),
        .cfg_address  (beat_data[39:32]),
        .cfg_data     (beat_data[7:0]),
        .zone_done    (zone_done),
        .zone_parity  (beat_parity),
        .beat_dropped (beat_dropped),
        .offsets0     (offsets0),
        .offsets1     (offsets1),
        .reply_valid  (reply_valid),
        .reply_data   (reply_data),
        .reply_ready  (reply_ready),
        .reply_sent   (reply_sent)
    );

    mcc_correlator #(
        .CORR_WIDTH (CORR_WIDTH)
    ) u_correlator (
        .clk          (clk),
        .rst_n        (unit_rst_n),
        .scan_en      (scan_en),
        .desc_beat    (desc_beat),
        .beat_parity  (beat_parity),
        .beat_addr    (beat_addr),
        .beat_data    (beat_data),
        .asc_rd       (corr_asc_rd),
        .asc_rd_addr  (corr_asc_rd_addr),
        .asc_data0    (asc_data0),
        .asc_data1    (asc_data1),
        .corr_rd      (corr_rd),
        .corr_rd_addr (corr_rd_addr),
        .corr_data0   (corr_data0),
        .corr_data1   (corr_data1),
        .corr_wr      (corr_wr),
        .corr_wr_addr (corr_wr_addr),
        .corr_wr_data (corr_wr_data),
        .sum0_valid   (sum0_valid),
        .sum0_parity  (sum0_parity),
        .sum0_data    (sum0_data)
    );

    // DRAIN SIDE
    wire         phi_valid;
    wire         phi_parity;
    wire [27:0]  phi_data;
    wire         phi_take;
    wire         pair_space;
    wire         pair_start;
    wire         drain_clk;
    wire [63:0]  sample_word;
    wire [15:0]  theta0;
    wire [15:0]  theta1;
    wire         sample_valid;
    wire [17:0]  rotated_i0;
    wire [17:0]  rotated_q0;
    wire [17:0]  rotated_i1;
    wire [17:0]  rotated_q1;
    wire         pair_valid;
    wire [63:0]  pair_data;

    mcc_phase u_phase (
        .clk          (clk),
        .rst_n        (unit_rst_n),
        .scan_en      (scan_en),
        .zone_done    (zone_done),
        .zone_parity  (beat_parity),
        .corr_rd      (phase_rd),
        .corr_rd_addr (phase_rd_addr),
        .corr_data0   (corr_data0),
        .corr_data1   (corr_data1),
        .sum0_valid   (sum0_valid),
        .sum0_parity  (sum0_parity),
        .sum0_data    (sum0_data),
        .phi_valid    (phi_valid),
        .phi_parity   (phi_parity),
        .phi_data     (phi_data),
        .phi_take     (phi_take)
    );

    mcc_drain u_drain (
        .clk            (clk),
        .rst_n          (unit_rst_n),
        .scan_en        (scan_en),
        .zone_done      (zone_done),
        .zone_parity    (beat_parity),
        .bank_busy_asc  (bank_busy_asc),
        .bank_busy_desc (bank_busy_desc),
        .rd_asc         (drain_rd_asc),
        .rd_desc        (drain_rd_desc),
        .rd_addr        (drain_rd_addr),
        .asc_data0      (asc_data0),
        .asc_data1      (asc_data1),
        .desc_data0     (desc_data0),
        .desc_data1     (desc_data1),
        .offsets0       (offsets0),
        .offsets1       (offsets1),
        .phi_valid      (phi_valid),
        .phi_parity     (phi_parity),
        .phi_data       (phi_data),
        .phi_take       (phi_take),
        .pair_space     (pair_space),
        .pair_start     (pair_start),
        .datapath_clk   (drain_clk),
        .sample_word    (sample_word),
        .theta0         (theta0),
        .theta1         (theta1),
        .sample_valid   (sample_valid)
    );

    mcc_rotator u_rotator0 (
        .clk       (drain_clk),
        .sample_i  (sample_word[15:0]),
        .sample_q  (sample_word[31:16]),
        .theta     (theta0),
        .rotated_i (rotated_i0),
        .rotated_q (rotated_q0)
    );

    mcc_rotator u_rotator1 (
        .clk       (drain_clk),
        .sample_i  (sample_word[47:32]),
        .sample_q  (sample_word[63:48]),
        .theta     (theta1),
        .rotated_i (rotated_i1),
        .rotated_q (rotated_q1)
    );

    mcc_accumulator u_accumulator (
        .clk          (clk),
        .datapath_clk (drain_clk),
        .rst_n        (unit_rst_n),
        .sample_valid (sample_valid),
        .rotated_i0   (rotated_i0),
        .rotated_q0   (rotated_q0),
        .rotated_i1   (rotated_i1),
        .rotated_q1   (rotated_q1),
        .pair_valid   (pair_valid),
        .pair_data    (pair_data)
    );

    mcc_output u_output (
        .clk         (clk),
        .rst_n       (unit_rst_n),
        .bist_mode   (bist_mode),
        .pair_start  (pair_start),
        .pair_space  (pair_space),
        .pair_valid  (pair_valid),
        .pair_data   (pair_data),
        .reply_valid (reply_valid),
        .reply_data  (reply_data),
        .reply_ready (reply_ready),
        .fp_valid    (fp_valid),
        .fp_ready    (fp_ready),
        .fp_data     (fp_data),
        .fp_tag      (fp_tag)
    );

    // SELF-TEST
    mcc_bist u_bist (
        .clk          (clk),
        .rst_n        (unit_rst_n),
        .scan_en      (scan_en),
        .bist_mode    (bist_mode),
        .bank_write   (bist_bank_write),
        .bank_read    (bist_bank_read),
        .corr_write   (bist_corr_write),
        .corr_read    (bist_corr_read),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bank_check   (bist_bank_check),
        .corr_check   (bist_corr_check),
        .bist_expect  (bist_expect),
        .mismatch     (bist_mismatch),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    // IMAGE BANKS
    // The correlator and the drain never read the same bank in one cycle, so each bank ORs their requests.
    mcc_bank u_asc0 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (wr_asc[0]),
        .wr_addr       (beat_addr),
        .wr_data       (beat_data),
        .rd_en         (corr_asc_rd[0] | drain_rd_asc[0]),
        .rd_addr       (corr_asc_rd[0] ? corr_asc_rd_addr : drain_rd_addr),
        .rd_data       (asc_data0),
        .bist_write    (bist_bank_write),
        .bist_read     (bist_bank_read),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_bank_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[0])
    );

    mcc_bank u_asc1 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (wr_asc[1]),
        .wr_addr       (beat_addr),
        .wr_data       (beat_data),
        .rd_en         (corr_asc_rd[1] | drain_rd_asc[1]),
        .rd_addr       (corr_asc_rd[1] ? corr_asc_rd_addr : drain_rd_addr),
        .rd_data       (asc_data1),
        .bist_write    (bist_bank_write),
        .bist_read     (bist_bank_read),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_bank_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[1])
    );

    mcc_bank u_desc0 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (wr_desc[0]),
        .wr_addr       (beat_addr),
        .wr_data       (beat_data),
        .rd_en         (drain_rd_desc[0]),
        .rd_addr       (drain_rd_addr),
        .rd_data       (desc_data0),
        .bist_write    (bist_bank_write),
        .bist_read     (bist_bank_read),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_bank_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[2])
    );

    mcc_bank u_desc1 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (wr_desc[1]),
        .wr_addr       (beat_addr),
        .wr_data       (beat_data),
        .rd_en         (drain_rd_desc[1]),
        .rd_addr       (drain_rd_addr),
        .rd_data       (desc_data1),
        .bist_write    (bist_bank_write),
        .bist_read     (bist_bank_read),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_bank_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[3])
    );

    // CORRELATION MEMORIES
    // The correlator and the phase estimator never read the same set in one cycle, so each set ORs their requests.
    mcc_corr_ram u_corr0_0 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (corr_wr[0]),
        .wr_addr       (corr_wr_addr),
        .wr_data       (corr_wr_data[31:0]),
        .rd_en         (corr_rd[0] | phase_rd[0]),
        .rd_addr       (corr_rd[0] ? corr_rd_addr : phase_rd_addr),
        .rd_data       (corr_data0[31:0]),
        .bist_write    (bist_corr_write),
        .bist_read     (bist_corr_read),
        .bist_addr     (bist_addr[7:0]),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_corr_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[4])
    );

    mcc_corr_ram u_corr0_1 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (corr_wr[0]),
        .wr_addr       (corr_wr_addr),
        .wr_data       (corr_wr_data[63:32]),
        .rd_en         (corr_rd[0] | phase_rd[0]),
        .rd_addr       (corr_rd[0] ? corr_rd_addr : phase_rd_addr),
        .rd_data       (corr_data0[63:32]),
        .bist_write    (bist_corr_write),
        .bist_read     (bist_corr_read),
        .bist_addr     (bist_addr[7:0]),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_corr_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[5])
    );

    mcc_corr_ram u_corr0_2 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (corr_wr[0]),
        .wr_addr       (corr_wr_addr),
        .wr_data       (corr_wr_data[95:64]),
        .rd_en         (corr_rd[0] | phase_rd[0]),
        .rd_addr       (corr_rd[0] ? corr_rd_addr : phase_rd_addr),
        .rd_data       (corr_data0[95:64]),
        .bist_write    (bist_corr_write),
        .bist_read     (bist_corr_read),
        .bist_addr     (bist_addr[7:0]),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_corr_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[6])
    );

    mcc_corr_ram u_corr1_0 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (corr_wr[1]),
        .wr_addr       (corr_wr_addr),
        .wr_data       (corr_wr_data[31:0]),
        .rd_en         (corr_rd[1] | phase_rd[1]),
        .rd_addr       (corr_rd[1] ? corr_rd_addr : phase_rd_addr),
        .rd_data       (corr_data1[31:0]),
        .bist_write    (bist_corr_write),
        .bist_read     (bist_corr_read),
        .bist_addr     (bist_addr[7:0]),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_corr_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[7])
    );

    mcc_corr_ram u_corr1_1 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (corr_wr[1]),
        .wr_addr       (corr_wr_addr),
        .wr_data       (corr_wr_data[63:32]),
        .rd_en         (corr_rd[1] | phase_rd[1]),
        .rd_addr       (corr_rd[1] ? corr_rd_addr : phase_rd_addr),
        .rd_data       (corr_data1[63:32]),
        .bist_write    (bist_corr_write),
        .bist_read     (bist_corr_read),
        .bist_addr     (bist_addr[7:0]),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_corr_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[8])
    );

    mcc_corr_ram u_corr1_2 (
        .clk           (clk),
        .rst_n         (unit_rst_n),
        .scan_mode     (scan_mode),
        .bist_mode     (bist_mode),
        .wr_en         (corr_wr[1]),
        .wr_addr       (corr_wr_addr),
        .wr_data       (corr_wr_data[95:64]),
        .rd_en         (corr_rd[1] | phase_rd[1]),
        .rd_addr       (corr_rd[1] ? corr_rd_addr : phase_rd_addr),
        .rd_data       (corr_data1[95:64]),
        .bist_write    (bist_corr_write),
        .bist_read     (bist_corr_read),
        .bist_addr     (bist_addr[7:0]),
        .bist_pattern  (bist_pattern),
        .bist_check    (bist_corr_check),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[9])
    );

endmodule
