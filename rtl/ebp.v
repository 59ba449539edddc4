module ebp #(
    parameter LANES = 64
) (
    input clk,
    input ctl_clk,
    input rst_n,
    input ctl_rst_n,

    input pt_in_valid,
    input [255:0] pt_in_data,
    output pt_out_valid,
    output [255:0] pt_out_data,

    input s_off_tvalid,
    output s_off_tready,
    input [31:0] s_off_tdata,
    input s_off_tlast,

    input s_idx_tvalid,
    output s_idx_tready,
    input [63:0] s_idx_tdata,
    input [7:0] s_idx_tkeep,
    input s_idx_tlast,

    output m_out_tvalid,
    input m_out_tready,
    output [511:0] m_out_tdata,
    output m_out_tlast,
    output m_out_tuser,

    output m_axi_arvalid,
    input m_axi_arready,
    output [39:0] m_axi_araddr,
    output [4:0] m_axi_arid,
    input m_axi_rvalid,
    output m_axi_rready,
    input [511:0] m_axi_rdata,
    input [4:0] m_axi_rid,
    input [1:0] m_axi_rresp,

    input s_ctl_awvalid,
    output s_ctl_awready,
    input [7:0] s_ctl_awaddr,
    input s_ctl_wvalid,
    output s_ctl_wready,
    input [31:0] s_ctl_wdata,
    output s_ctl_bvalid,
    input s_ctl_bready,
    output [1:0] s_ctl_bresp,
    input s_ctl_arvalid,
    output s_ctl_arready,
    input [7:0] s_ctl_araddr,
    output s_ctl_rvalid,
    input s_ctl_rready,
    output [31:0] s_ctl_rdata,
    output [1:0] s_ctl_rresp,

    input scan_en,
    input [15:0] scan_in,
    output [15:0] scan_out
);

localparam ELEMENTS = 64 / LANES;

// chains are stitched after placement
assign scan_out = 16'd0;

wire core_reset;
wire ctl_reset;

ebp_reset_pipe core_reset_pipe (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset(core_reset)
);

ebp_reset_pipe ctl_reset_pipe (
    .clk(ctl_clk),
    .reset_n_in(ctl_rst_n),
    .reset(ctl_reset)
);

ebp_passthrough passthrough (
    .clk(clk),
    .in_valid(pt_in_valid),
    .in_data(pt_in_data),
    .out_valid(pt_out_valid),
    .out_data(pt_out_data)
);

// registers
wire [39:6] table_base;
wire [15:0] row_stride;
wire [5:0] miss_cap;
wire table_change;
wire count_lookup;
wire count_miss;
wire count_read;
wire event_read_err;
wire event_tlast_err;
wire event_size_err;
wire event_offset_err;

ebp_regs regs (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .core_reset(core_reset),
    .ctl_reset(ctl_reset),
    .s_ctl_awvalid(s_ctl_awvalid),
    .s_ctl_awready(s_ctl_awready),
    .s_ctl_awaddr(s_ctl_awaddr),
    .s_ctl_wvalid(s_ctl_wvalid),
    .s_ctl_wready(s_ctl_wready),
    .s_ctl_wdata(s_ctl_wdata),
    .s_ctl_bvalid(s_ctl_bvalid),
    .s_ctl_bready(s_ctl_bready),
    .s_ctl_bresp(s_ctl_bresp),
    .s_ctl_arvalid(s_ctl_arvalid),
    .s_ctl_arready(s_ctl_arready),
    .s_ctl_araddr(s_ctl_araddr),
    .s_ctl_rvalid(s_ctl_rvalid),
    .s_ctl_rready(s_ctl_rready),
    .s_ctl_rdata(s_ctl_rdata),
    .s_ctl_rresp(s_ctl_rresp),
    .table_base(table_base),
    .row_stride(row_stride),
    .miss_cap(miss_cap),
    .table_change(table_change),
    .count_lookup(count_lookup),
    .count_miss(count_miss),
    .count_read(count_read),
    .event_read_err(event_read_err),
    .event_tlast_err(event_tlast_err),
    .event_size_err(event_size_err),
    .event_offset_err(event_offset_err)
);

// index unpacker
wire entry_valid;
wire entry_ready;
wire [31:0] entry_index;
wire entry_first;
wire entry_last;
wire entry_empty;
wire entry_mark;

ebp_unpack unpack (
    .clk(clk),
    .reset(core_reset),
    .rst_n(rst_n),
    .s_off_tvalid(s_off_tvalid),
    .s_off_tready(s_off_tready),
    .s_off_tdata(s_off_tdata),
    .s_off_tlast(s_off_tlast),
    .s_idx_tvalid(s_idx_tvalid),
    .s_idx_tready(s_idx_tready),
    .s_idx_tdata(s_idx_tdata),
    .s_idx_tkeep(s_idx_tkeep),
    .s_idx_tlast(s_idx_tlast),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_index(entry_index),
    .entry_first(entry_first),
    .entry_last(entry_last),
    .entry_empty(entry_empty),
    .entry_mark(entry_mark),
    .event_tlast_err(event_tlast_err),
    .event_size_err(event_size_err),
    .event_offset_err(event_offset_err)
);

// lookup and tag macro
wire tag_ce;
wire tag_we;
wire [7:0] tag_addr;
wire [31:0] tag_wdata;
wire [31:0] tag_rdata;

wire [31:0] probe_index;
wire [31:0] probe_match;
wire tracker_room;
wire reserve;
wire unreserve;
wire miss_valid;
wire miss_merge;
wire [31:0] miss_match;
wire [31:0] miss_index;
wire [39:6] miss_address;
wire [5:0] miss_slot;
wire clear_valid;
wire [31:0] clear_index;
wire clear_taken;
wire table_apply;

wire push_valid;
wire [63:0] push_data;
wire queue_read;

ebp_lookup lookup (
    .clk(clk),
    .reset(core_reset),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_index(entry_index),
    .entry_first(entry_first),
    .entry_last(entry_last),
    .entry_empty(entry_empty),
    .entry_mark(entry_mark),
    .table_base(table_base),
    .row_stride(row_stride),
    .table_change(table_change),
    .count_lookup(count_lookup),
    .count_miss(count_miss),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .probe_index(probe_index),
    .probe_match(probe_match),
    .tracker_room(tracker_room),
    .reserve(reserve),
    .unreserve(unreserve),
    .miss_valid(miss_valid),
    .miss_merge(miss_merge),
    .miss_match(miss_match),
    .miss_index(miss_index),
    .miss_address(miss_address),
    .miss_slot(miss_slot),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .clear_taken(clear_taken),
    .table_apply(table_apply),
    .push_valid(push_valid),
    .push_data(push_data),
    .queue_read(queue_read)
);

ebp_sram_256x32 tag_memory (
    .clk(clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
);

// lookahead queue
wire queue_wen;
wire [6:0] queue_waddr;
wire [63:0] queue_wdata;
wire queue_ren;
wire [6:0] queue_raddr;
wire [63:0] queue_rdata;

wire [63:0] slot_present;
wire [63:0] slot_error;
wire pop;
wire head_valid;
wire head_empty;
wire head_first;
wire head_last;
wire head_mark;
wire head_hit;
wire [7:0] head_set;
wire [5:0] head_slot;
wire head_present;

ebp_queue queue (
    .clk(clk),
    .reset(core_reset),
    .push_valid(push_valid),
    .push_data(push_data),
    .queue_read(queue_read),
    .rf_wen(queue_wen),
    .rf_waddr(queue_waddr),
    .rf_wdata(queue_wdata),
    .rf_ren(queue_ren),
    .rf_raddr(queue_raddr),
    .rf_rdata(queue_rdata),
    .slot_present(slot_present),
    .pop(pop),
    .head_valid(head_valid),
    .head_empty(head_empty),
    .head_first(head_first),
    .head_last(head_last),
    .head_mark(head_mark),
    .head_hit(head_hit),
    .head_set(head_set),
    .head_slot(head_slot),
    .head_present(head_present)
);

ebp_rf_128x64 queue_memory (
    .clk(clk),
    .wen(queue_wen),
    .waddr(queue_waddr),
    .wdata(queue_wdata),
    .ren(queue_ren),
    .raddr(queue_raddr),
    .rdata(queue_rdata)
);

// miss tracker and staging buffer
wire read_valid;
wire [5:0] read_slot;
wire release_valid;
wire [5:0] release_slot;
wire stage_ce;
wire stage_we;
wire [5:0] stage_addr;
wire [511:0] stage_wdata;
wire [511:0] staging_rdata;

ebp_miss_tracker tracker (
    .clk(clk),
    .reset(core_reset),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .miss_cap(miss_cap),
    .probe_index(probe_index),
    .probe_match(probe_match),
    .room(tracker_room),
    .reserve(reserve),
    .unreserve(unreserve),
    .miss_valid(miss_valid),
    .miss_merge(miss_merge),
    .miss_match(miss_match),
    .miss_index(miss_index),
    .miss_address(miss_address),
    .miss_slot(miss_slot),
    .clear_valid(clear_valid),
    .clear_index(clear_index),
    .clear_taken(clear_taken),
    .table_apply(table_apply),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .slot_present(slot_present),
    .slot_error(slot_error),
    .stage_ce(stage_ce),
    .stage_we(stage_we),
    .stage_addr(stage_addr),
    .stage_wdata(stage_wdata),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .count_read(count_read),
    .event_read_err(event_read_err)
);

genvar h;
generate
    for (h = 0; h < 2; h = h + 1) begin : staging
        ebp_sram_64x256 memory (
            .clk(clk),
            .ce(stage_ce),
            .we(stage_we),
            .addr(stage_addr),
            .wdata(stage_wdata[256*h +: 256]),
            .rdata(staging_rdata[256*h +: 256])
        );
    end
endgenerate

// consume stage and cache data
wire cache_ce;
wire cache_we;
wire [7:0] cache_addr;
wire [511:0] cache_rdata;

wire output_busy;
wire staged_load;
wire row_load;
wire row_select_hit;
wire sum_load;
wire sum_first;
wire sum_empty;
wire sum_phase;
wire holding_load;
wire holding_mark;

ebp_consume #(
    .ELEMENTS(ELEMENTS)
) consume (
    .clk(clk),
    .reset(core_reset),
    .head_valid(head_valid),
    .head_empty(head_empty),
    .head_first(head_first),
    .head_last(head_last),
    .head_mark(head_mark),
    .head_hit(head_hit),
    .head_set(head_set),
    .head_slot(head_slot),
    .head_present(head_present),
    .pop(pop),
    .slot_error(slot_error),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .cache_ce(cache_ce),
    .cache_we(cache_we),
    .cache_addr(cache_addr),
    .output_busy(output_busy),
    .staged_load(staged_load),
    .row_load(row_load),
    .row_select_hit(row_select_hit),
    .sum_load(sum_load),
    .sum_first(sum_first),
    .sum_empty(sum_empty),
    .sum_phase(sum_phase),
    .holding_load(holding_load),
    .holding_mark(holding_mark)
);

// a fill takes its data straight from the staging outputs, read one cycle earlier
genvar c;
generate
    for (c = 0; c < 4; c = c + 1) begin : cache
        ebp_sram_256x128 memory (
            .clk(clk),
            .ce(cache_ce),
            .we(cache_we),
            .addr(cache_addr),
            .wdata(staging_rdata[128*c +: 128]),
            .rdata(cache_rdata[128*c +: 128])
        );
    end
endgenerate

// lanes and output
wire [2:0] beat_next;

ebp_accumulate #(
    .LANES(LANES)
) accumulate (
    .clk(clk),
    .test_enable(scan_en),
    .cache_rdata(cache_rdata),
    .staging_rdata(staging_rdata),
    .staged_load(staged_load),
    .row_load(row_load),
    .row_select_hit(row_select_hit),
    .sum_load(sum_load),
    .sum_first(sum_first),
    .sum_empty(sum_empty),
    .sum_phase(sum_phase),
    .holding_load(holding_load),
    .beat_next(beat_next),
    .beat_data(m_out_tdata)
);

ebp_output out (
    .clk(clk),
    .reset(core_reset),
    .rst_n(rst_n),
    .holding_load(holding_load),
    .holding_mark(holding_mark),
    .m_out_tready(m_out_tready),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .beat_next(beat_next),
    .busy(output_busy)
);

endmodule
