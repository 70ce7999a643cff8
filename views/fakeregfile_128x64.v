// fakeregfile_128x64 simulation model

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  localparam [1:0] RISE = 2'd0;
  localparam [1:0] FALL = 2'd1;
  localparam [1:0] KEEP0 = 2'd2;

  reg [63:0] mem [0:127];
  reg        coupling;
  reg [6:0]  aggressor_row;
  reg [6:0]  victim_row;
  reg [5:0]  fault_bit;
  reg [1:0]  trigger;
  reg        victim_value;
  reg        old_bit;
  reg        new_bit;
  string     fault_kind;
  string     macro_path;

  // Tell whether the instance path holds a table macro's name, which a netlist may prefix or escape
  function automatic bit path_holds(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  task arm(input [6:0] aggressor, input [6:0] victim, input [5:0] bit_index, input [1:0] kind, input value);
    coupling = 1'b1;
    aggressor_row = aggressor;
    victim_row = victim;
    fault_bit = bit_index;
    trigger = kind;
    victim_value = value;
    $display("sram fault: %s bit %0d, trigger %0d on row %0d sets row %0d to %0d", macro_path, bit_index, kind,
             aggressor, victim, value);
  endtask

  // Select fault injection
  // With +sram_fault=coupling each macro of this table carries one coupling fault: a write that gives the
  // aggressor bit the trigger sets the victim bit. KEEP0 is a write of 0 over 0, a disturb fault that no
  // transition sensitizes. The reference model holds the same table.
  initial begin
    coupling = 1'b0;
    macro_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_kind) && fault_kind == "coupling") begin
      if (path_holds(macro_path, "base_val0")) arm(7'd21, 7'd20, 6'd5, RISE, 1'b0);
      if (path_holds(macro_path, "base_val1")) arm(7'd33, 7'd32, 6'd12, RISE, 1'b1);
      if (path_holds(macro_path, "t1_val0")) arm(7'd45, 7'd44, 6'd19, FALL, 1'b0);
      if (path_holds(macro_path, "t1_val1")) arm(7'd57, 7'd56, 6'd26, FALL, 1'b1);
      if (path_holds(macro_path, "t2_val0")) arm(7'd67, 7'd68, 6'd33, RISE, 1'b0);
      if (path_holds(macro_path, "t2_val1")) arm(7'd79, 7'd80, 6'd40, RISE, 1'b1);
      if (path_holds(macro_path, "t3_val0")) arm(7'd91, 7'd92, 6'd47, FALL, 1'b0);
      if (path_holds(macro_path, "t3_val1")) arm(7'd103, 7'd104, 6'd54, FALL, 1'b1);
      if (path_holds(macro_path, "t4_val0")) arm(7'd9, 7'd8, 6'd61, KEEP0, 1'b1);
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // masked write port
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (coupling && waddr_in == aggressor_row && wmask_in[fault_bit]) begin
        old_bit = mem[waddr_in][fault_bit];
        new_bit = wdata_in[fault_bit];
        if ((trigger == RISE && !old_bit && new_bit) || (trigger == FALL && old_bit && !new_bit) ||
            (trigger == KEEP0 && !old_bit && !new_bit)) begin
          mem[victim_row][fault_bit] <= victim_value;
        end
      end
    end
  end

endmodule
