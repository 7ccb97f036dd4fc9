// Laser phase accumulator

module pce_phase (
    input  wire        clk_step,
    input  wire        clk_sum,
    input  wire        clk_table,
    input  wire        clk_sign,
    input  wire        clk_state,
    input  wire        rst,
    input  wire [15:0] phase_inc,
    input  wire [3:0]  phase_walk,
    input  wire        load_seed,
    input  wire [15:0] seed,
    output wire [11:0] cosine,
    output wire [11:0] sine
);

    localparam [15:0] DEFAULT_SEED = 16'h5eed;

    // Period state
    reg [15:0] current_phase;
    reg [11:0] phase_cosine;
    reg [11:0] phase_sine;

    // Steps towards the next period
    reg [15:0] phase_step;
    reg [15:0] next_phase;
    reg [10:0] cosine_magnitude;
    reg [10:0] sine_magnitude;
    reg        cosine_negative;
    reg        sine_negative;
    reg [11:0] next_cosine;
    reg [11:0] next_sine;

    wire [15:0] lfsr;
    wire [3:0]  walk_nibble;
    wire [15:0] walk_base;
    wire [2:0]  walk_shift;
    wire [15:0] walk;
    wire [1:0]  quadrant;
    wire [6:0]  angle_index;
    wire [6:0]  mirror_index;

    // Quarter-wave sine table, round(2047 * sin(2 pi i / 256))
    // Index 64 reads the peak, so the mirrored index 64 - i needs no exception
    // at i = 0.
    function [10:0] quarter_sine;
        input [6:0] index;
        begin
            case (index)
                7'd0: quarter_sine = 11'd0;
                7'd1: quarter_sine = 11'd50;
                7'd2: quarter_sine = 11'd100;
                7'd3: quarter_sine = 11'd151;
                7'd4: quarter_sine = 11'd201;
                7'd5: quarter_sine = 11'd251;
                7'd6: quarter_sine = 11'd300;
                7'd7: quarter_sine = 11'd350;
                7'd8: quarter_sine = 11'd399;
                7'd9: quarter_sine = 11'd449;
                7'd10: quarter_sine = 11'd497;
                7'd11: quarter_sine = 11'd546;
                7'd12: quarter_sine = 11'd594;
                7'd13: quarter_sine = 11'd642;
                7'd14: quarter_sine = 11'd690;
                7'd15: quarter_sine = 11'd737;
                7'd16: quarter_sine = 11'd783;
                7'd17: quarter_sine = 11'd830;
                7'd18: quarter_sine = 11'd875;
                7'd19: quarter_sine = 11'd920;
                7'd20: quarter_sine = 11'd965;
                7'd21: quarter_sine = 11'd1009;
                7'd22: quarter_sine = 11'd1052;
                7'd23: quarter_sine = 11'd1095;
                7'd24: quarter_sine = 11'd1137;
                7'd25: quarter_sine = 11'd1179;
                7'd26: quarter_sine = 11'd1219;
                7'd27: quarter_sine = 11'd1259;
                7'd28: quarter_sine = 11'd1299;
                7'd29: quarter_sine = 11'd1337;
                7'd30: quarter_sine = 11'd1375;
                7'd31: quarter_sine = 11'd1411;
                7'd32: quarter_sine = 11'd1447;
                7'd33: quarter_sine = 11'd1483;
                7'd34: quarter_sine = 11'd1517;
                7'd35: quarter_sine = 11'd1550;
                7'd36: quarter_sine = 11'd1582;
                7'd37: quarter_sine = 11'd1614;
                7'd38: quarter_sine = 11'd1644;
                7'd39: quarter_sine = 11'd1674;
                7'd40: quarter_sine = 11'd1702;
                7'd41: quarter_sine = 11'd1729;
                7'd42: quarter_sine = 11'd1756;
                7'd43: quarter_sine = 11'd1781;
                7'd44: quarter_sine = 11'd1805;
                7'd45: quarter_sine = 11'd1828;
                7'd46: quarter_sine = 11'd1850;
                7'd47: quarter_sine = 11'd1871;
                7'd48: quarter_sine = 11'd1891;
                7'd49: quarter_sine = 11'd1910;
                7'd50: quarter_sine = 11'd1927;
                7'd51: quarter_sine = 11'd1944;
                7'd52: quarter_sine = 11'd1959;
                7'd53: quarter_sine = 11'd1973;
                7'd54: quarter_sine = 11'd1986;
                7'd55: quarter_sine = 11'd1997;
                7'd56: quarter_sine = 11'd2008;
                7'd57: quarter_sine = 11'd2017;
                7'd58: quarter_sine = 11'd2025;
                7'd59: quarter_sine = 11'd2032;
                7'd60: quarter_sine = 11'd2037;
                7'd61: quarter_sine = 11'd2041;
                7'd62: quarter_sine = 11'd2045;
                7'd63: quarter_sine = 11'd2046;
                default: quarter_sine = 11'd2047;
            endcase
        end
    endfunction

    // Random walk from the low LFSR nibble
    // The nibble reads as ones' complement, -7 to 7: adding its top bit to the
    // two's complement value makes 1111 read 0, so the step has zero mean over
    // the LFSR cycle.
    assign walk_nibble = lfsr[3:0] + {3'd0, lfsr[3]};
    assign walk_base = (phase_walk == 4'd0) ? 16'd0 : {{12{walk_nibble[3]}}, walk_nibble};
    assign walk_shift = phase_walk[2:0] - 3'd1;
    assign walk = walk_base << walk_shift;

    // Add the increment and the walk in two steps
    // Step j loads only at the adv edge with pos j, and at every reset edge. Its
    // inputs hold still from one boundary to the next.
    always @(posedge clk_step) begin
        phase_step <= phase_inc + walk;
    end

    always @(posedge clk_sum) begin
        next_phase <= current_phase + phase_step;
    end

    // Look up both quadrant magnitudes
    assign quadrant = next_phase[15:14];
    assign angle_index = {1'b0, next_phase[13:8]};
    assign mirror_index = 7'd64 - angle_index;

    always @(posedge clk_table) begin
        sine_magnitude <= quarter_sine(quadrant[0] ? mirror_index : angle_index);
        cosine_magnitude <= quarter_sine(quadrant[0] ? angle_index : mirror_index);
        sine_negative <= quadrant[1];
        cosine_negative <= quadrant[1] ^ quadrant[0];
    end

    // Apply the signs
    always @(posedge clk_sign) begin
        next_sine <= sine_negative ? 12'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
        next_cosine <= cosine_negative ? 12'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    end

    // Load the next period at the boundary edge
    always @(posedge clk_state) begin
        if (rst) begin
            current_phase <= 16'd0;
            phase_cosine <= 12'd2047;
            phase_sine <= 12'd0;
        end else begin
            current_phase <= next_phase;
            phase_cosine <= next_cosine;
            phase_sine <= next_sine;
        end
    end

    // Random source, stepped at the boundary edge
    pce_lfsr #(
        .DEFAULT_SEED(DEFAULT_SEED)
    ) random_source (
        .clk(clk_state),
        .rst(rst),
        .step(1'b1),
        .load_seed(load_seed),
        .seed(seed),
        .value(lfsr)
    );

    assign cosine = phase_cosine;
    assign sine = phase_sine;

endmodule
