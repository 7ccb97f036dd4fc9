// Delay line of one polarization

module pce_delay_line (
    input  wire        clk_write,
    input  wire        clk_read,
    input  wire        clk_window,
    input  wire        rst,
    input  wire        valid,
    input  wire [19:0] sample_first,
    input  wire [19:0] sample_second,
    input  wire [8:0]  delay,
    output wire [39:0] pair
);

    // S4 write register
    reg        write_valid;
    reg        write_enable_lower;
    reg        write_enable_upper;
    reg [7:0]  write_pointer;
    reg        wrapped;
    reg [19:0] previous_sample;
    reg [7:0]  write_address;
    reg [59:0] write_word;

    // S5 read address register
    reg        read_hit;
    reg        read_enable_lower;
    reg        read_enable_upper;
    reg [7:0]  read_address;
    reg        read_odd;

    // S6 read control
    reg        data_hit;
    reg        data_upper;
    reg        data_odd;

    // S7 output pair
    reg [39:0] window_pair;

    wire [7:0]  offset;
    wire [7:0]  next_read_address;
    wire        next_read_hit;
    wire [59:0] data_lower_macro;
    wire [59:0] data_upper_macro;
    wire [59:0] data_word;
    wire [39:0] data_pair;

    // Count written words and keep the last sample of the previous pair
    always @(posedge clk_write) begin
        if (rst) begin
            write_valid <= 1'b0;
            write_enable_lower <= 1'b0;
            write_enable_upper <= 1'b0;
            write_pointer <= 8'd0;
            wrapped <= 1'b0;
            previous_sample <= 20'd0;
        end else begin
            write_valid <= valid;
            write_enable_lower <= valid & ~write_pointer[7];
            write_enable_upper <= valid & write_pointer[7];
            if (valid) begin
                write_pointer <= write_pointer + 8'd1;
                wrapped <= wrapped | (&write_pointer);
                previous_sample <= sample_second;
            end
        end
    end

    always @(posedge clk_write) begin
        write_address <= write_pointer;
        write_word <= {sample_second, sample_first, previous_sample};
    end

    // Read address, sample select and fill mask
    // The word of this pair is counted in write_pointer, and wrapped stands for a
    // fill count past 255, so the word at the offset exists once either exceeds it.
    assign offset = delay[8:1];
    assign next_read_address = write_address - offset;
    assign next_read_hit = write_valid & (wrapped | (write_pointer > offset));

    always @(posedge clk_read) begin
        if (rst) begin
            read_hit <= 1'b0;
            read_enable_lower <= 1'b0;
            read_enable_upper <= 1'b0;
        end else begin
            read_hit <= next_read_hit;
            read_enable_lower <= next_read_hit & ~next_read_address[7];
            read_enable_upper <= next_read_hit & next_read_address[7];
        end
    end

    always @(posedge clk_read) begin
        read_address <= next_read_address;
        read_odd <= delay[0];
    end

    // Memories, address bit 7 picks the macro
    pce_delay_ram memory_lower (
        .clk(clk_read),
        .write_enable(write_enable_lower),
        .write_address(write_address[6:0]),
        .write_data(write_word),
        .read_enable(read_enable_lower),
        .read_address(read_address[6:0]),
        .read_data(data_lower_macro)
    );

    pce_delay_ram memory_upper (
        .clk(clk_read),
        .write_enable(write_enable_upper),
        .write_address(write_address[6:0]),
        .write_data(write_word),
        .read_enable(read_enable_upper),
        .read_address(read_address[6:0]),
        .read_data(data_upper_macro)
    );

    // Follow the read data
    always @(posedge clk_read) begin
        if (rst) begin
            data_hit <= 1'b0;
        end else begin
            data_hit <= read_hit;
        end
    end

    always @(posedge clk_read) begin
        data_upper <= read_address[7];
        data_odd <= read_odd;
    end

    // Select the pair and mask words not yet written
    assign data_word = data_upper ? data_upper_macro : data_lower_macro;
    assign data_pair = data_odd ? data_word[39:0] : data_word[59:20];

    always @(posedge clk_window) begin
        if (rst) begin
            window_pair <= 40'd0;
        end else if (data_hit) begin
            window_pair <= data_pair;
        end else begin
            window_pair <= 40'd0;
        end
    end

    assign pair = window_pair;

endmodule
