module ebp_output (
    input clk,
    input reset,
    input rst_n,

    input holding_load,
    input holding_mark,

    input m_out_tready,
    output reg m_out_tvalid,
    output reg m_out_tlast,
    output reg m_out_tuser,

    output [2:0] beat_next,
    output busy
);

reg [1:0] beat;

// beats advance on the sink alone, never on the stall
wire handshake = m_out_tvalid & m_out_tready;
wire [1:0] beat_following = holding_load ? 2'd0 :
                            ~handshake ? beat :
                            (beat == 2'd2) ? 2'd0 :
                            beat + 2'd1;

assign beat_next = {beat_following == 2'd2, beat_following == 2'd1, beat_following == 2'd0};
assign busy = m_out_tvalid;

always @(posedge clk) begin
    if (reset | ~rst_n) begin
        m_out_tvalid <= 1'b0;
    end else if (holding_load) begin
        m_out_tvalid <= 1'b1;
    end else if (handshake & (beat == 2'd2)) begin
        m_out_tvalid <= 1'b0;
    end
end

always @(posedge clk) begin
    if (reset) begin
        beat <= 2'd0;
        m_out_tlast <= 1'b0;
    end else begin
        beat <= beat_following;
        m_out_tlast <= beat_following == 2'd2;
    end
end

always @(posedge clk) begin
    if (reset) begin
        m_out_tuser <= 1'b0;
    end else if (holding_load) begin
        m_out_tuser <= holding_mark;
    end
end

endmodule
