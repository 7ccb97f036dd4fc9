// APB register file

module pce_regfile #(
    parameter FD_TAPS = 4,
    parameter [7:0] REVISION = 8'h01
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  core_reset,
    input  wire                  scan_enable,
    input  wire                  psel,
    input  wire                  penable,
    input  wire                  pwrite,
    input  wire [11:0]           paddr,
    input  wire [31:0]           pwdata,
    output wire [31:0]           prdata,
    output wire                  pready,
    output wire                  pslverr,
    output wire                  commit_request,
    input  wire                  commit_acknowledge,
    input  wire                  core_defaults,
    input  wire [31:0]           core_commit_index,
    output wire [8:0]            delay_x,
    output wire [8:0]            delay_y,
    output wire [15:0]           phase_inc,
    output wire [3:0]            phase_walk,
    output wire [3:0]            drift_step,
    output wire [15:0]           drift_seed,
    output wire [15:0]           phase_seed,
    output wire [12*FD_TAPS-1:0] taps
);

    localparam CENTRE = (FD_TAPS - 1) / 2;
    localparam [31:0] IDENTIFIER = 32'h50430000 + FD_TAPS;

    // Response registers
    reg        response_ready;
    reg        response_error;
    reg [31:0] response_data;

    // Commit handshake
    reg        request;
    reg        acknowledge_seen;
    reg [31:0] commit_index;

    // Shadow registers
    reg        shadow_reset;
    reg [8:0]  shadow_delay_x;
    reg [8:0]  shadow_delay_y;
    reg [15:0] shadow_phase_inc;
    reg [3:0]  shadow_phase_walk;
    reg [3:0]  shadow_drift_step;
    reg [15:0] shadow_drift_seed;
    reg [15:0] shadow_phase_seed;

    wire        acknowledge_sync;
    wire        defaults_sync;
    wire        pending;
    wire [9:0]  word;
    wire        misaligned;
    wire        select_id;
    wire        select_ctrl;
    wire        select_status;
    wire        select_index;
    wire        select_delay_x;
    wire        select_delay_y;
    wire        select_phase_inc;
    wire        select_phase_walk;
    wire        select_drift_step;
    wire        select_drift_seed;
    wire        select_phase_seed;
    wire        select_tap;
    wire        mapped;
    wire        read_only;
    wire        shadow;
    wire        range_error;
    wire        commit_refused;
    wire        error;
    wire [31:0] read_value;
    wire [7:0]  revision;
    wire [31:0] tap_value;
    wire        setup;
    wire        write_done;
    wire        capture;
    wire        clk_index;
    wire [6:0]  shadow_select;
    wire [6:0]  shadow_clock;
    wire        clk_delay_x;
    wire        clk_delay_y;
    wire        clk_phase_inc;
    wire        clk_phase_walk;
    wire        clk_drift_step;
    wire        clk_drift_seed;
    wire        clk_phase_seed;

    // Core status
    pce_sync acknowledge_synchronizer (
        .clk(clk),
        .data_in(commit_acknowledge),
        .data_out(acknowledge_sync)
    );

    pce_sync defaults_synchronizer (
        .clk(clk),
        .data_in(core_defaults),
        .data_out(defaults_sync)
    );

    assign pending = request | acknowledge_sync;

    // Decode the address
    assign word = paddr[11:2];
    assign misaligned = paddr[1:0] != 2'b00;
    assign select_id = word == 10'h000;
    assign select_ctrl = word == 10'h001;
    assign select_status = word == 10'h002;
    assign select_index = word == 10'h003;
    assign select_delay_x = word == 10'h004;
    assign select_delay_y = word == 10'h005;
    assign select_phase_inc = word == 10'h006;
    assign select_phase_walk = word == 10'h007;
    assign select_drift_step = word == 10'h008;
    assign select_drift_seed = word == 10'h009;
    assign select_phase_seed = word == 10'h00a;
    assign select_tap = (word[9:4] == 6'h01) && (word[3:0] < FD_TAPS);

    assign mapped = select_id | select_ctrl | select_status | select_index | select_delay_x | select_delay_y | select_phase_inc | select_phase_walk | select_drift_step | select_drift_seed | select_phase_seed | select_tap;
    assign read_only = select_id | select_status | select_index;
    assign shadow = select_delay_x | select_delay_y | select_phase_inc | select_phase_walk | select_drift_step | select_drift_seed | select_phase_seed | select_tap;

    // Check the transfer
    assign range_error = ((select_delay_x | select_delay_y) & (pwdata[8:0] >= 9'd510)) | ((select_phase_walk | select_drift_step) & (pwdata[3:0] >= 4'd9));
    assign commit_refused = select_ctrl & pwdata[0] & (pending | core_reset);
    assign error = misaligned | ~mapped | (pwrite & (read_only | commit_refused | (shadow & pending) | range_error));

    // Revision field of ID
    // Each bit is taken from a tie pair of its own, so a metal-only release can change it.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : revision_bit
            wire high;
            wire low;
            pce_tie_pair tie (
                .high(high),
                .low(low)
            );
            assign revision[bit_index] = REVISION[bit_index] ? high : low;
        end
    endgenerate

    // Read data
    assign tap_value = {20'd0, taps[12*word[3:0] +: 12]};
    assign read_value = ({32{select_id}} & (IDENTIFIER | {16'd0, revision, 8'd0}))
                      | ({32{select_status}} & {29'd0, core_reset, defaults_sync, pending})
                      | ({32{select_index}} & commit_index)
                      | ({32{select_delay_x}} & {23'd0, shadow_delay_x})
                      | ({32{select_delay_y}} & {23'd0, shadow_delay_y})
                      | ({32{select_phase_inc}} & {16'd0, shadow_phase_inc})
                      | ({32{select_phase_walk}} & {28'd0, shadow_phase_walk})
                      | ({32{select_drift_step}} & {28'd0, shadow_drift_step})
                      | ({32{select_drift_seed}} & {16'd0, shadow_drift_seed})
                      | ({32{select_phase_seed}} & {16'd0, shadow_phase_seed})
                      | ({32{select_tap}} & tap_value);

    // Register the response in the setup phase
    assign setup = psel & ~penable;

    always @(posedge clk) begin
        if (rst) begin
            response_ready <= 1'b0;
            response_error <= 1'b0;
            response_data <= 32'd0;
        end else begin
            response_ready <= setup;
            response_error <= setup & error;
            if (setup & ~error & ~pwrite) begin
                response_data <= read_value;
            end else begin
                response_data <= 32'd0;
            end
        end
    end

    assign prdata = response_data;
    assign pready = response_ready;
    assign pslverr = response_error;

    // Complete a write at the end of the access phase
    assign write_done = psel & penable & pwrite & response_ready & ~response_error & ~rst;

    // Request a commit
    // Either reset drops the request at once. The shadow registers clear one edge
    // after it, so a core that still sees the request loads settled values.
    always @(posedge clk) begin
        if (rst | core_reset) begin
            request <= 1'b0;
        end else if (write_done & select_ctrl & pwdata[0]) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    assign commit_request = request;

    // Capture the index when the acknowledge arrives
    always @(posedge clk) begin
        if (rst) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_sync;
        end
    end

    assign capture = acknowledge_sync & ~acknowledge_seen;

    pce_clock_gate index_gate (
        .clk(clk),
        .enable(capture | rst),
        .test_enable(scan_enable),
        .gated_clk(clk_index)
    );

    always @(posedge clk_index) begin
        if (rst) begin
            commit_index <= 32'd0;
        end else begin
            commit_index <= core_commit_index;
        end
    end

    // Delay the reset of the shadow registers
    always @(posedge clk) begin
        shadow_reset <= rst;
    end

    // Gate one clock for each shadow register
    assign shadow_select = {select_phase_seed, select_drift_seed, select_drift_step, select_phase_walk, select_phase_inc, select_delay_y, select_delay_x};

    genvar field;
    generate
        for (field = 0; field < 7; field = field + 1) begin : shadow_gate
            pce_clock_gate gate (
                .clk(clk),
                .enable((write_done & shadow_select[field]) | shadow_reset),
                .test_enable(scan_enable),
                .gated_clk(shadow_clock[field])
            );
        end
    endgenerate

    assign {clk_phase_seed, clk_drift_seed, clk_drift_step, clk_phase_walk, clk_phase_inc, clk_delay_y, clk_delay_x} = shadow_clock;

    // Shadow registers
    always @(posedge clk_delay_x) begin
        if (shadow_reset) begin
            shadow_delay_x <= 9'd0;
        end else begin
            shadow_delay_x <= pwdata[8:0];
        end
    end

    always @(posedge clk_delay_y) begin
        if (shadow_reset) begin
            shadow_delay_y <= 9'd0;
        end else begin
            shadow_delay_y <= pwdata[8:0];
        end
    end

    always @(posedge clk_phase_inc) begin
        if (shadow_reset) begin
            shadow_phase_inc <= 16'd0;
        end else begin
            shadow_phase_inc <= pwdata[15:0];
        end
    end

    always @(posedge clk_phase_walk) begin
        if (shadow_reset) begin
            shadow_phase_walk <= 4'd0;
        end else begin
            shadow_phase_walk <= pwdata[3:0];
        end
    end

    always @(posedge clk_drift_step) begin
        if (shadow_reset) begin
            shadow_drift_step <= 4'd0;
        end else begin
            shadow_drift_step <= pwdata[3:0];
        end
    end

    always @(posedge clk_drift_seed) begin
        if (shadow_reset) begin
            shadow_drift_seed <= 16'hace1;
        end else begin
            shadow_drift_seed <= pwdata[15:0];
        end
    end

    always @(posedge clk_phase_seed) begin
        if (shadow_reset) begin
            shadow_phase_seed <= 16'h5eed;
        end else begin
            shadow_phase_seed <= pwdata[15:0];
        end
    end

    genvar tap;
    generate
        for (tap = 0; tap < FD_TAPS; tap = tap + 1) begin : tap_shadow
            wire       clk_tap;
            reg [11:0] value;

            pce_clock_gate tap_gate (
                .clk(clk),
                .enable((write_done & select_tap & (word[3:0] == tap)) | shadow_reset),
                .test_enable(scan_enable),
                .gated_clk(clk_tap)
            );

            always @(posedge clk_tap) begin
                if (shadow_reset) begin
                    value <= (tap == CENTRE) ? 12'h400 : 12'h000;
                end else begin
                    value <= pwdata[11:0];
                end
            end

            assign taps[12*tap +: 12] = value;
        end
    endgenerate

    assign delay_x = shadow_delay_x;
    assign delay_y = shadow_delay_y;
    assign phase_inc = shadow_phase_inc;
    assign phase_walk = shadow_phase_walk;
    assign drift_step = shadow_drift_step;
    assign drift_seed = shadow_drift_seed;
    assign phase_seed = shadow_phase_seed;

endmodule
