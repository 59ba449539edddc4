module ebp_miss_tracker (
    input clk,
    input reset,
    input rst_n,
    input test_enable,
    input [5:0] miss_cap,

    input [31:0] probe_index,
    output [31:0] probe_match,
    output room,
    input reserve,
    input unreserve,
    input miss_valid,
    input miss_merge,
    input [31:0] miss_match,
    input [31:0] miss_index,
    input [39:6] miss_address,
    output [5:0] miss_slot,
    output reg clear_valid,
    output reg [31:0] clear_index,
    input clear_taken,
    input table_apply,

    input read_valid,
    input [5:0] read_slot,
    input release_valid,
    input [5:0] release_slot,
    output reg [63:0] slot_present,
    output reg [63:0] slot_error,

    output reg stage_ce,
    output reg stage_we,
    output reg [5:0] stage_addr,
    output [511:0] stage_wdata,

    output reg m_axi_arvalid,
    input m_axi_arready,
    output reg [39:0] m_axi_araddr,
    output reg [4:0] m_axi_arid,
    input m_axi_rvalid,
    output reg m_axi_rready,
    input [511:0] m_axi_rdata,
    input [4:0] m_axi_rid,
    input [1:0] m_axi_rresp,

    output reg count_read,
    output reg event_read_err
);

// lowest set bit as a one-hot, and its number
function [7:0] first8;
    input [7:0] bits;
    integer i;
    reg found;
    begin
        found = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            first8[i] = bits[i] & ~found;
            found = found | bits[i];
        end
    end
endfunction

function [2:0] encode8;
    input [7:0] onehot;
    begin
        encode8[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
        encode8[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
        encode8[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
    end
endfunction

// read entries, one per outstanding read id
reg [31:0] entry_mergeable;
reg [31:0] entry_index [0:31];
reg [39:6] entry_address [0:31];
reg [5:0] entry_slot [0:31];

// staging slots, freed after their last reader
reg [7:0] slot_readers [0:63];

// free lists with one pick held ready
reg [31:0] entry_avail;
reg [4:0] entry_pick;
reg entry_pick_valid;
reg [63:0] slot_avail;
reg [5:0] slot_pick;
reg slot_pick_valid;

// free resources not promised to a lookup in flight
reg [5:0] entry_credit;
reg [6:0] slot_credit;

// read address order
reg [4:0] request_fifo [0:31];
reg [5:0] request_head;
reg [5:0] request_tail;
reg [5:0] issued;

// response register, also the staging write data
reg response_full;
reg [511:0] response_data;
reg [4:0] response_id;
reg response_error;

wire alloc = miss_valid & ~miss_merge;

wire write_grant = response_full & ~read_valid & ~(response_error & clear_valid);
wire [4:0] write_entry = response_id;
wire [5:0] write_slot = entry_slot[write_entry];

assign room = (entry_credit != 6'd0) & (slot_credit != 7'd0);

// merge probe; a miss allocating in the result stage is not yet in the table, so it is compared here
wire pending_same = alloc & (miss_index == probe_index);

genvar e;
generate
    for (e = 0; e < 32; e = e + 1) begin : probe
        assign probe_match[e] = (entry_mergeable[e] & (entry_index[e] == probe_index)) | (pending_same & (entry_pick == e));
    end
endgenerate

reg [5:0] merge_slot;
integer m;

always @(*) begin
    merge_slot = 6'd0;
    for (m = 0; m < 32; m = m + 1) begin
        merge_slot = merge_slot | (entry_slot[m] & {6{miss_match[m]}});
    end
end

assign miss_slot = miss_merge ? merge_slot : slot_pick;

// free entry pick
wire [3:0] entry_group_any;
wire [7:0] entry_group_low [0:3];
wire [31:0] entry_first_onehot;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : entry_octet
        assign entry_group_any[g] = |entry_avail[8*g+7:8*g];
        assign entry_group_low[g] = first8(entry_avail[8*g+7:8*g]);
    end
endgenerate

wire [7:0] entry_group_first = first8({4'd0, entry_group_any});

generate
    for (g = 0; g < 4; g = g + 1) begin : entry_select
        assign entry_first_onehot[8*g+7:8*g] = entry_group_low[g] & {8{entry_group_first[g]}};
    end
endgenerate

wire [2:0] entry_group_number = encode8(entry_group_first);
wire [4:0] entry_first = {entry_group_number[1:0], encode8(entry_first_onehot[7:0] | entry_first_onehot[15:8] | entry_first_onehot[23:16] | entry_first_onehot[31:24])};
wire entry_any = |entry_group_any;
wire entry_refill = ~entry_pick_valid | alloc;

always @(posedge clk) begin
    if (reset) begin
        entry_avail <= {32{1'b1}};
        entry_pick_valid <= 1'b0;
        entry_pick <= 5'd0;
    end else begin
        if (entry_refill) begin
            entry_pick_valid <= entry_any;
            entry_pick <= entry_first;
        end
        entry_avail <= entry_avail & ~(entry_first_onehot & {32{entry_refill}});
        if (write_grant) begin
            entry_avail[write_entry] <= 1'b1;
        end
    end
end

// free slot pick
wire [7:0] slot_group_any;
wire [7:0] slot_group_low [0:7];
wire [63:0] slot_first_onehot;

generate
    for (g = 0; g < 8; g = g + 1) begin : slot_octet
        assign slot_group_any[g] = |slot_avail[8*g+7:8*g];
        assign slot_group_low[g] = first8(slot_avail[8*g+7:8*g]);
    end
endgenerate

wire [7:0] slot_group_first = first8(slot_group_any);

generate
    for (g = 0; g < 8; g = g + 1) begin : slot_select
        assign slot_first_onehot[8*g+7:8*g] = slot_group_low[g] & {8{slot_group_first[g]}};
    end
endgenerate

wire [7:0] slot_low_merged = slot_first_onehot[7:0] | slot_first_onehot[15:8] | slot_first_onehot[23:16] | slot_first_onehot[31:24] |
                             slot_first_onehot[39:32] | slot_first_onehot[47:40] | slot_first_onehot[55:48] | slot_first_onehot[63:56];
wire [5:0] slot_first = {encode8(slot_group_first), encode8(slot_low_merged)};
wire slot_any = |slot_group_any;
wire slot_refill = ~slot_pick_valid | alloc;

// reader counts
wire merge_now = miss_valid & miss_merge;
wire [63:0] slot_freed;

always @(posedge clk) begin
    if (reset) begin
        slot_avail <= {64{1'b1}};
        slot_pick_valid <= 1'b0;
        slot_pick <= 6'd0;
    end else begin
        if (slot_refill) begin
            slot_pick_valid <= slot_any;
            slot_pick <= slot_first;
        end
        slot_avail <= (slot_avail | slot_freed) & ~(slot_first_onehot & {64{slot_refill}});
    end
end

generate
    for (g = 0; g < 64; g = g + 1) begin : reader
        localparam [5:0] SLOT = g;
        wire merged = merge_now & (merge_slot == SLOT);
        wire released = release_valid & (release_slot == SLOT);

        // a merge needs the read outstanding and a release needs the row staged, so the two never meet on one slot
        assign slot_freed[g] = released & (slot_readers[g] == 8'd1);

        always @(posedge clk) begin
            if (reset) begin
                slot_readers[g] <= 8'd0;
            end else if (alloc & (slot_pick == SLOT)) begin
                slot_readers[g] <= 8'd1;
            end else begin
                slot_readers[g] <= slot_readers[g] + {7'd0, merged} - {7'd0, released};
            end
        end
    end
endgenerate

always @(posedge clk) begin
    if (reset) begin
        slot_present <= 64'd0;
    end else begin
        slot_present <= slot_present & ~slot_freed;
        if (write_grant) begin
            slot_present[write_slot] <= 1'b1;
        end
    end
end

always @(posedge clk) begin
    if (write_grant) begin
        slot_error[write_slot] <= response_error;
    end
end

// credits
always @(posedge clk) begin
    if (reset) begin
        entry_credit <= 6'd32;
        slot_credit <= 7'd64;
    end else begin
        entry_credit <= entry_credit + {5'd0, unreserve} + {5'd0, write_grant} - {5'd0, reserve};
        slot_credit <= slot_credit + {6'd0, unreserve} + {6'd0, |slot_freed} - {6'd0, reserve};
    end
end

// entry table
always @(posedge clk) begin
    if (reset) begin
        entry_mergeable <= 32'd0;
    end else begin
        if (table_apply) begin
            entry_mergeable <= 32'd0;
        end
        if (write_grant) begin
            entry_mergeable[write_entry] <= 1'b0;
        end
        if (alloc) begin
            entry_mergeable[entry_pick] <= 1'b1;
        end
    end
end

always @(posedge clk) begin
    if (alloc) begin
        entry_index[entry_pick] <= miss_index;
        entry_slot[entry_pick] <= slot_pick;
    end
end

// the row address arrives one cycle after the allocation
reg address_pending;
reg [4:0] address_entry;

always @(posedge clk) begin
    if (reset) begin
        address_pending <= 1'b0;
    end else begin
        address_pending <= alloc;
    end
end

always @(posedge clk) begin
    address_entry <= entry_pick;
    if (address_pending) begin
        entry_address[address_entry] <= miss_address;
    end
end

// read address channel, in allocation order
wire request_pending = request_head != request_tail;
wire request_load = request_pending & (issued < miss_cap) & (~m_axi_arvalid | m_axi_arready);
wire [4:0] request_entry = request_fifo[request_head[4:0]];

always @(posedge clk) begin
    if (address_pending) begin
        request_fifo[request_tail[4:0]] <= address_entry;
    end
end

always @(posedge clk) begin
    if (reset) begin
        request_head <= 6'd0;
        request_tail <= 6'd0;
        issued <= 6'd0;
        count_read <= 1'b0;
    end else begin
        request_tail <= request_tail + {5'd0, address_pending};
        request_head <= request_head + {5'd0, request_load};
        issued <= issued + {5'd0, request_load} - {5'd0, write_grant};
        count_read <= m_axi_arvalid & m_axi_arready;
    end
end

always @(posedge clk) begin
    if (reset | ~rst_n) begin
        m_axi_arvalid <= 1'b0;
    end else if (request_load) begin
        m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
    end
end

always @(posedge clk) begin
    if (request_load) begin
        m_axi_araddr <= {entry_address[request_entry], 6'd0};
        m_axi_arid <= request_entry;
    end
end

// read data channel: one beat register, freed when its staging write is issued
wire response_capture = m_axi_rvalid & m_axi_rready;
wire response_full_next = (response_full & ~write_grant) | response_capture;
wire response_clock;

always @(posedge clk) begin
    if (reset | ~rst_n) begin
        m_axi_rready <= 1'b0;
    end else begin
        m_axi_rready <= ~response_full_next;
    end
end

always @(posedge clk) begin
    if (reset) begin
        response_full <= 1'b0;
    end else begin
        response_full <= response_full_next;
    end
end

ebp_clock_gate response_gate (
    .clk(clk),
    .enable(response_capture),
    .test_enable(test_enable),
    .gated_clk(response_clock)
);

always @(posedge response_clock) begin
    response_data <= m_axi_rdata;
    response_id <= m_axi_rid;
    response_error <= m_axi_rresp[1];
end

assign stage_wdata = response_data;

// staging port: the consume stage's read goes first
always @(posedge clk) begin
    if (reset) begin
        stage_ce <= 1'b0;
        stage_we <= 1'b0;
    end else begin
        stage_ce <= read_valid | write_grant;
        stage_we <= write_grant;
    end
end

always @(posedge clk) begin
    stage_addr <= read_valid ? read_slot : write_slot;
end

// an error clears the set's valid bit through the lookup, unless the table changed since the read
always @(posedge clk) begin
    if (reset) begin
        clear_valid <= 1'b0;
        event_read_err <= 1'b0;
    end else begin
        event_read_err <= write_grant & response_error;
        if (write_grant & response_error & entry_mergeable[write_entry] & ~table_apply) begin
            clear_valid <= 1'b1;
        end else if (clear_taken | table_apply) begin
            clear_valid <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (write_grant & response_error) begin
        clear_index <= entry_index[write_entry];
    end
end

endmodule
