// Register file macro model

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] storage [0:127];

    // Read port
    // A read of the row written on the same edge returns unknown data, because the
    // macro does not define it. The check assumes that both ports share one clock.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= storage[raddr_in];
            end
        end
    end

    // Write port
    always @(posedge wclk) begin
        if (wen_in) begin
            storage[waddr_in] <= (wdata_in & wmask_in) | (storage[waddr_in] & ~wmask_in);
        end
    end

endmodule
