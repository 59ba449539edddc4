module ebp_accumulate #(
    parameter LANES = 64
) (
    input clk,
    input test_enable,

    input [511:0] cache_rdata,
    input [511:0] staging_rdata,

    input staged_load,
    input row_load,
    input row_select_hit,
    input sum_load,
    input sum_first,
    input sum_empty,
    input sum_phase,
    input holding_load,
    input [2:0] beat_next,

    output [511:0] beat_data
);

localparam ELEMENTS = 64 / LANES;

wire [1535:0] vector_bits;

genvar k;
generate
    for (k = 0; k < LANES; k = k + 1) begin : lane
        ebp_lane #(
            .ELEMENTS(ELEMENTS),
            .FIRST(k * ELEMENTS)
        ) unit (
            .clk(clk),
            .test_enable(test_enable),
            .cache_byte(cache_rdata[8*ELEMENTS*k +: 8*ELEMENTS]),
            .staging_byte(staging_rdata[8*ELEMENTS*k +: 8*ELEMENTS]),
            .staged_load(staged_load),
            .row_load(row_load),
            .row_select_hit(row_select_hit),
            .sum_load(sum_load),
            .sum_first(sum_first),
            .sum_empty(sum_empty),
            .sum_phase(sum_phase),
            .holding_load(holding_load),
            .beat_next(beat_next),
            .beat_bits(vector_bits[24*ELEMENTS*k +: 24*ELEMENTS])
        );
    end
endgenerate

// each lane drives only the bits of the beat on the port, so the beats merge by OR
assign beat_data = vector_bits[511:0] | vector_bits[1023:512] | vector_bits[1535:1024];

endmodule
