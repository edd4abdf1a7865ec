// Reference correlation for the testbench
package corr_score_pkg;

  import corr_pkg::LAGS;

  localparam int PROFILE_WORDS = LAGS / 2;
  localparam int PERIOD_WORDS = 256;
  localparam int PERIOD_CHIPS = 2048;

  // Expected profiles of one period
  class period_expect;
    int unsigned frame;
    int unsigned period;
    int unsigned serial;
    logic [3:0] mask;
    bit filled;
    logic [63:0] words [4][PROFILE_WORDS];
  endclass

  // One frame as driven: latched settings, the active bank and the samples
  class frame_record;
    int unsigned number;
    logic [3:0] rx_en;
    logic [7:0] code_seq;
    int unsigned periods;
    bit bank;
    logic [31:0] code [256];
    logic [15:0] data [];
    logic [3:0] valid [];

    function void size_samples();
      data = new[4 * PERIOD_WORDS * periods];
      valid = new[PERIOD_WORDS * periods];
    endfunction

    function int code_index(int p);
      return int'(code_seq[2 * (p % 4) +: 2]);
    endfunction

    function bit chip(int k, int i);
      logic [31:0] w;
      w = code[64 * k + i / 32];
      return w[i % 32];
    endfunction

    // Chip m of the transmitted sequence, m counted from the start of period 0.
    // The transmitter leads the frame with the tail of period 0's code.
    function bit sent_chip(int m);
      if (m < 0) return chip(code_index(0), PERIOD_CHIPS + m);
      return chip(code_index(m / PERIOD_CHIPS), m % PERIOD_CHIPS);
    endfunction

    function int word_index(int t, int rx);
      return 4 * t + rx;
    endfunction

    // Random samples, with an optional echo of the code on I and an inverted
    // echo on Q, and valid gaps drawn per receiver
    function void make_samples(int echo_i, int echo_q, int flip_pct, int gap_pct [4]);
      size_samples();
      for (int t = 0; t < PERIOD_WORDS * int'(periods); t++) begin
        for (int rx = 0; rx < 4; rx++) begin
          logic [15:0] d;
          d = 16'($urandom());
          for (int j = 0; j < 8; j++) begin
            if (echo_i >= 0) d[j] = sent_chip(8 * t + j - echo_i);
            if (echo_q >= 0) d[8 + j] = !sent_chip(8 * t + j - echo_q);
            if (flip_pct > 0 && rx[0] && $urandom_range(99) < flip_pct) d[j] = !d[j];
          end
          data[word_index(t, rx)] = d;
          valid[t][rx] = !(gap_pct[rx] > 0 && $urandom_range(99) < gap_pct[rx]);
        end
      end
    endfunction

    function void fill(period_expect e);
      logic [2 * LAGS + PERIOD_CHIPS - 1:0] chips;
      int sum_i [4][LAGS];
      int sum_q [4][LAGS];
      int base;

      // Chips from 2 * LAGS before the period start, which covers every lag
      base = PERIOD_CHIPS * int'(e.period) - 2 * LAGS;
      for (int i = 0; i < 2 * LAGS + PERIOD_CHIPS; i++) chips[i] = sent_chip(base + i);

      for (int rx = 0; rx < 4; rx++)
        for (int l = 0; l < LAGS; l++) begin
          sum_i[rx][l] = 0;
          sum_q[rx][l] = 0;
        end

      for (int t = 0; t < PERIOD_WORDS; t++) begin
        int w;
        w = PERIOD_WORDS * int'(e.period) + t;
        for (int l = 0; l < LAGS; l++) begin
          logic [7:0] c;
          c = chips[2 * LAGS + 8 * t - l +: 8];
          for (int rx = 0; rx < 4; rx++) begin
            if (e.mask[rx] && valid[w][rx]) begin
              logic [15:0] d;
              d = data[word_index(w, rx)];
              sum_i[rx][l] += 2 * int'($countones(~(d[7:0] ^ c))) - 8;
              sum_q[rx][l] += 2 * int'($countones(~(d[15:8] ^ c))) - 8;
            end
          end
        end
      end

      for (int rx = 0; rx < 4; rx++)
        for (int w = 0; w < PROFILE_WORDS; w++)
          e.words[rx][w] = {16'(sum_q[rx][2 * w + 1]), 16'(sum_i[rx][2 * w + 1]),
                            16'(sum_q[rx][2 * w]), 16'(sum_i[rx][2 * w])};
      e.filled = 1;
    endfunction

    function period_expect expect_period(int p);
      period_expect e;
      e = new;
      e.frame = number;
      e.period = p;
      e.mask = rx_en;
      fill(e);
      return e;
    endfunction
  endclass

  // Bin of a filled profile word, I when q is 0
  function automatic int bin_of(period_expect e, int rx, int lag, bit q);
    logic [63:0] w;
    logic [15:0] v;
    w = e.words[rx][lag / 2];
    v = w[32 * (lag % 2) + 16 * q +: 16];
    return int'(signed'(v));
  endfunction

  // The worked examples of the interface document, run on the reference
  // itself before it judges the design. Returns the number of mismatches.
  function automatic int self_test();
    frame_record f;
    period_expect e;
    int bad;
    bad = 0;
    f = new;
    f.number = 0;
    f.rx_en = 4'b0001;
    f.code_seq = 8'hE4;
    f.periods = 1;
    for (int i = 0; i < 256; i++) f.code[i] = '1;
    f.size_samples();
    for (int t = 0; t < PERIOD_WORDS; t++) begin
      for (int rx = 0; rx < 4; rx++) f.data[f.word_index(t, rx)] = 16'h00FF;
      f.valid[t] = 4'hF;
    end

    // all-ones code and I samples
    e = f.expect_period(0);
    for (int l = 0; l < LAGS; l++) begin
      if (bin_of(e, 0, l, 0) != 2048) bad++;
      if (bin_of(e, 0, l, 1) != -2048) bad++;
    end

    // one word without a valid flag
    f.valid[100] = 4'h0;
    e = f.expect_period(0);
    for (int l = 0; l < LAGS; l++)
      if (bin_of(e, 0, l, 0) != 2040) bad++;

    // the first window is the tail of period 0's code: word 0 at lag L
    // meets chips 2048 - L to 2055 - L
    for (int i = 0; i < 256; i++) f.code[i] = '0;
    f.code[63] = 32'h8000_0000;
    f.valid[100] = 4'hF;
    for (int t = 1; t < PERIOD_WORDS; t++) f.data[f.word_index(t, 0)] = 16'h0000;
    f.data[f.word_index(0, 0)] = 16'h0001;
    e = f.expect_period(0);
    if (bin_of(e, 0, 0, 0) != 2044) bad++;
    if (bin_of(e, 0, 1, 0) != 2048) bad++;
    return bad;
  endfunction

endpackage
