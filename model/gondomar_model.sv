`timescale 1ns/1ps

package gondomar_model_pkg;

  localparam int ANTENNAS = 4;
  localparam int MAX_RB = 273;
  localparam int MAX_TONES = 12 * MAX_RB;
  localparam int MAX_PILOTS = 6 * MAX_RB;
  localparam int CORR_RB = 128;
  localparam int GOLD_SKIP = 1600;
  localparam int GOLD_LENGTH = 2 * MAX_PILOTS;

  typedef struct packed {
    logic [8:0] num_rb;
    logic dmrs;
    logic comb;
    logic [30:0] seed;
  } symbol_settings_t;

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint signed12(logic [11:0] field);
    return longint'($signed(field));
  endfunction

  function automatic longint signed10(logic [9:0] field);
    return longint'($signed(field));
  endfunction

  function automatic longint signed16(logic [15:0] field);
    return longint'($signed(field));
  endfunction

  class gondomar_model;

    // memories written over the configuration port
    logic [127:0] leakage_table [256];
    logic [63:0] wiener_sets [256];

    // per-partition estimates and validity count
    longint estimate_re [ANTENNAS][MAX_RB + 1];
    longint estimate_im [ANTENNAS][MAX_RB + 1];
    int valid_rbs;

    // doppler state
    longint stored_z_re [CORR_RB];
    longint stored_z_im [CORR_RB];
    int stored_rbs;
    longint leak_re [6];
    longint leak_im [6];
    longint taps [8];

    // parameter sets, one per grid buffer
    longint set_leak_re [2][6];
    longint set_leak_im [2][6];
    longint set_taps [2][8];
    int symbol_index;

    // received tones of the symbol being collected
    longint tone_re [ANTENNAS][MAX_TONES];
    longint tone_im [ANTENNAS][MAX_TONES];

    // gold sequence, x1 from n = 1600 on
    logic x1_bits [GOLD_LENGTH + 31];

    // working arrays of one symbol
    logic gold [GOLD_LENGTH];
    longint view_re [ANTENNAS][MAX_RB];
    longint view_im [ANTENNAS][MAX_RB];
    longint coef_re [MAX_RB][6];
    longint coef_im [MAX_RB][6];
    longint clean_re [ANTENNAS][MAX_TONES];
    longint clean_im [ANTENNAS][MAX_TONES];
    longint ls_re [ANTENNAS][MAX_RB];
    longint ls_im [ANTENNAS][MAX_RB];
    longint new_re [ANTENNAS][MAX_RB];
    longint new_im [ANTENNAS][MAX_RB];

    // expected equalizer beats
    logic [191:0] expected_beats [$];
    int expected_symbols [$];

    // outcome of the last symbol, for the bench
    logic last_updated;
    int last_u;
    int last_g0;
    int updates;

    // DOPPLER after each symbol since the core reset, with the first and last clk edge
    // after the symbol's release that may end its update (0 for a symbol without one)
    logic [31:0] doppler_word;
    logic [31:0] doppler_words [$];
    int end_edge_earliest [$];
    int end_edge_latest [$];
    int edge_earliest;
    int edge_latest;

    function new();
      int n;
      logic x1_full [GOLD_SKIP + GOLD_LENGTH + 31];
      for (n = 0; n < 31; n++)
        x1_full[n] = (n == 0);
      for (n = 0; n < GOLD_SKIP + GOLD_LENGTH; n++)
        x1_full[n + 31] = x1_full[n + 3] ^ x1_full[n];
      for (n = 0; n < GOLD_LENGTH + 31; n++)
        x1_bits[n] = x1_full[n + GOLD_SKIP];
      for (n = 0; n < 256; n++) begin
        leakage_table[n] = '0;
        wiener_sets[n] = '0;
      end
      updates = 0;
      reset_core();
    endfunction

    function void reset_core();
      valid_rbs = 0;
      stored_rbs = 0;
      symbol_index = 0;
      for (int j = 0; j < 6; j++) begin
        leak_re[j] = 0;
        leak_im[j] = 0;
      end
      for (int i = 0; i < 8; i++)
        taps[i] = 0;
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < 6; j++) begin
          set_leak_re[b][j] = 0;
          set_leak_im[b][j] = 0;
        end
        for (int i = 0; i < 8; i++)
          set_taps[b][i] = 0;
      end
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int r = 0; r <= MAX_RB; r++) begin
          estimate_re[a][r] = 0;
          estimate_im[a][r] = 0;
        end
      end
      for (int r = 0; r < CORR_RB; r++) begin
        stored_z_re[r] = 0;
        stored_z_im[r] = 0;
      end
      expected_beats.delete();
      expected_symbols.delete();
      last_updated = 0;
      last_u = 0;
      last_g0 = 0;
      doppler_word = '0;
      doppler_words.delete();
      end_edge_earliest.delete();
      end_edge_latest.delete();
    endfunction

    function void write_table(int address, logic [127:0] data);
      leakage_table[address] = data;
    endfunction

    function void write_wiener(int address, logic [63:0] data);
      wiener_sets[address] = data;
    endfunction

    function void put_tone(int tone, logic [95:0] beat);
      for (int a = 0; a < ANTENNAS; a++) begin
        tone_re[a][tone] = signed12(beat[24 * a + 12 +: 12]);
        tone_im[a][tone] = signed12(beat[24 * a +: 12]);
      end
    endfunction

    // c(n) of one seed, from n = 0
    function void gold_bits(logic [30:0] seed, int count);
      logic x2 [GOLD_LENGTH + 31];
      for (int j = 0; j < 31; j++)
        x2[j] = seed[j];
      for (int n = 0; n < count; n++) begin
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
        gold[n] = x1_bits[n] ^ x2[n];
      end
    endfunction

    function void run_symbol(symbol_settings_t settings);
      int num_rb;
      int tones;
      int buffer;
      longint leak_set_re [6];
      longint leak_set_im [6];
      longint tap_set [8];
      int offsets [6];
      logic [191:0] beat;

      offsets = '{-3, -2, -1, 1, 2, 3};
      num_rb = int'(settings.num_rb);
      tones = 12 * num_rb;
      buffer = symbol_index % 2;
      for (int j = 0; j < 6; j++) begin
        leak_set_re[j] = set_leak_re[buffer][j];
        leak_set_im[j] = set_leak_im[buffer][j];
      end
      for (int i = 0; i < 8; i++)
        tap_set[i] = set_taps[buffer][i];
      if (settings.dmrs)
        gold_bits(settings.seed, 12 * num_rb);

      for (int pass = 1; pass <= 3; pass++) begin
        for (int a = 0; a < ANTENNAS; a++) begin

          // estimates as this pass sees them, and the coefficients
          for (int r = 0; r < num_rb; r++) begin
            view_re[a][r] = (r < valid_rbs) ? estimate_re[a][r] : 0;
            view_im[a][r] = (r < valid_rbs) ? estimate_im[a][r] : 0;
            for (int j = 0; j < 6; j++) begin
              coef_re[r][j] = sat(rnd(leak_set_re[j], 2), 8);
              coef_im[r][j] = sat(rnd(leak_set_im[j], 2), 8);
            end
          end

          // band cancellation
          for (int k = 0; k < tones; k++) begin
            longint acc_re;
            longint acc_im;
            acc_re = 0;
            acc_im = 0;
            for (int j = 0; j < 6; j++) begin
              int neighbour;
              neighbour = k + offsets[j];
              if (neighbour >= 0 && neighbour < tones) begin
                longint c_re;
                longint c_im;
                c_re = coef_re[neighbour / 12][j];
                c_im = coef_im[neighbour / 12][j];
                acc_re = sat(acc_re + c_re * tone_re[a][neighbour] - c_im * tone_im[a][neighbour], 28);
                acc_im = sat(acc_im + c_re * tone_im[a][neighbour] + c_im * tone_re[a][neighbour], 28);
              end
            end
            clean_re[a][k] = sat(rnd((tone_re[a][k] <<< 7) - acc_re, 7), 12);
            clean_im[a][k] = sat(rnd((tone_im[a][k] <<< 7) - acc_im, 7), 12);
          end

          // least squares and smoothing
          if (settings.dmrs) begin
            int pilot;
            pilot = 0;
            for (int r = 0; r < num_rb; r++) begin
              ls_re[a][r] = 0;
              ls_im[a][r] = 0;
            end
            for (int k = 0; k < tones; k++) begin
              if ((k % 2) == int'(settings.comb)) begin
                longint s0;
                longint s1;
                s0 = gold[2 * pilot] ? -1 : 1;
                s1 = gold[2 * pilot + 1] ? -1 : 1;
                ls_re[a][k / 12] += s0 * clean_re[a][k] + s1 * clean_im[a][k];
                ls_im[a][k / 12] += s0 * clean_im[a][k] - s1 * clean_re[a][k];
                pilot++;
              end
            end
            for (int r = 0; r < num_rb; r++) begin
              longint sum_re;
              longint sum_im;
              sum_re = 0;
              sum_im = 0;
              for (int i = 0; i < 8; i++) begin
                int source;
                source = r + i - 4;
                if (source >= 0 && source < num_rb) begin
                  sum_re += tap_set[i] * ls_re[a][source];
                  sum_im += tap_set[i] * ls_im[a][source];
                end
              end
              new_re[a][r] = sat(rnd(sum_re, 14), 16);
              new_im[a][r] = sat(rnd(sum_im, 14), 16);
            end
          end
        end

        // output of pass 3
        if (pass == 3) begin
          for (int k = 0; k < tones; k++) begin
            for (int a = 0; a < ANTENNAS; a++) begin
              logic [11:0] out_re;
              logic [11:0] out_im;
              logic [11:0] est_re;
              logic [11:0] est_im;
              out_re = clean_re[a][k][11:0];
              out_im = clean_im[a][k][11:0];
              est_re = 12'(sat(rnd(view_re[a][k / 12], 4), 12));
              est_im = 12'(sat(rnd(view_im[a][k / 12], 4), 12));
              beat[48 * a +: 48] = {out_re, out_im, est_re, est_im};
            end
            expected_beats.push_back(beat);
            expected_symbols.push_back(symbol_index);
          end
        end

        // write-back by pairs, an odd last rb alone with a zero partner
        if (settings.dmrs) begin
          for (int a = 0; a < ANTENNAS; a++) begin
            for (int r = 0; r < num_rb; r++) begin
              estimate_re[a][r] = new_re[a][r];
              estimate_im[a][r] = new_im[a][r];
            end
            if (num_rb % 2 == 1) begin
              estimate_re[a][num_rb] = 0;
              estimate_im[a][num_rb] = 0;
            end
          end
          valid_rbs = num_rb;
        end
        else if (num_rb < valid_rbs) begin
          valid_rbs = num_rb;
        end
      end

      last_updated = 0;
      if (settings.dmrs)
        doppler_update(num_rb);
      doppler_words.push_back(doppler_word);
      end_edge_earliest.push_back(last_updated ? edge_earliest : 0);
      end_edge_latest.push_back(last_updated ? edge_latest : 0);

      // state into the set of this buffer, for symbol + 2
      for (int j = 0; j < 6; j++) begin
        set_leak_re[buffer][j] = leak_re[j];
        set_leak_im[buffer][j] = leak_im[j];
      end
      for (int i = 0; i < 8; i++)
        set_taps[buffer][i] = taps[i];
      symbol_index++;
    endfunction

    // a division that saturates at its first step ends the update early
    function int end_edge(logic u_saturated, logic g0_saturated);
      if (u_saturated && g0_saturated)
        return 24;
      if (u_saturated)
        return 36;
      if (g0_saturated)
        return 32;
      return 44;
    endfunction

    function void doppler_update(int num_rb);
      longint corr_re;
      longint corr_im;
      longint power;
      int count;
      corr_re = 0;
      corr_im = 0;
      power = 0;
      count = (num_rb < CORR_RB) ? num_rb : CORR_RB;
      for (int r = 0; r < count; r++) begin
        longint z_re;
        longint z_im;
        z_re = 0;
        z_im = 0;
        for (int a = 0; a < ANTENNAS; a++) begin
          z_re += ls_re[a][r];
          z_im += ls_im[a][r];
        end
        if (r < stored_rbs) begin
          corr_re += z_re * stored_z_re[r] + z_im * stored_z_im[r];
          corr_im += z_im * stored_z_re[r] - z_re * stored_z_im[r];
          power += stored_z_re[r] * stored_z_re[r] + stored_z_im[r] * stored_z_im[r];
        end
        stored_z_re[r] = z_re;
        stored_z_im[r] = z_im;
      end
      stored_rbs = count;

      if (power > 0) begin
        longint u;
        longint g0;
        longint g1;
        int half;
        logic [127:0] profile_0;
        logic [127:0] profile_1;
        logic [63:0] taps_low;
        logic [63:0] taps_high;
        logic u_saturated;
        logic g0_saturated;

        u = (corr_re < power) ? (128 * (power - corr_re)) / power : 0;
        u_saturated = u > 255;
        if (u > 255)
          u = 255;
        g0 = (corr_im > -power) ? (2048 * (power + corr_im)) / power : 0;
        g0_saturated = g0 > 4095;
        if (g0 > 4095)
          g0 = 4095;
        g1 = 4095 - g0;
        half = int'(u) / 2;
        profile_0 = leakage_table[half];
        profile_1 = leakage_table[128 + half];
        for (int j = 0; j < 6; j++) begin
          leak_re[j] = rnd(g0 * signed10(profile_0[20 * j + 10 +: 10]) + g1 * signed10(profile_1[20 * j + 10 +: 10]), 12);
          leak_im[j] = rnd(g0 * signed10(profile_0[20 * j +: 10]) + g1 * signed10(profile_1[20 * j +: 10]), 12);
        end
        taps_low = wiener_sets[2 * half];
        taps_high = wiener_sets[2 * half + 1];
        for (int i = 0; i < 4; i++) begin
          taps[i] = signed16(taps_low[16 * i +: 16]);
          taps[4 + i] = signed16(taps_high[16 * i +: 16]);
        end
        last_updated = 1;
        last_u = int'(u);
        last_g0 = int'(g0);
        updates++;

        // an unsaturated u of 255 or g0 of 4095 may also end early, so both edges stay allowed
        doppler_word = {1'b1, 3'b000, 12'(g0), 9'd0, 7'(u >>> 1)};
        edge_earliest = end_edge(u == 255, g0 == 4095);
        edge_latest = end_edge(u_saturated, g0_saturated);
      end
    endfunction

  endclass

endpackage
