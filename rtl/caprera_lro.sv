// FCoE receive aggregation engine behind one 400GbE MAC.
module caprera_lro
  import lro_pkg::*;
#(
  parameter int NUM_SESSIONS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // RECEIVE
  input  logic         rx_tvalid,
  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [15:0]  rx_tuser,

  // EXCHANGE INSTALL
  input  logic         xi_valid,
  input  logic [127:0] xi_data,
  input  logic         xi_first,
  output logic         xi_ready,

  // PAYLOAD
  output logic         pay_tvalid,
  output logic [511:0] pay_tdata,
  output logic [63:0]  pay_tkeep,
  output logic         pay_tlast,
  output logic [63:0]  pay_tuser,
  output logic         pay_tdest,

  // DESCRIPTORS
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_ready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;
  logic reg_rst;

  lro_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  lro_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst)
  );

  // HEADER PARSER
  beat_t         beat;
  logic [63:1]   beat_keep;
  frame_fields_t fields;
  frame_length_t length;
  events_t       parse_events;

  lro_parse u_parse (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rx_tvalid (rx_tvalid),
    .rx_tdata  (rx_tdata),
    .rx_tkeep  (rx_tkeep),
    .rx_tlast  (rx_tlast),
    .rx_tuser  (rx_tuser),
    .beat      (beat),
    .beat_keep (beat_keep),
    .fields    (fields),
    .length    (length),
    .events    (parse_events)
  );

  // CRC CHECKER
  logic crc_ok;

  lro_crc u_crc (
    .clk         (clk),
    .rst         (rst),
    .beat        (beat),
    .beat_keep   (beat_keep),
    .frame_start (fields.start),
    .end_lanes   (length.length[5:0]),
    .crc_ok      (crc_ok)
  );

  // EXCHANGE LOOKUP
  frame_head_t    frame_head;
  placement_t     placement;
  logic [63:0]    head_address;
  logic           short_overrun;
  frame_end_t     frame_end;
  install_close_t install_close;
  events_t        lookup_events;
  logic           clear_busy;

  lro_lookup u_lookup (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .xi_valid      (xi_valid),
    .xi_data       (xi_data),
    .xi_first      (xi_first),
    .xi_ready      (xi_ready),
    .fields        (fields),
    .length        (length),
    .crc_ok        (crc_ok),
    .frame_head    (frame_head),
    .placement     (placement),
    .head_address  (head_address),
    .short_overrun (short_overrun),
    .frame_end     (frame_end),
    .install_close (install_close),
    .events        (lookup_events),
    .clear_busy    (clear_busy)
  );

  // SESSION TABLE
  config_t       cfg;
  logic          close_valid;
  close_record_t close_record;
  logic [5:0]    open_sessions;
  events_t       session_events;

  lro_session #(
    .NUM_SESSIONS (NUM_SESSIONS)
  ) u_session (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .head          (frame_head),
    .head_address  (head_address),
    .frame_end     (frame_end),
    .short_overrun (short_overrun),
    .install_close (install_close),
    .close_valid   (close_valid),
    .close_record  (close_record),
    .open_sessions (open_sessions),
    .events        (session_events)
  );

  // FLUSH AND ORDER
  events_t order_events;

  lro_order u_order (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .close_valid  (close_valid),
    .close_record (close_record),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .events       (order_events)
  );

  // PAYLOAD DELAY
  lro_paydelay u_paydelay (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .beat       (beat),
    .placement  (placement),
    .frame_end  (frame_end),
    .pay_tvalid (pay_tvalid),
    .pay_tdata  (pay_tdata),
    .pay_tkeep  (pay_tkeep),
    .pay_tlast  (pay_tlast),
    .pay_tuser  (pay_tuser),
    .pay_tdest  (pay_tdest)
  );

  // REGISTER PORT
  events_t events;

  assign events = parse_events | lookup_events | session_events | order_events;

  lro_regs #(
    .NUM_SESSIONS (NUM_SESSIONS)
  ) u_regs (
    .clk           (clk),
    .rst           (rst),
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg           (cfg),
    .events        (events),
    .open_sessions (open_sessions),
    .clear_busy    (clear_busy)
  );

  // SCAN
  // The chains are stitched after placement, and the stitch drives these outputs.
  assign scan_out = '0;

endmodule
