// Register port on its own clock, with the configuration and counters in the core domain.
module lro_regs
  import lro_pkg::*;
#(
  parameter int NUM_SESSIONS = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // No register holds more than 22 bits, so the upper write data bits are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output config_t     cfg,
  input  events_t     events,
  input  logic [5:0]  open_sessions,
  input  logic        clear_busy
);

  localparam int COUNTERS = 13;

  // REGISTER CLOCK DOMAIN
  logic        host_request;
  logic        request;                    // held until the core acknowledges
  logic        acknowledged;
  logic        start;
  logic        finish;
  logic        held_write;
  logic [7:0]  held_address;
  logic [21:0] held_data;
  logic [31:0] read_data;                  // core domain, held after the acknowledge
  logic        acknowledge;                // core domain

  // A new request waits until the core has dropped the last acknowledge, so that the
  // acknowledge of an access cut short by a register-domain reset never answers the next one.
  assign start  = host_request && !request && !reg_ack && !acknowledged;
  assign finish = request && acknowledged;

  always_ff @(posedge reg_clk) begin
    host_request <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write   <= reg_we;
      held_address <= reg_addr;
      held_data    <= reg_wdata[21:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_data;
      end else if (!host_request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The acknowledge synchronizer keeps running through a register-domain reset, so that it
  // shows the true state of the core's acknowledge at the release.
  lro_sync u_acknowledge_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledged)
  );

  // CORE DOMAIN HANDSHAKE
  logic        requested;
  logic        take;
  logic        pending;
  logic        access_write;
  logic [7:0]  access_address;
  logic [21:0] access_data;

  // The request synchronizer has no reset either, so that the acknowledge below follows the
  // true request through a core reset.
  lro_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (requested)
  );

  assign take = requested && !acknowledge && !pending;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_data    <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= take;
    end
  end

  // The acknowledge has no reset. A core reset keeps it from rising, so an access waits for
  // the release, but does not clear it, because the core would then do a finished access a
  // second time. It settles to 0 at power-up once the request synchronizer shows the register
  // domain's reset value.
  always_ff @(posedge clk) begin
    acknowledge <= (pending && !rst) || (acknowledge && requested);
  end

  // CONFIGURATION
  logic write_access;
  logic reset_seen;

  assign write_access = pending && access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg.aggregate  <= 1'b1;
      cfg.timeout    <= 12'h400;
      cfg.size_limit <= 22'h010000;
      reset_seen     <= 1'b1;
    end else if (write_access) begin
      case (access_address)
        8'h01: cfg.aggregate <= access_data[0];
        8'h02: cfg.timeout <= access_data[11:0];
        8'h03: cfg.size_limit <= access_data[21:0];
        8'h04: begin
          if (access_data[0]) begin
            reset_seen <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  // COUNTERS
  logic                clear;
  logic [COUNTERS-1:0] event_seen;
  logic [31:0]         counter [COUNTERS];

  assign clear = write_access && (access_address == 8'h06);

  always_ff @(posedge clk) begin
    event_seen[0]  <= events.rx_frame;
    event_seen[1]  <= events.candidate;
    event_seen[2]  <= events.placed;
    event_seen[3]  <= events.descriptor;
    event_seen[4]  <= events.opened;
    event_seen[5]  <= events.crc_error;
    event_seen[6]  <= events.contract_error;
    event_seen[7]  <= events.desc_lost;
    event_seen[8]  <= events.install;
    event_seen[9]  <= events.remove;
    event_seen[10] <= events.install_drop;
    event_seen[11] <= events.timeout;
    event_seen[12] <= events.overrun;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst || clear) begin
        counter[i] <= '0;
      end else if (event_seen[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      8'h00: read_value = {24'h4C524F, 8'(NUM_SESSIONS)};
      8'h01: read_value[0] = cfg.aggregate;
      8'h02: read_value[11:0] = cfg.timeout;
      8'h03: read_value[21:0] = cfg.size_limit;
      8'h04: read_value[1:0] = {clear_busy, reset_seen};
      8'h05: read_value[5:0] = open_sessions;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_address == 8'h10 + 8'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      read_data <= read_value;
    end
  end

endmodule
