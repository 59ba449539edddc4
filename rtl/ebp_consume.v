module ebp_consume #(
    parameter ELEMENTS = 1
) (
    input clk,
    input reset,

    input head_valid,
    input head_empty,
    input head_first,
    input head_last,
    input head_mark,
    input head_hit,
    input [7:0] head_set,
    input [5:0] head_slot,
    input head_present,
    output pop,

    input [63:0] slot_error,
    output read_valid,
    output [5:0] read_slot,
    output release_valid,
    output [5:0] release_slot,

    output reg cache_ce,
    output reg cache_we,
    output reg [7:0] cache_addr,

    input output_busy,

    output staged_load,
    output row_load,
    output row_select_hit,
    output sum_load,
    output sum_first,
    output sum_empty,
    output sum_phase,
    output holding_load,
    output holding_mark
);

// at 32 lanes every entry passes twice, phase 0 and phase 1
localparam SPLIT = (ELEMENTS == 2);

localparam RUN = 2'd0;
localparam HOLD = 2'd1;
localparam REPLAY = 2'd2;

reg [1:0] state;
reg stall;
reg head_phase;

// staging read issued
reg stage_valid;
reg stage_empty;
reg stage_hit;
reg stage_first;
reg stage_last;
reg stage_mark;
reg [7:0] stage_set;
reg [5:0] stage_slot;
reg stage_phase;

// cache access issued, fill data on the staging outputs
reg issue_valid;
reg issue_empty;
reg issue_hit;
reg issue_fetch;
reg issue_first;
reg issue_last;
reg issue_mark;
reg [7:0] issue_set;
reg [5:0] issue_slot;
reg issue_phase;

// row on the macro outputs
reg macro_valid;
reg macro_row;
reg macro_empty;
reg macro_hit;
reg macro_first;
reg macro_close;
reg macro_mark;
reg [7:0] macro_set;
reg macro_phase;

// row in the lane registers
reg row_valid;
reg row_empty;
reg row_first;
reg row_close;
reg row_mark;
reg row_phase;

reg [255:0] set_marks;
reg bag_mark;

// stall causes
wire cause_missing = head_valid & ~head_empty & ~head_hit & ~head_present;
wire cause_running = cause_missing | (macro_close & (output_busy | row_close));
wire cause_held = cause_missing | (row_close & output_busy);

wire run = state == RUN;
wire stop = run & cause_running;
wire resume = (state == HOLD) & ~cause_held;
wire enter = run & ~cause_running & head_valid;

assign pop = enter & (~SPLIT | head_phase);

always @(posedge clk) begin
    if (reset) begin
        state <= RUN;
        stall <= 1'b0;
    end else begin
        case (state)
            RUN: state <= stop ? HOLD : RUN;
            HOLD: state <= resume ? REPLAY : HOLD;
            default: state <= RUN;
        endcase
        stall <= stop | (state == HOLD);
    end
end

always @(posedge clk) begin
    if (reset | ~SPLIT) begin
        head_phase <= 1'b0;
    end else if (enter) begin
        head_phase <= ~head_phase;
    end
end

// leaving a stall replays what it cut off: first the read of the row on the
// macro outputs and the staging read of the miss in the issue stage, then that
// miss's fill or hit read. nothing is issued while stalled, so an earlier hit
// on a set is read before a fill overwrites it, and returning rows get the
// staging port.
always @(posedge clk) begin
    if (reset) begin
        cache_ce <= 1'b0;
        cache_we <= 1'b0;
    end else if (run & ~cause_running) begin
        cache_ce <= stage_valid & ~stage_empty;
        cache_we <= stage_valid & ~stage_empty & ~stage_hit;
    end else if (resume) begin
        cache_ce <= macro_valid & macro_hit;
        cache_we <= 1'b0;
    end else if (state == REPLAY) begin
        cache_ce <= issue_valid & ~issue_empty;
        cache_we <= issue_fetch;
    end else begin
        cache_ce <= 1'b0;
        cache_we <= 1'b0;
    end
end

always @(posedge clk) begin
    if (run) begin
        cache_addr <= stage_set;
    end else if (state == HOLD) begin
        cache_addr <= macro_set;
    end else begin
        cache_addr <= issue_set;
    end
end

// staging reads: the miss entering the pipeline, or the replay of the issue stage's miss
assign read_valid = (enter & ~head_empty & ~head_hit) | (resume & issue_fetch);
assign read_slot = run ? head_slot : issue_slot;

// the tracker frees the slot when its last reader's row is captured
assign release_valid = ~stall & issue_fetch & (~SPLIT | issue_phase);
assign release_slot = issue_slot;

// pipeline, frozen by the stall
always @(posedge clk) begin
    if (reset) begin
        stage_valid <= 1'b0;
        issue_valid <= 1'b0;
        issue_fetch <= 1'b0;
        macro_valid <= 1'b0;
        macro_row <= 1'b0;
        macro_close <= 1'b0;
        row_valid <= 1'b0;
        row_close <= 1'b0;
    end else if (~stall) begin
        stage_valid <= enter;
        issue_valid <= stage_valid;
        issue_fetch <= stage_valid & ~stage_empty & ~stage_hit;
        macro_valid <= issue_valid;
        macro_row <= issue_valid & ~issue_empty;
        macro_close <= issue_valid & issue_last & (~SPLIT | issue_phase);
        row_valid <= macro_valid;
        row_close <= macro_close;
    end
end

wire stage_error = stage_hit ? set_marks[stage_set] : (~stage_empty & slot_error[stage_slot]);

always @(posedge clk) begin
    if (~stall) begin
        stage_empty <= head_empty;
        stage_hit <= head_hit;
        stage_first <= head_first;
        stage_last <= head_last;
        stage_mark <= head_mark;
        stage_set <= head_set;
        stage_slot <= head_slot;
        stage_phase <= head_phase;

        issue_empty <= stage_empty;
        issue_hit <= stage_hit;
        issue_first <= stage_first;
        issue_last <= stage_last;
        issue_mark <= stage_mark | stage_error;
        issue_set <= stage_set;
        issue_slot <= stage_slot;
        issue_phase <= stage_phase;

        macro_empty <= issue_empty;
        macro_hit <= issue_hit;
        macro_first <= issue_first;
        macro_mark <= issue_mark;
        macro_set <= issue_set;
        macro_phase <= issue_phase;

        row_empty <= macro_empty;
        row_first <= macro_first;
        row_mark <= macro_mark;
        row_phase <= macro_phase;
    end
end

// set marks follow the fills in queue order
always @(posedge clk) begin
    if (~stall & stage_valid & ~stage_empty & ~stage_hit) begin
        set_marks[stage_set] <= slot_error[stage_slot];
    end
end

// lane enables: the stall register and one stage flag each
assign staged_load = ~stall & issue_fetch;
assign row_load = ~stall & macro_row;
assign row_select_hit = macro_hit;
assign sum_load = ~stall & row_valid;
assign sum_first = row_first;
assign sum_empty = row_empty;
assign sum_phase = row_phase;
assign holding_load = ~stall & row_close;
assign holding_mark = (bag_mark & ~row_first) | row_mark;

always @(posedge clk) begin
    if (reset) begin
        bag_mark <= 1'b0;
    end else if (sum_load) begin
        bag_mark <= holding_mark;
    end
end

endmodule
