// Reset synchronizer

module pce_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out
);

    reg capture_n;
    reg release_n;

    // Assert at once, release on the second edge
    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            capture_n <= 1'b0;
            release_n <= 1'b0;
        end else begin
            capture_n <= 1'b1;
            release_n <= capture_n;
        end
    end

    assign reset_out = ~release_n;

endmodule
