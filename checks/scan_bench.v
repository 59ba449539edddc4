`timescale 1ns/1ps

module scan_bench;

reg clk = 1'b0;
reg [15:0] scan_in = 16'd0;
wire [15:0] scan_out;

always #5 clk = ~clk;

// both clocks from one source, so that their edges coincide
ebp dut (
    .clk(clk),
    .ctl_clk(clk),
    .rst_n(1'b1),
    .ctl_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// chain lengths and inversions as traced in the netlist
integer length [0:15];
integer inversions [0:15];
integer file;
integer chain;
integer flops;
integer count;
integer longest;
reg [8*256-1:0] chain_file;
initial begin
    for (chain = 0; chain < 16; chain = chain + 1)
        length[chain] = -1;
    file = 0;
    if ($value$plusargs("chains=%s", chain_file))
        file = $fopen(chain_file, "r");
    if (file == 0) begin
        $display("FAIL no chain list in %0s", chain_file);
        $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, count) == 3) begin
        length[chain] = flops;
        inversions[chain] = count;
    end
    $fclose(file);
end

// a pseudo-random pattern into every chain, recorded cycle by cycle
localparam EXTRA = 200;
localparam DEPTH = 4096;
reg [15:0] sent [0:DEPTH-1];
reg [15:0] seen [0:DEPTH-1];
reg [31:0] state = 32'h1d872b41;
integer cycle;
integer cycles;
integer errors;
integer unknown;
integer expected;
initial begin
    #1;
    longest = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
        if (length[chain] < 0) begin
            $display("FAIL chain %0d has no traced length", chain);
            $finish;
        end
        if (length[chain] > longest)
            longest = length[chain];
    end
    cycles = longest + EXTRA;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge clk);
        seen[cycle] = scan_out;
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        scan_in = state[15:0] ^ state[31:16];
        sent[cycle] = scan_in;
    end

    // what leaves a chain of n flops is what entered n cycles earlier, inverted
    // once for every flop and inverter on the way
    errors = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
        unknown = 0;
        count = 0;
        for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
            expected = sent[cycle - length[chain]][chain] ^ inversions[chain][0];
            if (seen[cycle][chain] !== expected[0]) begin
                if (count < 3)
                    $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                        seen[cycle][chain], expected[0]);
                count = count + 1;
            end
        end
        $display("chain %2d: %4d flops, %s, %0d of %0d bits wrong", chain, length[chain],
            inversions[chain][0] ? "inverted" : "upright", count, cycles - length[chain]);
        errors = errors + count;
    end
    if (errors)
        $display("FAIL scan shift: %0d bits wrong", errors);
    else
        $display("PASS scan shift through 16 chains");
    $finish;
end

endmodule
