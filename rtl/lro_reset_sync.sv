// Reset synchronizer with asynchronous assertion and a synchronous, active-high output.
module lro_reset_sync (
  input  logic clk,
  input  logic rst_n,                      // raw, asynchronous
  input  logic scan_mode,
  output logic rst                         // synchronous, active high
);

  // ASYNCHRONOUS STAGES
  logic async_stage1;
  logic async_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // SYNCHRONOUS STAGES
  // Two more flops without asynchronous clear, so that assertion also reaches the
  // synchronous-reset logic on a clock edge and never inside its setup window.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= async_stage2;
    sync_stage2 <= sync_stage1;
  end

  // SCAN BYPASS
  // Scan test drives the reset straight from the pin. The select is a fixed kit cell, so
  // that synthesis cannot fold the raw reset into the logic behind it, where functional
  // mode would no longer block it.
  logic scan_mode_n;
  logic rst_n_selected;

  assign scan_mode_n = ~scan_mode;

  (* keep, dont_touch = "true" *)
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (scan_mode_n),
    .B2 (sync_stage2),
    .Y  (rst_n_selected)
  );

  assign rst = ~rst_n_selected;

endmodule
