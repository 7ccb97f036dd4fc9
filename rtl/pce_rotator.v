// Polarization rotator lane

module pce_rotator (
    input  wire        clk,
    input  wire [31:0] sample,
    input  wire [95:0] matrix,
    output wire [39:0] rotated
);

    localparam WIDTH = 22;

    // Row offsets and the rounding half
    // Every Booth row stands 2^12 above its value at its own weight, and the
    // extra 2^10 turns the final shift into round to nearest.
    localparam [WIDTH-1:0] OFFSET = (1 << 10) - 4 * ((1 << 12) + (1 << 14) + (1 << 16) + (1 << 18));

    // Carry of a 3:2 compressor
    function [WIDTH-1:0] carry_of;
        input [WIDTH-1:0] first;
        input [WIDTH-1:0] second;
        input [WIDTH-1:0] third;
        begin
            carry_of = ((first & second) | (first & third) | (second & third)) << 1;
        end
    endfunction

    // Saturate a rounded sum to 10 bits
    function [9:0] saturate;
        input [10:0] value;
        begin
            if (value[10] == value[9]) begin
                saturate = value[9:0];
            end else if (value[10]) begin
                saturate = 10'h200;
            end else begin
                saturate = 10'h1ff;
            end
        end
    endfunction

    // One sum of four products per output component
    // Component c is XoI, XoQ, YoI or YoQ for c = 0 to 3. Its term t multiplies
    // matrix entry 4*(c/2)+t by sample component t, or t^1 for a Q output, and
    // the odd terms of an I output are subtracted.
    genvar component;
    genvar term;
    genvar digit;
    genvar k;
    generate
        for (component = 0; component < 4; component = component + 1) begin : output_component
            wire [16*13-1:0]  booth_rows;
            wire [15:0]       negative;
            wire [2:0]        last_count;
            wire [WIDTH-1:0]  rows [0:16];
            wire [WIDTH-1:0]  level_one [0:11];
            wire [WIDTH-1:0]  level_two [0:7];
            wire [WIDTH-1:0]  level_three [0:5];
            wire [WIDTH-1:0]  level_four [0:3];
            wire [WIDTH-1:0]  level_five [0:2];
            wire [WIDTH-1:0]  total;
            wire [10:0]       rounded;
            reg  [8*WIDTH-1:0] partial;
            reg  [WIDTH-1:0]  pair_sum;
            reg  [WIDTH-1:0]  pair_carry;
            reg  [9:0]        result;

            // Booth rows of the four products
            for (term = 0; term < 4; term = term + 1) begin : product
                localparam ENTRY = 4 * (component / 2) + term;
                localparam SOURCE = term ^ (component % 2);
                localparam NEGATE = (term % 2) * (1 - component % 2);

                wire [8:0] multiplier;

                assign multiplier = {sample[8*SOURCE +: 8], 1'b0};

                for (digit = 0; digit < 4; digit = digit + 1) begin : booth
                    pce_booth_row #(
                        .WIDTH(12)
                    ) generator (
                        .bits(multiplier[2*digit +: 3]),
                        .negate(NEGATE == 1),
                        .multiplicand(matrix[12*ENTRY +: 12]),
                        .row(booth_rows[13*(4*term+digit) +: 13]),
                        .negative(negative[4*term+digit])
                    );
                end
            end

            // Place the rows at their weights
            // The negative bit of digit d sits in the free low bits of digit d+1.
            for (term = 0; term < 4; term = term + 1) begin : place
                for (digit = 0; digit < 4; digit = digit + 1) begin : at_weight
                    if (digit == 0) begin : first
                        assign rows[4*digit+term] = {{(WIDTH-13){1'b0}}, booth_rows[13*(4*term+digit) +: 13]};
                    end else begin : later
                        assign rows[4*digit+term] = ({{(WIDTH-13){1'b0}}, booth_rows[13*(4*term+digit) +: 13]} << (2*digit)) | ({{(WIDTH-1){1'b0}}, negative[4*term+digit-1]} << (2*digit-2));
                    end
                end
            end

            // Count the negative bits of the last digits
            // The four share one weight, so their count goes into the constant row.
            assign last_count[0] = negative[3] ^ negative[7] ^ negative[11] ^ negative[15];
            assign last_count[1] = (negative[3] & negative[7]) ^ (negative[11] & negative[15]) ^ ((negative[3] ^ negative[7]) & (negative[11] ^ negative[15]));
            assign last_count[2] = negative[3] & negative[7] & negative[11] & negative[15];
            assign rows[16] = OFFSET | ({{(WIDTH-3){1'b0}}, last_count} << 6);

            // Compress 17 rows to 12
            for (k = 0; k < 5; k = k + 1) begin : compress_one
                assign level_one[2*k] = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
                assign level_one[2*k+1] = carry_of(rows[3*k], rows[3*k+1], rows[3*k+2]);
            end
            assign level_one[10] = rows[15];
            assign level_one[11] = rows[16];

            // Compress 12 rows to 8
            for (k = 0; k < 4; k = k + 1) begin : compress_two
                assign level_two[2*k] = level_one[3*k] ^ level_one[3*k+1] ^ level_one[3*k+2];
                assign level_two[2*k+1] = carry_of(level_one[3*k], level_one[3*k+1], level_one[3*k+2]);
            end

            // S1 register
            always @(posedge clk) begin
                partial <= {level_two[7], level_two[6], level_two[5], level_two[4], level_two[3], level_two[2], level_two[1], level_two[0]};
            end

            // Compress 8 rows to 6
            for (k = 0; k < 2; k = k + 1) begin : compress_three
                assign level_three[2*k] = partial[WIDTH*(3*k) +: WIDTH] ^ partial[WIDTH*(3*k+1) +: WIDTH] ^ partial[WIDTH*(3*k+2) +: WIDTH];
                assign level_three[2*k+1] = carry_of(partial[WIDTH*(3*k) +: WIDTH], partial[WIDTH*(3*k+1) +: WIDTH], partial[WIDTH*(3*k+2) +: WIDTH]);
            end
            assign level_three[4] = partial[WIDTH*6 +: WIDTH];
            assign level_three[5] = partial[WIDTH*7 +: WIDTH];

            // Compress 6 rows to 4
            for (k = 0; k < 2; k = k + 1) begin : compress_four
                assign level_four[2*k] = level_three[3*k] ^ level_three[3*k+1] ^ level_three[3*k+2];
                assign level_four[2*k+1] = carry_of(level_three[3*k], level_three[3*k+1], level_three[3*k+2]);
            end

            // Compress 4 rows to 3, then to a carry-save pair
            assign level_five[0] = level_four[0] ^ level_four[1] ^ level_four[2];
            assign level_five[1] = carry_of(level_four[0], level_four[1], level_four[2]);
            assign level_five[2] = level_four[3];

            // S2 register
            always @(posedge clk) begin
                pair_sum <= level_five[0] ^ level_five[1] ^ level_five[2];
                pair_carry <= carry_of(level_five[0], level_five[1], level_five[2]);
            end

            // Add, then round half to even
            // The sum already holds the rounding half, so only an exact tie needs
            // its LSB cleared.
            assign total = pair_sum + pair_carry;
            assign rounded = {total[WIDTH-1:12], total[11] & (total[10:0] != 11'd0)};

            // S3 register
            always @(posedge clk) begin
                result <= saturate(rounded);
            end

            assign rotated[10*component +: 10] = result;
        end
    endgenerate

endmodule
