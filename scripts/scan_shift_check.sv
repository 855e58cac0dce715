// Shifts a pseudo-random pattern through every scan chain and measures each chain's length.
module scan_shift_check #(
    parameter int CHAINS = 4
) (
    output logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam int WINDOW = 128;     // bits compared beyond the longest chain
    localparam int SPARE  = 32;      // cycles for a chain longer than the layout's
    localparam int PERIOD = 40;      // ns, shift clock

    int          expected [CHAINS];
    bit          inverting [CHAINS];
    logic [30:0] state [CHAINS];
    bit          applied [CHAINS][$];
    logic        observed [CHAINS][$];

    // LAYOUT LENGTHS
    task automatic read_lengths(output int longest);
        string path;
        int    file;
        int    number;
        int    length;
        int    invert;
        bit    seen [CHAINS];

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan shift: no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan shift: cannot open %s", path);
        end
        while ($fscanf(file, "chain %d %d %d\n", number, length, invert) == 3) begin
            if (number < 0 || number >= CHAINS || length < 1) begin
                $fatal(1, "scan shift: chain %0d of length %0d in %s does not fit %0d chains", number, length, path, CHAINS);
            end
            expected[number]  = length;
            inverting[number] = invert[0];
            seen[number]      = 1'b1;
        end
        if (!$feof(file)) begin
            $fatal(1, "scan shift: unreadable line in %s", path);
        end
        $fclose(file);
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (!seen[k]) begin
                $fatal(1, "scan shift: no length for chain %0d in %s", k, path);
            end
            longest = expected[k] > longest ? expected[k] : longest;
        end
    endtask

    // Number of shift cycles from a bit at scan_in to the same bit at
    // scan_out, or 0 when no single delay fits every compared bit.
    function automatic int measure(int k, int cycles);
        int found;
        int fitting;
        bit fits;

        found   = 0;
        fitting = 0;
        for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
            fits = 1'b1;
            for (int i = 0; i + delay < cycles && fits; i++) begin
                fits = observed[k][i + delay] === (applied[k][i] ^ inverting[k]);
            end
            if (fits) begin
                found = delay;
                fitting++;
            end
        end
        return fitting == 1 ? found : 0;
    endfunction

    initial begin
        int longest;
        int cycles;
        int measured;
        int faults;

        clk     = 1'b0;
        scan_in = '0;
        read_lengths(longest);
        cycles = longest + SPARE + WINDOW;
        for (int k = 0; k < CHAINS; k++) begin
            state[k] = 31'h5A5A_0001 + 31'(7919 * k);
        end

        // SHIFT
        // Data changes on the falling edge and scan_out is strobed 5 ns
        // before the rising edge, so the bit applied in cycle n is strobed
        // in cycle n + length.
        for (int n = 0; n < cycles; n++) begin
            for (int k = 0; k < CHAINS; k++) begin
                state[k] = {state[k][29:0], state[k][30] ^ state[k][27]};
                scan_in[k] = state[k][0];
                applied[k].push_back(state[k][0]);
            end
            #(PERIOD / 2 - 5);
            for (int k = 0; k < CHAINS; k++) begin
                observed[k].push_back(scan_out[k]);
            end
            #5 clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end

        // COMPARE
        faults = 0;
        for (int k = 0; k < CHAINS; k++) begin
            measured = measure(k, cycles);
            if (measured == 0) begin
                $display("chain %2d: %4d flops in the layout, no shift delay fits the pattern", k, expected[k]);
                faults++;
            end else if (measured != expected[k]) begin
                $display("chain %2d: %4d flops in the layout, %4d shift cycles", k, expected[k], measured);
                faults++;
            end else begin
                $display("chain %2d: %4d flops in the layout, %4d shift cycles", k, expected[k], measured);
            end
        end
        if (faults > 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", faults, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        end
        $finish;
    end

endmodule
