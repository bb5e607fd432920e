// ============================================================================
// txfa_lane_pkg.sv : lane tone plans and modulation constants
// ============================================================================

package txfa_lane_pkg;

  import txfa_pkg::*;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int INDEX_BITS   = 10;
  localparam int PILOTS_MAX   = 16;
  localparam int LEVEL_BITS   = 7;
  localparam int OPERAND_BITS = 27;
  localparam int PRODUCT_BITS = 29;

  // Pilot polarity p(0..126), bit set where p is -1; bit 127 is never read
  localparam logic [127:0] PILOT_POLARITY = 128'h7f1d8a5f542de72b306d746440934f70;

  // ==========================================================================
  // Modulation
  // ==========================================================================

  // Bits of one half (I or Q) of a point, and the block size of the parser
  function automatic logic [2:0] bits_per_half(input logic [2:0] modulation);
    case (modulation)
      MOD_BPSK:    return 3'd1;
      MOD_QPSK:    return 3'd1;
      MOD_QAM16:   return 3'd2;
      MOD_QAM64:   return 3'd3;
      MOD_QAM256:  return 3'd4;
      MOD_QAM1024: return 3'd5;
      default:     return 3'd6;
    endcase
  endfunction

  // Coded bits a tone
  function automatic logic [3:0] tone_bits(input logic [2:0] modulation);
    case (modulation)
      MOD_BPSK:    return 4'd1;
      MOD_QPSK:    return 4'd2;
      MOD_QAM16:   return 4'd4;
      MOD_QAM64:   return 4'd6;
      MOD_QAM256:  return 4'd8;
      MOD_QAM1024: return 4'd10;
      default:     return 4'd12;
    endcase
  endfunction

  // Normalisation, Q1.15
  function automatic logic [15:0] normalisation(input logic [2:0] modulation);
    case (modulation)
      MOD_BPSK:    return 16'd32768;
      MOD_QPSK:    return 16'd23170;
      MOD_QAM16:   return 16'd10362;
      MOD_QAM64:   return 16'd5056;
      MOD_QAM256:  return 16'd2513;
      MOD_QAM1024: return 16'd1255;
      default:     return 16'd627;
    endcase
  endfunction

  // ==========================================================================
  // RU tone plans
  // ==========================================================================

  // Tone mapper distance D
  function automatic logic [4:0] mapper_distance(input logic [2:0] ru);
    case (ru)
      RU_26:   return 5'd1;
      RU_52:   return 5'd3;
      RU_106:  return 5'd6;
      RU_242:  return 5'd9;
      RU_484:  return 5'd12;
      default: return 5'd20;
    endcase
  endfunction

  // Tone mapper row length Nsd/D
  function automatic logic [5:0] mapper_row(input logic [2:0] ru);
    case (ru)
      RU_26:   return 6'd24;
      RU_52:   return 6'd16;
      RU_106:  return 6'd17;
      RU_242:  return 6'd26;
      RU_484:  return 6'd39;
      default: return 6'd49;
    endcase
  endfunction

  // Pilots in the RU
  function automatic logic [4:0] pilot_count(input logic [2:0] ru);
    case (ru)
      RU_26:   return 5'd2;
      RU_52:   return 5'd4;
      RU_106:  return 5'd4;
      RU_242:  return 5'd8;
      default: return 5'd16;
    endcase
  endfunction

  // Position of pilot m within the lowest RU of its size in an 80 MHz
  // subblock, given relative to the RU's first tone (IEEE Std 802.11be-2024,
  // clause 36, pilot subcarriers of the 80 MHz EHT tone plan). The 26- and
  // 52-tone RUs take the pilots of the 26-tone set, the 106- to 484-tone
  // RUs those of their own set, and the 996-tone RU has the subblock's five
  // DC nulls removed.
  function automatic logic [INDEX_BITS-1:0] pilot_position(input logic [2:0] ru,
                                                           input logic [3:0] m);
    logic [INDEX_BITS-1:0] table_26  [2];
    logic [INDEX_BITS-1:0] table_52  [4];
    logic [INDEX_BITS-1:0] table_106 [4];
    logic [INDEX_BITS-1:0] table_242 [8];
    logic [INDEX_BITS-1:0] table_484 [16];
    logic [INDEX_BITS-1:0] table_996 [16];
    table_26  = '{10'd5, 10'd19};
    table_52  = '{10'd5, 10'd19, 10'd31, 10'd45};
    table_106 = '{10'd5, 10'd31, 10'd73, 10'd99};
    table_242 = '{10'd6, 10'd32, 10'd74, 10'd100, 10'd140, 10'd166, 10'd208, 10'd234};
    table_484 = '{10'd6,   10'd32,  10'd74,  10'd100, 10'd140, 10'd166, 10'd208, 10'd234,
                  10'd249, 10'd275, 10'd317, 10'd343, 10'd383, 10'd409, 10'd451, 10'd477};
    table_996 = '{10'd32,  10'd100, 10'd166, 10'd234, 10'd280, 10'd348, 10'd414, 10'd482,
                  10'd513, 10'd581, 10'd647, 10'd715, 10'd761, 10'd829, 10'd895, 10'd963};
    case (ru)
      RU_26:   return table_26[m[0]];
      RU_52:   return table_52[m[1:0]];
      RU_106:  return table_106[m[1:0]];
      RU_242:  return table_242[m[2:0]];
      RU_484:  return table_484[m];
      default: return table_996[m];
    endcase
  endfunction

  // Position of pilot m in an RU with the given pilot shift
  // (txfa_pkg::ru_pilot_shift)
  function automatic logic [INDEX_BITS-1:0] pilot_place(input logic [2:0] ru,
                                                        input logic [3:0] m,
                                                        input logic [1:0] shift);
    logic step;
    step = (m == 4'd0) ? shift[0] : shift[1];
    return pilot_position(ru, m) + INDEX_BITS'(step);
  endfunction

  // Data subcarrier index at which pilot m of the lowest RU is skipped
  // (position - m), all ones if absent; a shifted pilot is skipped one
  // index later
  function automatic logic [INDEX_BITS-1:0] pilot_threshold(input logic [2:0] ru,
                                                            input int          m);
    logic [INDEX_BITS-1:0] position;
    if (m >= int'(pilot_count(ru))) begin
      return '1;
    end
    position = pilot_position(ru, m[3:0]);
    return position - INDEX_BITS'(m);
  endfunction

endpackage
