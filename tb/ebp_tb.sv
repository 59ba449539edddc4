`timescale 1ns / 1ps

module ebp_tb;
  import ebp_tb_pkg::*;

  localparam logic [7:0] BASE_LO = 8'h00;
  localparam logic [7:0] BASE_HI = 8'h04;
  localparam logic [7:0] STRIDE = 8'h08;
  localparam logic [7:0] MISS_CAP = 8'h0c;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] READ_ERR_COUNT = 8'h14;
  localparam logic [7:0] TLAST_ERR_COUNT = 8'h18;
  localparam logic [7:0] LOOKUP_LO = 8'h20;
  localparam logic [7:0] MISS_LO = 8'h28;
  localparam logic [7:0] READ_LO = 8'h30;

  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;

  logic pt_in_valid;
  logic [255:0] pt_in_data;
  logic pt_out_valid;
  logic [255:0] pt_out_data;

  logic s_off_tvalid;
  logic s_off_tready;
  logic [31:0] s_off_tdata;
  logic s_off_tlast;
  logic s_idx_tvalid;
  logic s_idx_tready;
  logic [63:0] s_idx_tdata;
  logic [7:0] s_idx_tkeep;
  logic s_idx_tlast;

  logic m_out_tvalid;
  logic m_out_tready;
  logic [511:0] m_out_tdata;
  logic m_out_tlast;
  logic m_out_tuser;

  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [39:0] m_axi_araddr;
  logic [4:0] m_axi_arid;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [4:0] m_axi_rid;
  logic [1:0] m_axi_rresp;

  logic s_ctl_awvalid;
  logic s_ctl_awready;
  logic [7:0] s_ctl_awaddr;
  logic s_ctl_wvalid;
  logic s_ctl_wready;
  logic [31:0] s_ctl_wdata;
  logic s_ctl_bvalid;
  logic s_ctl_bready;
  logic [1:0] s_ctl_bresp;
  logic s_ctl_arvalid;
  logic s_ctl_arready;
  logic [7:0] s_ctl_araddr;
  logic s_ctl_rvalid;
  logic s_ctl_rready;
  logic [31:0] s_ctl_rdata;
  logic [1:0] s_ctl_rresp;

  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ebp dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ebp_tb_sources sources (
    .clk(clk),
    .rst_n(rst_n),
    .s_off_tvalid(s_off_tvalid),
    .s_off_tready(s_off_tready),
    .s_off_tdata(s_off_tdata),
    .s_off_tlast(s_off_tlast),
    .s_idx_tvalid(s_idx_tvalid),
    .s_idx_tready(s_idx_tready),
    .s_idx_tdata(s_idx_tdata),
    .s_idx_tkeep(s_idx_tkeep),
    .s_idx_tlast(s_idx_tlast)
  );

  ebp_tb_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp)
  );

  ebp_tb_checker scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tdata(m_out_tdata),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser)
  );

  ebp_tb_lite lite (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .rst_n(rst_n),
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
    .s_ctl_rresp(s_ctl_rresp)
  );

  string test;
  int seed;
  int lanes;
  longint unsigned cycle_limit;
  int error_limit;

  // register model of the bench
  logic [39:0] table_base;
  logic [15:0] table_stride;
  int miss_cap;
  longint unsigned read_err_cleared;

  logic [31:0] pool [$];

  // clocks, with ctl_clk rising on every second clk edge
  real period_ns;
  realtime half_high;
  realtime half_low;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low = period_ns - half_high;
    clk = 0;
    ctl_clk = 0;
    #(half_low);
    forever begin
      clk = 1;
      ctl_clk = !ctl_clk;
      #(half_high);
      clk = 0;
      #(half_low);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
      finish_run();
    end
    else if (errors > error_limit)
      finish_run();

  function automatic void finish_run();
    $display("%0d vectors checked, %0d rows read, peak of %0d reads outstanding", scoreboard.vectors,
             memory.total_reads, memory.peak_outstanding);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test %s)", errors, test);
    $finish;
  endfunction

  // pass-through bus, two cycles and no reset
  logic [256:0] passed [2];

  always @(posedge clk) begin
    if (cycle >= 2 && {pt_out_valid, pt_out_data} !== passed[1])
      fail("pass-through output is not its input of two cycles before");
    passed[1] = passed[0];
    passed[0] = {pt_in_valid, pt_in_data};
    pt_in_valid <= #DRIVE_DELAY $urandom;
    pt_in_data <= #DRIVE_DELAY {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // handshake outputs during a core reset and for two edges after it
  bit core_reset_seen;
  int core_release;

  always @(posedge clk) begin
    if ((core_reset_seen || core_release > 0)
        && {s_off_tready, s_idx_tready, m_out_tvalid, m_axi_arvalid, m_axi_rready} !== '0)
      fail("core handshake output high during the core reset");
    if (core_release > 0)
      core_release--;
    if (core_reset_seen && rst_n)
      core_release = 2;
    core_reset_seen = !rst_n;
    if (!rst_n) begin
      table_base = 0;
      table_stride = 1;
      miss_cap = 32;
      memory.cap = 32;
      read_err_cleared = 0;
    end
  end

  // resets
  task automatic power_on_reset();
    repeat (4)
      @(posedge clk);
    rst_n <= #DRIVE_DELAY 1;
    @(posedge clk);
    ctl_rst_n <= #DRIVE_DELAY 1;
  endtask

  // returns at the last edge that samples rst_n low
  task automatic core_reset(int edges);
    @(posedge clk);
    rst_n <= #DRIVE_DELAY 0;
    repeat (edges)
      @(posedge clk);
    rst_n <= #DRIVE_DELAY 1;
  endtask

  task automatic control_reset(int edges);
    @(posedge ctl_clk);
    ctl_rst_n <= #DRIVE_DELAY 0;
    repeat (edges)
      @(posedge ctl_clk);
    ctl_rst_n <= #DRIVE_DELAY 1;
  endtask

  task automatic both_resets();
    @(posedge ctl_clk);
    rst_n <= #DRIVE_DELAY 0;
    ctl_rst_n <= #DRIVE_DELAY 0;
    repeat (2)
      @(posedge ctl_clk);
    rst_n <= #DRIVE_DELAY 1;
    @(posedge ctl_clk);
    ctl_rst_n <= #DRIVE_DELAY 1;
  endtask

  // random values on every input for a while, then both resets at their minimum length
  task automatic random_start(int cycles);
    @(posedge ctl_clk);
    scramble <= #DRIVE_DELAY 1;
    repeat (cycles)
      @(posedge clk);
    @(posedge ctl_clk);
    rst_n <= #DRIVE_DELAY 0;
    ctl_rst_n <= #DRIVE_DELAY 0;
    scramble <= #DRIVE_DELAY 0;
    repeat (2)
      @(posedge ctl_clk);
    rst_n <= #DRIVE_DELAY 1;
    @(posedge ctl_clk);
    ctl_rst_n <= #DRIVE_DELAY 1;
  endtask

  // registers
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    bit done;
    lite.write(address, data, done);
    if (!done)
      fail($sformatf("write of register %h dropped", address));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit done;
    lite.read(address, data, done);
    if (!done)
      fail($sformatf("read of register %h dropped", address));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string where);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, data, expected));
  endtask

  task automatic read_counter(logic [7:0] address, output longint unsigned value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(address, low);
    read_register(address + 8'h04, high);
    if (high[31:16] != 0)
      fail($sformatf("register %h has bits above 15 set: %h", address + 8'h04, high));
    value = {high[15:0], low};
  endtask

  function automatic logic [31:0] expected_status();
    return {28'd0, scoreboard.status[3:1], memory.error_count > read_err_cleared};
  endfunction

  task automatic clear_status(logic [3:0] bits);
    write_register(STATUS, {28'd0, bits});
    scoreboard.status[3:1] = scoreboard.status[3:1] & ~bits[3:1];
    if (bits[0])
      read_err_cleared = memory.error_count;
  endtask

  task automatic set_miss_cap(logic [5:0] value);
    int stored;
    stored = value == 0 ? 1 : value > 32 ? 32 : value;
    if (stored > memory.cap)
      memory.cap = stored;
    write_register(MISS_CAP, {26'd0, value});
    memory.cap = stored;
    miss_cap = stored;
  endtask

  // the change of tables takes effect at one lookup between these bounds
  function automatic void note_table(longint unsigned accepted_before, bit busy);
    int unsigned low;
    if (!busy)
      scoreboard.change_table(table_base, table_stride, scoreboard.lookups(), scoreboard.lookups());
    else begin
      low = accepted_before > 48 ? accepted_before - 48 : 0;
      scoreboard.change_table(table_base, table_stride, low, sources.indices_accepted);
    end
  endfunction

  task automatic write_base(logic [39:0] base, bit busy);
    longint unsigned accepted;
    write_register(BASE_LO, {base[31:6], 6'($urandom)});
    accepted = sources.indices_accepted;
    write_register(BASE_HI, {24'd0, base[39:32]});
    table_base = {base[39:6], 6'd0};
    note_table(accepted, busy);
  endtask

  task automatic write_stride(logic [15:0] stride, bit busy);
    longint unsigned accepted;
    accepted = sources.indices_accepted;
    write_register(STRIDE, {16'd0, stride});
    table_stride = stride;
    note_table(accepted, busy);
  endtask

  task automatic program_table(logic [39:0] base, logic [15:0] stride);
    write_base(base, 0);
    write_stride(stride, 0);
  endtask

  // traffic
  function automatic void send_batch(int unsigned offsets [$], logic [31:0] indices [$], int loose);
    logic [72:0] beats [$];
    logic [7:0] keep;
    logic [63:0] data;
    int i;
    i = 0;
    while (i < indices.size()) begin
      keep = $urandom;
      data = {$urandom, $urandom};
      if (chance(loose / 3)) begin
        keep[0] = 0;
        keep[4] = 0;
      end
      else if (i + 1 < indices.size() && !chance(loose)) begin
        keep[0] = 1;
        keep[4] = 1;
        data = {indices[i + 1], indices[i]};
        i += 2;
      end
      else if (loose == 0 || chance(50)) begin
        keep[0] = 1;
        keep[4] = 0;
        data[31:0] = indices[i];
        i++;
      end
      else begin
        keep[0] = 0;
        keep[4] = 1;
        data[63:32] = indices[i];
        i++;
      end
      beats.push_back({1'b0, keep, data});
    end
    if (indices.size() == 0 || chance(loose / 4)) begin
      keep = $urandom;
      keep[0] = 0;
      keep[4] = 0;
      beats.push_back({1'b0, keep, $urandom, $urandom});
    end
    beats[beats.size() - 1][72] = 1;
    sources.push(offsets, beats);
    scoreboard.add_batch(offsets, indices);
  endfunction

  function automatic void send_bags(int unsigned sizes [$], logic [31:0] indices [$], int loose);
    int unsigned offsets [$];
    int unsigned end_offset;
    end_offset = 0;
    foreach (sizes[b]) begin
      end_offset += sizes[b];
      offsets.push_back(end_offset);
    end
    send_batch(offsets, indices, loose);
  endfunction

  function automatic void make_pool(int sets, int tags);
    logic [7:0] set;
    pool.delete();
    for (int s = 0; s < sets; s++) begin
      set = $urandom;
      for (int t = 0; t < tags; t++)
        pool.push_back({24'($urandom % 64 + t * 64), set});
    end
  endfunction

  function automatic logic [31:0] draw_index(int fresh);
    if (pool.size() == 0 || chance(fresh))
      return $urandom;
    return pool[$urandom % pool.size()];
  endfunction

  // a batch of random bags drawn from the pool
  function automatic void random_batch(int bags, int largest, int fresh, int loose, int broken);
    int unsigned sizes [$];
    int unsigned offsets [$];
    logic [31:0] indices [$];
    int unsigned total;
    total = 0;
    for (int b = 0; b < bags; b++) begin
      sizes.push_back(chance(15) ? 0 : random_range(1, largest));
      total += sizes[b];
      offsets.push_back(total);
    end
    for (int unsigned i = 0; i < total; i++)
      indices.push_back(draw_index(fresh));
    if (chance(broken)) begin
      case ($urandom % 3)
        0: begin
          int position;
          position = $urandom % offsets.size();
          offsets[position] = $urandom % (total + 1);
        end
        1: begin
          int extra;
          extra = random_range(1, 5);
          repeat (extra)
            indices.push_back(draw_index(fresh));
        end
        default: offsets[offsets.size() - 1] += random_range(1, 4);
      endcase
    end
    send_batch(offsets, indices, loose);
  endfunction

  task automatic wait_idle(int limit, string where);
    longint unsigned progress;
    longint unsigned activity;
    longint unsigned seen;
    progress = cycle;
    seen = 0;
    do begin
      @(posedge clk);
      activity = scoreboard.vectors + sources.offset_transfers + sources.index_transfers + memory.total_reads;
      if (activity != seen) begin
        seen = activity;
        progress = cycle;
      end
    end
    while (!(sources.idle() && scoreboard.bags.size() == 0 && memory.idle()) && cycle - progress < limit);
    if (cycle - progress >= limit) begin
      fail($sformatf("%s: no progress for %0d cycles, %0d vectors missing, %0d offset and %0d index beats unsent, %0d reads outstanding",
                     where, limit, scoreboard.bags.size(), sources.offset_beats.size(), sources.index_beats.size(),
                     memory.outstanding));
      finish_run();
    end
    repeat (24)
      @(posedge clk);
  endtask

  task automatic check_counters(string where);
    longint unsigned lookups;
    longint unsigned misses;
    longint unsigned reads;
    read_counter(LOOKUP_LO, lookups);
    read_counter(MISS_LO, misses);
    read_counter(READ_LO, reads);
    if (lookups != scoreboard.lookups())
      fail($sformatf("%s: lookup counter %0d, expected %0d", where, lookups, scoreboard.lookups()));
    if (scoreboard.miss_exact && memory.error_count == 0) begin
      if (misses != scoreboard.model_misses)
        fail($sformatf("%s: miss counter %0d, expected %0d", where, misses, scoreboard.model_misses));
    end
    else if (misses > lookups)
      fail($sformatf("%s: miss counter %0d above the lookup counter %0d", where, misses, lookups));
    if (reads != memory.address_count)
      fail($sformatf("%s: read counter %0d, %0d read addresses seen", where, reads, memory.address_count));
    if (reads > misses)
      fail($sformatf("%s: read counter %0d above the miss counter %0d", where, reads, misses));
    expect_register(READ_ERR_COUNT, 32'(memory.error_count), where);
    expect_register(TLAST_ERR_COUNT, scoreboard.tlast_errors, where);
    expect_register(STATUS, expected_status(), where);
  endtask

  function automatic void set_pressure(int source_percent, int sink_percent, int arready_percent, int rvalid_percent);
    sources.valid_percent = source_percent;
    scoreboard.ready_percent = sink_percent;
    memory.arready_percent = arready_percent;
    memory.rvalid_percent = rvalid_percent;
  endfunction

  // sustained run: hot rows in sets 0 to 199, cold rows only in sets 200 to 255
  task automatic run_workload();
    logic [31:0] hot [200];
    logic [31:0] indices [$];
    int unsigned sizes [$];
    int unsigned cold;
    int bags;
    int warm;
    int first;
    int last;
    longint unsigned lookups_before;
    longint unsigned misses_before;
    longint unsigned lookups_after;
    longint unsigned misses_after;
    real rows_per_cycle;
    real hit_rate;
    real minimum;

    bags = 800;
    void'($value$plusargs("bags=%d", bags));
    set_pressure(100, 100, 100, 100);
    memory.latency_low = 100;
    memory.latency_high = 115;
    program_table(40'h00_4000_0000, 16'd1);

    for (int s = 0; s < 200; s++)
      hot[s] = {24'(32'h1000 + 3 * s), 8'(s)};
    for (int s = 0; s < 200; s++)
      indices.push_back(hot[s]);
    send_bags('{25, 25, 25, 25, 25, 25, 25, 25}, indices, 0);
    wait_idle(4000, "hot set");
    read_counter(LOOKUP_LO, lookups_before);
    read_counter(MISS_LO, misses_before);

    // exactly one cold row in every five
    indices.delete();
    cold = 0;
    for (int g = 0; g < bags * 32 / 5; g++) begin
      int slot;
      slot = $urandom % 5;
      for (int i = 0; i < 5; i++)
        if (i == slot) begin
          indices.push_back({24'(32'h40000 + cold), 8'(200 + cold % 56)});
          cold++;
        end
        else
          indices.push_back(hot[$urandom % 200]);
    end
    while (indices.size() < bags * 32)
      indices.push_back(hot[$urandom % 200]);
    for (int b = 0; b < bags; b += 16) begin
      logic [31:0] batch [$];
      sizes.delete();
      for (int i = 0; i < 16 && b + i < bags; i++) begin
        sizes.push_back(32);
        for (int j = 0; j < 32; j++)
          batch.push_back(indices[(b + i) * 32 + j]);
      end
      send_bags(sizes, batch, 0);
    end
    warm = scoreboard.vector_cycles.size();
    wait_idle(20000, "workload");

    first = warm + 24;
    last = warm + bags - 8;
    rows_per_cycle = real'((last - first) * 32) / real'(scoreboard.vector_cycles[last] - scoreboard.vector_cycles[first]);
    read_counter(LOOKUP_LO, lookups_after);
    read_counter(MISS_LO, misses_after);
    hit_rate = 1.0 - real'(misses_after - misses_before) / real'(lookups_after - lookups_before);
    $display("FIGURE rows_per_cycle %0.4f", rows_per_cycle);
    $display("FIGURE hit_rate %0.4f", hit_rate);
    $display("FIGURE window_start_ns %0d", longint'(half_low + scoreboard.vector_cycles[first] * period_ns));
    $display("FIGURE window_end_ns %0d", longint'(half_low + scoreboard.vector_cycles[last] * period_ns));
    minimum = lanes == 32 ? 0.4 : 0.8;
    if (rows_per_cycle < minimum)
      fail($sformatf("%0.4f rows per cycle, below %0.1f", rows_per_cycle, minimum));
    if (hit_rate < 0.79 || hit_rate > 0.81)
      fail($sformatf("hit rate %0.4f, the workload draws 0.8", hit_rate));
    check_counters("workload");
  endtask

  // random traffic with back-pressure on every port
  task automatic run_random();
    int phases;
    phases = 40;
    void'($value$plusargs("phases=%d", phases));
    for (int phase = 0; phase < phases; phase++) begin
      int batches;
      if (phase % 4 == 3)
        set_pressure(100, 100, 100, 100);
      else
        set_pressure(random_range(40, 100), random_range(30, 100), random_range(30, 100), random_range(40, 100));
      lite.ready_percent = random_range(40, 100);
      lite.skew = random_range(0, 3);
      memory.latency_low = random_range(1, 30);
      memory.latency_high = memory.latency_low + random_range(0, 60);
      case (phase % 5)
        0: program_table(40'(64'($urandom) << 6), 16'd1);
        1: program_table({$urandom, 8'($urandom)}, 16'($urandom));
        2: program_table(40'($urandom) << 6, 16'd0);
        default: program_table(40'(64'($urandom) << 6), 16'(random_range(1, 5)));
      endcase
      set_miss_cap(phase % 3 == 0 ? 6'($urandom) : 6'd32);
      make_pool(random_range(1, 10), random_range(1, 6));
      if (phase % 4 == 1) begin
        table_t current;
        current = scoreboard.current_table();
        error_rows[row_address(current.base, current.stride, pool[0])] = 1;
      end
      batches = random_range(4, 10);
      for (int b = 0; b < batches; b++)
        random_batch(random_range(1, 10), random_range(1, 24), 15, 30, 8);
      wait_idle(20000, $sformatf("random phase %0d", phase));
      check_counters($sformatf("random phase %0d", phase));
    end
  endtask

  // empty, one-row and full bags at the INT8 extremes, then an oversize bag
  task automatic run_extremes();
    logic [31:0] indices [$];
    memory.latency_low = 4;
    memory.latency_high = 12;
    make_pool(8, 1);
    for (int p = 1; p <= 2; p++) begin
      pattern = p;
      program_table(40'(p) << 20, 16'd1);
      indices.delete();
      for (int i = 0; i < 65536 + 3; i++)
        indices.push_back(pool[i % 8]);
      send_bags('{0, 1, 65536, 0, 2}, indices, 0);
      wait_idle(80000, $sformatf("pattern %0d", p));
      check_counters($sformatf("pattern %0d", p));
    end

    pattern = 1;
    program_table(40'h3 << 20, 16'd1);
    indices.delete();
    for (int i = 0; i < 65537; i++)
      indices.push_back(pool[i % 8]);
    send_bags('{65537, 0}, indices, 0);
    wait_idle(80000, "oversize bag");
    check_counters("oversize bag");
    clear_status(4'b0100);
    expect_register(STATUS, 0, "SIZE_ERR cleared");
    pattern = 0;
  endtask

  // stall hazards: evict then hit, hit then fill of one set, late rows under back-pressure
  task automatic run_stalls();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] y;
    logic [31:0] p;
    logic [31:0] n;
    logic [31:0] x;
    int unsigned fresh;

    program_table(40'h00_0800_0000, 16'd1);
    memory.latency_low = 4;
    memory.latency_high = 8;

    // eviction and return in set 0, with and without a merge
    send_bags('{1, 1, 1, 1, 4}, '{32'h100, 32'h300, 32'h100, 32'h300, 32'h100, 32'h300, 32'h100, 32'h300}, 0);
    wait_idle(2000, "evict then hit");
    memory.latency_low = 40;
    memory.latency_high = 40;
    send_bags('{3, 3}, '{32'h500, 32'h700, 32'h500, 32'h700, 32'h500, 32'h700}, 0);
    wait_idle(2000, "evict then merge");
    check_counters("evict then hit");

    // hit then fill of the same set while the output stalls
    a = 32'h1105;
    b = 32'h2205;
    y = 32'h3309;
    memory.latency_low = 3;
    memory.latency_high = 6;
    for (int d = 0; d < 64; d++) begin
      send_bags('{1, 1}, '{a, y}, 0);
      wait_idle(2000, "hit then fill setup");
      scoreboard.hold_until = cycle + d;
      case (d % 4)
        0: send_bags('{1, 1, 1, 1, 1, 1}, '{y, y, a, b, a, b}, 0);
        1: send_bags('{1, 1, 2, 1}, '{y, a, a, b, a}, 0);
        2: send_bags('{2, 1, 1}, '{y, a, b, y}, 0);
        default: send_bags('{1, 1, 1, 1}, '{a, b, b, a}, 0);
      endcase
      wait_idle(2000, $sformatf("hit then fill, hold %0d", d));
    end
    check_counters("hit then fill");

    // misses P N X with N late, returns out of order, output held at times
    fresh = 32'h80000;
    for (int late = 1; late <= 48; late++) begin
      table_t current;
      current = scoreboard.current_table();
      p = {24'(fresh), 8'h21};
      n = {24'(fresh + 1), 8'h22};
      x = {24'(fresh + 2), 8'h23};
      fresh += 3;
      late_rows[row_address(current.base, current.stride, n)] = late;
      scoreboard.hold_until = cycle + (late % 3) * (late / 2);
      if (late % 2 == 0)
        send_bags('{3, 1}, '{p, n, x, y}, 0);
      else
        send_bags('{1, 1, 1, 1}, '{p, n, x, y}, 0);
      wait_idle(2000, $sformatf("late row, %0d cycles", late));
    end
    check_counters("late rows");

    // one- and two-row bags under random ready
    memory.latency_low = 2;
    memory.latency_high = 30;
    make_pool(6, 4);
    set_pressure(90, 40, 70, 70);
    for (int batch = 0; batch < 60; batch++) begin
      int unsigned sizes [$];
      logic [31:0] indices [$];
      for (int i = 0; i < 20; i++) begin
        sizes.push_back(random_range(1, 2));
        repeat (sizes[i])
          indices.push_back(draw_index(10));
      end
      send_bags(sizes, indices, 20);
    end
    wait_idle(20000, "short bags");
    check_counters("short bags");

    // every staging slot shared by a merge while all slots are taken
    for (int position = 0; position < 64; position++)
      shared_slot(position);
  endtask

  // After a core reset the staging slots are handed out in order, so the row R takes slot number position.
  // The first row is late and holds back the consume stage until every slot is taken and lookups wait.
  // E evicts R from its set and R misses again, merging into the read still outstanding. The empty bags
  // between the two readers of R leave time for the slot to be reused, which must wait for the second.
  task automatic shared_slot(int position);
    logic [31:0] indices [$];
    int unsigned sizes [$];
    logic [31:0] shared;
    table_t current;

    wait_idle(4000, "before a shared slot");
    core_reset(4);
    @(posedge clk);
    memory.latency_low = 4;
    memory.latency_high = 8;
    set_pressure(100, 100, 100, 100);
    current = scoreboard.current_table();

    for (int i = 0; i < position; i++)
      indices.push_back({24'(32'h2000 + position * 160 + i), 8'(i)});
    for (int i = 0; i < position; i += 4)
      sizes.push_back(position - i < 4 ? position - i : 4);
    shared = {24'(32'h1000 + position), 8'hc3};
    indices.push_back(shared);
    indices.push_back({24'(32'h1800 + position), 8'hc3});
    indices.push_back(shared);
    sizes.push_back(2);
    repeat (16)
      sizes.push_back(0);
    sizes.push_back(1);
    for (int i = 0; i < 80; i++)
      indices.push_back({24'(32'h2000 + position * 160 + 64 + i), 8'(i + 64)});
    repeat (20)
      sizes.push_back(4);

    late_rows[row_address(current.base, current.stride, indices[0])] = 200;
    late_rows[row_address(current.base, current.stride, shared)] = 250;
    send_bags(sizes, indices, 0);
    wait_idle(4000, $sformatf("shared slot %0d", position));
    check_counters($sformatf("shared slot %0d", position));
    late_rows.delete();
  endtask

  // framing errors, read errors and a core reset inside a batch
  task automatic run_errors();
    logic [31:0] indices [$];
    logic [31:0] e;
    logic [31:0] f;
    logic [31:0] g;
    table_t current;

    program_table(40'h00_0c00_0000, 16'd2);
    memory.latency_low = 6;
    memory.latency_high = 20;
    make_pool(4, 3);

    // batches of empty bags only, then a normal batch
    send_batch('{0}, '{}, 0);
    send_batch('{0, 0, 0}, '{}, 0);
    send_bags('{2}, '{32'h41, 32'h42}, 0);
    send_batch('{0, 0}, '{}, 40);
    send_bags('{0, 1, 0}, '{32'h43}, 0);
    wait_idle(2000, "empty batches");
    check_counters("empty batches");

    // malformed offsets
    for (int i = 0; i < 8; i++)
      indices.push_back(draw_index(20));
    send_batch('{3, 1, 5}, indices[0:4], 0);
    send_batch('{3, 1}, indices[0:2], 0);
    send_batch('{1, 0, 0, 4, 2, 6}, indices[0:5], 20);
    wait_idle(2000, "malformed offsets");
    check_counters("malformed offsets");
    clear_status(4'b1000);
    expect_register(STATUS, 0, "OFFSET_ERR cleared");

    // index stream longer, then offset stream longer
    send_batch('{2, 4}, indices[0:5], 0);
    send_bags('{2}, indices[0:1], 0);
    send_batch('{2, 5, 7, 9}, indices[0:3], 0);
    send_batch('{2, 4, 6}, indices[0:1], 0);
    send_batch('{5}, indices[0:2], 0);
    send_batch('{0, 3}, '{}, 0);
    send_bags('{1, 1}, indices[0:1], 0);
    wait_idle(2000, "mismatched batch ends");
    check_counters("mismatched batch ends");

    // random mismatches in both directions under back-pressure
    set_pressure(60, 60, 70, 70);
    for (int b = 0; b < 120; b++)
      random_batch(random_range(1, 6), 8, 20, 30, 50);
    wait_idle(20000, "random mismatches");
    check_counters("random mismatches");
    clear_status(4'b1110);
    expect_register(STATUS, 0, "framing errors cleared");
    set_pressure(100, 100, 100, 100);

    // error response on rows that are hit later
    current = scoreboard.current_table();
    e = 32'h0001_0011;
    f = 32'h0001_0012;
    g = 32'h0002_0013;
    error_rows[row_address(current.base, current.stride, e)] = 1;
    error_rows[row_address(current.base, current.stride, f)] = 1;
    send_bags('{1}, '{e}, 0);
    wait_idle(2000, "read error");
    send_bags('{1, 1, 2, 1}, '{e, e, e, g, g}, 0);
    wait_idle(2000, "read error then hit");
    memory.latency_low = 60;
    memory.latency_high = 60;
    send_bags('{4, 1, 1}, '{f, f, f, f, g, f}, 0);
    wait_idle(2000, "hits queued before the error");
    check_counters("read errors");
    clear_status(4'b0001);
    expect_register(STATUS, 0, "READ_ERR cleared");
    memory.latency_low = 6;
    memory.latency_high = 20;
    send_bags('{2}, '{g, e}, 0);
    wait_idle(2000, "read error again");
    check_counters("read error again");
    error_rows.delete();

    // core reset inside a batch, then the next batches from their start
    set_pressure(70, 80, 80, 80);
    for (int round = 0; round < 4; round++) begin
      longint unsigned target;
      random_batch(30, 20, 20, 20, 0);
      target = sources.index_transfers + random_range(5, 150);
      while (sources.index_transfers < target && !sources.idle())
        @(posedge clk);
      core_reset(4);
      @(posedge clk);
      program_table(40'h00_0c40_0000, 16'(round));
      random_batch(8, 12, 20, 20, 10);
      wait_idle(20000, "after a reset inside a batch");
      check_counters("after a reset inside a batch");
    end
  endtask

  task automatic expect_reset_values(string where);
    expect_register(BASE_LO, 0, where);
    expect_register(BASE_HI, 0, where);
    expect_register(STRIDE, 1, where);
    expect_register(MISS_CAP, 32, where);
    expect_register(STATUS, 0, where);
    expect_register(READ_ERR_COUNT, 0, where);
    expect_register(TLAST_ERR_COUNT, 0, where);
    for (logic [7:0] address = 8'h20; address <= 8'h34; address += 4)
      expect_register(address, 0, where);
  endtask

  // register map, clamping, clearing, counters and table changes
  task automatic run_registers();
    longint unsigned last_lookups;
    longint unsigned last_misses;
    longint unsigned last_reads;
    longint unsigned count;
    logic [31:0] indices [$];

    expect_reset_values("after power-on");
    expect_register(8'h1c, 0, "unmapped");
    expect_register(8'h38, 0, "unmapped");
    expect_register(8'h80, 0, "unmapped");
    expect_register(8'hfc, 0, "unmapped");

    // table base held until its upper word
    write_register(BASE_LO, 32'hffff_ffff);
    expect_register(BASE_LO, 0, "BASE_LO held");
    write_register(BASE_HI, 32'h0000_00a5);
    table_base = 40'ha5_ffff_ffc0;
    note_table(0, 0);
    expect_register(BASE_LO, 32'hffff_ffc0, "BASE_LO");
    expect_register(BASE_HI, 32'h0000_00a5, "BASE_HI");
    write_stride(16'hffff, 0);
    expect_register(STRIDE, 32'h0000_ffff, "STRIDE");
    write_stride(16'h0000, 0);
    expect_register(STRIDE, 0, "STRIDE zero");

    // clamping of the outstanding-read cap
    set_miss_cap(6'd0);
    expect_register(MISS_CAP, 1, "MISS_CAP 0");
    set_miss_cap(6'd17);
    expect_register(MISS_CAP, 17, "MISS_CAP 17");
    set_miss_cap(6'd33);
    expect_register(MISS_CAP, 32, "MISS_CAP 33");
    set_miss_cap(6'd63);
    expect_register(MISS_CAP, 32, "MISS_CAP 63");
    set_miss_cap(6'd1);
    expect_register(MISS_CAP, 1, "MISS_CAP 1");

    // address bits 1 and 0, read-only and unmapped writes
    expect_register(8'h0f, 1, "MISS_CAP at 0x0F");
    write_register(8'h0a, 32'h0000_1234);
    table_stride = 16'h1234;
    note_table(0, 0);
    expect_register(STRIDE, 32'h1234, "STRIDE written at 0x0A");
    for (logic [7:0] address = 8'h14; address <= 8'h34; address += 4)
      write_register(address, 32'hffff_ffff);
    write_register(8'h1c, 32'hffff_ffff);
    write_register(8'h40, 32'hffff_ffff);
    expect_register(8'h1c, 0, "unmapped after a write");
    expect_register(STATUS, 0, "STATUS after writes");
    for (logic [7:0] address = 8'h14; address <= 8'h34; address += 4)
      if (address != 8'h1c)
        expect_register(address, 0, "read-only after a write");
    expect_register(BASE_LO, 32'hffff_ffc0, "BASE_LO after other writes");
    expect_register(MISS_CAP, 1, "MISS_CAP after other writes");

    // a write and a read issued together
    fork
      write_stride(16'h0003, 0);
      expect_register(MISS_CAP, 1, "read beside a write");
    join
    expect_register(STRIDE, 3, "STRIDE after the concurrent write");
    set_miss_cap(6'd32);

    // every status bit, then clearing one at a time
    program_table(40'h00_1000_0000, 16'd1);
    memory.latency_low = 4;
    memory.latency_high = 30;
    make_pool(4, 4);
    error_rows[row_address(table_base, table_stride, pool[0])] = 1;
    send_bags('{1}, '{pool[0]}, 0);
    send_batch('{2, 1, 3}, '{pool[1], pool[2], pool[3]}, 0);
    send_batch('{1, 3}, '{pool[4], pool[5]}, 0);
    wait_idle(2000, "status events");
    check_counters("status events");
    clear_status(4'b0010);
    expect_register(STATUS, 32'h9, "TLAST_ERR cleared");
    clear_status(4'b0100);
    expect_register(STATUS, 32'h9, "SIZE_ERR not set");
    clear_status(4'b1001);
    expect_register(STATUS, 0, "all cleared");
    error_rows.delete();

    // counters while the traffic runs: LO then HI, never decreasing
    set_pressure(80, 80, 80, 80);
    make_pool(12, 4);
    for (int b = 0; b < 12; b++)
      random_batch(8, 20, 30, 20, 0);
    last_lookups = 0;
    last_misses = 0;
    last_reads = 0;
    while (!sources.idle()) begin
      read_counter(LOOKUP_LO, count);
      if (count < last_lookups || count > scoreboard.lookups())
        fail($sformatf("lookup counter %0d under traffic, previous %0d, at most %0d", count, last_lookups,
                       scoreboard.lookups()));
      last_lookups = count;
      read_counter(MISS_LO, count);
      if (count < last_misses || count > scoreboard.lookups())
        fail($sformatf("miss counter %0d under traffic, previous %0d, at most %0d", count, last_misses,
                       scoreboard.lookups()));
      last_misses = count;
      read_counter(READ_LO, count);
      if (count < last_reads || count > memory.address_count)
        fail($sformatf("read counter %0d under traffic, previous %0d, %0d read addresses seen", count, last_reads,
                       memory.address_count));
      last_reads = count;
    end
    wait_idle(20000, "counters under traffic");
    check_counters("counters under traffic");

    // new base and stride between batches: cached rows must not be reused
    make_pool(6, 2);
    for (int i = 0; i < 24; i++)
      indices.push_back(pool[i % 12]);
    for (int change = 0; change < 6; change++) begin
      send_bags('{8, 8, 8}, indices, 0);
      wait_idle(4000, "table in use");
      case (change % 3)
        0: write_base(table_base + 40'h40_0000, 0);
        1: write_stride(table_stride + 16'd1, 0);
        default: begin
          write_register(BASE_LO, 32'h1234_5600);
          send_bags('{8, 8, 8}, indices, 0);
          wait_idle(4000, "BASE_LO alone");
          write_base({table_base[39:32] + 8'd1, 32'h1234_5600}, 0);
        end
      endcase
    end
    send_bags('{8, 8, 8}, indices, 0);
    wait_idle(4000, "tables between batches");
    check_counters("tables between batches");

    // new base, stride and cap under traffic
    memory.latency_low = 20;
    memory.latency_high = 60;
    set_pressure(90, 90, 90, 90);
    make_pool(16, 3);
    for (int change = 0; change < 16; change++) begin
      for (int b = 0; b < 4; b++)
        random_batch(8, 16, 10, 0, 0);
      repeat (random_range(20, 120))
        @(posedge clk);
      case (change % 4)
        0: write_base(table_base + 40'h80_0000, 1);
        1: write_stride(16'(random_range(0, 4)), 1);
        2: set_miss_cap(6'(random_range(1, 4)));
        default: set_miss_cap(6'd32);
      endcase
      repeat (random_range(100, 300))
        @(posedge clk);
    end
    wait_idle(20000, "tables under traffic");
    check_counters("tables under traffic");
  endtask

  // one transfer on the control port with a reset in one of its cycles
  task automatic reset_during_transfer(int delay, bit control);
    logic [31:0] data;
    logic [15:0] value;
    logic [31:0] stride_after;
    longint edge_seen;
    longint handshakes;
    longint read_handshake;
    bit write_done;
    bit read_done;
    string where;

    set_miss_cap(6'd7);
    value = 16'h0100 + 16'(delay);
    where = $sformatf("%s reset %0d cycles into a transfer", control ? "control" : "core", delay);
    @(posedge ctl_clk);
    fork
      lite.write(STRIDE, {16'd0, value}, write_done);
      lite.read(MISS_CAP, data, read_done);
      begin
        repeat (delay)
          @(posedge clk);
        if (control)
          control_reset(3);
        else
          core_reset(4);
      end
    join
    handshakes = lite.address_cycle > lite.data_cycle ? lite.address_cycle : lite.data_cycle;
    read_handshake = lite.read_address_cycle;
    repeat (4)
      @(posedge clk);
    read_register(STRIDE, stride_after);

    if (!control) begin
      // a write completed before the reset edge is performed and then cleared, a later one is kept
      edge_seen = lite.core_reset_cycle;
      if (!write_done || !read_done)
        fail($sformatf("%s: response lost (write %0d, read %0d)", where, write_done, read_done));
      if (handshakes <= edge_seen && stride_after !== 1)
        fail($sformatf("%s: STRIDE %h, the write came before the reset", where, stride_after));
      if (handshakes > edge_seen && stride_after !== {16'd0, value})
        fail($sformatf("%s: STRIDE %h, the write came after the reset", where, stride_after));
      if (stride_after !== 1 && stride_after !== {16'd0, value})
        fail($sformatf("%s: STRIDE %h", where, stride_after));
      if (data !== 7 && data !== 32 || read_handshake > edge_seen && data !== 32)
        fail($sformatf("%s: MISS_CAP read %h, address handshake at %0d, reset at %0d", where, data,
                       read_handshake, edge_seen));
      expect_register(MISS_CAP, 32, where);
    end
    else begin
      // a dropped write may or may not have been performed, an answered one was
      if (stride_after !== {16'd0, value} && stride_after !== {16'd0, table_stride})
        fail($sformatf("%s: STRIDE %h", where, stride_after));
      if (write_done && stride_after !== {16'd0, value})
        fail($sformatf("%s: STRIDE %h after its response", where, stride_after));
      if (read_done && data !== 7)
        fail($sformatf("%s: MISS_CAP read %h", where, data));
      expect_register(MISS_CAP, 7, where);
    end
    if (stride_after[15:0] != table_stride) begin
      table_stride = stride_after[15:0];
      note_table(0, 0);
    end
  endtask

  // each reset alone and together, at its minimum length, against control transfers and core traffic
  task automatic run_resets();
    logic [31:0] data;
    bit done;
    int trigger;
    int kind;
    longint unsigned start;

    // from power-on, with a control read waiting for the first cycle after the resets
    expect_reset_values("after power-on");

    // from random states
    memory.latency_low = 4;
    memory.latency_high = 40;
    for (int start = 0; start < 8; start++) begin
      random_start(random_range(20, 400));
      expect_reset_values($sformatf("after random start %0d", start));
      make_pool(6, 3);
      for (int b = 0; b < 3; b++)
        random_batch(6, 12, 30, 20, 0);
      wait_idle(20000, $sformatf("random start %0d", start));
      check_counters($sformatf("random start %0d", start));
    end

    // every cycle of a control transfer
    for (int control = 0; control < 2; control++)
      for (int pass = 0; pass < 2; pass++) begin
        lite.skew = pass * 2;
        lite.ready_percent = pass ? 50 : 100;
        for (int delay = 0; delay < 22; delay++)
          reset_during_transfer(delay, control);
      end
    lite.skew = 0;
    lite.ready_percent = 100;

    // core traffic with a reset at a chosen moment
    memory.latency_low = 10;
    memory.latency_high = 60;
    program_table(40'h00_2000_0000, 16'd1);
    for (int round = 0; round < 48; round++) begin
      kind = round % 3;
      trigger = (round / 3) % 4;
      set_pressure(random_range(60, 100), random_range(40, 100), random_range(40, 100), random_range(50, 100));
      make_pool(8, 4);
      set_miss_cap(6'(random_range(2, 32)));
      for (int b = 0; b < 4; b++)
        random_batch(6, 16, 30, 20, 0);
      start = cycle;
      while (cycle - start < 3000 && !sources.idle()) begin
        @(posedge clk);
        if (cycle - start > 30 && (trigger == 0 && m_axi_arvalid && !m_axi_arready
            || trigger == 1 && m_axi_rvalid && !m_axi_rready
            || trigger == 2 && memory.outstanding > 0 && m_out_tvalid && !m_out_tready
            || trigger == 3 && chance(3)))
          break;
      end
      fork
        lite.write(STATUS, 32'h0, done);
        begin
          @(posedge ctl_clk);
          if (kind == 0)
            core_reset(4);
          else if (kind == 1)
            control_reset(3);
          else
            both_resets();
        end
        begin
          // traffic and a control read waiting for the first cycle after the reset
          do
            @(posedge clk);
          while (rst_n && ctl_rst_n);
          @(posedge clk);
          if (kind != 1)
            send_bags('{2, 1}, '{32'h55, 32'h56, 32'h55}, 0);
          read_register(STRIDE, data);
        end
      join
      if (kind != 1) begin
        if (data !== 1)
          fail($sformatf("reset round %0d: STRIDE %h just after a core reset", round, data));
        expect_register(BASE_LO, 0, "after a core reset in traffic");
        expect_register(BASE_HI, 0, "after a core reset in traffic");
        expect_register(MISS_CAP, 32, "after a core reset in traffic");
        wait_idle(20000, $sformatf("reset round %0d", round));
        program_table(40'h00_2000_0000 + 40'(round) * 40'h1000, 16'd1);
      end
      else begin
        if (data !== {16'd0, table_stride})
          fail($sformatf("reset round %0d: STRIDE %h after a control reset", round, data));
        expect_register(MISS_CAP, miss_cap, "after a control reset in traffic");
      end
      wait_idle(20000, $sformatf("reset round %0d", round));
      check_counters($sformatf("reset round %0d", round));
    end
  endtask

  // replay of the reference model's cases
  function automatic int open_case_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    return fd;
  endfunction

  task automatic run_cases();
    int fd;
    int count;
    int fields;
    logic [39:0] base;
    logic [15:0] stride;
    logic [3:0] case_pattern;
    logic [15:0] error_total;
    logic [39:0] error_address;
    logic [35:0] offset_line;
    logic [75:0] index_line;
    logic [32:0] offset_lines [$];
    logic [519:0] beat_line;
    logic [47:0] expected_count;
    longint unsigned count_value;
    logic [31:0] expected_word;
    string folder;

    fd = $fopen("tests/cases/count.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/count.hex is missing, so there is no case to replay");
      return;
    end
    fields = $fscanf(fd, "%h", count);
    $fclose(fd);
    if (fields != 1 || count == 0) begin
      fail("tests/cases/count.hex holds no case count");
      return;
    end

    for (int c = 0; c < count; c++) begin
      int unsigned offsets [$];
      logic [72:0] beats [$];
      logic [31:0] indices [$];
      folder = $sformatf("tests/cases/case%02d", c);
      core_reset(4);
      @(posedge clk);
      error_rows.delete();

      fd = open_case_file({folder, "/cfg.hex"});
      if (fd == 0)
        return;
      fields = $fscanf(fd, "%h", base);
      fields += $fscanf(fd, "%h", stride);
      fields += $fscanf(fd, "%h", case_pattern);
      fields += $fscanf(fd, "%h", error_total);
      for (int i = 0; i < error_total; i++) begin
        fields += $fscanf(fd, "%h", error_address);
        error_rows[error_address] = 1;
      end
      $fclose(fd);
      if (fields != 4 + error_total)
        fail($sformatf("%s/cfg.hex is short", folder));
      pattern = case_pattern;
      set_pressure(random_range(50, 100), random_range(50, 100), random_range(50, 100), random_range(50, 100));
      memory.latency_low = random_range(1, 20);
      memory.latency_high = memory.latency_low + random_range(0, 40);
      program_table(base, stride);

      // both streams, split into batches at their TLASTs
      fd = open_case_file({folder, "/off.hex"});
      if (fd == 0)
        return;
      offset_lines.delete();
      forever begin
        if ($fscanf(fd, "%h", offset_line) != 1 || offset_line == '1)
          break;
        offset_lines.push_back({offset_line[32], offset_line[31:0]});
      end
      $fclose(fd);
      fd = open_case_file({folder, "/idx.hex"});
      if (fd == 0)
        return;
      forever begin
        if ($fscanf(fd, "%h", index_line) != 1 || index_line == '1)
          break;
        beats.push_back({index_line[72], index_line[71:0]});
        if (index_line[64])
          indices.push_back(index_line[31:0]);
        if (index_line[68])
          indices.push_back(index_line[63:32]);
        if (index_line[72]) begin
          offsets.delete();
          while (offset_lines.size() > 0) begin
            offsets.push_back(offset_lines[0][31:0]);
            if (offset_lines.pop_front() >> 32)
              break;
          end
          sources.push(offsets, beats);
          scoreboard.add_batch(offsets, indices);
          beats.delete();
          indices.delete();
        end
      end
      $fclose(fd);
      if (offset_lines.size() != 0 || beats.size() != 0)
        fail($sformatf("%s: the streams do not end at a TLAST of each", folder));

      fd = open_case_file({folder, "/exp.hex"});
      if (fd == 0)
        return;
      forever begin
        if ($fscanf(fd, "%h", beat_line) != 1 || beat_line == '1)
          break;
        scoreboard.case_beats.push_back({beat_line[516], beat_line[512], beat_line[511:0]});
      end
      $fclose(fd);

      wait_idle(20000, folder);
      if (scoreboard.case_beats.size() != 0)
        fail($sformatf("%s: %0d expected beats not seen", folder, scoreboard.case_beats.size()));
      scoreboard.case_beats.delete();
      check_counters(folder);


      fd = open_case_file({folder, "/cnt.hex"});
      if (fd == 0)
        return;
      fields = $fscanf(fd, "%h", expected_count);
      read_counter(LOOKUP_LO, count_value);
      if (count_value != expected_count)
        fail($sformatf("%s: lookup counter %0d, the case expects %0d", folder, count_value, expected_count));
      fields += $fscanf(fd, "%h", expected_count);
      read_counter(MISS_LO, count_value);
      if (expected_count != '1 && count_value != expected_count)
        fail($sformatf("%s: miss counter %0d, the case expects %0d", folder, count_value, expected_count));
      fields += $fscanf(fd, "%h", expected_word);
      expect_register(STATUS, expected_word, folder);
      fields += $fscanf(fd, "%h", expected_word);
      if (expected_word != '1)
        expect_register(READ_ERR_COUNT, expected_word, folder);
      fields += $fscanf(fd, "%h", expected_word);
      expect_register(TLAST_ERR_COUNT, expected_word, folder);
      $fclose(fd);
      if (fields != 5)
        fail($sformatf("%s/cnt.hex is short", folder));
      clear_status(4'b1111);
    end
    error_rows.delete();
    pattern = 0;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    pattern = 0;
    error_rows.delete();
    late_rows.delete();
    scramble = 0;
    rst_n = 0;
    ctl_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    pt_in_valid = 0;
    pt_in_data = 0;
    passed[0] = 0;
    passed[1] = 0;
    core_reset_seen = 0;
    core_release = 0;
    table_base = 0;
    table_stride = 1;
    miss_cap = 32;
    read_err_cleared = 0;
    test = "random";
    seed = 1;
    lanes = 64;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($urandom(seed));
    error_limit = 30;
    void'($value$plusargs("errors=%d", error_limit));
    cycle_limit = 400000;
    void'($value$plusargs("cycles=%d", cycle_limit));

    power_on_reset();
    case (test)
      "workload": run_workload();
      "random": run_random();
      "extremes": run_extremes();
      "stalls": run_stalls();
      "errors": run_errors();
      "registers": run_registers();
      "resets": run_resets();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end
endmodule
