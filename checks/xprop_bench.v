`timescale 1ns/1ps

module xprop_bench;

// clocks with coinciding rising edges
reg clk = 1'b0;
reg ctl_clk = 1'b0;
always #1 clk = ~clk;
initial begin
    #1;
    forever begin
        ctl_clk = ~ctl_clk;
        #2;
    end
end

reg rst_n = 1'b1;
reg ctl_rst_n = 1'b1;

reg s_off_tvalid = 1'b0;
reg [31:0] s_off_tdata = 32'd0;
reg s_off_tlast = 1'b0;
wire s_off_tready;
reg s_idx_tvalid = 1'b0;
reg [63:0] s_idx_tdata = 64'd0;
reg [7:0] s_idx_tkeep = 8'd0;
reg s_idx_tlast = 1'b0;
wire s_idx_tready;

wire m_out_tvalid;
reg m_out_tready = 1'b0;
wire [511:0] m_out_tdata;
wire m_out_tlast;
wire m_out_tuser;

wire m_axi_arvalid;
reg m_axi_arready = 1'b0;
wire [39:0] m_axi_araddr;
wire [4:0] m_axi_arid;
reg m_axi_rvalid = 1'b0;
wire m_axi_rready;
reg [511:0] m_axi_rdata = 512'd0;
reg [4:0] m_axi_rid = 5'd0;
reg [1:0] m_axi_rresp = 2'd0;

reg s_ctl_awvalid = 1'b0;
reg [7:0] s_ctl_awaddr = 8'd0;
reg s_ctl_wvalid = 1'b0;
reg [31:0] s_ctl_wdata = 32'd0;
reg s_ctl_bready = 1'b0;
reg s_ctl_arvalid = 1'b0;
reg [7:0] s_ctl_araddr = 8'd0;
reg s_ctl_rready = 1'b0;
wire s_ctl_awready;
wire s_ctl_wready;
wire s_ctl_bvalid;
wire [1:0] s_ctl_bresp;
wire s_ctl_arready;
wire s_ctl_rvalid;
wire [31:0] s_ctl_rdata;
wire [1:0] s_ctl_rresp;

wire pt_out_valid;
wire [255:0] pt_out_data;
wire [15:0] scan_out;

ebp dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .pt_in_valid(1'b0),
    .pt_in_data(256'd0),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .s_off_tvalid(s_off_tvalid),
    .s_off_tready(s_off_tready),
    .s_off_tdata(s_off_tdata),
    .s_off_tlast(s_off_tlast),
    .s_idx_tvalid(s_idx_tvalid),
    .s_idx_tready(s_idx_tready),
    .s_idx_tdata(s_idx_tdata),
    .s_idx_tkeep(s_idx_tkeep),
    .s_idx_tlast(s_idx_tlast),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tdata(m_out_tdata),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
);

// every output except the data buses, once the minimum resets have been applied
reg checking = 1'b0;
integer unknown = 0;

task known(input [8*16-1:0] name, input [31:0] value);
    if (^value === 1'bx) begin
        if (unknown < 20)
            $display("%0d ns: %0s unknown", $time, name);
        unknown = unknown + 1;
    end
endtask

always @(negedge clk) begin
    if (checking) begin
        known("s_off_tready", s_off_tready);
        known("s_idx_tready", s_idx_tready);
        known("m_out_tvalid", m_out_tvalid);
        known("m_out_tlast", m_out_tlast);
        known("m_out_tuser", m_out_tuser);
        known("m_axi_arvalid", m_axi_arvalid);
        // the read id is payload of the address channel, so it counts only with arvalid
        if (m_axi_arvalid === 1'b1)
            known("m_axi_arid", m_axi_arid);
        known("m_axi_rready", m_axi_rready);
        known("s_ctl_awready", s_ctl_awready);
        known("s_ctl_wready", s_ctl_wready);
        known("s_ctl_bvalid", s_ctl_bvalid);
        known("s_ctl_bresp", s_ctl_bresp);
        known("s_ctl_arready", s_ctl_arready);
        known("s_ctl_rvalid", s_ctl_rvalid);
        known("s_ctl_rresp", s_ctl_rresp);
        known("scan_out", scan_out);
    end
end

// memory: reads answered in order, each after a fixed latency, with known
// rows made from the address
localparam LATENCY = 12;
reg [39:0] read_address [0:63];
reg [4:0] read_id [0:63];
reg [31:0] read_due [0:63];
reg [5:0] read_head;
reg [5:0] read_tail;
reg [31:0] cycle;
integer reads = 0;

always @(posedge clk) begin
    if (!rst_n) begin
        read_head <= 6'd0;
        read_tail <= 6'd0;
        m_axi_arready <= 1'b0;
        m_axi_rvalid <= 1'b0;
        cycle <= 32'd0;
    end else begin
        cycle <= cycle + 1;
        m_axi_arready <= 1'b1;
        if (m_axi_arvalid && m_axi_arready) begin
            read_address[read_tail] <= m_axi_araddr;
            read_id[read_tail] <= m_axi_arid;
            read_due[read_tail] <= cycle + LATENCY;
            read_tail <= read_tail + 1;
            reads = reads + 1;
        end
        if (m_axi_rvalid && m_axi_rready)
            m_axi_rvalid <= 1'b0;
        if ((!m_axi_rvalid || m_axi_rready) && read_head != read_tail && read_due[read_head] <= cycle) begin
            m_axi_rvalid <= 1'b1;
            m_axi_rid <= read_id[read_head];
            m_axi_rdata <= {16{read_address[read_head][37:6]}};
            m_axi_rresp <= 2'd0;
            read_head <= read_head + 1;
        end
    end
end

// output sink, ready two cycles in three
integer beats = 0;
integer vectors = 0;
always @(posedge clk) begin
    m_out_tready <= rst_n && (cycle % 3 != 0);
    if (rst_n && m_out_tvalid && m_out_tready) begin
        beats = beats + 1;
        if (m_out_tlast)
            vectors = vectors + 1;
    end
end

// streams
task send_offset(input [31:0] offset, input last);
    begin
        s_off_tvalid <= 1'b1;
        s_off_tdata <= offset;
        s_off_tlast <= last;
        @(posedge clk);
        while (!s_off_tready)
            @(posedge clk);
        s_off_tvalid <= 1'b0;
    end
endtask

task send_indices(input [31:0] first, input [31:0] second, input [7:0] keep, input last);
    begin
        s_idx_tvalid <= 1'b1;
        s_idx_tdata <= {second, first};
        s_idx_tkeep <= keep;
        s_idx_tlast <= last;
        @(posedge clk);
        while (!s_idx_tready)
            @(posedge clk);
        s_idx_tvalid <= 1'b0;
    end
endtask

// control port
reg [31:0] read_data;

task write_register(input [7:0] address, input [31:0] data);
    begin
        @(posedge ctl_clk);
        s_ctl_awvalid <= 1'b1;
        s_ctl_awaddr <= address;
        s_ctl_wvalid <= 1'b1;
        s_ctl_wdata <= data;
        s_ctl_bready <= 1'b1;
        @(posedge ctl_clk);
        while (s_ctl_awvalid || s_ctl_wvalid) begin
            if (s_ctl_awready)
                s_ctl_awvalid <= 1'b0;
            if (s_ctl_wready)
                s_ctl_wvalid <= 1'b0;
            @(posedge ctl_clk);
        end
        while (!s_ctl_bvalid)
            @(posedge ctl_clk);
        s_ctl_bready <= 1'b0;
    end
endtask

task read_register(input [7:0] address);
    begin
        @(posedge ctl_clk);
        s_ctl_arvalid <= 1'b1;
        s_ctl_araddr <= address;
        s_ctl_rready <= 1'b1;
        @(posedge ctl_clk);
        while (!s_ctl_arready)
            @(posedge ctl_clk);
        s_ctl_arvalid <= 1'b0;
        while (!s_ctl_rvalid)
            @(posedge ctl_clk);
        read_data = s_ctl_rdata;
        s_ctl_rready <= 1'b0;
    end
endtask

// resets held for their minimum lengths and one edge more, then four bags
// (three, two, none and four rows, with repeats) and a few register accesses
initial begin
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #9.5;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checking = 1'b1;

    repeat (4) @(posedge ctl_clk);
    write_register(8'h08, 32'd2);
    fork
        begin
            send_offset(32'd3, 1'b0);
            send_offset(32'd5, 1'b0);
            send_offset(32'd5, 1'b0);
            send_offset(32'd9, 1'b1);
        end
        begin
            send_indices(32'd7, 32'd3, 8'h11, 1'b0);
            send_indices(32'd7, 32'd12, 8'h11, 1'b0);
            send_indices(32'd3, 32'd40, 8'h11, 1'b0);
            send_indices(32'd7, 32'd7, 8'h11, 1'b0);
            send_indices(32'd12, 32'd0, 8'h01, 1'b1);
        end
        read_register(8'h20);
    join

    while (vectors < 4 && cycle < 2000)
        @(posedge clk);
    read_register(8'h20);
    repeat (20) @(posedge clk);

    $display("traffic: %0d reads, %0d beats, %0d vectors, %0d lookups", reads, beats, vectors, read_data);
    $display("unknown control outputs: %0d samples", unknown);
    if (vectors != 4)
        $display("FAIL traffic did not complete");
    else if (unknown)
        $display("FAIL control outputs unknown after reset");
    else
        $display("PASS no control output unknown after reset");
    $finish;
end

endmodule
