module fakeram7_256x32 (
    input clk,
    input ce_in,
    input we_in,
    input [7:0] addr_in,
    input [31:0] wd_in,
    output reg [31:0] rd_out
);

reg [31:0] memory [0:255];

// rd_out changes only at a read and holds its value through idle and write cycles
always @(posedge clk) begin
    if (ce_in && we_in)
        memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
        rd_out <= memory[addr_in];
end

endmodule
