// ============================================================================
// txfa_pkg.sv : shared types and field positions of Yarra-TXFA
// ============================================================================

package txfa_pkg;

  // Grid geometry
  localparam int TONES       = 2048;
  localparam int TONE_BITS   = 11;
  localparam int STREAMS     = 4;
  localparam int WORD_BITS   = 39;
  localparam int SAMPLE_BITS = 18;

  // Tag classes in grid word bits 37:36
  localparam logic [1:0] CLASS_UNALLOCATED = 2'd0;
  localparam logic [1:0] CLASS_DATA        = 2'd1;
  localparam logic [1:0] CLASS_PILOT       = 2'd2;

  // RU size codes
  localparam logic [2:0] RU_26  = 3'd0;
  localparam logic [2:0] RU_52  = 3'd1;
  localparam logic [2:0] RU_106 = 3'd2;
  localparam logic [2:0] RU_242 = 3'd3;
  localparam logic [2:0] RU_484 = 3'd4;
  localparam logic [2:0] RU_996 = 3'd5;

  // Modulation codes
  localparam logic [2:0] MOD_BPSK    = 3'd0;
  localparam logic [2:0] MOD_QPSK    = 3'd1;
  localparam logic [2:0] MOD_QAM16   = 3'd2;
  localparam logic [2:0] MOD_QAM64   = 3'd3;
  localparam logic [2:0] MOD_QAM256  = 3'd4;
  localparam logic [2:0] MOD_QAM1024 = 3'd5;
  localparam logic [2:0] MOD_QAM4096 = 3'd6;

  // Dispatcher to lane command
  typedef struct packed {
    logic                 discard;
    logic [TONE_BITS-1:0] start;
    logic [2:0]           ru;
    logic [1:0]           pilot_shift;
    logic [2:0]           modulation;
    logic [11:0]          gain;
    logic [2:0]           nss;
    logic [1:0]           iss;
  } lane_cmd_t;

  // Last RU index of a size within an 80 MHz subblock (RU number less one)
  function automatic logic [5:0] ru_index_last(input logic [2:0] ru);
    case (ru)
      RU_26:   return 6'd36;
      RU_52:   return 6'd15;
      RU_106:  return 6'd7;
      RU_242:  return 6'd3;
      RU_484:  return 6'd1;
      default: return 6'd0;
    endcase
  endfunction

  // Pilot shift of an RU from its index: bit 0 puts pilot 0, bit 1 every
  // other pilot, one tone above its position in the lowest RU of the size
  // (IEEE Std 802.11be-2024, clause 36, pilot subcarriers of the 80 MHz EHT
  // tone plan). RUs above the subblock's centre mirror those below it, so
  // the shift of index i there is the inverse of that of the last index less
  // i. The 26-tone RU of index 18 is not in the plan; entry check 2 drops it
  // (ru_index_valid). The 484- and 996-tone RUs take no shift.
  function automatic logic [1:0] ru_pilot_shift(input logic [2:0] ru, input logic [5:0] index);
    logic [5:0] below;
    logic       raised;
    case (ru)
      RU_26: begin
        below  = (index > 6'd18) ? 6'd36 - index : index;
        raised = (below == 6'd4) || (below >= 6'd9 && below != 6'd13);
        return {2{raised ^ (index > 6'd18)}};
      end
      RU_52:   return {2{index[2]}};
      RU_106:  return {2{index[1]}};
      RU_242:  return {2{index[0]}};
      default: return 2'b00;
    endcase
  endfunction

  // An index that names an RU of the plan: at most the last of its size, and
  // not the 26-tone index 18, which the 80 MHz EHT tone plan leaves undefined
  function automatic logic ru_index_valid(input logic [2:0] ru, input logic [5:0] index);
    return (index <= ru_index_last(ru)) && !(ru == RU_26 && index == 6'd18);
  endfunction

  // Tones in an RU
  function automatic int unsigned ru_tones(input logic [2:0] ru);
    case (ru)
      RU_26:   return 26;
      RU_52:   return 52;
      RU_106:  return 106;
      RU_242:  return 242;
      RU_484:  return 484;
      default: return 996;
    endcase
  endfunction

endpackage
