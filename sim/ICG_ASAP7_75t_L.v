// Behavioural models of the LVT clock gates that the gates stage of the flow
// uses to size the RTL's ICGx1_ASAP7_75t_R by its load (the same function in
// every drive strength), for the scan and X-propagation benches, since Yosys
// writes no model of a clock gate from Liberty.

module ICGx1_ASAP7_75t_L (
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

module ICGx2_ASAP7_75t_L (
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

module ICGx3_ASAP7_75t_L (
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

module ICGx4_ASAP7_75t_L (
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

module ICGx5_ASAP7_75t_L (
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
