module ebp_lane #(
    parameter ELEMENTS = 1,
    parameter FIRST = 0
) (
    input clk,
    input test_enable,

    input [8*ELEMENTS-1:0] cache_byte,
    input [8*ELEMENTS-1:0] staging_byte,

    input staged_load,
    input row_load,
    input row_select_hit,
    input sum_load,
    input sum_first,
    input sum_empty,
    input sum_phase,
    input holding_load,
    input [2:0] beat_next,

    output [24*ELEMENTS-1:0] beat_bits
);

reg [8*ELEMENTS-1:0] staged;
reg [8*ELEMENTS-1:0] row;
reg [24*ELEMENTS-1:0] sum;
reg [24*ELEMENTS-1:0] holding;
reg [2:0] beat;

wire staged_clock;
wire row_clock;
wire holding_clock;

ebp_clock_gate staged_gate (
    .clk(clk),
    .enable(staged_load),
    .test_enable(test_enable),
    .gated_clk(staged_clock)
);

ebp_clock_gate row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(test_enable),
    .gated_clk(row_clock)
);

ebp_clock_gate holding_gate (
    .clk(clk),
    .enable(holding_load),
    .test_enable(test_enable),
    .gated_clk(holding_clock)
);

// row capture: staging rows wait one cycle to line up with cache reads
always @(posedge staged_clock) begin
    staged <= staging_byte;
end

always @(posedge row_clock) begin
    row <= row_select_hit ? cache_byte : staged;
end

// accumulate
wire [7:0] element;
wire [23:0] partial;
wire [23:0] total;

generate
    if (ELEMENTS == 1) begin : single
        wire sum_clock;

        ebp_clock_gate sum_gate (
            .clk(clk),
            .enable(sum_load),
            .test_enable(test_enable),
            .gated_clk(sum_clock)
        );

        assign element = row;
        assign partial = sum;

        always @(posedge sum_clock) begin
            sum <= total;
        end

        always @(posedge holding_clock) begin
            holding <= total;
        end
    end else begin : paired
        wire low_clock;
        wire high_clock;

        ebp_clock_gate low_gate (
            .clk(clk),
            .enable(sum_load & ~sum_phase),
            .test_enable(test_enable),
            .gated_clk(low_clock)
        );

        ebp_clock_gate high_gate (
            .clk(clk),
            .enable(sum_load & sum_phase),
            .test_enable(test_enable),
            .gated_clk(high_clock)
        );

        assign element = sum_phase ? row[15:8] : row[7:0];
        assign partial = sum_phase ? sum[47:24] : sum[23:0];

        always @(posedge low_clock) begin
            sum[23:0] <= total;
        end

        always @(posedge high_clock) begin
            sum[47:24] <= total;
        end

        // the bag closes in phase 1, with element 0 already summed
        always @(posedge holding_clock) begin
            holding <= {total, sum[23:0]};
        end
    end
endgenerate

assign total = (sum_first ? 24'd0 : partial) + (sum_empty ? 24'd0 : {{16{element[7]}}, element});

// beat select, one copy per lane
always @(posedge clk) begin
    beat <= beat_next;
end

genvar b;
generate
    for (b = 0; b < 24 * ELEMENTS; b = b + 1) begin : select
        localparam integer BEAT = (24 * FIRST + b) / 512;
        assign beat_bits[b] = holding[b] & beat[BEAT];
    end
endgenerate

endmodule
