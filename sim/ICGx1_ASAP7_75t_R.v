module ICGx1_ASAP7_75t_R (
    output GCLK,
    input ENA,
    input SE,
    input CLK
);

reg enable_latch;

// transparent while CLK is low, as in the cell
// verilator lint_off LATCH
always @(CLK or ENA or SE) begin
    if (!CLK)
        enable_latch = ENA | SE;
end
// verilator lint_on LATCH

assign GCLK = CLK & enable_latch;

endmodule
