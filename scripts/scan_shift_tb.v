// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam MAX_CHAINS = 16;
    localparam MAX_BITS = 4096;
    localparam TAIL = 64;
    localparam MIN_OVERLAP = 64;
    localparam WARM_UP = 64;
    localparam [30:0] FEEDBACK = 31'h7A5BC2E3;
    localparam HALF_PERIOD = 5.0;

    `include "check_harness.vh"

    integer chains;
    integer port [0:MAX_CHAINS-1];
    integer clock [0:MAX_CHAINS-1];
    integer length [0:MAX_CHAINS-1];
    integer parity [0:MAX_CHAINS-1];
    integer shifted [0:MAX_CHAINS-1];
    integer errors [0:MAX_CHAINS-1];
    integer compared [0:MAX_CHAINS-1];
    integer first_error [0:MAX_CHAINS-1];
    integer found [0:MAX_CHAINS-1];
    integer found_parity [0:MAX_CHAINS-1];
    reg [30:0] lfsr [0:MAX_CHAINS-1];
    reg     pattern [0:MAX_CHAINS*MAX_BITS-1];
    reg     captured [0:MAX_CHAINS*MAX_BITS-1];

    integer file;
    integer count;
    integer chain;
    integer domain;
    integer cycles;
    integer cycle;
    integer delay;
    integer seed;
    integer failed;
    integer base;
    integer polarity;
    integer matching;
    integer step;
    reg [1023:0] table_path;
    reg expected;

    initial begin
        // Hold shift mode with both resets inactive
        scan_en = 1'b1;
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;

        // Read the expected chains
        if (!$value$plusargs("table=%s", table_path)) begin
            $display("FAIL no +table given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        file = $fopen(table_path, "r");
        if (file == 0) begin
            $display("FAIL cannot open the chain table");
            $finish;
        end
        count = $fscanf(file, "%d\n", chains);
        if (count != 1 || chains < 1 || chains > MAX_CHAINS) begin
            $display("FAIL bad chain count in the table");
            $finish;
        end
        for (chain = 0; chain < chains; chain = chain + 1) begin
            count = $fscanf(file, "%d %d %d %d\n", port[chain], clock[chain], length[chain], parity[chain]);
            if (count != 4 || length[chain] < 0 || 2 * length[chain] + TAIL > MAX_BITS || port[chain] > 8) begin
                $display("FAIL bad table line for chain %0d", chain);
                $finish;
            end
            shifted[chain] = 0;
            errors[chain] = 0;
            compared[chain] = 0;
            first_error[chain] = -1;
            found[chain] = -1;
            found_parity[chain] = 0;
        end
        $fclose(file);

        // Seed a Galois LFSR of period 2^31 - 1 for each chain
        // The dense feedback mask spreads a sparse seed over the whole state within the warm-up steps.
        for (chain = 0; chain < chains; chain = chain + 1) begin
            lfsr[chain] = $random(seed);
            if (lfsr[chain] == 31'd0) begin
                lfsr[chain] = 31'd1;
            end
            for (step = 0; step < WARM_UP; step = step + 1) begin
                lfsr[chain] = {1'b0, lfsr[chain][30:1]} ^ (lfsr[chain][0] ? FEEDBACK : 31'd0);
            end
        end

        // Shift each clock's chains on that clock alone
        // Every chain gets at least twice its length, so more bits leave after it is full than it holds.
        for (domain = 0; domain < 2; domain = domain + 1) begin
            cycles = 0;
            for (chain = 0; chain < chains; chain = chain + 1) begin
                if (clock[chain] == domain && length[chain] > 0 && 2 * length[chain] + TAIL > cycles) begin
                    cycles = 2 * length[chain] + TAIL;
                end
            end
            if (cycles > 0) begin
                $display("shifting %0d cycles on %0s", cycles, domain == 0 ? "core_clk" : "apb_clk");
            end
            for (chain = 0; chain < chains; chain = chain + 1) begin
                if (clock[chain] == domain && length[chain] > 0) begin
                    shifted[chain] = cycles;
                end
            end
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                // Strobe scan_out before the edge
                for (chain = 0; chain < chains; chain = chain + 1) begin
                    if (shifted[chain] > 0 && clock[chain] == domain) begin
                        captured[chain * MAX_BITS + cycle] = scan_out[port[chain]];
                    end
                end

                // Present the next bit
                for (chain = 0; chain < chains; chain = chain + 1) begin
                    if (shifted[chain] > 0 && clock[chain] == domain) begin
                        pattern[chain * MAX_BITS + cycle] = lfsr[chain][0];
                        scan_in[port[chain]] = lfsr[chain][0];
                        lfsr[chain] = {1'b0, lfsr[chain][30:1]} ^ (lfsr[chain][0] ? FEEDBACK : 31'd0);
                    end
                end
                #HALF_PERIOD;
                if (domain == 0) core_clk = 1'b1; else apb_clk = 1'b1;
                #HALF_PERIOD;
                if (domain == 0) core_clk = 1'b0; else apb_clk = 1'b0;
            end
        end

        // Compare every bit that leaves after the chain is full
        for (chain = 0; chain < chains; chain = chain + 1) begin
            base = chain * MAX_BITS;
            for (cycle = length[chain]; cycle < shifted[chain]; cycle = cycle + 1) begin
                expected = pattern[base + cycle - length[chain]] ^ parity[chain];
                compared[chain] = compared[chain] + 1;
                if (captured[base + cycle] !== expected) begin
                    if (first_error[chain] < 0) begin
                        first_error[chain] = cycle - length[chain];
                    end
                    errors[chain] = errors[chain] + 1;
                end
            end
        end

        // Find the shortest delay and polarity that return the whole pattern
        // The last MIN_OVERLAP cycles are left out, since a short overlap can match by chance.
        for (chain = 0; chain < chains; chain = chain + 1) begin
            base = chain * MAX_BITS;
            for (delay = 1; delay <= shifted[chain] - MIN_OVERLAP && found[chain] < 0; delay = delay + 1) begin
                if (captured[base + delay] === 1'b0 || captured[base + delay] === 1'b1) begin
                    polarity = captured[base + delay] ^ pattern[base];
                    matching = 1;
                    for (cycle = delay; cycle < shifted[chain] && matching; cycle = cycle + 1) begin
                        if (captured[base + cycle] !== (pattern[base + cycle - delay] ^ polarity)) begin
                            matching = 0;
                        end
                    end
                    if (matching) begin
                        found[chain] = delay;
                        found_parity[chain] = polarity;
                    end
                end
            end
        end

        // Report each chain
        failed = 0;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            if (found[chain] < 0) begin
                $write("chain %0d: %0d flops expected, none found", chain, length[chain]);
            end else begin
                $write("chain %0d: %0d flops expected, %0d found%0s", chain, length[chain], found[chain],
                       found_parity[chain] == parity[chain] ? "" : " with the opposite polarity");
            end
            $write(", %0s, %0d bits compared, %0d mismatches", parity[chain] ? "inverting" : "non-inverting",
                   compared[chain], errors[chain]);
            if (errors[chain] != 0) begin
                $write(", first at bit %0d", first_error[chain]);
            end
            $write("\n");
            if (errors[chain] != 0 || compared[chain] <= length[chain]) begin
                failed = 1;
            end
        end
        if (failed) begin
            $display("FAIL a chain did not return its pattern after the expected length and polarity");
        end else begin
            $display("PASS");
        end
        $finish;
    end

endmodule
