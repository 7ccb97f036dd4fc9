// Delay-line memory

module pce_delay_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [59:0] write_data,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [59:0] read_data
);

    wire [63:0] read_word;

    fakeregfile_128x64 memory (
        .rclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_word),
        .wclk(clk),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in({4'b0000, write_data}),
        .wmask_in({64{1'b1}})
    );

    assign read_data = read_word[59:0];

endmodule
