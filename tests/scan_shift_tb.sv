// -----------------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift testbench for a final netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS      = `SCAN_CHAINS;
    localparam int MAX_LENGTH  = `SCAN_MAX_LENGTH;
    localparam int FLUSH       = MAX_LENGTH + 24;
    localparam int EXTRA       = 64;
    localparam int PATTERN_MAX = MAX_LENGTH + EXTRA;
    localparam int SHOWN       = 5;

    logic              clock = 1'b0;
    logic [CHAINS-1:0] chain_in = '0;
    wire  [CHAINS-1:0] chain_out;

    `include "scan_shift_dut.svh"

    always #5 clock = ~clock;

    logic [63:0] inverters;
    logic [CHAINS-1:0] rest;
    logic [CHAINS-1:0] polarity;
    logic [CHAINS-1:0] measured;
    logic [30:0] lfsr;
    logic pattern [0:CHAINS-1][0:PATTERN_MAX-1];
    int length [0:CHAINS-1];
    int mismatches [0:CHAINS-1];
    int unknowns [0:CHAINS-1];
    int errors;
    int cycles;
    int total;
    int position;
    logic expected;

    initial begin
        inverters = '0;
        void'($value$plusargs("inverters=%h", inverters));
        errors = 0;

        // Pseudo-random pattern, one seed per chain
        for (int i = 0; i < CHAINS; i++) begin
            lfsr = 31'h1234567 ^ (31'(i) * 31'h0B5A3C1) ^ 31'h1;
            for (int k = 0; k < PATTERN_MAX; k++) begin
                pattern[i][k] = lfsr[30];
                lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
            end
        end

        // Flush with zeros
        chain_in = '0;
        repeat (FLUSH) @(negedge clock);
        rest = chain_out;
        for (int i = 0; i < CHAINS; i++) begin
            mismatches[i] = 0;
            unknowns[i] = 0;
            length[i] = 0;
            if ($isunknown(chain_out[i])) begin
                $display("ERROR chain %0d: scan_out is %b after a flush of %0d cycles", i, chain_out[i], FLUSH);
                errors++;
            end
        end

        // Chain length measurement
        measured = '0;
        chain_in = '1;
        cycles = 0;
        while (cycles < FLUSH && measured != '1) begin
            @(negedge clock);
            cycles++;
            for (int i = 0; i < CHAINS; i++) begin
                if (!measured[i] && !$isunknown(rest[i])) begin
                    if ($isunknown(chain_out[i])) begin
                        unknowns[i]++;
                    end else if (chain_out[i] !== rest[i]) begin
                        measured[i] = 1'b1;
                        length[i] = cycles;
                    end
                end
            end
        end

        // Length and polarity checks
        for (int i = 0; i < CHAINS; i++) begin
            if (!measured[i]) begin
                $display("ERROR chain %0d: no response at scan_out within %0d cycles, chain broken", i, FLUSH);
                errors++;
            end else if (length[i] > MAX_LENGTH) begin
                $display("ERROR chain %0d: length %0d is over %0d", i, length[i], MAX_LENGTH);
                errors++;
            end
            if (unknowns[i] != 0) begin
                $display("ERROR chain %0d: scan_out unknown in %0d cycles while measuring", i, unknowns[i]);
                errors++;
            end
            polarity[i] = length[i][0] ^ inverters[i];
            if (measured[i] && rest[i] !== polarity[i]) begin
                $display("ERROR chain %0d: flushed zeros come out as %b, expected %b for length %0d", i, rest[i], polarity[i], length[i]);
                errors++;
            end
        end

        // Pattern, then trailing zeros
        total = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (measured[i] && length[i] <= MAX_LENGTH && 2 * length[i] + EXTRA > total) begin
                total = 2 * length[i] + EXTRA;
            end
            unknowns[i] = 0;
        end

        for (int n = 0; n < total; n++) begin
            for (int i = 0; i < CHAINS; i++) begin
                chain_in[i] = measured[i] && n < length[i] + EXTRA ? pattern[i][n] : 1'b0;
            end
            @(negedge clock);
            for (int i = 0; i < CHAINS; i++) begin
                if (measured[i] && length[i] <= MAX_LENGTH && n < 2 * length[i] + EXTRA) begin
                    position = n - length[i] + 1;
                    if (position < 0) begin
                        expected = ~polarity[i];
                    end else if (position < length[i] + EXTRA) begin
                        expected = pattern[i][position] ^ polarity[i];
                    end else begin
                        expected = polarity[i];
                    end
                    if (chain_out[i] !== expected) begin
                        if (mismatches[i] < SHOWN) begin
                            $display("ERROR chain %0d: bit %0d of the pattern came out as %b, expected %b", i, position, chain_out[i], expected);
                        end
                        mismatches[i]++;
                    end
                end
            end
        end

        // Summary and verdict
        for (int i = 0; i < CHAINS; i++) begin
            if (mismatches[i] != 0) begin
                errors++;
            end
            $display("CHAIN %0d LENGTH %0d POLARITY %0d MEASURED %0d PATTERN %0d MISMATCHES %0d",
                     i, length[i], polarity[i], measured[i], measured[i] ? length[i] + EXTRA : 0, mismatches[i]);
        end
        $display("CYCLES %0d", FLUSH + cycles + total);
        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
