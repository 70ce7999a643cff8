// Margao-VP value predictor

module margao_vp #(
  parameter int VQ_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lkp_valid,
  input  logic [47:0] lkp_pc,
  input  logic [2:0]  bro_count,
  input  logic [3:0]  bro_taken,
  input  logic        bfl_valid,
  input  logic [4:0]  bfl_qid,
  input  logic [7:0]  bfl_hcount,
  input  logic        bfl_taken,

  output logic        pred_valid,
  output logic        pred_track,
  output logic [4:0]  pred_qid,
  output logic [63:0] pred_value,

  input  logic        wb0_valid,
  input  logic [4:0]  wb0_qid,
  input  logic [63:0] wb0_value,
  input  logic        wb1_valid,
  input  logic [4:0]  wb1_qid,
  input  logic [63:0] wb1_value,
  input  logic        cmt_valid,

  output logic        vfl_valid,
  output logic [4:0]  vfl_qid,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Core reset
  logic                  reset_n_synced;
  logic                  reset;

  // Pin registers
  logic                  lkp_valid_q;
  logic [47:0]           lkp_pc_q;
  logic [2:0]            bro_count_q;
  logic [3:0]            bro_taken_q;
  logic                  bfl_valid_q;
  logic                  pred_squash;
  logic [4:0]            bfl_qid_q;
  logic [7:0]            bfl_hcount_q;
  logic                  bfl_taken_q;
  logic                  wb0_valid_q;
  logic [4:0]            wb0_qid_q;
  logic [63:0]           wb0_value_q;
  logic                  wb1_valid_q;
  logic [4:0]            wb1_qid_q;
  logic [63:0]           wb1_value_q;
  logic                  cmt_valid_q;
  logic                  pred_valid_q;
  logic                  pred_track_q;
  logic [4:0]            pred_qid_q;
  logic [63:0]           pred_value_q;
  logic                  vfl_valid_q;
  logic [4:0]            vfl_qid_q;

  // Register port
  logic                  cfg_request;
  logic                  hold_we;
  logic [7:0]            hold_addr;
  logic [31:0]           hold_wdata;
  logic                  ack_out;
  logic [31:0]           regs_read_data;
  logic                  track_enable;
  logic                  predict_enable;
  logic                  allocate_enable;
  logic [20:0]           fpc;
  logic                  lfsr_load;
  logic [15:0]           lfsr_load_value;
  logic [15:0]           lfsr_state;
  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_finish;
  logic                  test_busy;
  logic [13:0]           bist_fail;
  logic                  tables_busy;
  logic [5:0]            queue_count;

  // Initialization
  logic                  init_busy;
  logic                  init_after_bist;
  logic                  base_clear;

  // Lookup
  logic                  l1_valid;
  logic [7:0]            l1_base_index;
  logic [3:0][7:0]       l1_table_index;
  logic [3:0][11:0]      l1_table_tag;
  logic [7:0]            l1_count;
  logic                  l3_valid;
  logic                  l3_stale;
  logic                  l3_base_equal;
  logic [63:0]           l3_value;
  logic [2:0]            l3_provider;
  logic [2:0]            l3_confidence;
  logic [3:0]            l3_useful;
  logic [7:0]            l3_base_index;
  logic [3:0][7:0]       l3_table_index;
  logic [3:0][11:0]      l3_table_tag;
  logic [7:0]            l3_count;
  logic                  l3_used;
  logic                  alloc_fire;
  logic [4:0]            tail;
  logic                  lookup_flush;
  logic                  discard;

  // Flushes
  logic                  flush_take;
  logic [4:0]            flush_qid;
  logic                  rewind;
  logic                  rewind_branch;
  logic                  rewind_by_branch;
  logic [1:0][7:0]       flush_hcount;
  logic                  flush_pick;

  // Commit
  logic                  commit_fire;
  logic                  head_done;
  logic                  head_wrong;
  logic                  head_stale;
  logic                  head_base_equal;
  logic [63:0]           head_value;
  logic [2:0]            head_provider;
  logic [2:0]            head_confidence;
  logic [3:0]            head_useful;
  logic [7:0]            head_base_index;
  logic [15:0]           head_base_high;
  logic [15:0]           head_base_low;
  logic [3:0][7:0]       head_table_index;
  logic [3:0][11:0]      head_table_tag;
  logic [2:0]            commit_base_confidence;
  logic                  base_write;
  logic [2:0]            base_write_confidence;
  logic [1:0]            base_value_write;
  logic [6:0]            base_value_address;
  logic [3:0][1:0]       table_value_write;
  logic [3:0][6:0]       table_value_address;
  logic [63:0]           value_write_data;
  logic [3:0]            commit_meta_write;
  logic [3:0][5:0]       commit_meta_row;
  logic [3:0][63:0]      commit_meta_data;
  logic [3:0][63:0]      commit_meta_mask;
  logic [3:0]            meta_write;
  logic [3:0][5:0]       meta_row;
  logic [3:0][63:0]      meta_data;
  logic [3:0][63:0]      meta_mask;
  logic [4:0]            reset_valid;
  logic [4:0][7:0]       reset_index;

  // Errors
  logic                  error_wb_done;
  logic                  error_wb_same;
  logic                  error_cmt_empty;
  logic                  error_cmt_not_done;

  // Macro ports
  logic [13:0]           func_read_enable;
  logic [13:0][6:0]      func_read_address;
  logic [13:0]           func_write_enable;
  logic [13:0][6:0]      func_write_address;
  logic [13:0][63:0]     func_write_data;
  logic [13:0]           mem_read_enable;
  logic [13:0][6:0]      mem_read_address;
  logic [13:0]           mem_write_enable;
  logic [13:0][6:0]      mem_write_address;
  logic [13:0][63:0]     mem_write_data;
  logic [3:0][63:0]      mem_write_mask;
  logic [13:0][63:0]     mem_read_data;

  // Synchronize the core reset
  vp_sync u_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (reset_n_synced)
  );

  assign reset = ~reset_n_synced;

  // Register the inputs at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      lkp_valid_q <= 1'b0;
      bro_count_q <= 3'd0;
      bfl_valid_q <= 1'b0;
      wb0_valid_q <= 1'b0;
      wb1_valid_q <= 1'b0;
      cmt_valid_q <= 1'b0;
    end else begin
      lkp_valid_q <= lkp_valid;
      bro_count_q <= bro_count;
      bfl_valid_q <= bfl_valid;
      wb0_valid_q <= wb0_valid;
      wb1_valid_q <= wb1_valid;
      cmt_valid_q <= cmt_valid;
    end
  end

  always_ff @(posedge clk) begin
    lkp_pc_q <= lkp_pc;
    bro_taken_q <= bro_taken;
    bfl_qid_q <= bfl_qid;
    bfl_hcount_q <= bfl_hcount;
    bfl_taken_q <= bfl_taken;
    wb0_qid_q <= wb0_qid;
    wb0_value_q <= wb0_value;
    wb1_qid_q <= wb1_qid;
    wb1_value_q <= wb1_value;
  end

  // Hash the lookup
  vp_hash u_hash (
    .clk              (clk),
    .reset            (reset),
    .lookup_pc        (lkp_pc_q),
    .outcome_count    (bro_count_q),
    .outcome_taken    (bro_taken_q),
    .discard          (discard),
    .rewind           (rewind),
    .rewind_branch    (rewind_branch),
    .rewind_by_branch (rewind_by_branch),
    .branch_hcount    (bfl_hcount_q),
    .branch_taken     (bfl_taken_q),
    .flush_hcount     (flush_hcount),
    .flush_pick       (flush_pick),
    .base_index       (l1_base_index),
    .table_index      (l1_table_index),
    .table_tag        (l1_table_tag),
    .lookup_count     (l1_count)
  );

  // Track lookups only while the tables are idle
  assign tables_busy = bist_busy | init_busy;
  assign l1_valid = lkp_valid_q & ~tables_busy & ~discard;

  // Read every table at the end of L1
  assign func_read_enable = {14{lkp_valid_q}};
  assign func_read_address[0] = l1_base_index[6:0];
  assign func_read_address[1] = l1_base_index[6:0];

  for (genvar t = 0; t < 4; t++) begin : table_read
    assign func_read_address[2 + 2 * t] = l1_table_index[t][6:0];
    assign func_read_address[3 + 2 * t] = l1_table_index[t][6:0];
    assign func_read_address[10 + t] = {1'b0, l1_table_index[t][7:2]};
  end

  // Select the provider
  vp_select u_select (
    .clk                    (clk),
    .reset                  (reset),
    .l1_valid               (l1_valid),
    .flush                  (lookup_flush),
    .l1_base_index          (l1_base_index),
    .l1_table_index         (l1_table_index),
    .l1_table_tag           (l1_table_tag),
    .l1_count               (l1_count),
    .base_value             (mem_read_data[1:0]),
    .table_value            (mem_read_data[9:2]),
    .table_meta             (mem_read_data[13:10]),
    .reset_valid            (reset_valid),
    .reset_index            (reset_index),
    .commit_base_high       (head_base_high),
    .commit_base_low        (head_base_low),
    .commit_base_confidence (commit_base_confidence),
    .base_write             (base_write),
    .base_write_confidence  (base_write_confidence),
    .base_clear             (base_clear),
    .l3_valid               (l3_valid),
    .l3_stale               (l3_stale),
    .l3_base_equal          (l3_base_equal),
    .l3_value               (l3_value),
    .l3_provider            (l3_provider),
    .l3_confidence          (l3_confidence),
    .l3_useful              (l3_useful),
    .l3_base_index          (l3_base_index),
    .l3_table_index         (l3_table_index),
    .l3_table_tag           (l3_table_tag),
    .l3_count               (l3_count)
  );

  // Decide the prediction
  assign l3_used = predict_enable & (l3_confidence == 3'd7);

  // Validate, flush and commit
  vp_vq #(
    .VQ_DEPTH (VQ_DEPTH)
  ) u_vq (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .l3_valid           (l3_valid),
    .track_enable       (track_enable),
    .l3_used            (l3_used),
    .l3_stale           (l3_stale),
    .l3_base_equal      (l3_base_equal),
    .l3_value           (l3_value),
    .l3_provider        (l3_provider),
    .l3_confidence      (l3_confidence),
    .l3_useful          (l3_useful),
    .l3_base_index      (l3_base_index),
    .l3_table_index     (l3_table_index),
    .l3_table_tag       (l3_table_tag),
    .l3_count           (l3_count),
    .alloc_fire         (alloc_fire),
    .tail               (tail),
    .lookup_flush       (lookup_flush),
    .discard            (discard),
    .wb0_valid          (wb0_valid_q),
    .wb0_qid            (wb0_qid_q),
    .wb0_value          (wb0_value_q),
    .wb1_valid          (wb1_valid_q),
    .wb1_qid            (wb1_qid_q),
    .wb1_value          (wb1_value_q),
    .error_wb_done      (error_wb_done),
    .error_wb_same      (error_wb_same),
    .bfl_valid          (bfl_valid_q),
    .bfl_qid            (bfl_qid_q),
    .vfl_valid          (vfl_valid_q),
    .flush_take         (flush_take),
    .flush_qid          (flush_qid),
    .rewind             (rewind),
    .rewind_branch      (rewind_branch),
    .rewind_by_branch   (rewind_by_branch),
    .flush_hcount       (flush_hcount),
    .flush_pick         (flush_pick),
    .commit             (cmt_valid_q),
    .commit_fire        (commit_fire),
    .error_cmt_empty    (error_cmt_empty),
    .error_cmt_not_done (error_cmt_not_done),
    .head_done          (head_done),
    .head_wrong         (head_wrong),
    .head_stale         (head_stale),
    .head_base_equal    (head_base_equal),
    .head_value         (head_value),
    .head_provider      (head_provider),
    .head_confidence    (head_confidence),
    .head_useful        (head_useful),
    .head_base_index    (head_base_index),
    .head_base_high     (head_base_high),
    .head_base_low      (head_base_low),
    .head_table_index   (head_table_index),
    .head_table_tag     (head_table_tag),
    .reset_valid        (reset_valid),
    .reset_index        (reset_index),
    .queue_count        (queue_count)
  );

  // Drive the outputs from flops
  always_ff @(posedge clk) begin
    if (reset) begin
      pred_valid_q <= 1'b0;
      pred_track_q <= 1'b0;
      pred_qid_q <= 5'd0;
      pred_value_q <= 64'd0;
      vfl_valid_q <= 1'b0;
      vfl_qid_q <= 5'd0;
    end else begin
      pred_valid_q <= alloc_fire & l3_used;
      pred_track_q <= alloc_fire;
      pred_qid_q <= alloc_fire ? tail : 5'd0;
      pred_value_q <= (alloc_fire & l3_used) ? l3_value : 64'd0;
      vfl_valid_q <= flush_take;
      vfl_qid_q <= flush_take ? flush_qid : 5'd0;
    end
  end

  // Mask the prediction of a lookup that a branch flush removed
  // A branch flush presented in the cycle of the allocation squashes that lookup. It is registered at the pins
  // first, so it masks the prediction flops here and the queue takes the allocation back in the same cycle.
  // The mask has a register of its own by the prediction pins. It has no reset, which keeps synthesis from
  // merging it with bfl_valid_q, and the prediction flops are zero while the core reset acts.
  always_ff @(posedge clk) begin
    pred_squash <= bfl_valid;
  end

  assign pred_valid = pred_valid_q & ~pred_squash;
  assign pred_track = pred_track_q & ~pred_squash;
  assign pred_qid = pred_squash ? 5'd0 : pred_qid_q;
  assign pred_value = pred_squash ? 64'd0 : pred_value_q;
  assign vfl_valid = vfl_valid_q;
  assign vfl_qid = vfl_qid_q;

  // Train at commit
  vp_update u_update (
    .clk                   (clk),
    .reset                 (reset),
    .commit_fire           (commit_fire),
    .head_done             (head_done),
    .head_wrong            (head_wrong),
    .head_stale            (head_stale),
    .head_base_equal       (head_base_equal),
    .head_value            (head_value),
    .head_provider         (head_provider),
    .head_confidence       (head_confidence),
    .head_useful           (head_useful),
    .head_base_index       (head_base_index),
    .head_table_index      (head_table_index),
    .head_table_tag        (head_table_tag),
    .allocate_enable       (allocate_enable),
    .fpc                   (fpc),
    .lfsr_load             (lfsr_load),
    .lfsr_load_value       (lfsr_load_value),
    .lfsr_state            (lfsr_state),
    .base_confidence       (commit_base_confidence),
    .base_write            (base_write),
    .base_write_confidence (base_write_confidence),
    .base_value_write      (base_value_write),
    .base_value_address    (base_value_address),
    .table_value_write     (table_value_write),
    .table_value_address   (table_value_address),
    .value_write_data      (value_write_data),
    .meta_write            (commit_meta_write),
    .meta_write_row        (commit_meta_row),
    .meta_write_data       (commit_meta_data),
    .meta_write_mask       (commit_meta_mask),
    .reset_valid           (reset_valid),
    .reset_index           (reset_index)
  );

  // Clear the metadata after reset and after BIST
  vp_init u_init (
    .clk          (clk),
    .reset        (reset),
    .start        (bist_finish),
    .busy         (init_busy),
    .after_bist   (init_after_bist),
    .base_clear   (base_clear),
    .commit_write (commit_meta_write),
    .commit_row   (commit_meta_row),
    .commit_data  (commit_meta_data),
    .commit_mask  (commit_meta_mask),
    .meta_write   (meta_write),
    .meta_row     (meta_row),
    .meta_data    (meta_data),
    .meta_mask    (meta_mask)
  );

  // Collect the write requests of the 14 macros
  assign func_write_enable[1:0] = base_value_write;
  assign func_write_address[0] = base_value_address;
  assign func_write_address[1] = base_value_address;
  assign func_write_data[0] = value_write_data;
  assign func_write_data[1] = value_write_data;

  for (genvar t = 0; t < 4; t++) begin : table_write
    assign func_write_enable[2 + 2 * t] = table_value_write[t][0];
    assign func_write_enable[3 + 2 * t] = table_value_write[t][1];
    assign func_write_address[2 + 2 * t] = table_value_address[t];
    assign func_write_address[3 + 2 * t] = table_value_address[t];
    assign func_write_data[2 + 2 * t] = value_write_data;
    assign func_write_data[3 + 2 * t] = value_write_data;
    assign func_write_enable[10 + t] = meta_write[t];
    assign func_write_address[10 + t] = {1'b0, meta_row[t]};
    assign func_write_data[10 + t] = meta_data[t];
  end

  // Test the macros
  vp_bist u_bist (
    .clk                (clk),
    .reset              (reset),
    .start              (bist_start),
    .busy               (bist_busy),
    .finish             (bist_finish),
    .fail               (bist_fail),
    .func_read_enable   (func_read_enable),
    .func_read_address  (func_read_address),
    .func_write_enable  (func_write_enable),
    .func_write_address (func_write_address),
    .func_write_data    (func_write_data),
    .func_write_mask    (meta_mask),
    .mem_read_enable    (mem_read_enable),
    .mem_read_address   (mem_read_address),
    .mem_write_enable   (mem_write_enable),
    .mem_write_address  (mem_write_address),
    .mem_write_data     (mem_write_data),
    .mem_write_mask     (mem_write_mask),
    .mem_read_data      (mem_read_data)
  );

  // Base table values
  vp_sram_128x64 u_base_val0 (
    .clk           (clk),
    .read_enable   (mem_read_enable[0]),
    .read_address  (mem_read_address[0]),
    .read_data     (mem_read_data[0]),
    .write_enable  (mem_write_enable[0]),
    .write_address (mem_write_address[0]),
    .write_data    (mem_write_data[0])
  );

  vp_sram_128x64 u_base_val1 (
    .clk           (clk),
    .read_enable   (mem_read_enable[1]),
    .read_address  (mem_read_address[1]),
    .read_data     (mem_read_data[1]),
    .write_enable  (mem_write_enable[1]),
    .write_address (mem_write_address[1]),
    .write_data    (mem_write_data[1])
  );

  // Tagged table values
  vp_sram_128x64 u_t1_val0 (
    .clk           (clk),
    .read_enable   (mem_read_enable[2]),
    .read_address  (mem_read_address[2]),
    .read_data     (mem_read_data[2]),
    .write_enable  (mem_write_enable[2]),
    .write_address (mem_write_address[2]),
    .write_data    (mem_write_data[2])
  );

  vp_sram_128x64 u_t1_val1 (
    .clk           (clk),
    .read_enable   (mem_read_enable[3]),
    .read_address  (mem_read_address[3]),
    .read_data     (mem_read_data[3]),
    .write_enable  (mem_write_enable[3]),
    .write_address (mem_write_address[3]),
    .write_data    (mem_write_data[3])
  );

  vp_sram_128x64 u_t2_val0 (
    .clk           (clk),
    .read_enable   (mem_read_enable[4]),
    .read_address  (mem_read_address[4]),
    .read_data     (mem_read_data[4]),
    .write_enable  (mem_write_enable[4]),
    .write_address (mem_write_address[4]),
    .write_data    (mem_write_data[4])
  );

  vp_sram_128x64 u_t2_val1 (
    .clk           (clk),
    .read_enable   (mem_read_enable[5]),
    .read_address  (mem_read_address[5]),
    .read_data     (mem_read_data[5]),
    .write_enable  (mem_write_enable[5]),
    .write_address (mem_write_address[5]),
    .write_data    (mem_write_data[5])
  );

  vp_sram_128x64 u_t3_val0 (
    .clk           (clk),
    .read_enable   (mem_read_enable[6]),
    .read_address  (mem_read_address[6]),
    .read_data     (mem_read_data[6]),
    .write_enable  (mem_write_enable[6]),
    .write_address (mem_write_address[6]),
    .write_data    (mem_write_data[6])
  );

  vp_sram_128x64 u_t3_val1 (
    .clk           (clk),
    .read_enable   (mem_read_enable[7]),
    .read_address  (mem_read_address[7]),
    .read_data     (mem_read_data[7]),
    .write_enable  (mem_write_enable[7]),
    .write_address (mem_write_address[7]),
    .write_data    (mem_write_data[7])
  );

  vp_sram_128x64 u_t4_val0 (
    .clk           (clk),
    .read_enable   (mem_read_enable[8]),
    .read_address  (mem_read_address[8]),
    .read_data     (mem_read_data[8]),
    .write_enable  (mem_write_enable[8]),
    .write_address (mem_write_address[8]),
    .write_data    (mem_write_data[8])
  );

  vp_sram_128x64 u_t4_val1 (
    .clk           (clk),
    .read_enable   (mem_read_enable[9]),
    .read_address  (mem_read_address[9]),
    .read_data     (mem_read_data[9]),
    .write_enable  (mem_write_enable[9]),
    .write_address (mem_write_address[9]),
    .write_data    (mem_write_data[9])
  );

  // Tagged table metadata
  vp_sram_64x64m u_t1_meta (
    .clk           (clk),
    .read_enable   (mem_read_enable[10]),
    .read_address  (mem_read_address[10][5:0]),
    .read_data     (mem_read_data[10]),
    .write_enable  (mem_write_enable[10]),
    .write_address (mem_write_address[10][5:0]),
    .write_data    (mem_write_data[10]),
    .write_mask    (mem_write_mask[0])
  );

  vp_sram_64x64m u_t2_meta (
    .clk           (clk),
    .read_enable   (mem_read_enable[11]),
    .read_address  (mem_read_address[11][5:0]),
    .read_data     (mem_read_data[11]),
    .write_enable  (mem_write_enable[11]),
    .write_address (mem_write_address[11][5:0]),
    .write_data    (mem_write_data[11]),
    .write_mask    (mem_write_mask[1])
  );

  vp_sram_64x64m u_t3_meta (
    .clk           (clk),
    .read_enable   (mem_read_enable[12]),
    .read_address  (mem_read_address[12][5:0]),
    .read_data     (mem_read_data[12]),
    .write_enable  (mem_write_enable[12]),
    .write_address (mem_write_address[12][5:0]),
    .write_data    (mem_write_data[12]),
    .write_mask    (mem_write_mask[2])
  );

  vp_sram_64x64m u_t4_meta (
    .clk           (clk),
    .read_enable   (mem_read_enable[13]),
    .read_address  (mem_read_address[13][5:0]),
    .read_data     (mem_read_data[13]),
    .write_enable  (mem_write_enable[13]),
    .write_address (mem_write_address[13][5:0]),
    .write_data    (mem_write_data[13]),
    .write_mask    (mem_write_mask[3])
  );

  // Report BIST busy until its initialization ends
  assign test_busy = bist_busy | (init_busy & init_after_bist);

  // Keep the register port
  vp_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .request    (cfg_request),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_out    (ack_out),
    .read_data  (regs_read_data)
  );

  vp_regs #(
    .VQ_DEPTH (VQ_DEPTH)
  ) u_regs (
    .clk                (clk),
    .reset              (reset),
    .request            (cfg_request),
    .hold_we            (hold_we),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .ack_out            (ack_out),
    .read_data          (regs_read_data),
    .track_enable       (track_enable),
    .predict_enable     (predict_enable),
    .allocate_enable    (allocate_enable),
    .fpc                (fpc),
    .lfsr_load          (lfsr_load),
    .lfsr_load_value    (lfsr_load_value),
    .lfsr_state         (lfsr_state),
    .bist_start         (bist_start),
    .bist_busy          (test_busy),
    .bist_fail          (bist_fail),
    .queue_count        (queue_count),
    .init_busy          (init_busy),
    .count_lookup       (pred_track),
    .count_prediction   (pred_valid),
    .count_flush        (vfl_valid_q),
    .count_commit       (commit_fire),
    .error_wb_done      (error_wb_done),
    .error_wb_same      (error_wb_same),
    .error_cmt_empty    (error_cmt_empty),
    .error_cmt_not_done (error_cmt_not_done)
  );

  // Leave the scan chains to the layout
  assign scan_out = 16'd0;

endmodule
