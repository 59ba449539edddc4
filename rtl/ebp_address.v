module ebp_address (
    input clk,
    input [31:0] index,
    input [15:0] stride,
    input [39:6] base,
    output reg [39:6] address
);

// row address in 64-byte units, base + index * stride modulo 2^34, over four cycles

function [67:0] compress;
    input [33:0] a;
    input [33:0] b;
    input [33:0] c;
    reg [33:0] sum;
    reg [32:0] carry;
    begin
        sum = a ^ b ^ c;
        carry = (a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]);
        compress = {carry, 1'b0, sum};
    end
endfunction

// partial products
wire [33:0] product [0:15];

genvar k;
generate
    for (k = 0; k < 16; k = k + 1) begin : partial
        wire [33:0] shifted = {2'b00, index} << k;
        assign product[k] = stride[k] ? shifted : 34'd0;
    end
endgenerate

// first cycle: sixteen rows down to six
wire [67:0] level1_0 = compress(product[0], product[1], product[2]);
wire [67:0] level1_1 = compress(product[3], product[4], product[5]);
wire [67:0] level1_2 = compress(product[6], product[7], product[8]);
wire [67:0] level1_3 = compress(product[9], product[10], product[11]);
wire [67:0] level1_4 = compress(product[12], product[13], product[14]);

wire [67:0] level2_0 = compress(level1_0[33:0], level1_0[67:34], level1_1[33:0]);
wire [67:0] level2_1 = compress(level1_1[67:34], level1_2[33:0], level1_2[67:34]);
wire [67:0] level2_2 = compress(level1_3[33:0], level1_3[67:34], level1_4[33:0]);

wire [67:0] level3_0 = compress(level2_0[33:0], level2_0[67:34], level2_1[33:0]);
wire [67:0] level3_1 = compress(level2_1[67:34], level2_2[33:0], level2_2[67:34]);

reg [33:0] rows [0:5];

always @(posedge clk) begin
    rows[0] <= level3_0[33:0];
    rows[1] <= level3_0[67:34];
    rows[2] <= level3_1[33:0];
    rows[3] <= level3_1[67:34];
    rows[4] <= level1_4[67:34];
    rows[5] <= product[15];
end

// second cycle: six rows and the base down to two
wire [67:0] level4_0 = compress(rows[0], rows[1], rows[2]);
wire [67:0] level4_1 = compress(rows[3], rows[4], rows[5]);
wire [67:0] level5_0 = compress(level4_0[33:0], level4_0[67:34], level4_1[33:0]);
wire [67:0] level6_0 = compress(level5_0[33:0], level5_0[67:34], level4_1[67:34]);
wire [67:0] level7_0 = compress(level6_0[33:0], level6_0[67:34], base);

reg [33:0] sum_row;
reg [33:0] carry_row;

always @(posedge clk) begin
    sum_row <= level7_0[33:0];
    carry_row <= level7_0[67:34];
end

// third and fourth cycles: final add, low half first
reg [16:0] low_sum;
reg low_carry;
reg [16:0] high_sum_row;
reg [16:0] high_carry_row;

always @(posedge clk) begin
    {low_carry, low_sum} <= {1'b0, sum_row[16:0]} + {1'b0, carry_row[16:0]};
    high_sum_row <= sum_row[33:17];
    high_carry_row <= carry_row[33:17];
end

always @(posedge clk) begin
    address <= {high_sum_row + high_carry_row + {16'd0, low_carry}, low_sum};
end

endmodule
