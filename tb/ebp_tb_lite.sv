`timescale 1ns / 1ps

module ebp_tb_lite (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        rst_n,
  output logic        s_ctl_awvalid,
  input  logic        s_ctl_awready,
  output logic [7:0]  s_ctl_awaddr,
  output logic        s_ctl_wvalid,
  input  logic        s_ctl_wready,
  output logic [31:0] s_ctl_wdata,
  input  logic        s_ctl_bvalid,
  output logic        s_ctl_bready,
  input  logic [1:0]  s_ctl_bresp,
  output logic        s_ctl_arvalid,
  input  logic        s_ctl_arready,
  output logic [7:0]  s_ctl_araddr,
  input  logic        s_ctl_rvalid,
  output logic        s_ctl_rready,
  input  logic [31:0] s_ctl_rdata,
  input  logic [1:0]  s_ctl_rresp
);
  import ebp_tb_pkg::*;

  // settings
  int ready_percent;
  int skew;

  // write channel
  bit write_busy;
  bit write_started;
  bit write_dropped;
  logic [7:0] write_address;
  logic [31:0] write_data;
  int address_wait;
  int data_wait;
  bit address_done;
  bit data_done;
  longint address_cycle;
  longint data_cycle;

  // read channel
  bit read_busy;
  bit read_started;
  bit read_dropped;
  bit read_waiting;
  logic [7:0] read_address;
  logic [31:0] read_data;
  int read_wait;
  longint read_address_cycle;

  // reset tracking and protocol history
  bit control_reset_seen;
  bit core_reset_seen;
  int core_release;
  int control_release;
  longint core_reset_cycle;
  longint control_reset_cycle;
  bit response_pending;
  bit read_pending;
  logic [1:0] last_bresp;
  logic [33:0] last_read;

  initial begin
    ready_percent = 100;
    skew = 0;
    write_busy = 0;
    read_busy = 0;
    read_waiting = 0;
    s_ctl_awvalid = 0;
    s_ctl_awaddr = 0;
    s_ctl_wvalid = 0;
    s_ctl_wdata = 0;
    s_ctl_bready = 0;
    s_ctl_arvalid = 0;
    s_ctl_araddr = 0;
    s_ctl_rready = 0;
    control_reset_seen = 0;
    core_reset_seen = 0;
    core_release = 0;
    control_release = 0;
    core_reset_cycle = -1;
    control_reset_cycle = -1;
    response_pending = 0;
    read_pending = 0;
  end

  task automatic write(input logic [7:0] address, input logic [31:0] data, output bit done);
    while (write_busy)
      @(posedge ctl_clk);
    write_address = address;
    write_data = data;
    address_wait = skew > 0 ? random_range(0, skew) : 0;
    data_wait = skew > 0 ? random_range(0, skew) : 0;
    address_done = 0;
    data_done = 0;
    address_cycle = -1;
    data_cycle = -1;
    write_dropped = 0;
    write_started = 0;
    write_busy = 1;
    while (write_busy)
      @(posedge ctl_clk);
    done = !write_dropped;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output bit done);
    while (read_busy)
      @(posedge ctl_clk);
    read_address = address;
    read_wait = skew > 0 ? random_range(0, skew) : 0;
    read_waiting = 0;
    read_address_cycle = -1;
    read_dropped = 0;
    read_started = 0;
    read_busy = 1;
    while (read_busy)
      @(posedge ctl_clk);
    data = read_data;
    done = !read_dropped;
  endtask

  always @(posedge ctl_clk) begin
    if (scramble) begin
      s_ctl_awvalid <= #DRIVE_DELAY $urandom;
      s_ctl_awaddr <= #DRIVE_DELAY $urandom;
      s_ctl_wvalid <= #DRIVE_DELAY $urandom;
      s_ctl_wdata <= #DRIVE_DELAY $urandom;
      s_ctl_bready <= #DRIVE_DELAY $urandom;
      s_ctl_arvalid <= #DRIVE_DELAY $urandom;
      s_ctl_araddr <= #DRIVE_DELAY $urandom;
      s_ctl_rready <= #DRIVE_DELAY $urandom;
      control_reset_seen = 0;
      core_reset_seen = 0;
      core_release = 0;
      control_release = 0;
      response_pending = 0;
      read_pending = 0;
    end
    else begin
      // outputs of the engine while a reset holds it
      if (control_reset_seen && {s_ctl_awready, s_ctl_wready, s_ctl_bvalid, s_ctl_arready, s_ctl_rvalid} !== '0)
        fail($sformatf("s_ctl handshake outputs not low during the control reset (reset at %0d): awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
                       control_reset_cycle, s_ctl_awready, s_ctl_wready, s_ctl_bvalid, s_ctl_arready, s_ctl_rvalid));
      if (control_reset_seen && {s_ctl_bresp, s_ctl_rdata, s_ctl_rresp} !== '0)
        fail($sformatf("s_ctl data outputs not low during the control reset (reset at %0d): bresp %0d rdata %h rresp %0d",
                       control_reset_cycle, s_ctl_bresp, s_ctl_rdata, s_ctl_rresp));
      if (control_release > 0 && {s_ctl_awready, s_ctl_wready, s_ctl_arready} !== '0)
        fail("s_ctl ready raised before the second ctl_clk edge after the control reset");
      if (core_reset_seen && {s_ctl_awready, s_ctl_wready, s_ctl_arready} !== '0)
        fail($sformatf("s_ctl ready high while the core is in reset (rst_n low from %0d): awready %0d wready %0d arready %0d",
                       core_reset_cycle, s_ctl_awready, s_ctl_wready, s_ctl_arready));
      // the core stays in reset for two clk edges after the first edge that samples rst_n high
      if (core_release > 0 && {s_ctl_awready, s_ctl_wready, s_ctl_arready} !== '0)
        fail($sformatf("s_ctl ready high before the core has left reset (rst_n low from %0d): awready %0d wready %0d arready %0d",
                       core_reset_cycle, s_ctl_awready, s_ctl_wready, s_ctl_arready));
      core_release = core_reset_seen && rst_n;
      if (!rst_n && !core_reset_seen)
        core_reset_cycle = cycle;
      if (!ctl_rst_n && !control_reset_seen)
        control_reset_cycle = cycle;
      core_reset_seen = !rst_n;
      if (control_release > 0)
        control_release--;
      if (control_reset_seen && ctl_rst_n)
        control_release = 1;
      control_reset_seen = !ctl_rst_n;

      if (!ctl_rst_n) begin
        s_ctl_awvalid <= #DRIVE_DELAY 0;
        s_ctl_wvalid <= #DRIVE_DELAY 0;
        s_ctl_bready <= #DRIVE_DELAY 0;
        s_ctl_arvalid <= #DRIVE_DELAY 0;
        s_ctl_rready <= #DRIVE_DELAY 0;
        response_pending = 0;
        read_pending = 0;
        // a transfer asked for during the reset starts in the first cycle after it
        if (write_busy && write_started) begin
          write_dropped = 1;
          write_busy = 0;
        end
        if (read_busy && read_started) begin
          read_dropped = 1;
          read_busy = 0;
        end
      end
      else begin
        // write response
        if (response_pending && (!s_ctl_bvalid || s_ctl_bresp !== last_bresp))
          fail("s_ctl_b changed while s_ctl_bready was low");
        if (s_ctl_bvalid && s_ctl_bready) begin
          if (!write_busy || !address_done || !data_done)
            fail("s_ctl_bvalid without a write");
          else begin
            if (s_ctl_bresp !== 2'b00)
              fail($sformatf("write response %0d", s_ctl_bresp));
            write_busy = 0;
          end
        end
        response_pending = s_ctl_bvalid && !s_ctl_bready;
        last_bresp = s_ctl_bresp;

        // write address and data
        if (s_ctl_awvalid && s_ctl_awready) begin
          address_done = 1;
          address_cycle = cycle;
        end
        if (s_ctl_wvalid && s_ctl_wready) begin
          data_done = 1;
          data_cycle = cycle;
        end
        if (write_busy && !address_done && !(s_ctl_awvalid && s_ctl_awready)) begin
          if (address_wait > 0)
            address_wait--;
          else begin
            s_ctl_awvalid <= #DRIVE_DELAY 1;
            s_ctl_awaddr <= #DRIVE_DELAY write_address;
          end
          write_started = 1;
        end
        else begin
          s_ctl_awvalid <= #DRIVE_DELAY 0;
          s_ctl_awaddr <= #DRIVE_DELAY $urandom;
        end
        if (write_busy && !data_done && !(s_ctl_wvalid && s_ctl_wready)) begin
          if (data_wait > 0)
            data_wait--;
          else begin
            s_ctl_wvalid <= #DRIVE_DELAY 1;
            s_ctl_wdata <= #DRIVE_DELAY write_data;
          end
          write_started = 1;
        end
        else begin
          s_ctl_wvalid <= #DRIVE_DELAY 0;
          s_ctl_wdata <= #DRIVE_DELAY $urandom;
        end
        s_ctl_bready <= #DRIVE_DELAY chance(ready_percent);

        // read data
        if (read_pending && (!s_ctl_rvalid || {s_ctl_rresp, s_ctl_rdata} !== last_read))
          fail("s_ctl_r changed while s_ctl_rready was low");
        if (s_ctl_rvalid && s_ctl_rready) begin
          if (!read_busy || !read_waiting)
            fail("s_ctl_rvalid without a read");
          else begin
            if (s_ctl_rresp !== 2'b00)
              fail($sformatf("read response %0d", s_ctl_rresp));
            read_data = s_ctl_rdata;
            read_busy = 0;
            read_waiting = 0;
          end
        end
        read_pending = s_ctl_rvalid && !s_ctl_rready;
        last_read = {s_ctl_rresp, s_ctl_rdata};

        // read address
        if (s_ctl_arvalid && s_ctl_arready) begin
          read_waiting = 1;
          read_address_cycle = cycle;
        end
        if (read_busy && !read_waiting && !(s_ctl_arvalid && s_ctl_arready)) begin
          if (read_wait > 0)
            read_wait--;
          else begin
            s_ctl_arvalid <= #DRIVE_DELAY 1;
            s_ctl_araddr <= #DRIVE_DELAY read_address;
          end
          read_started = 1;
        end
        else begin
          s_ctl_arvalid <= #DRIVE_DELAY 0;
          s_ctl_araddr <= #DRIVE_DELAY $urandom;
        end
        s_ctl_rready <= #DRIVE_DELAY chance(ready_percent);
      end
    end
  end

endmodule
