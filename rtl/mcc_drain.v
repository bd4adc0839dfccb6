// Drain sequencer: reads each pixel pair's sixteen bank words and sets up their rotations.
module mcc_drain (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         zone_done,
    input  wire         zone_parity,
    output reg  [1:0]   bank_busy_asc,
    output reg  [1:0]   bank_busy_desc,

    output reg  [1:0]   rd_asc,
    output reg  [1:0]   rd_desc,
    output wire [10:0]  rd_addr,
    input  wire [63:0]  asc_data0,
    input  wire [63:0]  asc_data1,
    input  wire [63:0]  desc_data0,
    input  wire [63:0]  desc_data1,
    input  wire [127:0] offsets0,
    input  wire [127:0] offsets1,

    input  wire         phi_valid,
    input  wire         phi_parity,
    input  wire [27:0]  phi_data,       // {phi1, phi0}
    output wire         phi_take,

    input  wire         pair_space,
    output wire         pair_start,

    output wire         datapath_clk,
    output reg  [63:0]  sample_word,    // {Q1, I1, Q0, I0}
    output reg  [15:0]  theta0,
    output reg  [15:0]  theta1,
    output wire         sample_valid
);

    localparam ROTATOR_STAGES = 9;      // pipeline depth of mcc_rotator

    // READ ISSUE
    reg        issuing;
    reg [3:0]  word;                    // slot of the word being read
    reg [7:0]  pair;
    reg        parity;

    // READ PIPELINE
    reg        read_valid;
    reg [3:0]  read_word;
    reg        read_parity;
    reg        data_valid;
    reg        data_desc;
    reg        data_parity;
    reg        sample_loaded;
    reg [ROTATOR_STAGES:1] rotate_valid;

    // ANGLE DATAPATH
    reg [13:0] phi0;
    reg [13:0] phi1;
    reg [7:0]  offset;

    wire         pair_end;
    wire         next_issuing;
    wire [3:0]   next_word;
    wire         next_parity;
    wire         last_word;
    wire [127:0] offsets;
    wire [21:0]  turn0;
    wire [21:0]  turn1;

    // READ ISSUE
    // Once started, a pair's sixteen reads go out on consecutive cycles, ascending slots first.
    assign pair_end = ~issuing | (word == 4'd15);
    assign pair_start = pair_end & phi_valid & pair_space;
    assign next_issuing = pair_start | ~pair_end;
    assign next_word = pair_start ? 4'd0 : (issuing ? word + 4'd1 : word);
    assign next_parity = pair_start ? phi_parity : parity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            word <= 4'd0;
            pair <= 8'd0;
            parity <= 1'b0;
            rd_asc <= 2'b00;
            rd_desc <= 2'b00;
        end else begin
            issuing <= next_issuing;
            word <= next_word;
            parity <= next_parity;
            if (issuing & (word == 4'd15)) begin
                pair <= pair + 8'd1;
            end
            rd_asc[0] <= next_issuing & ~next_word[3] & ~next_parity;
            rd_asc[1] <= next_issuing & ~next_word[3] & next_parity;
            rd_desc[0] <= next_issuing & next_word[3] & ~next_parity;
            rd_desc[1] <= next_issuing & next_word[3] & next_parity;
        end
    end

    assign rd_addr = {word[2:0], pair};

    // BANK BUSY
    // A flag drops at the edge at which the bank takes the zone's last read of it, so the first
    // write after it cannot meet that read.
    assign last_word = (rd_addr == 11'd2047);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_busy_asc <= 2'b00;
            bank_busy_desc <= 2'b00;
        end else begin
            bank_busy_asc[0] <= (zone_done & ~zone_parity) | (bank_busy_asc[0] & ~(rd_asc[0] & last_word));
            bank_busy_asc[1] <= (zone_done & zone_parity) | (bank_busy_asc[1] & ~(rd_asc[1] & last_word));
            bank_busy_desc[0] <= (zone_done & ~zone_parity) | (bank_busy_desc[0] & ~(rd_desc[0] & last_word));
            bank_busy_desc[1] <= (zone_done & zone_parity) | (bank_busy_desc[1] & ~(rd_desc[1] & last_word));
        end
    end

    // READ PIPELINE
    // The bank takes a read at the edge after the request and its read register one edge later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_word <= 4'd0;
            read_parity <= 1'b0;
            data_valid <= 1'b0;
            data_desc <= 1'b0;
            data_parity <= 1'b0;
            sample_loaded <= 1'b0;
            rotate_valid <= {ROTATOR_STAGES{1'b0}};
        end else begin
            read_valid <= issuing;
            read_word <= word;
            read_parity <= parity;
            data_valid <= read_valid;
            data_desc <= read_word[3];
            data_parity <= read_parity;
            sample_loaded <= data_valid;
            rotate_valid <= {rotate_valid[ROTATOR_STAGES-1:1], sample_loaded};
        end
    end

    assign sample_valid = rotate_valid[ROTATOR_STAGES];

    // DATAPATH CLOCK GATE
    mcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_valid | data_valid | sample_loaded | (|rotate_valid)),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // ROTATION ANGLE
    // The pair's phi is taken from the queue when its first word reaches the angle stage.
    assign phi_take = read_valid & (read_word == 4'd0);
    assign offsets = read_parity ? offsets1 : offsets0;

    always @(posedge datapath_clk) begin
        offset <= offsets[8*read_word+:8];
        if (phi_take) begin
            phi0 <= phi_data[13:0];
            phi1 <= phi_data[27:14];
        end
    end

    assign turn0 = $signed(phi0) * $signed(offset) + 22'sd1;
    assign turn1 = $signed(phi1) * $signed(offset) + 22'sd1;

    // SAMPLE AND ANGLE REGISTERS
    always @(posedge datapath_clk) begin
        theta0 <= turn0[16:1];
        theta1 <= turn1[16:1];
        case ({data_desc, data_parity})
            2'b00: sample_word <= asc_data0;
            2'b01: sample_word <= asc_data1;
            2'b10: sample_word <= desc_data0;
            default: sample_word <= desc_data1;
        endcase
    end

endmodule
