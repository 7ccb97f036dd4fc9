// Polarization drift quaternion

module pce_drift (
    input  wire        clk_rotation,
    input  wire        clk_round,
    input  wire        clk_rotated,
    input  wire        clk_product,
    input  wire        clk_norm,
    input  wire        clk_factor,
    input  wire        clk_state,
    input  wire        rst,
    input  wire [2:0]  pos,
    input  wire [3:0]  drift_step,
    input  wire        load_seed,
    input  wire [15:0] seed,
    output wire [71:0] quaternion
);

    localparam [15:0] DEFAULT_SEED = 16'hace1;
    localparam [71:0] START = {18'd0, 18'd0, 18'd0, 18'd131071};

    // Rotation sums
    // Component k adds three terms, each a quaternion component times one
    // LFSR angle x, y or z, listed here by term index 3k+t.
    //   a: -b*x - c*y - d*z
    //   b:  a*x + c*z - d*y
    //   c:  a*y - b*z + d*x
    //   d:  a*z + b*y - c*x
    localparam ROTATION_WIDTH = 24;
    localparam [23:0] TERM_OPERAND = {2'd2, 2'd1, 2'd0, 2'd3, 2'd1, 2'd0, 2'd3, 2'd2, 2'd0, 2'd3, 2'd2, 2'd1};
    localparam [23:0] TERM_ANGLE = {2'd0, 2'd1, 2'd2, 2'd0, 2'd2, 2'd1, 2'd1, 2'd2, 2'd0, 2'd2, 2'd1, 2'd0};
    localparam [11:0] TERM_NEGATE = 12'b1000_1010_0111;

    // Offsets of the two Booth rows of each of the three terms
    localparam [ROTATION_WIDTH-1:0] ROTATION_OFFSET = 24'd0 - 3 * (24'h5 << 18);

    // Newton products are 18 by 19 bits with nine Booth rows
    // Every product carries the rounding half 2^16. The norm sees four of them,
    // and its bias takes them out again.
    localparam NEWTON_WIDTH = 38;
    localparam [NEWTON_WIDTH-1:0] PRODUCT_OFFSET = 38'd0 - (38'h15555 << 19);
    localparam [NEWTON_WIDTH-1:0] FACTOR_BIAS = (38'd3 << 34) + (38'd1 << 18) + (38'd1 << 17) + 38'd2;

    // Period state
    reg [71:0] state;

    // Norm and Newton factor
    reg [NEWTON_WIDTH-1:0] norm_sum;
    reg [NEWTON_WIDTH-1:0] norm_carry;
    reg [18:0]             factor;

    wire [15:0]               lfsr;
    wire [11:0]               angle;
    wire [ROTATION_WIDTH-1:0] rounding_half;
    wire [4:0]                shift;
    wire [3:0]                fine_shift;
    wire                      use_factor;
    wire [71:0]               rotated_all;
    wire [8*NEWTON_WIDTH-1:0] norm_rows;
    wire [NEWTON_WIDTH-1:0]   next_norm_sum;
    wire [NEWTON_WIDTH-1:0]   next_norm_carry;
    wire [NEWTON_WIDTH-1:0]   flipped_sum;
    wire [NEWTON_WIDTH-1:0]   flipped_carry;
    wire [2*NEWTON_WIDTH-1:0] factor_pair;
    wire [NEWTON_WIDTH-1:0]   scaled_norm;
    wire [71:0]               next_state;

    // Saturate to plus or minus (2^17 - 1)
    function [17:0] limit;
        input [20:0] value;
        begin
            if (value[20:17] == 4'b0000) begin
                limit = value[17:0];
            end else if (value[20:17] == 4'b1111 && value[16:0] != 17'd0) begin
                limit = value[17:0];
            end else if (value[20]) begin
                limit = 18'h20001;
            end else begin
                limit = 18'h1ffff;
            end
        end
    endfunction

    // Angles and rounding of the rotation step
    // An angle is ones4 << (S - 1), the nibble read as ones' complement (-7 to
    // 7, zero mean over the LFSR cycle), so each term is that value times the
    // component, and the sum rounds by 18 - S bits instead of 17. A step of 0
    // clears the nibbles and the rounding half, so the rotation adds nothing.
    assign angle = (drift_step == 4'd0) ? 12'd0 : lfsr[11:0];
    assign rounding_half = (drift_step == 4'd0) ? {ROTATION_WIDTH{1'b0}} : (24'h020000 >> drift_step);
    assign shift = 5'd18 - {1'b0, drift_step};
    assign fine_shift = 4'd8 - drift_step;

    // Square at the pos 3 edge, multiply by the factor at the pos 6 edge
    // The factor stays selected from pos 6 to pos 2, so the multiplicand changes
    // only at the two edges that load a new factor or a new component.
    assign use_factor = (pos >= 3'd6) | (pos <= 3'd2);

    // Each step register loads only at the adv edge with its pos, and at every
    // reset edge. Its inputs hold still from one boundary to the next:
    //   pos 0  rotation sums, carry-save
    //   pos 1  rotation sums added and rounded
    //   pos 2  added to the component, saturated
    //   pos 3  squares, carry-save
    //   pos 4  norm, carry-save
    //   pos 5  Newton factor
    //   pos 6  component times factor, carry-save
    //   pos 7  rounded, saturated, loaded into the state
    genvar component;
    genvar term;
    genvar digit;
    generate
        for (component = 0; component < 4; component = component + 1) begin : rotate
            wire [6*19-1:0]             booth_rows;
            wire [5:0]                  negative;
            wire [1:0]                  last_count;
            wire [7*ROTATION_WIDTH-1:0] rows;
            wire [ROTATION_WIDTH-1:0]   next_sum;
            wire [ROTATION_WIDTH-1:0]   next_carry;
            wire [ROTATION_WIDTH-1:0]   total;
            wire [ROTATION_WIDTH-1:0]   low_mask;
            wire [27:0]                 extended;
            wire [13:0]                 shifted;
            wire [19:0]                 moved;
            reg  [ROTATION_WIDTH-1:0]   rotation_sum;
            reg  [ROTATION_WIDTH-1:0]   rotation_carry;
            reg  [13:0]                 rotation_round;
            reg  [17:0]                 rotated;

            // Booth rows of the three terms
            for (term = 0; term < 3; term = term + 1) begin : product
                localparam INDEX = 3 * component + term;
                localparam OPERAND = TERM_OPERAND[2*INDEX +: 2];
                localparam ANGLE = TERM_ANGLE[2*INDEX +: 2];

                wire [4:0] recoded;

                // The nibble's top bit enters below its lowest Booth digit, which
                // adds it to the two's complement value: sx4 + b[3] is ones4.
                assign recoded = {angle[4*ANGLE +: 4], angle[4*ANGLE+3]};

                for (digit = 0; digit < 2; digit = digit + 1) begin : booth
                    pce_booth_row #(
                        .WIDTH(18)
                    ) generator (
                        .bits(recoded[2*digit +: 3]),
                        .negate(TERM_NEGATE[INDEX]),
                        .multiplicand(state[18*OPERAND +: 18]),
                        .row(booth_rows[19*(2*term+digit) +: 19]),
                        .negative(negative[2*term+digit])
                    );
                end

                assign rows[ROTATION_WIDTH*(2*term) +: ROTATION_WIDTH] = {{(ROTATION_WIDTH-19){1'b0}}, booth_rows[19*(2*term) +: 19]};
                assign rows[ROTATION_WIDTH*(2*term+1) +: ROTATION_WIDTH] = {{(ROTATION_WIDTH-21){1'b0}}, booth_rows[19*(2*term+1) +: 19], 1'b0, negative[2*term]};
            end

            // Count the negative bits of the second digits into the constant row
            assign last_count[0] = negative[1] ^ negative[3] ^ negative[5];
            assign last_count[1] = (negative[1] & negative[3]) | (negative[1] & negative[5]) | (negative[3] & negative[5]);
            assign rows[ROTATION_WIDTH*6 +: ROTATION_WIDTH] = ROTATION_OFFSET | rounding_half | {{(ROTATION_WIDTH-4){1'b0}}, last_count, 2'b00};

            // Compress 7 rows to 5, 4, 3 and 2
            pce_csa_tree #(
                .WIDTH(ROTATION_WIDTH),
                .ROWS(7),
                .OUT_ROWS(2)
            ) rotation_tree (
                .rows(rows),
                .reduced({next_carry, next_sum})
            );

            // pos 0
            always @(posedge clk_rotation) begin
                rotation_sum <= next_sum;
                rotation_carry <= next_carry;
            end

            // Add, shift right by 18 - S and clear the LSB on a tie
            // The sum is below 2^22 in magnitude, so 14 bits hold the shifted value.
            assign total = rotation_sum + rotation_carry;
            assign low_mask = ~({ROTATION_WIDTH{1'b1}} << shift);
            assign extended = {{14{total[ROTATION_WIDTH-1]}}, total[ROTATION_WIDTH-1:10]} >> fine_shift;
            assign shifted = extended[13:0];

            // pos 1
            always @(posedge clk_round) begin
                rotation_round <= {shifted[13:1], shifted[0] & ((total & low_mask) != {ROTATION_WIDTH{1'b0}})};
            end

            // Add the rounded sum to the component
            assign moved = {{2{state[18*component+17]}}, state[18*component +: 18]} + {{6{rotation_round[13]}}, rotation_round};

            // pos 2
            always @(posedge clk_rotated) begin
                rotated <= limit({moved[19], moved});
            end

            assign rotated_all[18*component +: 18] = rotated;
        end

        for (component = 0; component < 4; component = component + 1) begin : newton
            wire [18:0]                recoded;
            wire [18:0]                multiplicand;
            wire [9*20-1:0]            booth_rows;
            wire [8:0]                 negative;
            wire [10*NEWTON_WIDTH-1:0] rows;
            wire [NEWTON_WIDTH-1:0]    next_sum;
            wire [NEWTON_WIDTH-1:0]    next_carry;
            wire [NEWTON_WIDTH-1:0]    total;
            wire [20:0]                rounded;
            reg  [NEWTON_WIDTH-1:0]    partial_sum;
            reg  [NEWTON_WIDTH-1:0]    partial_carry;

            // Square at pos 3, product with the factor at pos 6
            assign recoded = {rotated_all[18*component +: 18], 1'b0};
            assign multiplicand = use_factor ? factor : {rotated_all[18*component+17], rotated_all[18*component +: 18]};

            for (digit = 0; digit < 9; digit = digit + 1) begin : booth
                pce_booth_row #(
                    .WIDTH(19)
                ) generator (
                    .bits(recoded[2*digit +: 3]),
                    .negate(1'b0),
                    .multiplicand(multiplicand),
                    .row(booth_rows[20*digit +: 20]),
                    .negative(negative[digit])
                );

                if (digit == 0) begin : first
                    assign rows[NEWTON_WIDTH*digit +: NEWTON_WIDTH] = {{(NEWTON_WIDTH-20){1'b0}}, booth_rows[20*digit +: 20]};
                end else begin : later
                    assign rows[NEWTON_WIDTH*digit +: NEWTON_WIDTH] = ({{(NEWTON_WIDTH-20){1'b0}}, booth_rows[20*digit +: 20]} << (2*digit)) | ({{(NEWTON_WIDTH-1){1'b0}}, negative[digit-1]} << (2*digit-2));
                end
            end

            // The last negative bit and the rounding half share bit 16
            assign rows[NEWTON_WIDTH*9 +: NEWTON_WIDTH] = PRODUCT_OFFSET | {{(NEWTON_WIDTH-18){1'b0}}, negative[8], ~negative[8], 16'd0};

            // Compress 10 rows to 7, 5, 4, 3 and 2
            pce_csa_tree #(
                .WIDTH(NEWTON_WIDTH),
                .ROWS(10),
                .OUT_ROWS(2)
            ) product_tree (
                .rows(rows),
                .reduced({next_carry, next_sum})
            );

            // pos 3 and pos 6
            always @(posedge clk_product) begin
                partial_sum <= next_sum;
                partial_carry <= next_carry;
            end

            // Pass the square to the norm as two rows
            assign norm_rows[2*NEWTON_WIDTH*component +: 2*NEWTON_WIDTH] = {partial_carry, partial_sum};

            // Add, round half to even by 17 bits and saturate
            assign total = partial_sum + partial_carry;
            assign rounded = {total[37:18], total[17] & (total[16:0] != 17'd0)};
            assign next_state[18*component +: 18] = limit(rounded);
        end
    endgenerate

    // Compress the four squares, 8 rows to 6, 4, 3 and 2
    pce_csa_tree #(
        .WIDTH(NEWTON_WIDTH),
        .ROWS(8),
        .OUT_ROWS(2)
    ) norm_tree (
        .rows(norm_rows),
        .reduced({next_norm_carry, next_norm_sum})
    );

    // pos 4
    always @(posedge clk_norm) begin
        norm_sum <= next_norm_sum;
        norm_carry <= next_norm_carry;
    end

    // Newton factor 3 * 2^16 - rhe(n, 18)
    // It is formed as rhe(3 * 2^34 - n, 18), which is equal because round half
    // to even is odd-symmetric and 3 * 2^16 is even. The norm is negated in
    // carry-save form, so two ones join the bias.
    assign flipped_sum = ~norm_sum;
    assign flipped_carry = ~norm_carry;

    // Fold in the bias and add
    pce_csa_tree #(
        .WIDTH(NEWTON_WIDTH),
        .ROWS(3),
        .OUT_ROWS(2)
    ) factor_tree (
        .rows({FACTOR_BIAS, flipped_carry, flipped_sum}),
        .reduced(factor_pair)
    );

    assign scaled_norm = factor_pair[NEWTON_WIDTH-1:0] + factor_pair[2*NEWTON_WIDTH-1:NEWTON_WIDTH];

    // pos 5
    always @(posedge clk_factor) begin
        factor <= {scaled_norm[36:19], scaled_norm[18] & (scaled_norm[17:0] != 18'd0)};
    end

    // pos 7, boundary edge
    always @(posedge clk_state) begin
        if (rst) begin
            state <= START;
        end else begin
            state <= next_state;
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

    assign quaternion = state;

endmodule
