// ============================================================================
// fakeregfile_128x64.v : simulation model of the register-file macro
// ============================================================================

module fakeregfile_128x64 (
  input  wire          rclk,
  input  wire          ren_in,
  input  wire [6:0]    raddr_in,
  output reg  [63:0]   rdata_out,
  input  wire          wclk,
  input  wire          wen_in,
  input  wire [6:0]    waddr_in,
  input  wire [63:0]   wdata_in,
  input  wire [63:0]   wmask_in
);

  reg [63:0] mem [0:127];

  // Read port
  // Data is undefined in the cycle after a cycle without a read, and a read
  // of the word being written in the same cycle is undefined and an error.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in === 1'b1 && raddr_in === waddr_in) begin
        rdata_out <= {64{1'bx}};
        $error("fakeregfile_128x64: read and write of address %0d in one cycle", raddr_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= {64{1'bx}};
      if (ren_in !== 1'b0)
        $error("fakeregfile_128x64: read enable is unknown");
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      $error("fakeregfile_128x64: write enable is unknown");
  end

endmodule
