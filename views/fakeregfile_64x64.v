// fakeregfile_64x64 simulation model

module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  localparam [5:0] FAULT_ROW = 6'd9;
  localparam [63:0] FAULT_BIT = 64'd1 << 17;

  reg [63:0] mem [0:63];
  reg        fault;
  string     fault_kind;

  // select fault injection
  // With +sram_fault, bit 17 of row 9 reads as 1 whatever was written, so BIST tests see a stuck-at-1 cell.
  // +sram_fault=coupling arms the faults of the value macros instead.
  initial begin
    if ($value$plusargs("sram_fault=%s", fault_kind)) begin
      fault = fault_kind == "stuck";
    end else begin
      fault = $test$plusargs("sram_fault") != 0;
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      if (fault && raddr_in == FAULT_ROW) begin
        rdata_out <= mem[raddr_in] | FAULT_BIT;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // masked write port
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
