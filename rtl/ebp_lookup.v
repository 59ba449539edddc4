module ebp_lookup (
    input clk,
    input reset,

    input entry_valid,
    output entry_ready,
    input [31:0] entry_index,
    input entry_first,
    input entry_last,
    input entry_empty,
    input entry_mark,

    input [39:6] table_base,
    input [15:0] row_stride,
    input table_change,
    output reg count_lookup,
    output reg count_miss,

    output reg tag_ce,
    output reg tag_we,
    output reg [7:0] tag_addr,
    output reg [31:0] tag_wdata,
    input [31:0] tag_rdata,

    output [31:0] probe_index,
    input [31:0] probe_match,
    input tracker_room,
    output reserve,
    output unreserve,
    output miss_valid,
    output miss_merge,
    output [31:0] miss_match,
    output [31:0] miss_index,
    output [39:6] miss_address,
    input [5:0] miss_slot,
    input clear_valid,
    input [31:0] clear_index,
    output clear_taken,
    output table_apply,

    output reg push_valid,
    output reg [63:0] push_data,
    input queue_read
);

// input buffer, front is the next entry to look up
reg front_valid;
reg [31:0] front_index;
reg front_first;
reg front_last;
reg front_empty;
reg front_mark;

reg spare_valid;
reg [31:0] spare_index;
reg spare_first;
reg spare_last;
reg spare_empty;
reg spare_mark;

// tag pipeline: read issued, data on the macro, compare, result
reg read_valid;
reg read_clear;
reg [31:0] read_index;
reg read_first;
reg read_last;
reg read_empty;
reg read_mark;

reg data_valid;
reg data_clear;
reg [31:0] data_index;
reg data_first;
reg data_last;
reg data_empty;
reg data_mark;

reg compare_valid;
reg compare_clear;
reg [31:0] compare_index;
reg compare_first;
reg compare_last;
reg compare_empty;
reg compare_mark;
reg [23:0] stored_tag;

reg result_valid;
reg result_clear;
reg [31:0] result_index;
reg result_first;
reg result_last;
reg result_empty;
reg result_mark;
reg result_hit;
reg [31:0] result_match;
reg result_live;
reg result_clearing;

// allocations whose tag write may not be seen by reads in flight
reg write_live;
reg written_live;
reg [7:0] written_set;
reg [23:0] written_tag;

reg [255:0] valid_bits;

reg [7:0] reserved;
reg table_pending;
reg [15:0] stride;
reg [39:6] base;

// issue
wire write_slot = result_valid & ~result_clear & ~result_empty & ~result_hit;
wire pipeline_idle = ~read_valid & ~data_valid & ~compare_valid & ~result_valid;
wire apply = table_pending & pipeline_idle;
wire issue_clear = clear_valid & ~write_slot & ~table_pending;
wire issue_entry = front_valid & ~issue_clear & ~write_slot & ~table_pending & ~reserved[7] & (front_empty | tracker_room);
wire issue = issue_clear | issue_entry;

assign clear_taken = issue_clear;
assign table_apply = apply;
assign reserve = issue_entry & ~front_empty;

// input buffer
assign entry_ready = ~spare_valid;

wire accept = entry_valid & ~spare_valid;
wire front_load = issue_entry | ~front_valid;

always @(posedge clk) begin
    if (reset) begin
        front_valid <= 1'b0;
        spare_valid <= 1'b0;
    end else begin
        if (front_load) begin
            front_valid <= spare_valid | accept;
            spare_valid <= spare_valid & accept;
        end else if (accept) begin
            spare_valid <= 1'b1;
        end
    end
end

always @(posedge clk) begin
    if (front_load) begin
        front_index <= spare_valid ? spare_index : entry_index;
        front_first <= spare_valid ? spare_first : entry_first;
        front_last <= spare_valid ? spare_last : entry_last;
        front_empty <= spare_valid ? spare_empty : entry_empty;
        front_mark <= spare_valid ? spare_mark : entry_mark;
    end
    if (accept) begin
        spare_index <= entry_index;
        spare_first <= entry_first;
        spare_last <= entry_last;
        spare_empty <= entry_empty;
        spare_mark <= entry_mark;
    end
end

// tag macro pins: a miss in the result stage takes the next slot for its tag write
always @(posedge clk) begin
    if (reset) begin
        tag_ce <= 1'b0;
        tag_we <= 1'b0;
    end else begin
        tag_ce <= write_slot | issue_clear | (issue_entry & ~front_empty);
        tag_we <= write_slot;
    end
end

always @(posedge clk) begin
    if (write_slot) begin
        tag_addr <= result_index[7:0];
        tag_wdata <= {8'd0, result_index[31:8]};
    end else if (issue_clear) begin
        tag_addr <= clear_index[7:0];
    end else begin
        tag_addr <= front_index[7:0];
    end
end

// pipeline
always @(posedge clk) begin
    if (reset) begin
        read_valid <= 1'b0;
        data_valid <= 1'b0;
        compare_valid <= 1'b0;
        result_valid <= 1'b0;
    end else begin
        read_valid <= issue;
        data_valid <= read_valid;
        compare_valid <= data_valid;
        result_valid <= compare_valid;
    end
end

always @(posedge clk) begin
    read_clear <= issue_clear;
    read_index <= issue_clear ? clear_index : front_index;
    read_first <= front_first;
    read_last <= front_last;
    read_empty <= front_empty & ~issue_clear;
    read_mark <= front_mark;

    data_clear <= read_clear;
    data_index <= read_index;
    data_first <= read_first;
    data_last <= read_last;
    data_empty <= read_empty;
    data_mark <= read_mark;

    compare_clear <= data_clear;
    compare_index <= data_index;
    compare_first <= data_first;
    compare_last <= data_last;
    compare_empty <= data_empty;
    compare_mark <= data_mark;
    stored_tag <= tag_rdata[23:0];
end

// tag compare with the allocations not yet visible in the macro, newest first
wire [7:0] compare_set = compare_index[7:0];
wire [23:0] compare_tag = compare_index[31:8];

wire bypass_result = (result_live | result_clearing) & (result_index[7:0] == compare_set);
wire bypass_write = write_live & (tag_addr == compare_set);
wire bypass_written = written_live & (written_set == compare_set);

wire result_tag_hit = result_live & (result_index[31:8] == compare_tag);
wire write_tag_hit = tag_wdata[23:0] == compare_tag;
wire written_tag_hit = written_tag == compare_tag;
wire stored_hit = valid_bits[compare_set] & (stored_tag == compare_tag);

wire compare_hit = bypass_result ? result_tag_hit :
                   bypass_write ? write_tag_hit :
                   bypass_written ? written_tag_hit :
                   stored_hit;

assign probe_index = compare_index;

always @(posedge clk) begin
    result_clear <= compare_clear;
    result_index <= compare_index;
    result_first <= compare_first;
    result_last <= compare_last;
    result_empty <= compare_empty;
    result_mark <= compare_mark;
    result_hit <= compare_hit & ~compare_empty;
    result_match <= probe_match;
end

// an error clear that still finds its row invalidates the set and every older allocation of it
wire clearing_write = result_clearing & (result_index[7:0] == tag_addr);

always @(posedge clk) begin
    if (reset | apply) begin
        result_live <= 1'b0;
        result_clearing <= 1'b0;
        write_live <= 1'b0;
        written_live <= 1'b0;
    end else begin
        result_live <= compare_valid & ~compare_clear & ~compare_empty & ~compare_hit;
        result_clearing <= compare_valid & compare_clear & compare_hit;
        write_live <= result_live;
        written_live <= write_live & ~clearing_write;
    end
end

always @(posedge clk) begin
    written_set <= tag_addr;
    written_tag <= tag_wdata[23:0];
end

always @(posedge clk) begin
    if (reset | apply) begin
        valid_bits <= 256'd0;
    end else if (result_live) begin
        valid_bits[result_index[7:0]] <= 1'b1;
    end else if (result_clearing) begin
        valid_bits[result_index[7:0]] <= 1'b0;
    end
end

// tracker and queue
assign miss_valid = result_valid & ~result_clear & ~result_empty & ~result_hit;
assign miss_merge = |result_match;
assign miss_match = result_match;
assign miss_index = result_index;
assign unreserve = result_valid & ~result_clear & ~result_empty & (result_hit | miss_merge);

always @(posedge clk) begin
    if (reset) begin
        push_valid <= 1'b0;
        count_lookup <= 1'b0;
        count_miss <= 1'b0;
    end else begin
        push_valid <= result_valid & ~result_clear;
        count_lookup <= result_valid & ~result_clear & ~result_empty;
        count_miss <= miss_valid;
    end
end

// queue entry: slot, set, hit, mark, last, first, empty
always @(posedge clk) begin
    push_data <= {45'd0, miss_slot, result_index[7:0], result_hit, result_mark, result_last, result_first, result_empty};
end

always @(posedge clk) begin
    if (reset) begin
        reserved <= 8'd0;
    end else begin
        reserved <= reserved + {7'd0, issue_entry} - {7'd0, queue_read};
    end
end

// table change, applied between two lookups with the pipeline empty
always @(posedge clk) begin
    if (reset) begin
        table_pending <= 1'b1;
    end else begin
        table_pending <= table_change | (table_pending & ~apply);
    end
end

always @(posedge clk) begin
    if (apply) begin
        base <= table_base;
        stride <= row_stride;
    end
end

ebp_address row_address (
    .clk(clk),
    .index(read_index),
    .stride(stride),
    .base(base),
    .address(miss_address)
);

endmodule
