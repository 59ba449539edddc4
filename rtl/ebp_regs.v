module ebp_regs (
    input clk,
    input ctl_clk,
    input rst_n,
    input ctl_rst_n,
    input core_reset,
    input ctl_reset,

    input s_ctl_awvalid,
    output reg s_ctl_awready,
    input [7:0] s_ctl_awaddr,
    input s_ctl_wvalid,
    output reg s_ctl_wready,
    input [31:0] s_ctl_wdata,
    output reg s_ctl_bvalid,
    input s_ctl_bready,
    output [1:0] s_ctl_bresp,
    input s_ctl_arvalid,
    output reg s_ctl_arready,
    input [7:0] s_ctl_araddr,
    output reg s_ctl_rvalid,
    input s_ctl_rready,
    output reg [31:0] s_ctl_rdata,
    output [1:0] s_ctl_rresp,

    output reg [39:6] table_base,
    output reg [15:0] row_stride,
    output reg [5:0] miss_cap,
    output reg table_change,

    input count_lookup,
    input count_miss,
    input count_read,
    input event_read_err,
    input event_tlast_err,
    input event_size_err,
    input event_offset_err
);

localparam [5:0] BASE_LO = 6'h00;
localparam [5:0] BASE_HI = 6'h01;
localparam [5:0] STRIDE = 6'h02;
localparam [5:0] MISS_CAP = 6'h03;
localparam [5:0] STATUS = 6'h04;
localparam [5:0] READ_ERR_COUNT = 6'h05;
localparam [5:0] TLAST_ERR_COUNT = 6'h06;
localparam [5:0] LOOKUP_LO = 6'h08;
localparam [5:0] LOOKUP_HI = 6'h09;
localparam [5:0] MISS_LO = 6'h0a;
localparam [5:0] MISS_HI = 6'h0b;
localparam [5:0] READ_LO = 6'h0c;
localparam [5:0] READ_HI = 6'h0d;

assign s_ctl_bresp = 2'b00;
assign s_ctl_rresp = 2'b00;

// engine resets
wire engine_reset = ctl_reset || !ctl_rst_n;
reg control_was_low;

always @(posedge ctl_clk) begin
    control_was_low <= !ctl_rst_n;
end

// ready outputs drop at the first edge that samples either raw reset low, stay low while the core is
// in reset, and rise at the second ctl_clk edge after ctl_rst_n returns high
wire accept_block = !ctl_rst_n || control_was_low || !rst_n || core_reset;

// write channel
reg aw_full;
reg w_full;
reg write_issued;
reg write_strobe;
reg [5:0] write_address;
reg [31:0] write_data;

wire aw_take = s_ctl_awvalid && s_ctl_awready;
wire w_take = s_ctl_wvalid && s_ctl_wready;
wire b_done = s_ctl_bvalid && s_ctl_bready;
wire aw_full_next = (aw_full || aw_take) && !b_done;
wire w_full_next = (w_full || w_take) && !b_done;
wire write_go = (aw_full || aw_take) && (w_full || w_take) && !write_issued;

always @(posedge ctl_clk) begin
    if (aw_take)
        write_address <= s_ctl_awaddr[7:2];
    if (w_take)
        write_data <= s_ctl_wdata;
end

always @(posedge ctl_clk) begin
    if (engine_reset) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        write_issued <= 1'b0;
        write_strobe <= 1'b0;
        s_ctl_bvalid <= 1'b0;
    end else begin
        aw_full <= aw_full_next;
        w_full <= w_full_next;
        write_issued <= (write_issued || write_go) && !b_done;
        write_strobe <= write_go;
        s_ctl_bvalid <= s_ctl_bvalid ? !s_ctl_bready : write_issued;
    end
end

// read channel
reg read_busy;
reg read_strobe;
reg [5:0] read_address;
reg [31:0] read_value;

wire ar_take = s_ctl_arvalid && s_ctl_arready;
wire r_done = s_ctl_rvalid && s_ctl_rready;
wire read_busy_next = (read_busy || ar_take) && !r_done;

always @(posedge ctl_clk) begin
    if (ar_take)
        read_address <= s_ctl_araddr[7:2];
end

always @(posedge ctl_clk) begin
    if (engine_reset) begin
        read_busy <= 1'b0;
        read_strobe <= 1'b0;
        s_ctl_rvalid <= 1'b0;
        s_ctl_rdata <= 32'd0;
    end else begin
        read_busy <= read_busy_next;
        read_strobe <= ar_take;
        if (read_strobe) begin
            s_ctl_rvalid <= 1'b1;
            s_ctl_rdata <= read_value;
        end else if (r_done) begin
            s_ctl_rvalid <= 1'b0;
        end
    end
end

always @(posedge ctl_clk) begin
    if (accept_block) begin
        s_ctl_awready <= 1'b0;
        s_ctl_wready <= 1'b0;
        s_ctl_arready <= 1'b0;
    end else begin
        s_ctl_awready <= !aw_full_next;
        s_ctl_wready <= !w_full_next;
        s_ctl_arready <= !read_busy_next;
    end
end

// a strobe lasts one ctl_clk cycle, two clk cycles. The write acts in the first of them. The read
// acts in the second, at the edge where s_ctl_rdata is loaded, so a counter snapshot matches its low word.
reg write_seen;
reg read_seen;

always @(posedge clk) begin
    write_seen <= write_strobe;
    read_seen <= read_strobe;
end

wire write_event = write_strobe && !write_seen;
wire read_event = read_strobe && read_seen;

// configuration
reg [31:6] base_low_held;
wire write_base_high = write_event && write_address == BASE_HI;
wire write_stride = write_event && write_address == STRIDE;
wire [5:0] cap_written = write_data[5:0];
wire cap_large = cap_written[5];
wire cap_zero = cap_written == 6'd0;

always @(posedge clk) begin
    if (core_reset) begin
        base_low_held <= 26'd0;
        table_base <= 34'd0;
        row_stride <= 16'd1;
        miss_cap <= 6'd32;
        table_change <= 1'b0;
    end else begin
        if (write_event && write_address == BASE_LO)
            base_low_held <= write_data[31:6];
        if (write_base_high)
            table_base <= {write_data[7:0], base_low_held};
        if (write_stride)
            row_stride <= write_data[15:0];
        if (write_event && write_address == MISS_CAP)
            miss_cap <= cap_zero ? 6'd1 : (cap_large ? 6'd32 : cap_written);
        table_change <= write_base_high || write_stride;
    end
end

// status, an event wins over a clearing write in the same cycle
reg [3:0] status;
wire [3:0] status_clear = (write_event && write_address == STATUS) ? write_data[3:0] : 4'd0;
wire [3:0] status_set = {event_offset_err, event_size_err, event_tlast_err, event_read_err};

always @(posedge clk) begin
    if (core_reset)
        status <= 4'd0;
    else
        status <= (status & ~status_clear) | status_set;
end

// counters, each 48-bit one split at bit 24 with a flag that its low half is all ones, so the
// carry into the high half starts from a register
reg [31:0] read_error_count;
reg [31:0] tlast_error_count;
reg [47:0] lookup_count;
reg [47:0] miss_count;
reg [47:0] read_count;
reg lookup_carry;
reg miss_carry;
reg read_carry;

always @(posedge clk) begin
    if (core_reset) begin
        read_error_count <= 32'd0;
        tlast_error_count <= 32'd0;
        lookup_count <= 48'd0;
        miss_count <= 48'd0;
        read_count <= 48'd0;
        lookup_carry <= 1'b0;
        miss_carry <= 1'b0;
        read_carry <= 1'b0;
    end else begin
        if (event_read_err)
            read_error_count <= read_error_count + 32'd1;
        if (event_tlast_err)
            tlast_error_count <= tlast_error_count + 32'd1;
        if (count_lookup) begin
            lookup_count[23:0] <= lookup_count[23:0] + 24'd1;
            lookup_carry <= lookup_count[23:0] == 24'hfffffe;
        end
        if (count_lookup && lookup_carry)
            lookup_count[47:24] <= lookup_count[47:24] + 24'd1;
        if (count_miss) begin
            miss_count[23:0] <= miss_count[23:0] + 24'd1;
            miss_carry <= miss_count[23:0] == 24'hfffffe;
        end
        if (count_miss && miss_carry)
            miss_count[47:24] <= miss_count[47:24] + 24'd1;
        if (count_read) begin
            read_count[23:0] <= read_count[23:0] + 24'd1;
            read_carry <= read_count[23:0] == 24'hfffffe;
        end
        if (count_read && read_carry)
            read_count[47:24] <= read_count[47:24] + 24'd1;
    end
end

// high word snapshots
reg [15:0] lookup_snapshot;
reg [15:0] miss_snapshot;
reg [15:0] read_snapshot;

always @(posedge clk) begin
    if (core_reset) begin
        lookup_snapshot <= 16'd0;
        miss_snapshot <= 16'd0;
        read_snapshot <= 16'd0;
    end else begin
        if (read_event && read_address == LOOKUP_LO)
            lookup_snapshot <= lookup_count[47:32];
        if (read_event && read_address == MISS_LO)
            miss_snapshot <= miss_count[47:32];
        if (read_event && read_address == READ_LO)
            read_snapshot <= read_count[47:32];
    end
end

// read data
always @(*) begin
    case (read_address)
        BASE_LO: read_value = {table_base[31:6], 6'd0};
        BASE_HI: read_value = {24'd0, table_base[39:32]};
        STRIDE: read_value = {16'd0, row_stride};
        MISS_CAP: read_value = {26'd0, miss_cap};
        STATUS: read_value = {28'd0, status};
        READ_ERR_COUNT: read_value = read_error_count;
        TLAST_ERR_COUNT: read_value = tlast_error_count;
        LOOKUP_LO: read_value = lookup_count[31:0];
        LOOKUP_HI: read_value = {16'd0, lookup_snapshot};
        MISS_LO: read_value = miss_count[31:0];
        MISS_HI: read_value = {16'd0, miss_snapshot};
        READ_LO: read_value = read_count[31:0];
        READ_HI: read_value = {16'd0, read_snapshot};
        default: read_value = 32'd0;
    endcase
end

endmodule
