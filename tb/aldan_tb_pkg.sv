// Register map, number formats and PRBS-15 for the aldan_scp testbench
package aldan_tb_pkg;

  // register addresses
  localparam logic [9:0] ADDR_ID                  = 10'h000;
  localparam logic [9:0] ADDR_CONTROL             = 10'h001;
  localparam logic [9:0] ADDR_STATUS              = 10'h002;
  localparam logic [9:0] ADDR_STATUS_CLEAR        = 10'h003;
  localparam logic [9:0] ADDR_PRBS_CONTROL        = 10'h004;
  localparam logic [9:0] ADDR_LANE_TRIM           = 10'h008;
  localparam logic [9:0] ADDR_PRBS_ERRORS         = 10'h00C;
  localparam logic [9:0] ADDR_NOTCH_DELAY         = 10'h010;
  localparam logic [9:0] ADDR_NOTCH_K             = 10'h011;
  localparam logic [9:0] ADDR_TRACKER_CONTROL     = 10'h012;
  localparam logic [9:0] ADDR_TRACKER_OFFSET      = 10'h013;
  localparam logic [9:0] ADDR_NOTCH_DELAY_APPLIED = 10'h014;
  localparam logic [9:0] ADDR_EQ_SET              = 10'h020;
  localparam logic [9:0] ADDR_LMS_CONTROL         = 10'h021;
  localparam logic [9:0] ADDR_GAIN_CONTROL        = 10'h030;
  localparam logic [9:0] ADDR_GAIN_FIXED          = 10'h031;
  localparam logic [9:0] ADDR_GAIN_STATUS         = 10'h032;
  localparam logic [9:0] ADDR_COEF_ADDRESS        = 10'h040;
  localparam logic [9:0] ADDR_COEF_DATA           = 10'h041;
  localparam logic [9:0] ADDR_GAIN_ADDRESS        = 10'h042;
  localparam logic [9:0] ADDR_GAIN_DATA           = 10'h043;

  // CONTROL fields
  localparam int CONTROL_NOTCH   = 8;
  localparam int CONTROL_LMS     = 9;
  localparam int CONTROL_TRACKER = 10;
  localparam int CONTROL_GAIN    = 11;
  localparam int CONTROL_DAC     = 12;
  localparam int CONTROL_OFFSET  = 13;

  // STATUS and NOTCH_DELAY_APPLIED fields
  localparam int STATUS_NOTCH_RESTART = 18;
  localparam int STATUS_DAC_CLIP      = 19;
  localparam int APPLIED_LEAD         = 16;

  // notch delay and line read
  localparam int NOTCH_DELAY_RESET   = 32'hFA00;
  localparam int NOTCH_DELAY_MIN     = 64 << 6;
  localparam int NOTCH_DELAY_MAX     = (1020 << 6) | 63;
  localparam int NOTCH_LEAD_MAX      = 5;
  localparam int NOTCH_RESTART_PAIRS = 8;

  localparam logic [31:0] BLOCK_ID = 32'h414C_4402;

  typedef enum int {REG_NONE, REG_RW, REG_RO, REG_WO, REG_MEMORY} register_kind_t;

  // kind, reset value and writable bits of every address
  function automatic register_kind_t register_kind(logic [9:0] address);
    case (address)
      ADDR_ID, ADDR_STATUS, ADDR_TRACKER_OFFSET, ADDR_NOTCH_DELAY_APPLIED, ADDR_GAIN_STATUS:
        return REG_RO;
      ADDR_PRBS_ERRORS, ADDR_PRBS_ERRORS + 10'd1, ADDR_PRBS_ERRORS + 10'd2, ADDR_PRBS_ERRORS + 10'd3:
        return REG_RO;
      ADDR_STATUS_CLEAR:
        return REG_WO;
      ADDR_COEF_DATA, ADDR_GAIN_DATA:
        return REG_MEMORY;
      ADDR_CONTROL, ADDR_PRBS_CONTROL, ADDR_NOTCH_DELAY, ADDR_NOTCH_K, ADDR_TRACKER_CONTROL,
      ADDR_EQ_SET, ADDR_LMS_CONTROL, ADDR_GAIN_CONTROL, ADDR_GAIN_FIXED, ADDR_COEF_ADDRESS,
      ADDR_GAIN_ADDRESS:
        return REG_RW;
      ADDR_LANE_TRIM, ADDR_LANE_TRIM + 10'd1, ADDR_LANE_TRIM + 10'd2, ADDR_LANE_TRIM + 10'd3:
        return REG_RW;
      default:
        return REG_NONE;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [9:0] address);
    case (address)
      ADDR_ID:                  return BLOCK_ID;
      ADDR_CONTROL:             return 32'h0000_2000;
      ADDR_NOTCH_DELAY:         return 32'h0000_FA00;
      ADDR_NOTCH_DELAY_APPLIED: return 32'h0005_FA00;
      ADDR_LMS_CONTROL:         return 32'h0000_0003;
      ADDR_GAIN_FIXED:          return 32'h0000_0040;
      ADDR_GAIN_STATUS:         return 32'h0040_0000;
      default:                  return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [9:0] address);
    case (address)
      ADDR_CONTROL:         return 32'h0000_3FFF;
      ADDR_PRBS_CONTROL:    return 32'h0000_000F;
      ADDR_NOTCH_DELAY:     return 32'h0000_FFFF;
      ADDR_NOTCH_K:         return 32'h0000_FFFF;
      ADDR_TRACKER_CONTROL: return 32'h0000_FFF7;
      ADDR_EQ_SET:          return 32'h0000_003F;
      ADDR_LMS_CONTROL:     return 32'h000F_0F0F;
      ADDR_GAIN_CONTROL:    return 32'h03FF_03FF;
      ADDR_GAIN_FIXED:      return 32'h0000_00FF;
      ADDR_COEF_ADDRESS:    return 32'h0000_01FF;
      ADDR_GAIN_ADDRESS:    return 32'h0000_03FF;
      ADDR_COEF_DATA:       return 32'hFFFF_FFFF;
      ADDR_GAIN_DATA:       return 32'h0000_00FF;
      default:
        if (address >= ADDR_LANE_TRIM && address < ADDR_LANE_TRIM + 10'd4) return 32'h0000_01FF;
        else return 32'h0;
    endcase
  endfunction

  // DAC bus: offset binary inverts the top bit of each sample
  localparam logic [27:0] DAC_OFFSET_FLIP = 28'h800_2000;

  // number formats
  function automatic longint round_shift(longint value, int bits);
    return (value + (64'sd1 <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  // R, held to what the line holds, from the written delay and the tracker's offset and step
  function automatic int notch_request(int written, int offset);
    int request;
    request = written + offset;
    if (request < NOTCH_DELAY_MIN) return NOTCH_DELAY_MIN;
    if (request > NOTCH_DELAY_MAX) return NOTCH_DELAY_MAX;
    return request;
  endfunction

  // word offset c = ceil(N / 2) of a delay
  function automatic int word_offset(int delay);
    return ((delay >> 6) + 1) / 2;
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // PRBS-15, b[i] = b[i-14] xor b[i-15]; history bit 0 is the latest bit
  function automatic logic [23:0] prbs_word(inout logic [14:0] history);
    logic [23:0] word;
    logic        bit_value;
    for (int position = 0; position < 24; position++) begin
      bit_value = history[13] ^ history[14];
      word[position] = bit_value;
      history = {history[13:0], bit_value};
    end
    return word;
  endfunction

endpackage
