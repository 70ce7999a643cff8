// Commit training

module vp_update (
  input  logic             clk,
  input  logic             reset,

  // Head entry in C1
  input  logic             commit_fire,
  input  logic             head_done,
  input  logic             head_wrong,
  input  logic             head_stale,
  input  logic             head_base_equal,
  input  logic [63:0]      head_value,
  input  logic [2:0]       head_provider,
  input  logic [2:0]       head_confidence,
  input  logic [3:0]       head_useful,
  input  logic [7:0]       head_base_index,
  input  logic [3:0][7:0]  head_table_index,
  input  logic [3:0][11:0] head_table_tag,

  // Settings
  input  logic             allocate_enable,
  input  logic [20:0]      fpc,
  input  logic             lfsr_load,
  input  logic [15:0]      lfsr_load_value,
  output logic [15:0]      lfsr_state,

  // Base confidence in C1
  input  logic [2:0]       base_confidence,
  output logic             base_write,
  output logic [2:0]       base_write_confidence,

  // Table writes in C2
  output logic [1:0]       base_value_write,
  output logic [6:0]       base_value_address,
  output logic [3:0][1:0]  table_value_write,
  output logic [3:0][6:0]  table_value_address,
  output logic [63:0]      value_write_data,
  output logic [3:0]       meta_write,
  output logic [3:0][5:0]  meta_write_row,
  output logic [3:0][63:0] meta_write_data,
  output logic [3:0][63:0] meta_write_mask,

  // Reset writes in C2
  output logic [4:0]       reset_valid,
  output logic [4:0][7:0]  reset_index
);

  localparam logic [15:0] LFSR_RESET = 16'hACE1;

  logic [7:0]       base_rise;
  logic [7:0]       provider_rise;
  logic             train;
  logic             base_correct;
  logic [7:0][2:0]  base_choice;
  logic [2:0]       provider_increment;
  logic             provider_train;
  logic             provider_reset;
  logic             alloc_try;
  logic [3:0]       provider_table;
  logic [3:0]       later;
  logic [3:0]       free;
  logic [3:0]       target;
  logic [3:0]       provider_update;
  logic [3:0]       table_reset;
  logic [3:0]       useful_clear;

  logic             c2_base_write;
  logic             c2_base_reset;
  logic [7:0]       c2_base_index;
  logic [63:0]      c2_value;
  logic [3:0]       c2_meta_write;
  logic [3:0]       c2_table_reset;
  logic [3:0]       c2_provider_update;
  logic [3:0]       c2_write_tag;
  logic [3:0]       c2_write_confidence;
  logic [3:0][7:0]  c2_table_index;
  logic [3:0][11:0] c2_table_tag;
  logic [2:0]       c2_confidence;

  // Decide which confidences would rise
  // Confidence k rises with probability 2^-Pk, so the random bits are masked to the low Pk. Each level is
  // decided ahead of the confidence itself, which arrives late from the queue and the base confidence flops.
  for (genvar k = 0; k < 7; k++) begin : level
    logic [6:0] mask;

    assign mask = 7'((8'd1 << fpc[3 * k +: 3]) - 8'd1);
    assign base_rise[k] = (lfsr_state[14:8] & mask) == 7'd0;
    assign provider_rise[k] = (lfsr_state[6:0] & mask) == 7'd0;
  end

  assign base_rise[7] = 1'b0;
  assign provider_rise[7] = 1'b0;

  // Step the LFSR on every commit that removes an entry
  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr_state <= LFSR_RESET;
    end else if (lfsr_load) begin
      lfsr_state <= lfsr_load_value;
    end else if (commit_fire) begin
      lfsr_state <= {lfsr_state[14:0], lfsr_state[15] ^ lfsr_state[13] ^ lfsr_state[12] ^ lfsr_state[10]};
    end
  end

  // Decide the training
  assign train = commit_fire & head_done;
  assign base_correct = ~head_wrong & head_base_equal;
  assign provider_increment = head_confidence + 3'(provider_rise[head_confidence]);

  // Train the base confidence
  // A correct but stale commit keeps the flops as they are. It writes back the confidence it read, so that the
  // late stale flag only selects the data and the write enables of the 256 entries do not wait for it. The value
  // written is decided for each confidence the read can return, and the read only selects it.
  for (genvar k = 0; k < 8; k++) begin : base_outcome
    assign base_choice[k] = ~base_correct ? 3'd0 : head_stale ? 3'(k) : 3'(k) + 3'(base_rise[k]);
  end

  assign base_write = train;
  assign base_write_confidence = base_choice[base_confidence];

  // Train the provider
  assign provider_train = train & ~head_wrong & ~head_stale;
  assign provider_reset = train & head_wrong;
  assign alloc_try = provider_reset & allocate_enable;

  // Find the allocation target after the provider
  // When every later table is useful, their useful bits are cleared instead.
  for (genvar t = 0; t < 4; t++) begin : table_decision
    assign provider_table[t] = head_provider == 3'(t + 1);
    assign later[t] = head_provider < 3'(t + 1);
    assign free[t] = later[t] & ~head_useful[t];
    assign provider_update[t] = provider_table[t] & provider_train;
    assign table_reset[t] = (provider_table[t] & provider_reset) | (alloc_try & target[t]);
    assign useful_clear[t] = alloc_try & ~(|free) & later[t];
  end

  assign target[0] = free[0];
  assign target[1] = free[1] & ~free[0];
  assign target[2] = free[2] & ~(|free[1:0]);
  assign target[3] = free[3] & ~(|free[2:0]);

  // Register the table writes
  always_ff @(posedge clk) begin
    if (reset) begin
      c2_base_write <= 1'b0;
      c2_base_reset <= 1'b0;
      c2_meta_write <= 4'd0;
      c2_table_reset <= 4'd0;
    end else begin
      c2_base_write <= train;
      c2_base_reset <= train & ~base_correct;
      c2_meta_write <= provider_update | table_reset | useful_clear;
      c2_table_reset <= table_reset;
    end
  end

  always_ff @(posedge clk) begin
    c2_base_index <= head_base_index;
    c2_value <= head_value;
    c2_table_index <= head_table_index;
    c2_table_tag <= head_table_tag;
    c2_confidence <= provider_increment;
    c2_provider_update <= provider_update;
    c2_write_tag <= alloc_try ? target : 4'd0;
    c2_write_confidence <= provider_update | table_reset;
  end

  // Issue the value writes
  assign value_write_data = c2_value;
  assign base_value_write[0] = c2_base_write & ~c2_base_index[7];
  assign base_value_write[1] = c2_base_write & c2_base_index[7];
  assign base_value_address = c2_base_index[6:0];

  // Issue the metadata writes, masked to the bits they change
  for (genvar t = 0; t < 4; t++) begin : table_write
    logic [15:0] slot_data;
    logic [15:0] slot_mask;

    assign table_value_write[t][0] = c2_table_reset[t] & ~c2_table_index[t][7];
    assign table_value_write[t][1] = c2_table_reset[t] & c2_table_index[t][7];
    assign table_value_address[t] = c2_table_index[t][6:0];
    assign slot_data = {c2_table_tag[t], c2_provider_update[t] ? c2_confidence : 3'd0, c2_provider_update[t]};
    assign slot_mask = {{12{c2_write_tag[t]}}, {3{c2_write_confidence[t]}}, 1'b1};
    assign meta_write[t] = c2_meta_write[t];
    assign meta_write_row[t] = c2_table_index[t][7:2];
    assign meta_write_data[t] = {4{slot_data}};
    assign meta_write_mask[t] = 64'(slot_mask) << (16 * c2_table_index[t][1:0]);
  end

  // Report the reset writes for stale marking
  assign reset_valid = {c2_table_reset, c2_base_reset};
  assign reset_index = {c2_table_index, c2_base_index};

endmodule
