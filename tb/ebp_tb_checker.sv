`timescale 1ns / 1ps

module ebp_tb_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_out_tvalid,
  output logic         m_out_tready,
  input  logic [511:0] m_out_tdata,
  input  logic         m_out_tlast,
  input  logic         m_out_tuser
);
  import ebp_tb_pkg::*;

  // sink settings
  int ready_percent;
  longint unsigned hold_until;

  // model of the core, cleared by the core reset
  logic [31:0] index_seq [$];
  bag_t bags [$];
  table_t tables [$];
  bit tag_valid [256];
  logic [23:0] tag_value [256];
  int unsigned next_change;
  longint unsigned model_misses;
  bit miss_exact;
  int unsigned tlast_errors;
  logic [3:0] status;

  // output bookkeeping
  logic [513:0] case_beats [$];
  bit in_reset;
  int unsigned vectors;
  longint unsigned vector_cycles [$];
  logic [1535:0] vector_data;
  bit vector_user;
  int beat;
  bit last_pending;
  logic [511:0] last_data;
  bit last_flags [2];

  task automatic clear_model();
    index_seq.delete();
    bags.delete();
    tables.delete();
    tables.push_back('{base: 40'd0, stride: 16'd1, first_low: 0, first_high: 0});
    foreach (tag_valid[s]) begin
      tag_valid[s] = 0;
      tag_value[s] = 0;
    end
    next_change = 1;
    model_misses = 0;
    miss_exact = 1;
    tlast_errors = 0;
    status = 0;
    beat = 0;
    vector_cycles.delete();
  endtask

  initial begin
    ready_percent = 100;
    hold_until = 0;
    vectors = 0;
    last_pending = 0;
    in_reset = 0;
    m_out_tready = 0;
    clear_model();
  end

  function automatic int unsigned lookups();
    return index_seq.size();
  endfunction

  // a change of table whose first lookup lies between first_low and first_high
  function automatic void change_table(logic [39:0] base, logic [15:0] stride, int unsigned first_low, int unsigned first_high);
    table_t last;
    last = tables[tables.size() - 1];
    if (first_low < last.first_high)
      first_low = last.first_high;
    if (first_high < first_low)
      first_high = first_low;
    tables.push_back('{base: base, stride: stride, first_low: first_low, first_high: first_high});
  endfunction

  function automatic table_t current_table();
    return tables[tables.size() - 1];
  endfunction

  function automatic void push_bag(logic [31:0] indices [$], int unsigned first, int unsigned count, bit mark);
    bags.push_back('{first: index_seq.size(), count: count, mark: mark});
    for (int unsigned i = first; i < first + count; i++)
      index_seq.push_back(indices[i]);
  endfunction

  // bag formation of one batch, in stream order
  function automatic void add_batch(int unsigned offsets [$], logic [31:0] indices [$]);
    int unsigned m;
    int unsigned p;
    bit cut;
    m = indices.size();
    p = 0;
    cut = 0;
    for (int j = 0; j < offsets.size(); j++) begin
      if (offsets[j] > m) begin
        push_bag(indices, p, m - p, 1);
        if (m - p > 65536)
          status[2] = 1;
        cut = 1;
        break;
      end
      if (offsets[j] >= p) begin
        push_bag(indices, p, offsets[j] - p, offsets[j] - p > 65536);
        if (offsets[j] - p > 65536)
          status[2] = 1;
        p = offsets[j];
      end
      else begin
        push_bag(indices, p, 0, 1);
        status[3] = 1;
      end
    end
    if (cut || p != m) begin
      tlast_errors++;
      status[1] = 1;
    end
  endfunction

  function automatic int unsigned table_start(int t, int change, int unsigned first);
    if (t == change)
      return first;
    return tables[t].first_low;
  endfunction

  // expected sum and mark of one bag, with a chosen first lookup for one unresolved change
  function automatic void expect_bag(bag_t bag, int change, int unsigned first, output logic [1535:0] sum,
                                     output bit mark);
    int t;
    logic [31:0] index;
    logic [39:0] address;
    sum = '0;
    mark = bag.mark;
    t = 0;
    for (int unsigned s = bag.first; s < bag.first + bag.count; s++) begin
      while (t + 1 < tables.size() && table_start(t + 1, change, first) <= s)
        t++;
      index = index_seq[s];
      address = row_address(tables[t].base, tables[t].stride, index);
      sum = add_row(sum, row_data(address));
      if (error_rows.exists(address))
        mark = 1;
    end
  endfunction

  function automatic void update_tags(bag_t bag);
    logic [31:0] index;
    for (int unsigned s = bag.first; s < bag.first + bag.count; s++) begin
      while (next_change < tables.size() && tables[next_change].first_low <= s) begin
        if (tables[next_change].first_low != tables[next_change].first_high)
          miss_exact = 0;
        foreach (tag_valid[i])
          tag_valid[i] = 0;
        next_change++;
      end
      index = index_seq[s];
      if (!tag_valid[index[7:0]] || tag_value[index[7:0]] != index[31:8])
        model_misses++;
      tag_valid[index[7:0]] = 1;
      tag_value[index[7:0]] = index[31:8];
    end
  endfunction

  function automatic string difference(logic [1535:0] data, logic [1535:0] sum);
    int count;
    int first;
    count = 0;
    first = -1;
    for (int k = 0; k < 64; k++)
      if (data[24*k +: 24] !== sum[24*k +: 24]) begin
        count++;
        if (first < 0)
          first = k;
      end
    if (count == 0)
      return "data matches";
    return $sformatf("%0d elements differ, element %0d is %h, expected %h", count, first, data[24*first +: 24],
                     sum[24*first +: 24]);
  endfunction

  function automatic void check_vector(logic [1535:0] data, bit tuser);
    bag_t bag;
    int change;
    int unsigned low;
    int unsigned high;
    int unsigned match_low;
    int unsigned match_high;
    bit matched;
    logic [1535:0] sum;
    bit mark;

    if (bags.size() == 0) begin
      fail("pooled vector with no bag outstanding");
      return;
    end
    bag = bags.pop_front();

    change = -1;
    for (int t = 1; t < tables.size(); t++)
      if (tables[t].first_low < tables[t].first_high && tables[t].first_low < bag.first + bag.count
          && tables[t].first_high > bag.first)
        change = t;

    if (change < 0) begin
      expect_bag(bag, -1, 0, sum, mark);
      if (sum !== data || tuser !== mark)
        fail($sformatf("vector %0d (bag of %0d rows from lookup %0d): tuser %0d, expected %0d; %s",
                       vectors, bag.count, bag.first, tuser, mark, difference(data, sum)));
    end
    else begin
      // the table change took effect at one lookup inside the window
      low = tables[change].first_low > bag.first ? tables[change].first_low : bag.first;
      high = tables[change].first_high < bag.first + bag.count ? tables[change].first_high : bag.first + bag.count;
      matched = 0;
      match_low = high;
      match_high = low;
      for (int unsigned first = low; first <= high; first++) begin
        expect_bag(bag, change, first, sum, mark);
        if (sum === data && tuser === mark) begin
          matched = 1;
          if (first < match_low)
            match_low = first;
          if (first > match_high)
            match_high = first;
        end
      end
      if (!matched)
        fail($sformatf("bag %0d (%0d rows from lookup %0d) matches no switch of tables between lookups %0d and %0d",
                       vectors, bag.count, bag.first, low, high));
      else begin
        if (match_low > low)
          tables[change].first_low = match_low;
        if (match_high < high)
          tables[change].first_high = match_high;
      end
    end
    update_tags(bag);
    vectors++;
    vector_cycles.push_back(cycle);
  endfunction

  // sink
  always @(posedge clk) begin
    if (scramble) begin
      m_out_tready <= #DRIVE_DELAY $urandom;
      last_pending = 0;
      in_reset = 0;
    end
    else if (!rst_n) begin
      m_out_tready <= #DRIVE_DELAY 0;
      last_pending = 0;
      if (!in_reset)
        clear_model();
      in_reset = 1;
    end
    else begin
      in_reset = 0;
      if (last_pending) begin
        if (!m_out_tvalid)
          fail("m_out_tvalid dropped before the transfer");
        else if (m_out_tdata !== last_data || m_out_tlast !== last_flags[0] || m_out_tuser !== last_flags[1])
          fail("m_out beat changed while m_out_tready was low");
      end
      if (m_out_tvalid && m_out_tready) begin
        if (m_out_tlast !== (beat == 2))
          fail($sformatf("m_out_tlast %0d on beat %0d of a vector", m_out_tlast, beat));
        if (beat == 0)
          vector_user = m_out_tuser;
        else if (m_out_tuser !== vector_user)
          fail("m_out_tuser differs between beats of one vector");
        vector_data[512*beat +: 512] = m_out_tdata;
        if (case_beats.size() > 0) begin
          if (case_beats[0] !== {m_out_tuser, m_out_tlast, m_out_tdata})
            fail($sformatf("beat %0d of vector %0d differs from the case: tuser %0d tlast %0d data %h, expected tuser %0d tlast %0d data %h",
                           beat, vectors, m_out_tuser, m_out_tlast, m_out_tdata, case_beats[0][513], case_beats[0][512],
                           case_beats[0][511:0]));
          void'(case_beats.pop_front());
        end
        if (beat == 2) begin
          check_vector(vector_data, vector_user);
          beat = 0;
        end
        else
          beat++;
      end
      last_pending = m_out_tvalid && !m_out_tready;
      last_data = m_out_tdata;
      last_flags[0] = m_out_tlast;
      last_flags[1] = m_out_tuser;
      m_out_tready <= #DRIVE_DELAY cycle + 1 >= hold_until && chance(ready_percent);
    end
  end

endmodule
