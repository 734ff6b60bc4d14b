// Rewind: realigns buffer words so that the stream starts at the sample after
// the delimiter, and drives the hand-off port. Each word is rotated by the
// stream's shift, and an output word takes its low samples from the previous
// rotated word and the rest from the current one. The last word is zeroed past
// the burst's last sample.
module bsync_rewind (
  input  logic        clk,
  input  logic        rst,
  input  logic [99:0] rd_data,
  input  logic        entry_valid,
  input  logic        entry_out,
  input  logic        entry_first,
  input  logic        entry_cw_start,
  input  logic        entry_last,
  input  logic [2:0]  entry_phase,
  input  logic        kill,
  input  logic [4:0]  shift,
  input  logic [24:0] merge_mask,
  input  logic [7:0]  stream_tag,
  output logic        x_valid,
  output logic        syn_start,
  output logic        syn_valid,
  output logic [99:0] syn_data,
  output logic [99:0] ldpc_data,
  output logic        ldpc_valid,
  output logic        ldpc_cw_start,
  output logic [7:0]  ldpc_tag
);

  // Rotation by shift, in steps of 1, 2, 4, 8 and 16 samples modulo 25
  logic [99:0] stage [6];

  assign stage[0] = rd_data;

  for (genvar s = 0; s < 5; s++) begin : g_rotate
    localparam int STEP = (1 << s) % 25;
    logic [99:0] rotated;

    for (genvar i = 0; i < 25; i++) begin : g_sample
      assign rotated[4*i +: 4] = stage[s][4*((i + STEP) % 25) +: 4];
    end

    assign stage[s+1] = shift[s] ? rotated : stage[s];
  end

  // Previous rotated word
  logic [99:0] rotated_now;
  logic [99:0] rotated_last;

  assign rotated_now = stage[5];

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      rotated_last <= rotated_now;
    end
  end

  // Merge
  logic [99:0] merged;

  for (genvar i = 0; i < 25; i++) begin : g_merge
    assign merged[4*i +: 4] = merge_mask[i] ? rotated_last[4*i +: 4] : rotated_now[4*i +: 4];
  end

  // Realigned word
  logic        x_first;
  logic        x_cw_start;
  logic [4:1]  x_keep;
  logic [99:0] x_data;
  logic        x_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= entry_valid && entry_out && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid && entry_out) begin
      x_data <= merged;
      x_first <= entry_first;
      x_cw_start <= entry_cw_start;
      for (int g = 1; g < 5; g++) begin
        x_keep[g] <= !entry_last || 3'(g) <= entry_phase;
      end
    end
  end

  // The syndrome takes the word one cycle ahead of the port
  assign x_live = x_valid && !kill;
  assign syn_valid = x_live;
  assign syn_start = x_live && x_first;
  assign syn_data = x_data;

  // Past the burst's last sample
  // The first group is always kept, since no phase is below zero, so it has no keep
  // flop: synthesis would remove one loaded with a constant.
  logic [99:0] x_kept;

  for (genvar i = 0; i < 25; i++) begin : g_keep
    if (i < 5) begin : g_first
      assign x_kept[4*i +: 4] = x_data[4*i +: 4];
    end else begin : g_rest
      assign x_kept[4*i +: 4] = x_keep[i/5] ? x_data[4*i +: 4] : 4'd0;
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ldpc_valid <= 1'b0;
      ldpc_cw_start <= 1'b0;
      ldpc_tag <= 8'd0;
      ldpc_data <= 100'd0;
    end else begin
      ldpc_valid <= x_live;
      ldpc_cw_start <= x_live && x_cw_start;
      ldpc_tag <= x_live ? stream_tag : 8'd0;
      ldpc_data <= x_live ? x_kept : 100'd0;
    end
  end

endmodule
