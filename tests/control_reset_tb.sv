`timescale 1ns/1ps

module control_reset_tb;

  localparam real DRIVE_DELAY = 0.05;
  localparam logic [7:0] MISS_CAP = 8'h0c;
  localparam logic [31:0] OLD_CAP = 32'd9;
  localparam logic [31:0] NEW_CAP = 32'd5;
  // offset of a handshake that is left out
  localparam int NONE = 100;

  real period_ns;
  logic clk = 0;
  logic ctl_clk = 0;
  logic rst_n = 0;
  logic ctl_rst_n = 0;

  logic s_ctl_awvalid = 0;
  logic [7:0] s_ctl_awaddr = 0;
  logic s_ctl_wvalid = 0;
  logic [31:0] s_ctl_wdata = 0;
  logic s_ctl_bready = 0;
  logic s_ctl_arvalid = 0;
  logic [7:0] s_ctl_araddr = 0;
  logic s_ctl_rready = 0;
  wire s_ctl_awready;
  wire s_ctl_wready;
  wire s_ctl_bvalid;
  wire [1:0] s_ctl_bresp;
  wire s_ctl_arready;
  wire s_ctl_rvalid;
  wire [31:0] s_ctl_rdata;
  wire [1:0] s_ctl_rresp;

  wire s_off_tready;
  wire s_idx_tready;
  wire m_out_tvalid;
  wire [511:0] m_out_tdata;
  wire m_out_tlast;
  wire m_out_tuser;
  wire m_axi_arvalid;
  wire [39:0] m_axi_araddr;
  wire [4:0] m_axi_arid;
  wire m_axi_rready;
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
    .s_off_tvalid(1'b0),
    .s_off_tready(s_off_tready),
    .s_off_tdata(32'd0),
    .s_off_tlast(1'b0),
    .s_idx_tvalid(1'b0),
    .s_idx_tready(s_idx_tready),
    .s_idx_tdata(64'd0),
    .s_idx_tkeep(8'd0),
    .s_idx_tlast(1'b0),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(1'b1),
    .m_out_tdata(m_out_tdata),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b1),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(512'd0),
    .m_axi_rid(5'd0),
    .m_axi_rresp(2'd0),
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

  int errors = 0;

  task automatic fail(string message);
    $display("error at %0t: %s", $time, message);
    errors++;
  endtask

  // clocks from one process
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever begin
      #(period_ns / 2) clk = 1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2) clk = 0;
    end
  end

  // handshake monitor
  longint edge_count = 0;
  longint aw_edge;
  longint w_edge;
  int responses_from_reset;
  longint reset_edge = -1;

  always @(posedge ctl_clk) begin
    edge_count++;
    if (s_ctl_awvalid && s_ctl_awready)
      aw_edge = edge_count;
    if (s_ctl_wvalid && s_ctl_wready)
      w_edge = edge_count;
    // a response taken at the reset edge itself was given before it
    if (reset_edge >= 0 && edge_count > reset_edge && s_ctl_bvalid && s_ctl_bready)
      responses_from_reset++;
    // the outputs that the reset's three edges set, read at the next edge
    if (reset_edge >= 0 && edge_count > reset_edge && edge_count <= reset_edge + 3
        && {s_ctl_awready, s_ctl_wready, s_ctl_bvalid, s_ctl_arready, s_ctl_rvalid} !== '0)
      fail($sformatf("s_ctl handshake outputs not low after edge %0d of the control reset",
                     edge_count - reset_edge - 1));
  end

  task automatic drive_edge();
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_ready(string where);
    int waited = 0;
    while (!(s_ctl_awready && s_ctl_wready && s_ctl_arready) || s_ctl_bvalid || s_ctl_rvalid) begin
      drive_edge();
      waited++;
      if (waited > 50) begin
        fail($sformatf("%s: the engine is not ready", where));
        return;
      end
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, string where);
    int waited = 0;
    bit answered = 0;
    wait_ready(where);
    s_ctl_awvalid = 1;
    s_ctl_awaddr = address;
    s_ctl_wvalid = 1;
    s_ctl_wdata = data;
    s_ctl_bready = 1;
    while (!answered) begin
      bit aw_take, w_take;
      @(posedge ctl_clk);
      aw_take = s_ctl_awvalid && s_ctl_awready;
      w_take = s_ctl_wvalid && s_ctl_wready;
      answered = s_ctl_bvalid && s_ctl_bready;
      if (answered && s_ctl_bresp !== 2'b00)
        fail($sformatf("%s: write response %0d", where, s_ctl_bresp));
      #(DRIVE_DELAY);
      if (aw_take)
        s_ctl_awvalid = 0;
      if (w_take)
        s_ctl_wvalid = 0;
      waited++;
      if (!answered && waited > 50) begin
        fail($sformatf("%s: write of %h not answered", where, address));
        break;
      end
    end
    s_ctl_awvalid = 0;
    s_ctl_wvalid = 0;
    s_ctl_bready = 0;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data, input string where);
    int waited = 0;
    bit answered = 0;
    data = 'x;
    wait_ready(where);
    s_ctl_arvalid = 1;
    s_ctl_araddr = address;
    s_ctl_rready = 1;
    while (!answered) begin
      bit ar_take;
      @(posedge ctl_clk);
      ar_take = s_ctl_arvalid && s_ctl_arready;
      answered = s_ctl_rvalid && s_ctl_rready;
      if (answered)
        data = s_ctl_rdata;
      #(DRIVE_DELAY);
      if (ar_take)
        s_ctl_arvalid = 0;
      waited++;
      if (!answered && waited > 50) begin
        fail($sformatf("%s: read of %h not answered", where, address));
        break;
      end
    end
    s_ctl_arvalid = 0;
    s_ctl_rready = 0;
  endtask

  // aw and w are the handshakes' edges counted from the first edge at which
  // ctl_rst_n is sampled low. a write is performed only if both come before it
  task automatic control_reset_case(int aw, int w);
    string where;
    logic [31:0] value;
    longint base;
    longint next;
    bit performed;

    where = $sformatf("address handshake at %s, data at %s",
                      aw == NONE ? "none" : $sformatf("%0d", aw), w == NONE ? "none" : $sformatf("%0d", w));
    write_register(MISS_CAP, OLD_CAP, where);
    read_register(MISS_CAP, value, where);
    if (value !== OLD_CAP)
      fail($sformatf("%s: MISS_CAP %0d before the case", where, value));
    wait_ready(where);

    // reset edge 5 edges on
    base = edge_count;
    reset_edge = base + 5;
    aw_edge = -1;
    w_edge = -1;
    responses_from_reset = 0;
    s_ctl_awaddr = MISS_CAP;
    s_ctl_wdata = NEW_CAP;
    s_ctl_bready = 1;
    // inputs for the next edge
    for (next = base + 1; next <= reset_edge + 3; next++) begin
      s_ctl_awvalid = aw != NONE && next == reset_edge + aw;
      s_ctl_wvalid = w != NONE && next == reset_edge + w;
      ctl_rst_n = !(next >= reset_edge && next <= reset_edge + 2);
      drive_edge();
    end
    s_ctl_awvalid = 0;
    s_ctl_wvalid = 0;
    s_ctl_bready = 0;
    ctl_rst_n = 1;

    if (aw != NONE && aw_edge != reset_edge + aw)
      fail($sformatf("%s: address handshake at %0d, not set up", where, aw_edge - reset_edge));
    if (w != NONE && w_edge != reset_edge + w)
      fail($sformatf("%s: data handshake at %0d, not set up", where, w_edge - reset_edge));
    if (responses_from_reset != 0)
      fail($sformatf("%s: %0d write responses after the reset edge", where, responses_from_reset));

    performed = aw != NONE && w != NONE && aw < 0 && w < 0;
    read_register(MISS_CAP, value, where);
    $display("%s: MISS_CAP %0d after the control reset, expected %0d", where, value,
             performed ? NEW_CAP : OLD_CAP);
    if (value !== (performed ? NEW_CAP : OLD_CAP))
      fail($sformatf("%s: MISS_CAP %0d, expected %0d (%s)", where, value, performed ? NEW_CAP : OLD_CAP,
                     performed ? "both handshakes before the reset edge" : "a handshake at the reset edge or none"));
    reset_edge = -1;
  endtask

  initial begin
    // power-on resets
    repeat (8) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    ctl_rst_n = 1;
    repeat (4) drive_edge();

    control_reset_case(-1, 0);
    control_reset_case(0, -1);
    control_reset_case(0, 0);
    control_reset_case(-1, -1);
    control_reset_case(-2, -1);
    control_reset_case(-1, -2);
    control_reset_case(-2, -2);
    control_reset_case(-3, -3);
    control_reset_case(-1, NONE);
    control_reset_case(NONE, 0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(20000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
