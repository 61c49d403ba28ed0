// ============================================================================
// ebp_ram_64x64.sv : 64x64 register-file macro wrapper
// ============================================================================

module ebp_ram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // Access permit
  // The enables are held low during shift and while the reset pin is low,
  // because the flops that drive them hold chain or power-up data then and
  // could read and write one address in one cycle.
  logic access_allowed;

  assign access_allowed = rst_n & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable & access_allowed),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable & access_allowed),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
