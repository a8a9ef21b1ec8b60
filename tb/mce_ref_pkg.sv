package mce_ref_pkg;

  localparam int CELLS = 71;
  localparam int ENABLED_CELLS = 63;
  localparam int BUFFER_WORDS = 512;
  localparam int PAIRS = 2048;

  typedef logic [7:0] remap_t [CELLS];     // {enable, rank} per cell
  typedef longint     cell_value_t [CELLS];
  typedef logic [63:0] buffer_t [BUFFER_WORDS];

  // FIXED POINT FUNCTIONS
  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic longint from_signed32(logic [31:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint lambda_of(int m);
    longint numerator;
    numerator = 64'sd1 <<< (28 + m);
    return numerator / ((64'sd1 <<< m) + 1);
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // REMAP TABLES
  function automatic void identity_table(output remap_t table_out);
    for (int c = 0; c < CELLS; c++) begin
      table_out[c] = (c < ENABLED_CELLS) ? {1'b1, 7'(c)} : 8'h7F;
    end
  endfunction

  function automatic bit tables_equal(remap_t first, remap_t second);
    for (int c = 0; c < CELLS; c++) begin
      if (first[c] !== second[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [70:0] activation(int level, remap_t active);
    logic [70:0] x;
    for (int c = 0; c < CELLS; c++) begin
      x[c] = active[c][7] && (int'(active[c][6:0]) < level);
    end
    return x;
  endfunction

  function automatic logic [70:0] observed_cells(remap_t active, int level_min, int level_max);
    logic [70:0] observed;
    for (int c = 0; c < CELLS; c++) begin
      observed[c] = active[c][7] && (int'(active[c][6:0]) >= level_min) && (int'(active[c][6:0]) < level_max);
    end
    return observed;
  endfunction

  // ERROR FORMER
  function automatic longint error_former(logic [11:0] sample, logic [23:0] gain, logic [31:0] offset,
                                          logic [13:0] code);
    longint product;
    product = longint'(signed'(sample)) * longint'(gain);
    return sat32((product >>> 8) - from_signed32(offset) - (longint'(code) <<< 8));
  endfunction

  // CAPTURE CONTENTS
  function automatic void capture_levels(buffer_t codes, output int level_min, output int level_max);
    logic [14:0] slot;
    bit seen;
    seen = 1'b0;
    level_min = 0;
    level_max = 0;
    for (int n = 0; n < PAIRS; n++) begin
      slot = codes[n / 4][15*(n % 4) +: 15];
      if (slot[14]) begin
        if (!seen || int'(slot[13:8]) < level_min) begin
          level_min = int'(slot[13:8]);
        end
        if (!seen || int'(slot[13:8]) > level_max) begin
          level_max = int'(slot[13:8]);
        end
        seen = 1'b1;
      end
    end
  endfunction

  function automatic int unmuted_pairs(buffer_t codes);
    int count;
    count = 0;
    for (int n = 0; n < PAIRS; n++) begin
      count += int'(codes[n / 4][15*(n % 4) + 14]);
    end
    return count;
  endfunction

  // RLS SOLVE
  // The covariance is a package variable because it is far too large for a function frame.
  longint covariance [CELLS][CELLS];
  bit     bounded [CELLS];   // P_cc <= delta before the update

  function automatic void rls_solve(input buffer_t codes, input buffer_t samples, input remap_t active,
                                input logic [23:0] gain, input logic [31:0] offset, input int m,
                                input logic [30:0] delta, output cell_value_t weights,
                                output int updates, output logic [70:0] observed);
    cell_value_t g;
    cell_value_t k;
    logic [70:0] x;
    logic [14:0] slot;
    logic [11:0] sample;
    longint lambda;
    longint reciprocal_numerator;
    longint alpha;
    longint reciprocal;
    longint d;
    longint e;
    longint sum;
    longint t;
    int level_min;
    int level_max;

    capture_levels(codes, level_min, level_max);
    observed = observed_cells(active, level_min, level_max);
    lambda = lambda_of(m);
    reciprocal_numerator = 64'sd1 <<< 56;
    updates = 0;

    for (int i = 0; i < CELLS; i++) begin
      weights[i] = 0;
      bounded[i] = 1'b1;
      for (int j = 0; j < CELLS; j++) begin
        covariance[i][j] = (i == j) ? longint'(delta) : 0;
      end
    end

    for (int n = 0; n < PAIRS; n++) begin
      slot = codes[n / 4][15*(n % 4) +: 15];
      if (!slot[14]) begin
        continue;
      end
      sample = samples[n / 4][12*(n % 4) +: 12];
      x = activation(int'(slot[13:8]), active);
      d = error_former(sample, gain, offset, slot[13:0]);

      for (int i = 0; i < CELLS; i++) begin
        sum = 0;
        for (int j = 0; j < CELLS; j++) begin
          if (x[j]) begin
            sum += (i <= j) ? covariance[i][j] : covariance[j][i];
          end
        end
        g[i] = sat32(sum);
      end

      alpha = lambda;
      for (int i = 0; i < CELLS; i++) begin
        if (x[i]) begin
          alpha += g[i];
        end
      end
      if (alpha < lambda) begin
        alpha = lambda;
      end
      reciprocal = reciprocal_numerator / alpha;

      for (int j = 0; j < CELLS; j++) begin
        k[j] = sat32((g[j] * reciprocal) >>> 28);
      end

      sum = d * 256;
      for (int c = 0; c < CELLS; c++) begin
        if (x[c]) begin
          sum -= weights[c];
        end
      end
      e = sat32(sum);

      for (int i = 0; i < CELLS; i++) begin
        for (int j = i; j < CELLS; j++) begin
          t = covariance[i][j] - ((g[i] * k[j]) >>> 28);
          if (observed[i] && observed[j] && bounded[i] && bounded[j]) begin
            t = t + (t >>> m);
          end
          covariance[i][j] = sat32(t);
        end
      end
      for (int c = 0; c < CELLS; c++) begin
        bounded[c] = (covariance[c][c] <= longint'(delta));
      end

      for (int j = 0; j < CELLS; j++) begin
        weights[j] = sat32(weights[j] + ((k[j] * e) >>> 28));
      end
      updates++;
    end
  endfunction

  // SELECTOR
  // Scores and their valid flags persist across solves until a core reset clears the flags. A cell
  // without a stored score is written with score 0, which then stands as its stored score.
  function automatic void select(input cell_value_t weights, input logic [70:0] observed,
                                 inout cell_value_t scores, inout logic [70:0] score_valid,
                                 output remap_t shadow);
    longint sum;
    longint mean;
    longint key [CELLS];
    bit taken [CELLS];
    int count;
    int best;

    sum = 0;
    count = 0;
    for (int c = 0; c < CELLS; c++) begin
      if (observed[c]) begin
        sum += weights[c];
        count++;
      end
    end
    mean = (count == 0) ? 0 : sum / longint'(count);

    for (int c = 0; c < CELLS; c++) begin
      if (observed[c]) begin
        scores[c] = sat32(weights[c] - mean);
      end else if (!score_valid[c]) begin
        scores[c] = 0;
      end
      score_valid[c] = 1'b1;
      key[c] = magnitude(scores[c]);
      taken[c] = 1'b0;
    end

    for (int rank = 0; rank < CELLS; rank++) begin
      best = -1;
      for (int c = 0; c < CELLS; c++) begin
        if (!taken[c] && (best < 0 || key[c] < key[best])) begin
          best = c;
        end
      end
      taken[best] = 1'b1;
      shadow[best] = (rank < ENABLED_CELLS) ? {1'b1, 7'(rank)} : 8'h7F;
    end
  endfunction

endpackage
