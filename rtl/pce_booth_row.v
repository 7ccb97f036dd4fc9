// Radix-4 Booth partial product

module pce_booth_row #(
    parameter WIDTH = 12
) (
    input  wire [2:0]       bits,
    input  wire             negate,
    input  wire [WIDTH-1:0] multiplicand,
    output wire [WIDTH:0]   row,
    output wire             negative
);

    wire           one;
    wire           two;
    wire [WIDTH:0] selected;
    wire [WIDTH:0] flipped;

    // Decode the digit
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negative = bits[2] ^ negate;

    // Select the multiple and invert it for a negative digit
    assign selected = ({(WIDTH+1){one}} & {multiplicand[WIDTH-1], multiplicand}) | ({(WIDTH+1){two}} & {multiplicand, 1'b0});
    assign flipped = selected ^ {(WIDTH+1){negative}};

    // Invert the sign bit
    // The row then reads as an unsigned number offset by 2^WIDTH, and the user
    // adds the offsets back as one constant and adds negative at the row's LSB.
    assign row = {~flipped[WIDTH], flipped[WIDTH-1:0]};

endmodule
