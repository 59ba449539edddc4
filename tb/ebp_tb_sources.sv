`timescale 1ns / 1ps

module ebp_tb_sources (
  input  logic        clk,
  input  logic        rst_n,
  output logic        s_off_tvalid,
  input  logic        s_off_tready,
  output logic [31:0] s_off_tdata,
  output logic        s_off_tlast,
  output logic        s_idx_tvalid,
  input  logic        s_idx_tready,
  output logic [63:0] s_idx_tdata,
  output logic [7:0]  s_idx_tkeep,
  output logic        s_idx_tlast
);
  import ebp_tb_pkg::*;

  int valid_percent;
  logic [32:0] offset_beats [$];
  logic [72:0] index_beats [$];
  longint unsigned indices_accepted;
  longint unsigned offset_transfers;
  longint unsigned index_transfers;
  bit in_reset;

  initial begin
    valid_percent = 100;
    indices_accepted = 0;
    offset_transfers = 0;
    index_transfers = 0;
    in_reset = 0;
    s_off_tvalid = 0;
    s_off_tdata = 0;
    s_off_tlast = 0;
    s_idx_tvalid = 0;
    s_idx_tdata = 0;
    s_idx_tkeep = 0;
    s_idx_tlast = 0;
  end

  // beats of one batch; index beats carry {tlast, tkeep, tdata}
  function automatic void push(int unsigned offsets [$], logic [72:0] beats [$]);
    for (int j = 0; j < offsets.size(); j++)
      offset_beats.push_back({j == offsets.size() - 1, offsets[j]});
    foreach (beats[j])
      index_beats.push_back(beats[j]);
  endfunction

  function automatic bit idle();
    return offset_beats.size() == 0 && index_beats.size() == 0 && !s_off_tvalid && !s_idx_tvalid;
  endfunction

  always @(posedge clk) begin
    if (scramble) begin
      s_off_tvalid <= #DRIVE_DELAY $urandom;
      s_off_tdata <= #DRIVE_DELAY $urandom % 64;
      s_off_tlast <= #DRIVE_DELAY $urandom;
      s_idx_tvalid <= #DRIVE_DELAY $urandom;
      s_idx_tdata <= #DRIVE_DELAY {$urandom, $urandom};
      s_idx_tkeep <= #DRIVE_DELAY $urandom;
      s_idx_tlast <= #DRIVE_DELAY $urandom;
      offset_beats.delete();
      index_beats.delete();
      in_reset = 0;
    end

    // both streams restart at a batch boundary, and beats pushed during the reset wait for its end
    else if (!rst_n) begin
      s_off_tvalid <= #DRIVE_DELAY 0;
      s_idx_tvalid <= #DRIVE_DELAY 0;
      if (!in_reset) begin
        offset_beats.delete();
        index_beats.delete();
        indices_accepted = 0;
      end
      in_reset = 1;
    end
    else begin
      in_reset = 0;
      if (s_off_tvalid && s_off_tready)
        offset_transfers++;
      if (s_idx_tvalid && s_idx_tready) begin
        index_transfers++;
        indices_accepted += s_idx_tkeep[0] + s_idx_tkeep[4];
      end

      if (!s_off_tvalid || s_off_tready) begin
        if (offset_beats.size() > 0 && chance(valid_percent)) begin
          {s_off_tlast, s_off_tdata} <= #DRIVE_DELAY offset_beats.pop_front();
          s_off_tvalid <= #DRIVE_DELAY 1;
        end
        else begin
          s_off_tvalid <= #DRIVE_DELAY 0;
          s_off_tdata <= #DRIVE_DELAY $urandom;
          s_off_tlast <= #DRIVE_DELAY $urandom;
        end
      end

      if (!s_idx_tvalid || s_idx_tready) begin
        if (index_beats.size() > 0 && chance(valid_percent)) begin
          {s_idx_tlast, s_idx_tkeep, s_idx_tdata} <= #DRIVE_DELAY index_beats.pop_front();
          s_idx_tvalid <= #DRIVE_DELAY 1;
        end
        else begin
          s_idx_tvalid <= #DRIVE_DELAY 0;
          s_idx_tdata <= #DRIVE_DELAY {$urandom, $urandom};
          s_idx_tkeep <= #DRIVE_DELAY $urandom;
          s_idx_tlast <= #DRIVE_DELAY $urandom;
        end
      end
    end
  end

endmodule
