// Reorder buffer and descriptor link.
module lro_order
  import lro_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          close_valid,    // from lro_session
  input  close_record_t close_record,   // from lro_session
  output logic          desc_valid,
  output logic [127:0]  desc_data,
  input  logic          desc_ready,
  output events_t       events          // descriptor, desc_lost
);

  localparam int SLOT_BITS = $clog2(RB_SLOTS);

  // WRITE SIDE
  // held_q counts every descriptor from its write until the host takes it, including the
  // two output registers, so the buffer holds exactly RB_SLOTS descriptors.
  logic [SLOT_BITS:0] held_q;
  logic [SLOT_BITS:0] write_slot_q;
  logic               lost_q;
  logic               lost_event_q;
  logic               take_q;
  logic               full;
  logic               write;
  descriptor_t        write_data;

  assign full  = held_q[SLOT_BITS];
  assign write = close_valid & ~full;

  always_comb begin
    write_data           = '0;
    write_data.tag       = close_record.tag;
    write_data.contract  = close_record.contract;
    write_data.lost      = lost_q;
    write_data.overrun   = close_record.overrun;
    write_data.crc_error = close_record.crc_error;
    write_data.placed    = close_record.placed;
    write_data.reason    = close_record.reason;
    write_data.way       = close_record.way;
    write_data.set       = close_record.set;
    write_data.frames    = close_record.frames;
    write_data.bytes     = close_record.bytes;
    write_data.address   = close_record.address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q       <= '0;
      write_slot_q <= '0;
      lost_q       <= 1'b0;
      lost_event_q <= 1'b0;
    end else begin
      if (write & ~take_q) begin
        held_q <= held_q + 1'b1;
      end else if (take_q & ~write) begin
        held_q <= held_q - 1'b1;
      end
      write_slot_q <= write_slot_q + (SLOT_BITS+1)'(write);
      lost_q       <= full ? (lost_q | close_valid) : (lost_q & ~close_valid);
      lost_event_q <= close_valid & full;
    end
  end

  // READ SIDE
  // A read starts whenever a written slot is waiting. Its data is taken in the next
  // cycle if the skid register is free, and otherwise the same slot is read again, so the
  // read enable never waits for desc_ready.
  logic [SLOT_BITS:0] read_slot_q;     // slot of the data on read_data
  logic [SLOT_BITS:0] read_after;
  logic               read_valid_q;
  logic               accept_q;        // read_data goes to the output or skid register
  logic [SLOT_BITS:0] read_next;
  logic               read;
  logic [127:0]       read_data;

  logic               skid_valid_q;

  // accept_q is read_valid_q & ~skid_valid_q, registered from their next values so that
  // the read address does not wait for the skid valid bit and its fan-out.
  assign read_after = read_slot_q + 1'b1;
  assign read_next  = accept_q ? read_after : read_slot_q;
  assign read       = accept_q ? (read_after != write_slot_q) : (read_slot_q != write_slot_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_q  <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_slot_q  <= read_next;
      read_valid_q <= read;
    end
  end

  lro_sram_2p #(
    .DEPTH (RB_SLOTS)
  ) u_buffer_low (
    .clk           (clk),
    .write         (write),
    .write_address (write_slot_q[SLOT_BITS-1:0]),
    .write_data    (write_data[63:0]),
    .read          (read),
    .read_address  (read_next[SLOT_BITS-1:0]),
    .read_data     (read_data[63:0])
  );

  lro_sram_2p #(
    .DEPTH (RB_SLOTS)
  ) u_buffer_high (
    .clk           (clk),
    .write         (write),
    .write_address (write_slot_q[SLOT_BITS-1:0]),
    .write_data    (write_data[127:64]),
    .read          (read),
    .read_address  (read_next[SLOT_BITS-1:0]),
    .read_data     (read_data[127:64])
  );

  // OUTPUT AND SKID REGISTERS
  // desc_ready reaches only the clock gate of the output register and four control flops.
  // The skid data loads whether or not the output is taken in that cycle, so only
  // skid_valid_q and accept_q depend on desc_ready there.
  logic         out_valid_q;
  logic [127:0] out_q;
  logic [127:0] skid_q;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;

  assign out_free  = ~out_valid_q | desc_ready;
  assign out_load  = out_free & (skid_valid_q | read_valid_q);
  assign skid_load = out_valid_q & accept_q;

  lro_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= skid_valid_q ? skid_q : read_data;
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_q <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      accept_q     <= 1'b0;
      take_q       <= 1'b0;
    end else begin
      out_valid_q  <= ~out_free | skid_valid_q | accept_q;
      skid_valid_q <= ~out_free & (skid_valid_q | accept_q);
      accept_q     <= read & ~(~out_free & (skid_valid_q | accept_q));
      take_q       <= out_valid_q & desc_ready;
    end
  end

  assign desc_valid = out_valid_q;
  assign desc_data  = out_q;

  // EVENTS
  always_comb begin
    events            = '0;
    events.descriptor = take_q;
    events.desc_lost  = lost_event_q;
  end

  // CHECKS
  a_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    held_q <= (SLOT_BITS+1)'(RB_SLOTS));

  a_skid : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !skid_valid_q || out_valid_q);

endmodule
