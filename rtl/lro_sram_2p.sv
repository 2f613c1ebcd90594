// Two-port 64-bit register file macro with one write and one read port on one clock.
module lro_sram_2p #(
  parameter int DEPTH = 64,                // 64 or 128
  parameter int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             write,
  input  logic [ABITS-1:0] write_address,
  input  logic [63:0]      write_data,
  input  logic             read,
  input  logic [ABITS-1:0] read_address,
  output logic [63:0]      read_data       // valid in the cycle after an enabled read
);

  // Every write is a whole word.
  localparam logic [63:0] FULL_MASK = '1;

  if (DEPTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (FULL_MASK),
      .ren_in    (read),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end else begin : g_128x64
    fakeregfile_128x64 u_macro (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (FULL_MASK),
      .ren_in    (read),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end

endmodule
