// Pair correlator: multiplies each descending sample by the conjugate of its ascending partner and accumulates per pixel.
module mcc_correlator #(
    parameter CORR_WIDTH = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        desc_beat,
    input  wire        beat_parity,
    input  wire [10:0] beat_addr,       // descending slot in half, pixel pair
    input  wire [63:0] beat_data,

    output wire [1:0]  asc_rd,
    output wire [10:0] asc_rd_addr,
    input  wire [63:0] asc_data0,
    input  wire [63:0] asc_data1,

    output wire [1:0]  corr_rd,
    output wire [7:0]  corr_rd_addr,
    input  wire [95:0] corr_data0,
    input  wire [95:0] corr_data1,

    output reg  [1:0]  corr_wr,
    output reg  [7:0]  corr_wr_addr,
    output reg  [95:0] corr_wr_data,

    output reg         sum0_valid,
    output reg         sum0_parity,
    output wire [95:0] sum0_data
);

    localparam W = CORR_WIDTH;
    localparam PRODUCT_WIDTH = 2 * W;
    localparam TERM_WIDTH = 2 * W + 1;
    localparam DROP = 2 * W - 20;
    localparam LOW = W / 2;               // ascending bits in the unsigned partial product
    localparam HIGH = W - LOW;
    localparam [TERM_WIDTH-1:0] HALF = (2 ** DROP) / 2;

    reg             operand_valid;
    reg             aligned_valid;
    reg             selected_valid;
    reg             partial_valid;
    reg             product_valid;
    reg             term_valid;
    reg             operand_parity;
    reg             aligned_parity;
    reg             selected_parity;
    reg             partial_parity;
    reg             product_parity;
    reg             term_parity;

    reg [4*W-1:0]   operand_desc;
    reg [4*W-1:0]   aligned_desc;
    reg [4*W-1:0]   selected_desc;
    reg [4*W-1:0]   selected_asc;
    reg [2:0]       operand_slot;
    reg [2:0]       aligned_slot;
    reg [2:0]       selected_slot;
    reg [2:0]       partial_slot;
    reg [2:0]       product_slot;
    reg [2:0]       term_slot;
    reg [7:0]       operand_pair;
    reg [7:0]       aligned_pair;
    reg [7:0]       selected_pair;
    reg [7:0]       partial_pair;
    reg [7:0]       product_pair;
    reg [7:0]       term_pair;
    reg [95:0]      selected_sum;
    reg [95:0]      partial_sum;

    reg signed [W+HIGH-1:0] partial_ii0_high;
    reg signed [W+LOW-1:0]  partial_ii0_low;
    reg signed [W+HIGH-1:0] partial_qq0_high;
    reg signed [W+LOW-1:0]  partial_qq0_low;
    reg signed [W+HIGH-1:0] partial_qi0_high;
    reg signed [W+LOW-1:0]  partial_qi0_low;
    reg signed [W+HIGH-1:0] partial_iq0_high;
    reg signed [W+LOW-1:0]  partial_iq0_low;
    reg signed [W+HIGH-1:0] partial_ii1_high;
    reg signed [W+LOW-1:0]  partial_ii1_low;
    reg signed [W+HIGH-1:0] partial_qq1_high;
    reg signed [W+LOW-1:0]  partial_qq1_low;
    reg signed [W+HIGH-1:0] partial_qi1_high;
    reg signed [W+LOW-1:0]  partial_qi1_low;
    reg signed [W+HIGH-1:0] partial_iq1_high;
    reg signed [W+LOW-1:0]  partial_iq1_low;

    reg [PRODUCT_WIDTH-1:0] product_ii0;
    reg [PRODUCT_WIDTH-1:0] product_qq0;
    reg [PRODUCT_WIDTH-1:0] product_qi0;
    reg [PRODUCT_WIDTH-1:0] product_iq0;
    reg [PRODUCT_WIDTH-1:0] product_ii1;
    reg [PRODUCT_WIDTH-1:0] product_qq1;
    reg [PRODUCT_WIDTH-1:0] product_qi1;
    reg [PRODUCT_WIDTH-1:0] product_iq1;
    reg [95:0]              previous_sum;
    reg [95:0]              term_previous;
    reg [20:0]              term_real0;
    reg [20:0]              term_imag0;
    reg [20:0]              term_real1;
    reg [20:0]              term_imag1;

    wire            datapath_clk;

    wire signed [W-1:0] desc_i0;
    wire signed [W-1:0] desc_q0;
    wire signed [W-1:0] desc_i1;
    wire signed [W-1:0] desc_q1;
    wire signed [W-1:0] asc_i0;
    wire signed [W-1:0] asc_q0;
    wire signed [W-1:0] asc_i1;
    wire signed [W-1:0] asc_q1;
    wire signed [HIGH-1:0] asc_i0_high;
    wire signed [HIGH-1:0] asc_q0_high;
    wire signed [HIGH-1:0] asc_i1_high;
    wire signed [HIGH-1:0] asc_q1_high;
    wire signed [LOW:0]    asc_i0_low;
    wire signed [LOW:0]    asc_q0_low;
    wire signed [LOW:0]    asc_i1_low;
    wire signed [LOW:0]    asc_q1_low;

    wire [TERM_WIDTH-1:0] real0_term;
    wire [TERM_WIDTH-1:0] imag0_term;
    wire [TERM_WIDTH-1:0] real1_term;
    wire [TERM_WIDTH-1:0] imag1_term;
    wire [20:0]           real0_round;
    wire [20:0]           imag0_round;
    wire [20:0]           real1_round;
    wire [20:0]           imag1_round;

    // READ REQUESTS
    // Descending slot 8+j pairs with ascending slot 7-j, and slot 8 starts the sums without a read.
    assign asc_rd[0] = desc_beat & ~beat_parity;
    assign asc_rd[1] = desc_beat & beat_parity;
    assign asc_rd_addr = {~beat_addr[10:8], beat_addr[7:0]};
    assign corr_rd[0] = desc_beat & (beat_addr[10:8] != 3'd0) & ~beat_parity;
    assign corr_rd[1] = desc_beat & (beat_addr[10:8] != 3'd0) & beat_parity;
    assign corr_rd_addr = beat_addr[7:0];

    // CONTROL PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            aligned_valid <= 1'b0;
            selected_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
            term_valid <= 1'b0;
            corr_wr <= 2'b00;
            sum0_valid <= 1'b0;
        end else begin
            operand_valid <= desc_beat;
            aligned_valid <= operand_valid;
            selected_valid <= aligned_valid;
            partial_valid <= selected_valid;
            product_valid <= partial_valid;
            term_valid <= product_valid;
            corr_wr[0] <= term_valid & ~term_parity;
            corr_wr[1] <= term_valid & term_parity;
            sum0_valid <= term_valid & (term_slot == 3'd7) & (term_pair == 8'd0);
        end
    end

    // DATAPATH CLOCK GATE
    mcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (desc_beat | operand_valid | aligned_valid | selected_valid | partial_valid | product_valid | term_valid),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // OPERAND AND ALIGN STAGES
    // The descending operands wait two cycles for the ascending word to reach its read register.
    always @(posedge datapath_clk) begin
        operand_parity <= beat_parity;
        operand_slot <= beat_addr[10:8];
        operand_pair <= beat_addr[7:0];
        operand_desc <= {beat_data[63:64-W], beat_data[47:48-W], beat_data[31:32-W], beat_data[15:16-W]};
        aligned_parity <= operand_parity;
        aligned_slot <= operand_slot;
        aligned_pair <= operand_pair;
        aligned_desc <= operand_desc;
    end

    // SELECT STAGE
    // The parity multiplexers get a cycle of their own, because the read registers sit at the far macro edges.
    always @(posedge datapath_clk) begin
        selected_parity <= aligned_parity;
        selected_slot <= aligned_slot;
        selected_pair <= aligned_pair;
        selected_desc <= aligned_desc;
        if (aligned_parity) begin
            selected_asc <= {asc_data1[63:64-W], asc_data1[47:48-W], asc_data1[31:32-W], asc_data1[15:16-W]};
        end else begin
            selected_asc <= {asc_data0[63:64-W], asc_data0[47:48-W], asc_data0[31:32-W], asc_data0[15:16-W]};
        end
        if (aligned_slot == 3'd0) begin
            selected_sum <= 96'd0;
        end else if (aligned_parity) begin
            selected_sum <= corr_data1;
        end else begin
            selected_sum <= corr_data0;
        end
    end

    // PARTIAL PRODUCTS
    // Each multiplier is split over two stages at half the ascending operand, because its cells spread over the
    // channels round the correlation macros and one stage missed the period by 3 ns once routed.
    assign desc_i0 = selected_desc[W-1:0];
    assign desc_q0 = selected_desc[2*W-1:W];
    assign desc_i1 = selected_desc[3*W-1:2*W];
    assign desc_q1 = selected_desc[4*W-1:3*W];
    assign asc_i0 = selected_asc[W-1:0];
    assign asc_q0 = selected_asc[2*W-1:W];
    assign asc_i1 = selected_asc[3*W-1:2*W];
    assign asc_q1 = selected_asc[4*W-1:3*W];
    assign asc_i0_high = asc_i0[W-1:LOW];
    assign asc_q0_high = asc_q0[W-1:LOW];
    assign asc_i1_high = asc_i1[W-1:LOW];
    assign asc_q1_high = asc_q1[W-1:LOW];
    assign asc_i0_low = {1'b0, asc_i0[LOW-1:0]};
    assign asc_q0_low = {1'b0, asc_q0[LOW-1:0]};
    assign asc_i1_low = {1'b0, asc_i1[LOW-1:0]};
    assign asc_q1_low = {1'b0, asc_q1[LOW-1:0]};

    always @(posedge datapath_clk) begin
        partial_parity <= selected_parity;
        partial_slot <= selected_slot;
        partial_pair <= selected_pair;
        partial_ii0_high <= desc_i0 * asc_i0_high;
        partial_ii0_low <= desc_i0 * asc_i0_low;
        partial_qq0_high <= desc_q0 * asc_q0_high;
        partial_qq0_low <= desc_q0 * asc_q0_low;
        partial_qi0_high <= desc_q0 * asc_i0_high;
        partial_qi0_low <= desc_q0 * asc_i0_low;
        partial_iq0_high <= desc_i0 * asc_q0_high;
        partial_iq0_low <= desc_i0 * asc_q0_low;
        partial_ii1_high <= desc_i1 * asc_i1_high;
        partial_ii1_low <= desc_i1 * asc_i1_low;
        partial_qq1_high <= desc_q1 * asc_q1_high;
        partial_qq1_low <= desc_q1 * asc_q1_low;
        partial_qi1_high <= desc_q1 * asc_i1_high;
        partial_qi1_low <= desc_q1 * asc_i1_low;
        partial_iq1_high <= desc_i1 * asc_q1_high;
        partial_iq1_low <= desc_i1 * asc_q1_low;
        partial_sum <= selected_sum;
    end

    // PRODUCT STAGE
    always @(posedge datapath_clk) begin
        product_parity <= partial_parity;
        product_slot <= partial_slot;
        product_pair <= partial_pair;
        product_ii0 <= (partial_ii0_high <<< LOW) + partial_ii0_low;
        product_qq0 <= (partial_qq0_high <<< LOW) + partial_qq0_low;
        product_qi0 <= (partial_qi0_high <<< LOW) + partial_qi0_low;
        product_iq0 <= (partial_iq0_high <<< LOW) + partial_iq0_low;
        product_ii1 <= (partial_ii1_high <<< LOW) + partial_ii1_low;
        product_qq1 <= (partial_qq1_high <<< LOW) + partial_qq1_low;
        product_qi1 <= (partial_qi1_high <<< LOW) + partial_qi1_low;
        product_iq1 <= (partial_iq1_high <<< LOW) + partial_iq1_low;
        previous_sum <= partial_sum;
    end

    // ROUND
    // Half an LSB is added before the low bits are dropped, so weak echoes carry no bias towards minus.
    // The rounded terms get a register stage of their own, ahead of the accumulation, because both adds in
    // one cycle missed the period by 4 ns once routed.
    assign real0_term = {product_ii0[PRODUCT_WIDTH-1], product_ii0} + {product_qq0[PRODUCT_WIDTH-1], product_qq0} + HALF;
    assign imag0_term = {product_qi0[PRODUCT_WIDTH-1], product_qi0} - {product_iq0[PRODUCT_WIDTH-1], product_iq0} + HALF;
    assign real1_term = {product_ii1[PRODUCT_WIDTH-1], product_ii1} + {product_qq1[PRODUCT_WIDTH-1], product_qq1} + HALF;
    assign imag1_term = {product_qi1[PRODUCT_WIDTH-1], product_qi1} - {product_iq1[PRODUCT_WIDTH-1], product_iq1} + HALF;
    assign real0_round = real0_term[TERM_WIDTH-1:DROP];
    assign imag0_round = imag0_term[TERM_WIDTH-1:DROP];
    assign real1_round = real1_term[TERM_WIDTH-1:DROP];
    assign imag1_round = imag1_term[TERM_WIDTH-1:DROP];

    always @(posedge datapath_clk) begin
        term_parity <= product_parity;
        term_slot <= product_slot;
        term_pair <= product_pair;
        term_previous <= previous_sum;
        term_real0 <= real0_round;
        term_imag0 <= imag0_round;
        term_real1 <= real1_round;
        term_imag1 <= imag1_round;
    end

    // ACCUMULATE
    always @(posedge datapath_clk) begin
        sum0_parity <= term_parity;
        corr_wr_addr <= term_pair;
        corr_wr_data[23:0] <= term_previous[23:0] + {{3{term_real0[20]}}, term_real0};
        corr_wr_data[47:24] <= term_previous[47:24] + {{3{term_imag0[20]}}, term_imag0};
        corr_wr_data[71:48] <= term_previous[71:48] + {{3{term_real1[20]}}, term_real1};
        corr_wr_data[95:72] <= term_previous[95:72] + {{3{term_imag1[20]}}, term_imag1};
    end

    // PAIR 0 BYPASS
    assign sum0_data = corr_wr_data;

endmodule
