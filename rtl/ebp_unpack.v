module ebp_unpack (
    input clk,
    input reset,
    input rst_n,

    input s_off_tvalid,
    output reg s_off_tready,
    input [31:0] s_off_tdata,
    input s_off_tlast,

    input s_idx_tvalid,
    output reg s_idx_tready,
    input [63:0] s_idx_tdata,
    input [7:0] s_idx_tkeep,
    input s_idx_tlast,

    output reg entry_valid,
    input entry_ready,
    output reg [31:0] entry_index,
    output reg entry_first,
    output reg entry_last,
    output reg entry_empty,
    output reg entry_mark,

    output reg event_tlast_err,
    output reg event_size_err,
    output reg event_offset_err
);

// offset queue, entry 0 is the head
reg [1:0] offset_valid;
reg [31:0] offset_data [0:1];
reg [1:0] offset_last;

// index queue, entry 0 is the head
reg [2:0] beat_valid;
reg [31:0] beat_index0 [0:2];
reg [31:0] beat_index1 [0:2];
reg [2:0] beat_keep0;
reg [2:0] beat_keep1;
reg [2:0] beat_last;
reg head_taken0;

// entry waiting behind a held output
reg spare_valid;
reg [31:0] spare_index;
reg spare_first;
reg spare_last;
reg spare_empty;
reg spare_mark;

// bag in progress
reg bag_valid;
reg [31:0] bag_remaining;
reg [16:0] bag_count;
reg bag_zero;
reg bag_malformed;
reg bag_final;
reg bag_first;
reg bag_mark;
reg bag_tlast;

// batch state
reg [31:0] position;
reg [31:0] position_plus_one;
reg offset_done;
reg offset_dropping;
reg index_done;
reg index_dropped;

// index head view, a queued beat without an index always carries TLAST
wire head_marker = !beat_keep0[0] && !beat_keep1[0];
wire second_marker = !beat_keep0[1] && !beat_keep1[1];
wire take_first = beat_keep0[0] && !head_taken0;
wire head_last_index = !(take_first && beat_keep1[0]);
wire index_end = index_done || (beat_valid[0] && head_marker);
wire index_available = !index_done && beat_valid[0] && !head_marker;
// a bag that may lose its indices to the index TLAST waits until the next beat shows whether it does
wire index_known = !head_last_index || beat_last[0] || beat_valid[1];
wire batch_last_index = head_last_index && (beat_last[0] || (beat_valid[1] && second_marker));

// emission
wire output_free = !spare_valid;
wire need_index = bag_valid && !bag_zero;
wire emit_zero = output_free && bag_valid && bag_zero;
wire emit_cut = output_free && need_index && index_end;
wire take = output_free && need_index && index_available && (index_known || bag_final);
wire take_cut = take && batch_last_index && !bag_final;
wire take_done = take && (bag_final || batch_last_index);
wire emit = emit_zero || emit_cut || take;
wire bag_done = emit_zero || emit_cut || take_done;
// a bag cut short by the index TLAST is marked on its last entry only, which the pooled mark takes up
wire truncate = emit_cut || take_cut;
wire oversize = (|bag_remaining[31:17]) || (bag_remaining[16] && (|bag_remaining[15:0]));
wire mark_now = bag_mark || (bag_first && oversize);

// index queue pops
wire index_drain = offset_done && !index_done && beat_valid[0];
wire index_pop = (take && head_last_index) || index_drain || (!index_done && beat_valid[0] && head_marker);
wire drain_first_drop = index_drain && !head_marker && !index_dropped;

// batch end, both streams past their TLAST
wire offset_drop = offset_dropping && offset_valid[0];
wire offset_end = offset_done || (bag_done && bag_tlast) || (offset_drop && offset_last[0]);
wire index_end_now = index_done || (index_pop && beat_last[0]);
wire batch_close = offset_end && index_end_now;

// next bag
wire load = offset_valid[0] && !offset_dropping && (!bag_valid || bag_done) && !(truncate && !bag_tlast) && (!offset_end || batch_close);
wire offset_pop = load || offset_drop;
wire [31:0] load_length = offset_data[0] - position;
wire load_malformed = offset_data[0] < position;
wire load_zero = offset_data[0] <= position;
wire load_final = offset_data[0] == position_plus_one;

// offset queue
wire offset_push = s_off_tvalid && s_off_tready;
wire [1:0] offset_kept = offset_pop ? {1'b0, offset_valid[1]} : offset_valid;
wire [1:0] offset_valid_next = offset_push ? {offset_kept[0], 1'b1} : offset_kept;

// the first free entry takes the port data in every cycle, so the data path does not wait for TVALID
wire [1:0] offset_slot = ~offset_kept & {offset_kept[0], 1'b1};

always @(posedge clk) begin
    if (offset_slot[0]) begin
        offset_data[0] <= s_off_tdata;
        offset_last[0] <= s_off_tlast;
    end else if (offset_pop) begin
        offset_data[0] <= offset_data[1];
        offset_last[0] <= offset_last[1];
    end
    if (offset_slot[1]) begin
        offset_data[1] <= s_off_tdata;
        offset_last[1] <= s_off_tlast;
    end
end

always @(posedge clk) begin
    if (reset)
        offset_valid <= 2'b00;
    else
        offset_valid <= offset_valid_next;
end

always @(posedge clk) begin
    if (reset || !rst_n)
        s_off_tready <= 1'b0;
    else
        s_off_tready <= !offset_valid_next[1];
end

// index queue, beats without an index and without TLAST are accepted and dropped here
wire beat_push = s_idx_tvalid && s_idx_tready && (s_idx_tkeep[0] || s_idx_tkeep[4] || s_idx_tlast);
wire [2:0] beat_kept = index_pop ? {1'b0, beat_valid[2:1]} : beat_valid;
wire [2:0] beat_valid_next = beat_push ? {beat_kept[1:0], 1'b1} : beat_kept;

wire [2:0] beat_slot = ~beat_kept & {beat_kept[1:0], 1'b1};

always @(posedge clk) begin
    if (beat_slot[0]) begin
        beat_index0[0] <= s_idx_tdata[31:0];
        beat_index1[0] <= s_idx_tdata[63:32];
        beat_keep0[0] <= s_idx_tkeep[0];
        beat_keep1[0] <= s_idx_tkeep[4];
        beat_last[0] <= s_idx_tlast;
    end else if (index_pop) begin
        beat_index0[0] <= beat_index0[1];
        beat_index1[0] <= beat_index1[1];
        beat_keep0[0] <= beat_keep0[1];
        beat_keep1[0] <= beat_keep1[1];
        beat_last[0] <= beat_last[1];
    end
    if (beat_slot[1]) begin
        beat_index0[1] <= s_idx_tdata[31:0];
        beat_index1[1] <= s_idx_tdata[63:32];
        beat_keep0[1] <= s_idx_tkeep[0];
        beat_keep1[1] <= s_idx_tkeep[4];
        beat_last[1] <= s_idx_tlast;
    end else if (index_pop) begin
        beat_index0[1] <= beat_index0[2];
        beat_index1[1] <= beat_index1[2];
        beat_keep0[1] <= beat_keep0[2];
        beat_keep1[1] <= beat_keep1[2];
        beat_last[1] <= beat_last[2];
    end
    if (beat_slot[2]) begin
        beat_index0[2] <= s_idx_tdata[31:0];
        beat_index1[2] <= s_idx_tdata[63:32];
        beat_keep0[2] <= s_idx_tkeep[0];
        beat_keep1[2] <= s_idx_tkeep[4];
        beat_last[2] <= s_idx_tlast;
    end
end

always @(posedge clk) begin
    if (reset)
        beat_valid <= 3'b000;
    else
        beat_valid <= beat_valid_next;
end

always @(posedge clk) begin
    if (reset || !rst_n)
        s_idx_tready <= 1'b0;
    else
        s_idx_tready <= !beat_valid_next[2];
end

always @(posedge clk) begin
    if (reset || index_pop)
        head_taken0 <= 1'b0;
    else if (take)
        head_taken0 <= 1'b1;
end

// batch state
always @(posedge clk) begin
    if (reset || batch_close) begin
        offset_done <= 1'b0;
        index_done <= 1'b0;
        index_dropped <= 1'b0;
    end else begin
        offset_done <= offset_end;
        index_done <= index_end_now;
        index_dropped <= index_dropped || drain_first_drop;
    end
end

always @(posedge clk) begin
    if (reset)
        offset_dropping <= 1'b0;
    else if (truncate && !bag_tlast)
        offset_dropping <= 1'b1;
    else if (offset_drop && offset_last[0])
        offset_dropping <= 1'b0;
end

// running position, the largest offset of the batch so far
always @(posedge clk) begin
    if (reset || (load && offset_last[0]) || (offset_drop && offset_last[0])) begin
        position <= 32'd0;
        position_plus_one <= 32'd1;
    end else if (load && !load_malformed) begin
        position <= offset_data[0];
        position_plus_one <= offset_data[0] + 32'd1;
    end
end

// bag in progress
always @(posedge clk) begin
    if (reset)
        bag_valid <= 1'b0;
    else
        bag_valid <= load || (bag_valid && !bag_done);
end

always @(posedge clk) begin
    if (load) begin
        bag_remaining <= load_length;
        bag_count <= 17'd0;
        bag_zero <= load_zero;
        bag_malformed <= load_malformed;
        bag_final <= load_final;
        bag_first <= 1'b1;
        bag_mark <= load_malformed;
        bag_tlast <= offset_last[0];
    end else if (take) begin
        bag_remaining <= bag_remaining - 32'd1;
        bag_count <= bag_count + {16'd0, !bag_count[16]};
        bag_final <= bag_remaining == 32'd2;
        bag_first <= 1'b0;
        bag_mark <= mark_now;
    end
end

// entry to the lookup, with a spare register so that entry_ready reaches only these registers
wire output_move = !entry_valid || entry_ready;
wire [31:0] new_index = take_first ? beat_index0[0] : beat_index1[0];
wire new_mark = mark_now || truncate;

always @(posedge clk) begin
    if (reset) begin
        entry_valid <= 1'b0;
        spare_valid <= 1'b0;
    end else if (output_move) begin
        entry_valid <= spare_valid || emit;
        spare_valid <= 1'b0;
    end else begin
        spare_valid <= spare_valid || emit;
    end
end

always @(posedge clk) begin
    if (!spare_valid) begin
        spare_index <= new_index;
        spare_first <= bag_first;
        spare_last <= bag_done;
        spare_empty <= !take;
        spare_mark <= new_mark;
    end
end

always @(posedge clk) begin
    if (output_move && spare_valid) begin
        entry_index <= spare_index;
        entry_first <= spare_first;
        entry_last <= spare_last;
        entry_empty <= spare_empty;
        entry_mark <= spare_mark;
    end else if (output_move) begin
        entry_index <= new_index;
        entry_first <= bag_first;
        entry_last <= bag_done;
        entry_empty <= !take;
        entry_mark <= new_mark;
    end
end

// error events
always @(posedge clk) begin
    if (reset) begin
        event_tlast_err <= 1'b0;
        event_size_err <= 1'b0;
        event_offset_err <= 1'b0;
    end else begin
        event_tlast_err <= truncate || drain_first_drop;
        event_size_err <= take_done && bag_count[16];
        event_offset_err <= emit_zero && bag_malformed;
    end
end

endmodule
