// Register file, clk side

module vp_regs #(
  parameter int VQ_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,
  input  logic        hold_we,
  input  logic [7:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_out,
  output logic [31:0] read_data,
  output logic        track_enable,
  output logic        predict_enable,
  output logic        allocate_enable,
  output logic [20:0] fpc,
  output logic        lfsr_load,
  output logic [15:0] lfsr_load_value,
  input  logic [15:0] lfsr_state,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic [13:0] bist_fail,
  input  logic [5:0]  queue_count,
  input  logic        init_busy,
  input  logic        count_lookup,
  input  logic        count_prediction,
  input  logic        count_flush,
  input  logic        count_commit,
  input  logic        error_wb_done,
  input  logic        error_wb_same,
  input  logic        error_cmt_empty,
  input  logic        error_cmt_not_done
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_FPC = 8'h02;
  localparam logic [7:0] ADDR_LFSR = 8'h03;
  localparam logic [7:0] ADDR_BIST = 8'h04;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h05;
  localparam logic [7:0] ADDR_ERR = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h07;
  localparam logic [7:0] ADDR_LOOKUPS = 8'h08;
  localparam logic [7:0] ADDR_PREDICTIONS = 8'h09;
  localparam logic [7:0] ADDR_VFLUSHES = 8'h0A;
  localparam logic [7:0] ADDR_COMMITS = 8'h0B;
  localparam logic [7:0] ADDR_VQ_DEPTH = 8'h0C;

  localparam logic [31:0] BLOCK_ID = 32'h4D56_0001;
  localparam logic [20:0] FPC_RESET = 21'h16_C920;

  logic        request_synced;
  logic        ack_level;
  logic        perform;
  logic        write;
  logic        start_request;
  logic        start_allowed;
  logic        bist_refused;
  logic        bist_started;
  logic        bist_done;
  logic [4:0]  error;
  logic [4:0]  error_events;
  logic [4:0]  error_clear;
  logic [3:0]       count_event;
  logic [3:0][31:0] count_value;
  logic [31:0] register_value;

  // Add one to a counter
  // Each byte is incremented on its own and taken when every byte below it is all ones. The all-ones flags of
  // the three lower bytes come from flops kept beside the count, so the carry never ripples across bytes.
  function automatic logic [31:0] increment(input logic [31:0] value, input logic [2:0] full);
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 4; k++) begin
      increment[8*k +: 8] = carry ? value[8*k +: 8] + 8'd1 : value[8*k +: 8];
      if (k < 3) begin
        carry = carry & full[k];
      end
    end
  endfunction

  // Flag the all-ones bytes of a count
  function automatic logic [2:0] full_bytes(input logic [31:0] value);
    for (int k = 0; k < 3; k++) begin
      full_bytes[k] = &value[8*k +: 8];
    end
  endfunction

  // Synchronize the request level
  vp_sync u_request_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (request),
    .q     (request_synced)
  );

  // Perform each request once
  // The acknowledge level and the read data are never reset. A core reset then neither repeats a performed access
  // nor loses its read data, and a request that meets the reset waits for it to end.
  assign perform = request_synced & ~ack_level & ~reset;
  assign write = perform & hold_we;

  always_ff @(posedge clk) begin
    ack_level <= perform | (ack_level & request_synced);
  end

  always_ff @(posedge clk) begin
    ack_out <= ack_level & ~reset;
  end

  // Select the addressed register
  always_comb begin
    case (hold_addr)
      ADDR_ID: register_value = BLOCK_ID;
      ADDR_CTRL: register_value = {29'b0, allocate_enable, predict_enable, track_enable};
      ADDR_FPC: register_value = {11'b0, fpc};
      ADDR_LFSR: register_value = {16'b0, lfsr_state};
      ADDR_BIST: register_value = {28'b0, |bist_fail, bist_done, bist_busy, 1'b0};
      ADDR_BIST_FAIL: register_value = {18'b0, bist_fail};
      ADDR_ERR: register_value = {27'b0, error};
      ADDR_STATUS: register_value = {24'b0, bist_busy, init_busy, queue_count};
      ADDR_LOOKUPS: register_value = count_value[0];
      ADDR_PREDICTIONS: register_value = count_value[1];
      ADDR_VFLUSHES: register_value = count_value[2];
      ADDR_COMMITS: register_value = count_value[3];
      ADDR_VQ_DEPTH: register_value = 32'(VQ_DEPTH);
      default: register_value = '0;
    endcase
  end

  // Capture the read data
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= hold_we ? '0 : register_value;
    end
  end

  // Write the control register
  always_ff @(posedge clk) begin
    if (reset) begin
      track_enable <= 1'b1;
      predict_enable <= 1'b1;
      allocate_enable <= 1'b1;
    end else if (write && hold_addr == ADDR_CTRL) begin
      track_enable <= hold_wdata[0];
      predict_enable <= hold_wdata[1];
      allocate_enable <= hold_wdata[2];
    end
  end

  // Write the confidence probabilities
  always_ff @(posedge clk) begin
    if (reset) begin
      fpc <= FPC_RESET;
    end else if (write && hold_addr == ADDR_FPC) begin
      fpc <= hold_wdata[20:0];
    end
  end

  // Load the LFSR
  // A written zero is replaced by 1, because a zero seed would lock the LFSR.
  assign lfsr_load = write && (hold_addr == ADDR_LFSR);
  assign lfsr_load_value = (hold_wdata[15:0] == 16'h0000) ? 16'h0001 : hold_wdata[15:0];

  // Check a BIST start
  assign start_request = write && (hold_addr == ADDR_BIST) && hold_wdata[0];
  assign start_allowed = ~track_enable & ~predict_enable & (queue_count == 6'd0) & ~bist_busy & ~init_busy;
  assign bist_start = start_request & start_allowed;
  assign bist_refused = start_request & ~start_allowed;

  // Track BIST completion
  // bist_busy rises in the cycle after a start, so DONE reads low from then until the initialization after the
  // test ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_started <= 1'b0;
    end else if (bist_start) begin
      bist_started <= 1'b1;
    end
  end

  assign bist_done = bist_started & ~bist_busy;

  // Collect the error flags
  assign error_events = {bist_refused, error_cmt_not_done, error_cmt_empty, error_wb_same, error_wb_done};
  assign error_clear = (write && (hold_addr == ADDR_ERR)) ? hold_wdata[4:0] : 5'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_events;
    end
  end

  // Count events a cycle late
  // The events are decided late in the cycle, so each is registered first and added at the next edge. A counter
  // reads with its registered event added, which is its value in the cycle, and a write drops the event because
  // the written value wins.
  assign count_event = {count_commit, count_flush, count_prediction, count_lookup};

  for (genvar c = 0; c < 4; c++) begin : counter
    logic        written;
    logic        pending;
    logic [31:0] value_q;
    logic [2:0]  full_q;
    logic [31:0] next_value;

    assign written = write && (hold_addr == ADDR_LOOKUPS + 8'(c));
    assign count_value[c] = pending ? increment(value_q, full_q) : value_q;
    assign next_value = written ? hold_wdata : count_value[c];

    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= 1'b0;
        value_q <= '0;
        full_q <= 3'd0;
      end else begin
        pending <= count_event[c] & ~written;
        value_q <= next_value;
        full_q <= full_bytes(next_value);
      end
    end
  end

endmodule
