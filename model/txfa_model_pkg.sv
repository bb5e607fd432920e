// ============================================================================
// txfa_model_pkg.sv : reference model of the Yarra-TXFA grid
// ============================================================================

package txfa_model_pkg;

  import txfa_pkg::*;

  localparam int LANES       = 8;
  localparam int TABLE_WORDS = 128;
  localparam int MAX_ENTRIES = 127;
  localparam int SAMPLE_MAX  = 131071;
  localparam int SAMPLE_MIN  = -131072;
  localparam int UNITY_NORM  = 32768;

  // Turnaround budget of a fill, above which STATUS.fill_late is set
  localparam int FILL_LATE_LIMIT = 2600;

  // CONTROL bits: 0 fill_enable, 1 late_stop (release 2.1)
  localparam bit [31:0] CONTROL_RESET    = 32'h1;
  localparam bit [31:0] CONTROL_WRITABLE = 32'h3;

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  function automatic bit [23:0] bind_lane(int lane, int stream);
    bit [23:0] field;
    field = '0;
    field[3*lane +: 3] = 3'(4 | (stream & 3));
    return field;
  endfunction

  function automatic bit [63:0] header_word(int entries, int symbols, bit [23:0] binding);
    bit [63:0] word;
    word        = '0;
    word[6:0]   = 7'(entries);
    word[19:8]  = 12'(symbols);
    word[47:24] = binding;
    return word;
  endfunction

  function automatic bit [11:0] lane_of_stream(int stream, int lane);
    bit [11:0] field;
    field = '0;
    field[3*stream +: 3] = 3'(lane);
    return field;
  endfunction

  function automatic bit [63:0] entry_word(int start, int ru, int modulation, int mask,
                                           bit [11:0] lanes, int gain, int index = 0);
    bit [63:0] word;
    word        = '0;
    word[10:0]  = 11'(start);
    word[13:11] = 3'(ru);
    word[16:14] = 3'(modulation);
    word[20:17] = 4'(mask);
    word[32:21] = lanes;
    word[44:33] = 12'(gain);
    word[50:45] = 6'(index);
    return word;
  endfunction

  // ==========================================================================
  // Constellation and scaling
  // ==========================================================================

  function automatic int bits_per_tone(int modulation);
    case (modulation)
      0:       return 1;
      1:       return 2;
      2:       return 4;
      3:       return 6;
      4:       return 8;
      5:       return 10;
      default: return 12;
    endcase
  endfunction

  function automatic int normalisation(int modulation);
    case (modulation)
      0:       return 32768;
      1:       return 23170;
      2:       return 10362;
      3:       return 5056;
      4:       return 2513;
      5:       return 1255;
      default: return 627;
    endcase
  endfunction

  function automatic int ru_size(int ru);
    case (ru)
      0:       return 26;
      1:       return 52;
      2:       return 106;
      3:       return 242;
      4:       return 484;
      default: return 996;
    endcase
  endfunction

  function automatic int data_tones(int ru);
    case (ru)
      0:       return 24;
      1:       return 48;
      2:       return 102;
      3:       return 234;
      4:       return 468;
      default: return 980;
    endcase
  endfunction

  // RUs of a size in one 80 MHz subblock; index runs from 0 to one less
  function automatic int ru_count(int ru);
    case (ru)
      0:       return 37;
      1:       return 16;
      2:       return 8;
      3:       return 4;
      4:       return 2;
      default: return 1;
    endcase
  endfunction

  // RUs of the 80 MHz EHT tone plan (IEEE Std 802.11be-2024, clause 36): every index
  // below the count but the 26-tone index 18, which names no RU
  function automatic bit ru_defined(int ru, int index);
    return ru >= 0 && ru <= 5 && index >= 0 && index < ru_count(ru) && !(ru == 0 && index == 18);
  endfunction

  function automatic int pilot_count(int ru);
    case (ru)
      0:       return 2;
      1:       return 4;
      2:       return 4;
      3:       return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int mapper_distance(int ru);
    case (ru)
      0:       return 1;
      1:       return 3;
      2:       return 6;
      3:       return 9;
      4:       return 12;
      default: return 20;
    endcase
  endfunction

  // Level of a Gray-coded half, first bit most significant
  function automatic int gray_level(bit [5:0] gray, int width);
    int index;
    index = 0;
    for (int i = width - 1; i >= 0; i--) begin
      index = (index << 1) | (int'(gray[i]) ^ (index & 1));
    end
    return 2 * index - ((1 << width) - 1);
  endfunction

  function automatic bit [17:0] scale(int level, int norm, int gain);
    longint product;
    longint rounded;
    product = longint'(level) * longint'(norm) * longint'(gain);
    rounded = (product + 512) >>> 10;
    if (rounded > SAMPLE_MAX)
      rounded = SAMPLE_MAX;
    if (rounded < SAMPLE_MIN)
      rounded = SAMPLE_MIN;
    return rounded[17:0];
  endfunction

  function automatic bit [38:0] grid_word(bit parity, bit [1:0] tag, bit [17:0] i, bit [17:0] q);
    return {parity, tag, q, i};
  endfunction

  // ==========================================================================
  // Coded bits of one entry in one symbol
  // ==========================================================================

  class txfa_chunk;
    bit [63:0] words[$];

    function bit coded_bit(int index);
      int word;
      word = index / 64;
      if (word >= words.size())
        return 1'b0;
      return words[word][index % 64];
    endfunction
  endclass

  // ==========================================================================
  // One grid symbol, four streams
  // ==========================================================================

  class txfa_grid;
    bit [38:0] word[STREAMS][TONES];

    function bit [155:0] response(int tone);
      return {word[3][tone], word[2][tone], word[1][tone], word[0][tone]};
    endfunction
  endclass

  // ==========================================================================
  // One descriptor table and its PPDU
  // ==========================================================================

  class txfa_ppdu;
    bit [63:0] words[$];
    int        entry_count;
    int        symbols;
    bit        symbols_zero;
    bit        table_long;
    int        binding[LANES];
    int        start[MAX_ENTRIES];
    int        ru[MAX_ENTRIES];
    int        modulation[MAX_ENTRIES];
    int        mask[MAX_ENTRIES];
    int        gain[MAX_ENTRIES];
    int        index[MAX_ENTRIES];
    int        lane[MAX_ENTRIES][STREAMS];
    int        code[MAX_ENTRIES][STREAMS];
    txfa_chunk chunk[int];

    // Decode and run the entry checks
    function void load(bit [63:0] table_words[$]);
      int kept;
      int last_tone;
      bit accepted_any;
      words        = table_words;
      kept         = (words.size() > TABLE_WORDS) ? TABLE_WORDS : words.size();
      table_long   = words.size() > TABLE_WORDS;
      entry_count  = int'(words[0][6:0]);
      if (entry_count > kept - 1)
        entry_count = kept - 1;
      symbols      = int'(words[0][19:8]);
      symbols_zero = symbols == 0;
      if (symbols == 0)
        symbols = 1;
      for (int l = 0; l < LANES; l++)
        binding[l] = words[0][24 + 3*l + 2] ? int'(words[0][24 + 3*l +: 2]) : -1;

      for (int e = 0; e < entry_count; e++) begin
        bit [63:0] w;
        w             = words[e + 1];
        start[e]      = int'(w[10:0]);
        ru[e]         = int'(w[13:11]);
        modulation[e] = int'(w[16:14]);
        mask[e]       = int'(w[20:17]);
        gain[e]       = int'(w[44:33]);
        index[e]      = int'(w[50:45]);
        for (int s = 0; s < STREAMS; s++)
          lane[e][s] = int'(w[21 + 3*s +: 3]);
      end

      for (int s = 0; s < STREAMS; s++) begin
        accepted_any = 0;
        last_tone    = 0;
        for (int e = 0; e < entry_count; e++) begin
          code[e][s] = 0;
          if (mask[e][s]) begin
            if (lane[e][s] >= LANES || binding[lane[e][s]] != s)
              code[e][s] = 1;
            else if (ru[e] > 5 || modulation[e] > 6 || !ru_defined(ru[e], index[e]))
              code[e][s] = 2;
            else if (start[e] + ru_size(ru[e]) - 1 > TONES - 1)
              code[e][s] = 3;
            else if (accepted_any && start[e] <= last_tone)
              code[e][s] = 4;
            else begin
              accepted_any = 1;
              last_tone    = start[e] + ru_size(ru[e]) - 1;
            end
          end
        end
      end
    endfunction

    function int streams_of(int e);
      int count;
      count = 0;
      for (int s = 0; s < STREAMS; s++)
        count += mask[e][s];
      return count;
    endfunction

    // Ncbps of a legal entry
    function int coded_bits(int e);
      return data_tones(ru[e]) * bits_per_tone(modulation[e]) * streams_of(e);
    endfunction

    // Stream of entry e served by lane l, or -1 when the lane takes no chunk
    function int stream_on_lane(int e, int l);
      for (int s = 0; s < STREAMS; s++)
        if (mask[e][s] && lane[e][s] == l && binding[l] == s)
          return s;
      return -1;
    endfunction

    function bit discarded(int e, int s);
      return code[e][s] >= 2;
    endfunction

    // Every entry passes every check on every stream of its mask
    function bit legal();
      return !any_drop();
    endfunction

    function bit any_drop();
      for (int e = 0; e < entry_count; e++)
        for (int s = 0; s < STREAMS; s++)
          if (code[e][s] != 0)
            return 1;
      return 0;
    endfunction

    function bit [3:0] drop_streams();
      bit [3:0] streams;
      streams = '0;
      for (int e = 0; e < entry_count; e++)
        for (int s = 0; s < STREAMS; s++)
          if (code[e][s] != 0)
            streams[s] = 1;
      return streams;
    endfunction

    // DROP value of the last drop of stream s, or -1
    function int last_drop(int s);
      int value;
      value = -1;
      for (int e = 0; e < entry_count; e++)
        if (code[e][s] != 0)
          value = (code[e][s] << 10) | (s << 8) | e;
      return value;
    endfunction

    function void set_chunk(int symbol, int e, txfa_chunk c);
      chunk[symbol * 128 + e] = c;
    endfunction

    function txfa_chunk get_chunk(int symbol, int e);
      if (chunk.exists(symbol * 128 + e))
        return chunk[symbol * 128 + e];
      return null;
    endfunction
  endclass

  // A fill time above the budget sets STATUS.fill_late at the end of the fill
  function automatic bit fill_late(int fill_cycles);
    return fill_cycles > FILL_LATE_LIMIT;
  endfunction

  // CONTROL after a write of data
  function automatic bit [31:0] control_written(bit [31:0] data);
    return data & CONTROL_WRITABLE;
  endfunction

  // Start condition of a new fill, from CONTROL and STATUS in the cycle before
  // its start edge; late_stop acts on the registered fill_late only
  function automatic bit fill_may_start(bit [31:0] control, bit [7:0] status);
    return control[0] && !(control[1] && status[7]);
  endfunction

  // ==========================================================================
  // Grid model
  // ==========================================================================

  class txfa_model;
    int        pilot_at[6][37][16];
    int        mapped_at[6][37][980];
    int        polarity[127];
    txfa_ppdu  ppdus[$];
    int        total_symbols;

    // Pilot positions by RU size and index, counted from the RU's first tone with the
    // nulls inside it skipped (80 MHz EHT tone plan, IEEE Std 802.11be-2024, clause 36).
    // The 26-tone index 18 names no RU and has no pilots.
    function new();
      int       lowest26[2];
      int       raised26[2];
      int       lowest52[4];
      int       raised52[4];
      int       lowest106[4];
      int       raised106[4];
      int       lowest242[8];
      int       raised242[8];
      int       pilots484[16];
      int       pilots996[16];
      int       lowest[6][16];
      int       raised[6][16];
      int       data_at[980];
      bit [6:0] state;
      lowest26  = '{5, 19};
      raised26  = '{6, 20};
      lowest52  = '{5, 19, 31, 45};
      raised52  = '{6, 20, 32, 46};
      lowest106 = '{5, 31, 73, 99};
      raised106 = '{6, 32, 74, 100};
      lowest242 = '{6, 32, 74, 100, 140, 166, 208, 234};
      raised242 = '{7, 33, 75, 101, 141, 167, 209, 235};
      pilots484 = '{6, 32, 74, 100, 140, 166, 208, 234, 249, 275, 317, 343, 383, 409, 451, 477};
      pilots996 = '{32, 100, 166, 234, 280, 348, 414, 482, 513, 581, 647, 715, 761, 829, 895, 963};
      for (int m = 0; m < 16; m++) begin
        lowest[0][m] = (m < 2) ? lowest26[m] : -1;
        raised[0][m] = (m < 2) ? raised26[m] : -1;
        lowest[1][m] = (m < 4) ? lowest52[m] : -1;
        raised[1][m] = (m < 4) ? raised52[m] : -1;
        lowest[2][m] = (m < 4) ? lowest106[m] : -1;
        raised[2][m] = (m < 4) ? raised106[m] : -1;
        lowest[3][m] = (m < 8) ? lowest242[m] : -1;
        raised[3][m] = (m < 8) ? raised242[m] : -1;
        lowest[4][m] = pilots484[m];
        raised[4][m] = pilots484[m];
        lowest[5][m] = pilots996[m];
        raised[5][m] = pilots996[m];
      end
      for (int r = 0; r < 6; r++)
        for (int i = 0; i < 37; i++)
          for (int m = 0; m < 16; m++)
            pilot_at[r][i][m] = !ru_defined(r, i) ? -1 : raised_pilots(r, i) ? raised[r][m] : lowest[r][m];

      // Data subcarriers and tone mapper
      for (int r = 0; r < 6; r++)
        for (int i = 0; i < ru_count(r); i++) begin
          int t;
          int nsd;
          int distance;
          if (!ru_defined(r, i))
            continue;
          t = 0;
          for (int position = 0; position < ru_size(r); position++) begin
            bit pilot;
            pilot = 0;
            for (int m = 0; m < pilot_count(r); m++)
              if (pilot_at[r][i][m] == position)
                pilot = 1;
            if (!pilot) begin
              data_at[t] = position;
              t++;
            end
          end
          nsd      = data_tones(r);
          distance = mapper_distance(r);
          for (int k = 0; k < nsd; k++)
            mapped_at[r][i][k] = data_at[distance * (k % (nsd / distance)) + (k * distance) / nsd];
        end

      // Pilot polarity: scrambler x^7 + x^4 + 1 from the all-ones state
      state = 7'h7f;
      for (int n = 0; n < 127; n++) begin
        bit feedback;
        feedback    = state[6] ^ state[3];
        state       = {state[5:0], feedback};
        polarity[n] = feedback ? -1 : 1;
      end
      total_symbols = 0;
    endfunction

    // Indices whose pilots lie one tone above those of the lowest RU of their size: the
    // 26-tone RUs 5, 10 to 13, 15 to 18, 24, 29 to 32 and 34 to 37, and the 52-, 106- and
    // 242-tone RUs of the second and fourth 20 MHz of the subblock; none of 484 and 996
    // tones, whose lists hold both halves
    function bit raised_pilots(int r, int i);
      case (r)
        0:       return i == 4 || (i >= 9 && i <= 12) || (i >= 14 && i <= 17) || i == 23 ||
                        (i >= 28 && i <= 31) || i >= 33;
        1:       return (i & 4) != 0;
        2:       return (i & 2) != 0;
        3:       return (i & 1) != 0;
        default: return 0;
      endcase
    endfunction

    function void reset();
      ppdus.delete();
      total_symbols = 0;
    endfunction

    function void add(txfa_ppdu p);
      ppdus.push_back(p);
      total_symbols += p.symbols;
    endfunction

    // PPDU and symbol within it of global symbol g
    function txfa_ppdu locate(int g, output int n);
      int base;
      base = 0;
      foreach (ppdus[i]) begin
        if (g < base + ppdus[i].symbols) begin
          n = g - base;
          return ppdus[i];
        end
        base += ppdus[i].symbols;
      end
      n = -1;
      return null;
    endfunction

    function int pilot_level(int n, int m);
      return polarity[(n + 4) % 127] * (((m % 4) == 3) ? -1 : 1);
    endfunction

    // Tones of one accepted entry on one stream
    function void map_entry(txfa_grid grid, txfa_ppdu p, int e, int s, int n, bit parity);
      int        r;
      int        nbpscs;
      int        block;
      int        nss;
      int        iss;
      int        half;
      int        norm;
      int        i;
      txfa_chunk c;
      r      = p.ru[e];
      i      = p.index[e];
      nbpscs = bits_per_tone(p.modulation[e]);
      block  = (nbpscs / 2 > 1) ? nbpscs / 2 : 1;
      nss    = p.streams_of(e);
      iss    = 0;
      for (int i = 0; i < s; i++)
        iss += p.mask[e][i];
      half   = nbpscs / 2;
      norm   = normalisation(p.modulation[e]);
      c      = p.get_chunk(n, e);

      for (int k = 0; k < data_tones(r); k++) begin
        bit [11:0] bits;
        bit [5:0]  gray_i;
        bit [5:0]  gray_q;
        int        level_i;
        int        level_q;
        for (int b = 0; b < nbpscs; b++) begin
          int j;
          int g;
          j = k * nbpscs + b;
          g = ((j / block) * nss + iss) * block + (j % block);
          bits[b] = (c == null) ? 1'b0 : c.coded_bit(g);
        end
        if (nbpscs == 1) begin
          level_i = bits[0] ? 1 : -1;
          level_q = 0;
        end
        else begin
          gray_i = '0;
          gray_q = '0;
          for (int b = 0; b < half; b++) begin
            gray_i[half - 1 - b] = bits[b];
            gray_q[half - 1 - b] = bits[half + b];
          end
          level_i = gray_level(gray_i, half);
          level_q = gray_level(gray_q, half);
        end
        grid.word[s][p.start[e] + mapped_at[r][i][k]] =
          grid_word(parity, CLASS_DATA, scale(level_i, norm, p.gain[e]), scale(level_q, norm, p.gain[e]));
      end

      for (int m = 0; m < pilot_count(r); m++)
        grid.word[s][p.start[e] + pilot_at[r][i][m]] =
          grid_word(parity, CLASS_PILOT, scale(pilot_level(n, m), UNITY_NORM, p.gain[e]),
                    scale(0, UNITY_NORM, p.gain[e]));
    endfunction

    // Expected grid of global symbol g since core reset
    function txfa_grid symbol(int g);
      txfa_grid grid;
      txfa_ppdu p;
      int       n;
      bit       parity;
      grid   = new();
      parity = g[0];
      for (int s = 0; s < STREAMS; s++)
        for (int t = 0; t < TONES; t++)
          grid.word[s][t] = grid_word(parity, CLASS_UNALLOCATED, '0, '0);
      p = locate(g, n);
      if (p == null)
        return grid;
      for (int e = 0; e < p.entry_count; e++)
        for (int s = 0; s < STREAMS; s++)
          if (p.mask[e][s] && p.code[e][s] == 0)
            map_entry(grid, p, e, s, n, parity);
      return grid;
    endfunction
  endclass

endpackage
