`timescale 1ns / 1ps

module ebp_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [39:0]  m_axi_araddr,
  input  logic [4:0]   m_axi_arid,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [511:0] m_axi_rdata,
  output logic [4:0]   m_axi_rid,
  output logic [1:0]   m_axi_rresp
);
  import ebp_tb_pkg::*;

  typedef struct {
    logic [4:0] id;
    logic [39:0] address;
    longint unsigned due;
  } read_t;

  // settings
  int latency_low;
  int latency_high;
  int arready_percent;
  int rvalid_percent;
  int cap;

  read_t reads [$];
  bit id_busy [32];
  int outstanding;
  int peak_outstanding;
  longint unsigned total_reads;
  longint unsigned address_count;
  longint unsigned error_count;
  bit address_pending;
  logic [44:0] pending_address;

  initial begin
    latency_low = 4;
    latency_high = 20;
    arready_percent = 100;
    rvalid_percent = 100;
    cap = 32;
    total_reads = 0;
    peak_outstanding = 0;
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    m_axi_rdata = 0;
    m_axi_rid = 0;
    m_axi_rresp = 0;
    clear();
  end

  function automatic void clear();
    reads.delete();
    foreach (id_busy[i])
      id_busy[i] = 0;
    outstanding = 0;
    address_count = 0;
    error_count = 0;
    address_pending = 0;
  endfunction

  function automatic bit idle();
    return outstanding == 0 && !m_axi_rvalid;
  endfunction

  function automatic void start_read(logic [4:0] id, logic [39:0] address);
    int latency;
    latency = random_range(latency_low, latency_high);
    if (late_rows.exists(address))
      latency += late_rows[address];
    reads.push_back('{id: id, address: address, due: cycle + latency});
  endfunction

  // index of the next response, at random among those due
  function automatic int pick_read();
    int ready [$];
    foreach (reads[i])
      if (reads[i].due <= cycle)
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;
    return ready[$urandom % ready.size()];
  endfunction

  always @(posedge clk) begin
    int next;
    if (scramble) begin
      m_axi_arready <= #DRIVE_DELAY $urandom;
      m_axi_rvalid <= #DRIVE_DELAY $urandom;
      m_axi_rdata <= #DRIVE_DELAY {16{$urandom}};
      m_axi_rid <= #DRIVE_DELAY $urandom;
      m_axi_rresp <= #DRIVE_DELAY $urandom;
      clear();
    end
    else if (!rst_n) begin
      m_axi_arready <= #DRIVE_DELAY 0;
      m_axi_rvalid <= #DRIVE_DELAY 0;
      clear();
    end
    else begin
      // read data
      if (m_axi_rvalid && m_axi_rready) begin
        id_busy[m_axi_rid] = 0;
        outstanding--;
        if (m_axi_rresp[1])
          error_count++;
      end

      // read address
      if (address_pending && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr} !== pending_address))
        fail("m_axi_ar changed while m_axi_arready was low");
      if (m_axi_arvalid && m_axi_arready) begin
        if (m_axi_araddr[5:0] != 0)
          fail($sformatf("m_axi_araddr %h is not 64-byte aligned", m_axi_araddr));
        if (id_busy[m_axi_arid])
          fail($sformatf("m_axi_arid %0d reused while outstanding", m_axi_arid));
        if (outstanding + 1 > cap)
          fail($sformatf("%0d reads outstanding with MISS_CAP %0d", outstanding + 1, cap));
        id_busy[m_axi_arid] = 1;
        outstanding++;
        if (outstanding > peak_outstanding)
          peak_outstanding = outstanding;
        address_count++;
        total_reads++;
        start_read(m_axi_arid, m_axi_araddr);
      end
      address_pending = m_axi_arvalid && !m_axi_arready;
      pending_address = {m_axi_arid, m_axi_araddr};
      m_axi_arready <= #DRIVE_DELAY chance(arready_percent);

      // next response
      if (!m_axi_rvalid || m_axi_rready) begin
        next = chance(rvalid_percent) ? pick_read() : -1;
        if (next >= 0) begin
          m_axi_rvalid <= #DRIVE_DELAY 1;
          m_axi_rid <= #DRIVE_DELAY reads[next].id;
          m_axi_rdata <= #DRIVE_DELAY row_data(reads[next].address);
          m_axi_rresp <= #DRIVE_DELAY {1'(error_rows.exists(reads[next].address)), chance(20)};
          reads.delete(next);
        end
        else begin
          m_axi_rvalid <= #DRIVE_DELAY 0;
          m_axi_rid <= #DRIVE_DELAY $urandom;
          m_axi_rresp <= #DRIVE_DELAY $urandom;
        end
      end
    end
  end

endmodule
