// Provider selection

module vp_select (
  input  logic                  clk,
  input  logic                  reset,

  // Lookup in L1
  input  logic                  l1_valid,
  input  logic                  flush,
  input  logic [7:0]            l1_base_index,
  input  logic [3:0][7:0]       l1_table_index,
  input  logic [3:0][11:0]      l1_table_tag,
  input  logic [7:0]            l1_count,

  // Table read data in L2
  input  logic [1:0][63:0]      base_value,
  input  logic [3:0][1:0][63:0] table_value,
  input  logic [3:0][63:0]      table_meta,

  // Reset writes in C2
  input  logic [4:0]            reset_valid,
  input  logic [4:0][7:0]       reset_index,

  // Base confidence of the commit in C1
  input  logic [15:0]           commit_base_high,
  input  logic [15:0]           commit_base_low,
  output logic [2:0]            commit_base_confidence,
  input  logic                  base_write,
  input  logic [2:0]            base_write_confidence,
  input  logic                  base_clear,

  // Lookup in L3
  output logic                  l3_valid,
  output logic                  l3_stale,
  output logic                  l3_base_equal,
  output logic [63:0]           l3_value,
  output logic [2:0]            l3_provider,
  output logic [2:0]            l3_confidence,
  output logic [3:0]            l3_useful,
  output logic [7:0]            l3_base_index,
  output logic [3:0][7:0]       l3_table_index,
  output logic [3:0][11:0]      l3_table_tag,
  output logic [7:0]            l3_count
);

  logic [255:0][2:0]  base_confidence;
  logic [15:0][2:0]   base_group;

  logic               l2_valid;
  logic               l2_stale;
  logic [2:0]         l2_base_confidence;
  logic [7:0]         l2_base_index;
  logic [3:0][7:0]    l2_table_index;
  logic [3:0][11:0]   l2_table_tag;
  logic [7:0]         l2_count;

  logic [3:0][15:0]   slot;
  logic [3:0]         hit;
  logic [3:0][63:0]   candidate;
  logic [63:0]        base_candidate;
  logic [2:0]         provider;
  logic [63:0]        value;
  logic [2:0]         confidence;
  logic [3:0]         useful;

  logic               l3_read_stale;
  logic [63:0]        l3_base_value;

  // Reset write on any table that a lookup read
  function automatic logic read_reset(input logic [7:0] base_index, input logic [3:0][7:0] table_index,
                                      input logic [4:0] valid, input logic [4:0][7:0] index);
    read_reset = valid[0] & (base_index == index[0]);
    for (int t = 0; t < 4; t++) begin
      read_reset = read_reset | (valid[t+1] & (table_index[t] == index[t+1]));
    end
  endfunction

  // Write the base confidence
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (reset || base_clear) begin
        base_confidence[i] <= 3'd0;
      end else if (base_write && commit_base_high[i / 16] && commit_base_low[i % 16]) begin
        base_confidence[i] <= base_write_confidence;
      end
    end
  end

  // Read the base confidence of the commit
  // The index comes decoded into two one-hot halves, so the read is two AND-OR levels of 16.
  for (genvar j = 0; j < 16; j++) begin : base_group_read
    for (genvar b = 0; b < 3; b++) begin : group_bit
      logic [15:0] column;

      for (genvar k = 0; k < 16; k++) begin : entry_bit
        assign column[k] = base_confidence[16 * j + k][b];
      end

      assign base_group[j][b] = |(commit_base_low & column);
    end
  end

  for (genvar b = 0; b < 3; b++) begin : base_read
    logic [15:0] column;

    for (genvar j = 0; j < 16; j++) begin : group_bit
      assign column[j] = base_group[j][b];
    end

    assign commit_base_confidence[b] = |(commit_base_high & column);
  end

  // Advance the lookup into L2
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    l2_stale <= read_reset(l1_base_index, l1_table_index, reset_valid, reset_index);
    l2_base_confidence <= base_confidence[l1_base_index];
    l2_base_index <= l1_base_index;
    l2_table_index <= l1_table_index;
    l2_table_tag <= l1_table_tag;
    l2_count <= l1_count;
  end

  // Pick each table's slot and value half
  for (genvar t = 0; t < 4; t++) begin : table_read
    assign slot[t] = table_meta[t][16 * l2_table_index[t][1:0] +: 16];
    assign hit[t] = slot[t][15:4] == l2_table_tag[t];
    assign candidate[t] = table_value[t][l2_table_index[t][7]];
    assign useful[t] = slot[t][0];
  end

  assign base_candidate = base_value[l2_base_index[7]];

  // Take the longest hit
  always_comb begin
    if (hit[3]) begin
      provider = 3'd4;
      value = candidate[3];
      confidence = slot[3][3:1];
    end else if (hit[2]) begin
      provider = 3'd3;
      value = candidate[2];
      confidence = slot[2][3:1];
    end else if (hit[1]) begin
      provider = 3'd2;
      value = candidate[1];
      confidence = slot[1][3:1];
    end else if (hit[0]) begin
      provider = 3'd1;
      value = candidate[0];
      confidence = slot[0][3:1];
    end else begin
      provider = 3'd0;
      value = base_candidate;
      confidence = l2_base_confidence;
    end
  end

  // Advance the lookup into L3
  always_ff @(posedge clk) begin
    if (reset) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    l3_read_stale <= l2_stale | read_reset(l2_base_index, l2_table_index, reset_valid, reset_index);
    l3_provider <= provider;
    l3_value <= value;
    l3_base_value <= base_candidate;
    l3_confidence <= confidence;
    l3_useful <= useful;
    l3_base_index <= l2_base_index;
    l3_table_index <= l2_table_index;
    l3_table_tag <= l2_table_tag;
    l3_count <= l2_count;
  end

  // Compare the base value and mark the reset writes of this cycle
  assign l3_base_equal = l3_value == l3_base_value;
  assign l3_stale = l3_read_stale | read_reset(l3_base_index, l3_table_index, reset_valid, reset_index);

endmodule
