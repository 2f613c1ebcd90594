`timescale 1ns/1ps

package lro_tb_pkg;

  // REGISTER INDICES
  localparam bit [7:0] REG_ID              = 8'h00;
  localparam bit [7:0] REG_CONTROL         = 8'h01;
  localparam bit [7:0] REG_TIMEOUT         = 8'h02;
  localparam bit [7:0] REG_SIZE_LIMIT      = 8'h03;
  localparam bit [7:0] REG_STATUS          = 8'h04;
  localparam bit [7:0] REG_SESSIONS        = 8'h05;
  localparam bit [7:0] REG_CLEAR           = 8'h06;
  localparam bit [7:0] REG_RX_FRAMES       = 8'h10;
  localparam bit [7:0] REG_CANDIDATES      = 8'h11;
  localparam bit [7:0] REG_PLACED          = 8'h12;
  localparam bit [7:0] REG_DESCRIPTORS     = 8'h13;
  localparam bit [7:0] REG_OPENED          = 8'h14;
  localparam bit [7:0] REG_CRC_ERRORS      = 8'h15;
  localparam bit [7:0] REG_CONTRACT_ERRORS = 8'h16;
  localparam bit [7:0] REG_DESC_LOST       = 8'h17;
  localparam bit [7:0] REG_INSTALLS        = 8'h18;
  localparam bit [7:0] REG_REMOVES         = 8'h19;
  localparam bit [7:0] REG_INSTALL_DROPS   = 8'h1A;
  localparam bit [7:0] REG_TIMEOUTS        = 8'h1B;
  localparam bit [7:0] REG_OVERRUNS        = 8'h1C;

  // COUNTER SLOTS
  localparam int CNT_RX_FRAMES   = 0;
  localparam int CNT_CANDIDATES  = 1;
  localparam int CNT_PLACED      = 2;
  localparam int CNT_DESCRIPTORS = 3;
  localparam int CNT_OPENED      = 4;
  localparam int CNT_CRC_ERRORS  = 5;
  localparam int CNT_CONTRACT    = 6;
  localparam int CNT_DESC_LOST   = 7;
  localparam int CNT_INSTALLS    = 8;
  localparam int CNT_REMOVES     = 9;
  localparam int CNT_DROPS       = 10;
  localparam int CNT_TIMEOUTS    = 11;
  localparam int CNT_OVERRUNS    = 12;
  localparam int NUM_COUNTERS    = 13;

  // DESCRIPTOR REASONS
  localparam int REASON_SINGLE   = 0;
  localparam int REASON_OFFSET   = 1;
  localparam int REASON_SEQUENCE = 2;
  localparam int REASON_END      = 3;
  localparam int REASON_SIZE     = 4;
  localparam int REASON_TIMEOUT  = 5;
  localparam int REASON_INSTALL  = 6;
  localparam int REASON_ERROR    = 7;

  // SPECIFICATION CONSTANTS
  localparam int PAY_DELAY       = 16;
  localparam int DESC_LATENCY    = 22;
  localparam int COUNTER_LAG     = 24;
  localparam int MAX_DATA_FIELD  = 2112;
  localparam int REORDER_DEPTH   = 128;
  localparam int TABLE_SETS      = 256;
  localparam int TABLE_WAYS      = 4;
  localparam int REMOVE_BOUND    = 64;
  localparam int NUM_SESSIONS    = 48;

  localparam bit [15:0] ETHERTYPE_FCOE = 16'h8906;
  localparam bit [15:0] ETHERTYPE_VLAN = 16'h8100;

  function automatic string reg_name(bit [7:0] index);
    case (index)
      REG_ID:              return "ID";
      REG_CONTROL:         return "CONTROL";
      REG_TIMEOUT:         return "TIMEOUT";
      REG_SIZE_LIMIT:      return "SIZE_LIMIT";
      REG_STATUS:          return "STATUS";
      REG_SESSIONS:        return "SESSIONS";
      REG_CLEAR:           return "CLEAR";
      REG_RX_FRAMES:       return "RX_FRAMES";
      REG_CANDIDATES:      return "CANDIDATES";
      REG_PLACED:          return "PLACED";
      REG_DESCRIPTORS:     return "DESCRIPTORS";
      REG_OPENED:          return "OPENED";
      REG_CRC_ERRORS:      return "CRC_ERRORS";
      REG_CONTRACT_ERRORS: return "CONTRACT_ERRORS";
      REG_DESC_LOST:       return "DESC_LOST";
      REG_INSTALLS:        return "INSTALLS";
      REG_REMOVES:         return "REMOVES";
      REG_INSTALL_DROPS:   return "INSTALL_DROPS";
      REG_TIMEOUTS:        return "TIMEOUTS";
      REG_OVERRUNS:        return "OVERRUNS";
      default:             return $sformatf("index 0x%02h", index);
    endcase
  endfunction

  function automatic int counter_slot(bit [7:0] index);
    if (index >= REG_RX_FRAMES && index <= REG_OVERRUNS)
      return int'(index - REG_RX_FRAMES);
    return -1;
  endfunction

  function automatic bit [7:0] set_hash(bit [23:0] s_id, bit [15:0] ox_id, bit [15:0] rx_id);
    return s_id[23:16] ^ s_id[15:8] ^ s_id[7:0] ^ ox_id[15:8] ^ ox_id[7:0] ^ rx_id[15:8] ^ rx_id[7:0];
  endfunction

  // Ethernet FCS form of CRC-32, one byte at a time
  function automatic bit [31:0] crc32_update(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // PSEUDO-RANDOM SOURCE
  // The bench keeps its own generator so that a run draws the same traffic on
  // every simulator and from every start state.
  class lro_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [63:0] next64();
      bit [63:0] mixed;
      state = state + 64'h9E3779B97F4A7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // inclusive range
    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [511:0] next512();
      bit [511:0] value;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = next64();
      return value;
    endfunction
  endclass

  // EXCHANGE
  class fc_exchange;
    bit [23:0] s_id;
    bit [15:0] ox_id;
    bit [15:0] rx_id;
    bit [7:0]  set;
    int        way;
    bit [6:0]  generation;
    bit [63:0] buffer;
    bit [31:0] remaining;
    bit [31:0] resume;
    bit [7:0]  seq_id;
    bit [15:0] seq_cnt;
    bit [31:0] next_ro;
    bit        vlan;

    function new(bit [23:0] s_id, bit [15:0] ox_id, bit [15:0] rx_id);
      this.s_id  = s_id;
      this.ox_id = ox_id;
      this.rx_id = rx_id;
      set        = set_hash(s_id, ox_id, rx_id);
      way        = 0;
      generation = 0;
      buffer     = 0;
      remaining  = 0;
      resume     = 0;
      seq_id     = 0;
      seq_cnt    = 0;
      next_ro    = 0;
      vlan       = 0;
    endfunction

    function bit [127:0] install_header(int opcode);
      bit [127:0] beat;
      beat            = '0;
      beat[15:0]      = rx_id;
      beat[31:16]     = ox_id;
      beat[55:32]     = s_id;
      beat[62:56]     = generation;
      beat[71:64]     = set;
      beat[73:72]     = 2'(way);
      beat[75:74]     = 2'(opcode);
      return beat;
    endfunction

    function bit [127:0] install_state();
      return {resume, remaining, buffer};
    endfunction
  endclass

  // FCOE FRAME BUILDER
  class fc_frame;
    bit        vlan;
    bit [15:0] vlan_tci;
    bit [15:0] ethertype;
    bit [7:0]  r_ctl;
    bit [23:0] d_id;
    bit [7:0]  cs_ctl;
    bit [23:0] s_id;
    bit [7:0]  type_code;
    bit [23:0] f_ctl;
    bit [7:0]  seq_id;
    bit [7:0]  df_ctl;
    bit [15:0] seq_cnt;
    bit [15:0] ox_id;
    bit [15:0] rx_id;
    bit [31:0] parameter_field;
    int        payload_length;
    bit        bad_crc;
    int        raw_length;      // nonzero: a frame of this length with no FC trailer
    bit [15:0] tag;

    byte unsigned bytes[];
    int        length;

    function new();
      vlan            = 0;
      vlan_tci        = 16'h0064;
      ethertype       = ETHERTYPE_FCOE;
      r_ctl           = 8'h01;
      d_id            = 24'h010203;
      cs_ctl          = 8'h00;
      s_id            = 24'h000000;
      type_code       = 8'h08;
      f_ctl           = 24'h000008;
      seq_id          = 0;
      df_ctl          = 8'h00;
      seq_cnt         = 0;
      ox_id           = 0;
      rx_id           = 0;
      parameter_field = 0;
      payload_length  = 64;
      bad_crc         = 0;
      raw_length      = 0;
      tag             = 0;
      length          = 0;
    endfunction

    function void set_fill(int fill);
      f_ctl[1:0] = 2'(fill);
    endfunction

    function void set_end_sequence(bit value);
      f_ctl[19] = value;
    endfunction

    function int fill();
      return int'(f_ctl[1:0]);
    endfunction

    function int fcoe_offset();
      return vlan ? 18 : 14;
    endfunction

    function int payload_start();
      return fcoe_offset() + 38;
    endfunction

    function void take_exchange(fc_exchange exchange);
      s_id  = exchange.s_id;
      ox_id = exchange.ox_id;
      rx_id = exchange.rx_id;
      vlan  = exchange.vlan;
    endfunction

    function void put16(int offset, bit [15:0] value);
      if (offset + 1 < length) begin
        bytes[offset]     = value[15:8];
        bytes[offset + 1] = value[7:0];
      end
    endfunction

    function void put24(int offset, bit [23:0] value);
      for (int index = 0; index < 3; index++)
        if (offset + index < length)
          bytes[offset + index] = value[23 - 8*index -: 8];
    endfunction

    function void put32(int offset, bit [31:0] value);
      for (int index = 0; index < 4; index++)
        if (offset + index < length)
          bytes[offset + index] = value[31 - 8*index -: 8];
    endfunction

    function void build(lro_random rng);
      int fcoe;
      int header;
      bit [31:0] crc;

      fcoe   = fcoe_offset();
      header = fcoe + 14;
      length = raw_length > 0 ? raw_length : payload_start() + payload_length + fill() + 8;
      bytes  = new[length];
      for (int index = 0; index < length; index++)
        bytes[index] = 8'(rng.range(0, 255));

      // Ethernet and tag
      if (vlan) begin
        put16(12, ETHERTYPE_VLAN);
        put16(14, vlan_tci);
        put16(16, ethertype);
      end else begin
        put16(12, ethertype);
      end

      // FCoE header: version and reserved bytes, SOF last
      for (int index = 0; index < 13; index++)
        if (fcoe + index < length)
          bytes[fcoe + index] = 8'h00;
      if (fcoe + 13 < length)
        bytes[fcoe + 13] = 8'h36;

      // FC header
      if (header < length)
        bytes[header] = r_ctl;
      put24(header + 1, d_id);
      if (header + 4 < length)
        bytes[header + 4] = cs_ctl;
      put24(header + 5, s_id);
      if (header + 8 < length)
        bytes[header + 8] = type_code;
      put24(header + 9, f_ctl);
      if (header + 12 < length)
        bytes[header + 12] = seq_id;
      if (header + 13 < length)
        bytes[header + 13] = df_ctl;
      put16(header + 14, seq_cnt);
      put16(header + 16, ox_id);
      put16(header + 18, rx_id);
      put32(header + 20, parameter_field);

      // CRC, EOF and reserved bytes
      if (length >= header + 8) begin
        crc = 32'hFFFFFFFF;
        for (int index = header; index < length - 8; index++)
          crc = crc32_update(crc, bytes[index]);
        crc = ~crc;
        if (bad_crc)
          crc = crc ^ (32'h1 << rng.range(0, 31));
        for (int index = 0; index < 4; index++)
          bytes[length - 8 + index] = crc[8*index +: 8];
        bytes[length - 4] = 8'h42;
        bytes[length - 3] = 8'h00;
        bytes[length - 2] = 8'h00;
        bytes[length - 1] = 8'h00;
      end
    endfunction

    function int beats();
      return (length + 63) / 64;
    endfunction

    // Lanes past the end of the frame carry noise: the payload stream must pass them unchanged.
    function void beat(int index, lro_random rng, output bit [511:0] data, output bit [63:0] keep,
                       output bit last);
      int lanes;
      data  = rng.next512();
      lanes = length - 64*index;
      if (lanes > 64)
        lanes = 64;
      for (int lane = 0; lane < lanes; lane++)
        data[8*lane +: 8] = bytes[64*index + lane];
      keep = lanes == 64 ? '1 : ((64'd1 << lanes) - 64'd1);
      last = index == beats() - 1;
    endfunction
  endclass

endpackage
