module ebp_reset_pipe (
    input clk,
    input reset_n_in,
    output reg reset
);

reg stage;

always @(posedge clk) begin
    stage <= ~reset_n_in;
    reset <= stage;
end

endmodule
