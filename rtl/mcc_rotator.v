// CORDIC rotation of one IQ sample by minus its angle, with unit gain.
module mcc_rotator (
    input  wire        clk,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    input  wire [15:0] theta,
    output reg  [17:0] rotated_i,
    output reg  [17:0] rotated_q
);

    localparam STAGES = 7;              // micro-rotation stages, two steps each

    localparam signed [16:0] GAIN = 17'sd39797;
    localparam signed [16:0] GAIN_HIGH = GAIN >>> 9;
    localparam signed [16:0] GAIN_LOW = GAIN - (GAIN_HIGH <<< 9);
    localparam signed [36:0] HALF = 37'sd131072;

    reg [STAGES:1][20:0]   x_stage;
    reg [STAGES:1][20:0]   y_stage;
    reg [STAGES-1:1][17:0] r_stage;

    wire        [15:0] angle;
    wire               outside;
    wire signed [20:0] start_x;
    wire signed [20:0] start_y;
    wire signed [17:0] start_r;
    wire signed [20:0] last_x;
    wire signed [20:0] last_y;
    reg  signed [28:0] high_i;
    reg  signed [28:0] high_q;
    reg  signed [30:0] low_i;
    reg  signed [30:0] low_q;
    wire signed [36:0] product_i;
    wire signed [36:0] product_q;

    function signed [17:0] angle_step;
        input integer index;
        case (index)
            0: angle_step = 18'sd8192;
            1: angle_step = 18'sd4836;
            2: angle_step = 18'sd2555;
            3: angle_step = 18'sd1297;
            4: angle_step = 18'sd651;
            5: angle_step = 18'sd326;
            6: angle_step = 18'sd163;
            7: angle_step = 18'sd81;
            8: angle_step = 18'sd41;
            9: angle_step = 18'sd20;
            10: angle_step = 18'sd10;
            11: angle_step = 18'sd5;
            12: angle_step = 18'sd3;
            default: angle_step = 18'sd1;
        endcase
    endfunction

    // QUADRANT FOLD
    // Bits 15 and 14 of the angle differ beyond +-90 degrees, where the sample is negated and
    // the angle moved by 180 degrees. Either way the folded angle is angle[14:0] sign-extended.
    assign angle = 16'd0 - theta;
    assign outside = angle[15] ^ angle[14];
    assign start_x = outside ? -{{3{sample_i[15]}}, sample_i, 2'b00} : {{3{sample_i[15]}}, sample_i, 2'b00};
    assign start_y = outside ? -{{3{sample_q[15]}}, sample_q, 2'b00} : {{3{sample_q[15]}}, sample_q, 2'b00};
    assign start_r = {{3{angle[14]}}, angle[14:0]};

    // MICRO-ROTATIONS
    genvar stage;
    generate
        for (stage = 1; stage <= STAGES; stage = stage + 1) begin : pipe
            localparam FIRST = 2 * stage - 2;
            localparam SECOND = 2 * stage - 1;
            wire signed [20:0] x_in;
            wire signed [20:0] y_in;
            wire signed [17:0] r_in;
            wire signed [20:0] x_mid;
            wire signed [20:0] y_mid;
            wire               mid_negative;

            if (stage == 1) begin : head
                assign x_in = start_x;
                assign y_in = start_y;
                assign r_in = start_r;
            end else begin : body
                assign x_in = x_stage[stage-1];
                assign y_in = y_stage[stage-1];
                assign r_in = r_stage[stage-1];
            end

            assign x_mid = r_in[17] ? x_in + (y_in >>> FIRST) : x_in - (y_in >>> FIRST);
            assign y_mid = r_in[17] ? y_in - (x_in >>> FIRST) : y_in + (x_in >>> FIRST);

            always @(posedge clk) begin
                if (mid_negative) begin
                    x_stage[stage] <= x_mid + (y_mid >>> SECOND);
                    y_stage[stage] <= y_mid - (x_mid >>> SECOND);
                end else begin
                    x_stage[stage] <= x_mid - (y_mid >>> SECOND);
                    y_stage[stage] <= y_mid + (x_mid >>> SECOND);
                end
            end

            // The last stage needs only the sign of its middle angle.
            if (stage < STAGES) begin : angle_update
                wire signed [17:0] r_mid;

                assign r_mid = r_in[17] ? r_in + angle_step(FIRST) : r_in - angle_step(FIRST);
                assign mid_negative = r_mid[17];

                always @(posedge clk) begin
                    if (mid_negative) begin
                        r_stage[stage] <= r_mid + angle_step(SECOND);
                    end else begin
                        r_stage[stage] <= r_mid - angle_step(SECOND);
                    end
                end
            end else begin : angle_sign
                assign mid_negative = r_in[17] ? (r_in < -angle_step(FIRST)) : (r_in < angle_step(FIRST));
            end
        end
    endgenerate

    // GAIN CORRECTION
    // The gain is applied in two cycles, as partial products by its upper and lower bits, because one
    // multiplication missed the period by 1.4 ns at global route. The sum is exactly the full product.
    assign last_x = x_stage[STAGES];
    assign last_y = y_stage[STAGES];

    always @(posedge clk) begin
        high_i <= last_x * GAIN_HIGH;
        high_q <= last_y * GAIN_HIGH;
        low_i <= last_x * GAIN_LOW;
        low_q <= last_y * GAIN_LOW;
    end

    assign product_i = (high_i <<< 9) + low_i + HALF;
    assign product_q = (high_q <<< 9) + low_q + HALF;

    always @(posedge clk) begin
        rotated_i <= product_i[35:18];
        rotated_q <= product_q[35:18];
    end

endmodule
