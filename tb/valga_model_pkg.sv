// Bit-exact reference of a search, written from the interface specification
`timescale 1ns/1ps
package valga_model_pkg;

  localparam int SLOTS = 14;
  localparam int WORDS = 1024;
  localparam int POINTS = 2048;
  localparam int HYPOTHESES = 1022;
  localparam int CHIPS = 511;
  localparam int PHASE_WRAP = 511 * 16384;

  bit code_chip [CHIPS];
  int twiddle_cos [5][POINTS];
  int twiddle_sin [5][POINTS];
  bit tables_built;

  // Loop bounds kept out of constants so that the simulator does not unroll the transform
  int point_count;

  int data_re [POINTS];
  int data_im [POINTS];
  int sample_value [16384];
  int bin_sum [POINTS];
  int hypothesis_value [SLOTS][HYPOTHESES];
  int hypothesis_offset [SLOTS][HYPOTHESES];

  // Nearest integer (the twiddle table has no ties)
  function automatic int round_real(real x);
    if (x >= 0.0)
      return $rtoi(x + 0.5);
    return -$rtoi(-x + 0.5);
  endfunction

  function automatic void build_tables();
    bit stage [1:9];
    real angle;
    int length;

    // ranging code
    for (int k = 1; k <= 9; k++)
      stage[k] = 1'b1;
    for (int chip = 0; chip < CHIPS; chip++) begin
      bit feedback;
      code_chip[chip] = stage[7];
      feedback = stage[5] ^ stage[9];
      for (int k = 9; k > 1; k--)
        stage[k] = stage[k - 1];
      stage[1] = feedback;
    end

    // twiddles of the five stage pairs
    for (int pair = 0; pair < 5; pair++) begin
      length = POINTS >> (2 * pair);
      for (int e = 0; e < length; e++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(e) / real'(length);
        twiddle_cos[pair][e] = round_real(1024.0 * $cos(angle));
        twiddle_sin[pair][e] = round_real(-1024.0 * $sin(angle));
      end
    end
    point_count = POINTS;
    tables_built = 1'b1;
  endfunction

  function automatic int bit_reverse(int value);
    int result;
    result = 0;
    for (int k = 0; k < 11; k++)
      result[10 - k] = value[k];
    return result;
  endfunction

  // Radix-2 squared decimation in frequency, in place on data_re/data_im
  function automatic void transform();
    int length;
    int quarter;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    int p;
    int q;
    int exponent;
    longint c;
    longint s;

    for (int pair = 0; pair < 5; pair++) begin
      length = point_count >> (2 * pair);
      quarter = length / 4;

      // first stage
      for (int base = 0; base < point_count; base += length) begin
        for (int i = 0; i < 2 * quarter; i++) begin
          p = base + i;
          q = p + 2 * quarter;
          a_re = data_re[p];
          a_im = data_im[p];
          b_re = data_re[q];
          b_im = data_im[q];
          data_re[p] = a_re + b_re;
          data_im[p] = a_im + b_im;
          data_re[q] = a_re - b_re;
          data_im[q] = a_im - b_im;
        end
      end

      // second stage, with -j on the lower quarter
      for (int base = 0; base < point_count; base += length) begin
        for (int b0 = 0; b0 < 2; b0++) begin
          for (int i = 0; i < quarter; i++) begin
            p = base + i + 2 * quarter * b0;
            q = p + quarter;
            a_re = data_re[p];
            a_im = data_im[p];
            if (b0 == 1) begin
              b_re = data_im[q];
              b_im = -data_re[q];
            end
            else begin
              b_re = data_re[q];
              b_im = data_im[q];
            end
            data_re[p] = a_re + b_re;
            data_im[p] = a_im + b_im;
            data_re[q] = a_re - b_re;
            data_im[q] = a_im - b_im;
          end
        end
      end

      // twiddle W(L, i (2 b1 + b0))
      for (int base = 0; base < point_count; base += length) begin
        for (int offset = 0; offset < length; offset++) begin
          int i;
          int b1;
          int b0;
          longint product_re;
          longint product_im;
          i = offset % quarter;
          b1 = (offset / quarter) % 2;
          b0 = offset / (2 * quarter);
          exponent = i * (2 * b1 + b0);
          c = twiddle_cos[pair][exponent];
          s = twiddle_sin[pair][exponent];
          p = base + offset;
          product_re = longint'(data_re[p]) * c - longint'(data_im[p]) * s + 512;
          product_im = longint'(data_re[p]) * s + longint'(data_im[p]) * c + 512;
          data_re[p] = int'(product_re >>> 10);
          data_im[p] = int'(product_im >>> 10);
        end
      end
    end

    // last stage
    for (p = 0; p < point_count; p += 2) begin
      a_re = data_re[p];
      a_im = data_im[p];
      b_re = data_re[p + 1];
      b_im = data_im[p + 1];
      data_re[p] = a_re + b_re;
      data_im[p] = a_im + b_im;
      data_re[p + 1] = a_re - b_re;
      data_im[p + 1] = a_im - b_im;
    end
  endfunction

  // Sums of the four segments for hypothesis h, into bin_sum
  function automatic void hypothesis_sums(input bit [31:0] words [WORDS], input int h);
    int phase;
    int value;
    bit [1:0] code;
    longint power;
    int bin;

    phase = (8192 * h) % PHASE_WRAP;
    for (int n = 0; n < 16384; n++) begin
      code = words[n / 16][2 * (n % 16) +: 2];
      value = code[0] ? 3 : 1;
      if (code[1])
        value = -value;
      if (code_chip[phase / 16384])
        value = -value;
      sample_value[n] = value;
      phase += 511;
      if (phase >= PHASE_WRAP)
        phase -= PHASE_WRAP;
    end

    for (int k = 0; k < point_count; k++)
      bin_sum[k] = 0;

    for (int segment = 0; segment < 4; segment++) begin
      for (int k = 0; k < point_count; k++) begin
        int m;
        m = POINTS * segment + k;
        if (m % 2 == 0) begin
          data_re[k] = sample_value[2 * m];
          data_im[k] = -sample_value[2 * m + 1];
        end
        else begin
          data_re[k] = -sample_value[2 * m];
          data_im[k] = sample_value[2 * m + 1];
        end
      end
      transform();
      for (int t = 0; t < point_count; t++) begin
        power = longint'(data_re[t]) * data_re[t] + longint'(data_im[t]) * data_im[t];
        if (power > 64'd4194303)
          power = 4194303;
        bin = bit_reverse(t);
        bin_sum[bin] += int'(power);
      end
    end
  endfunction

  function automatic int distance(int a, int b);
    int d;
    d = (a > b) ? a - b : b - a;
    return (d < HYPOTHESES - d) ? d : HYPOTHESES - d;
  endfunction

  // The fourteen records of a search of the given snapshot and configuration
  function automatic void search_records(input bit [31:0] words [WORDS], input int first, input int count,
                                         input int start [SLOTS], output bit [63:0] records [SLOTS]);
    int h;
    int best_index;
    int best_hypothesis;
    int second;

    if (!tables_built)
      build_tables();

    for (int i = 0; i <= count; i++) begin
      h = (first + i) % HYPOTHESES;
      hypothesis_sums(words, h);
      for (int slot = 0; slot < SLOTS; slot++) begin
        hypothesis_value[slot][i] = -1;
        for (int offset = 0; offset < 8; offset++) begin
          int sum;
          sum = bin_sum[(start[slot] + offset) % POINTS];
          if (sum > hypothesis_value[slot][i]) begin
            hypothesis_value[slot][i] = sum;
            hypothesis_offset[slot][i] = offset;
          end
        end
      end
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      best_index = 0;
      for (int i = 1; i <= count; i++)
        if (hypothesis_value[slot][i] > hypothesis_value[slot][best_index])
          best_index = i;
      best_hypothesis = (first + best_index) % HYPOTHESES;
      second = 0;
      for (int i = 0; i <= count; i++)
        if (distance((first + i) % HYPOTHESES, best_hypothesis) > 2 && hypothesis_value[slot][i] > second)
          second = hypothesis_value[slot][i];
      records[slot] = {3'b000, 3'(hypothesis_offset[slot][best_index]), 10'(best_hypothesis), 24'(second),
                       24'(hypothesis_value[slot][best_index])};
    end
  endfunction

endpackage
