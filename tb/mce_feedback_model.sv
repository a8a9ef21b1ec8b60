module mce_feedback_model (
  input  logic         clk_core,
  input  logic [631:0] drive_data,
  output logic         fbrx_clk0,
  output logic [23:0]  fbrx0_data,
  output logic         fbrx0_valid,
  output logic         fbrx_clk1,
  output logic [23:0]  fbrx1_data,
  output logic         fbrx1_valid
);

  localparam int CELLS = 71;
  localparam longint LEVEL_RING = 64'd1 << 16;
  localparam longint GROUP_RING = 64'd1 << 17;
  localparam longint UNIT = 65536;   // one unit cell

  // RF-DAC AND LOOP
  longint cell_error [CELLS];   // unit-cell errors in units of 2^-16 cell
  longint gain_ppm;             // common gain error of the feedback path
  longint offset_units;         // analog offset, 2^-16 cell
  longint adc_center;           // level at ADC code 0, 2^-16 cell
  longint adc_scale;            // ADC codes per unit cell
  int     loop_delay;           // feedback path delay in codes, drive pins to ADC
  real    sample_delay;         // drive bus read point after the clk_core edge

  longint level_ring [LEVEL_RING];
  longint drive_cycles;         // drive words seen, one per clk_core edge

  // ADC GROUPS
  // Group k holds samples 4k to 4k+3; sample j sees the code that left the drive pins at
  // index 4j - loop_delay, counting the codes of drive cycle N as 8N to 8N+7.
  logic [47:0] group_ring [GROUP_RING];
  longint      groups_made;

  // LANES
  real    lane_period [2];
  real    lane_phase [2];
  real    launch_delay [2];     // data changes this long after a rising edge
  bit     lane_clock_run [2];
  bit     stream_on [2];
  longint next_group [2];
  int     start_lag;            // groups held back at stream start
  int     lane_skew [2];        // lane periods that a lane starts late
  real    phase_step [2];       // one-off shift of a lane clock, taken at its next rising edge
  bit     drop_valid [2];       // one word with valid low
  int     underruns;
  longint words_sent [2];
  event   clocks_go;            // from the bench once phases and periods are chosen

  initial begin
    gain_ppm = 10000;
    offset_units = 16384;
    adc_center = 34 * UNIT;
    adc_scale = 56;
    loop_delay = 40;
    sample_delay = 0.6;
    drive_cycles = 0;
    groups_made = 0;
    start_lag = 3;
    underruns = 0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_period[lane] = 2.0;
      lane_phase[lane] = 0.3 + 0.83 * lane;
      launch_delay[lane] = 0.6;
      lane_clock_run[lane] = 1'b1;
      stream_on[lane] = 1'b0;
      next_group[lane] = 0;
      lane_skew[lane] = 0;
      phase_step[lane] = 0.0;
      drop_valid[lane] = 1'b0;
      words_sent[lane] = 0;
    end
    for (int c = 0; c < CELLS; c++) begin
      cell_error[c] = 0;
    end
  end

  function automatic longint cell_weight(int index);
    return (index < CELLS) ? UNIT + cell_error[index] : longint'(256) << (index - CELLS);
  endfunction

  function automatic logic [11:0] adc(longint level);
    longint loop_level;
    longint code;
    loop_level = level + (level * gain_ppm + 500000) / 1000000 + offset_units;
    code = ((loop_level - adc_center) * adc_scale + 32768) >>> 16;
    if (code > 2047) begin
      code = 2047;
    end
    if (code < -2048) begin
      code = -2048;
    end
    return 12'(code);
  endfunction

  // Analog level of each sample slot of a drive word, summed over the cells that it turns on
  task automatic store_levels(input logic [631:0] word);
    longint level [8];
    logic [7:0] cell_bits;
    longint weight;
    for (int s = 0; s < 8; s++) begin
      level[s] = 0;
    end
    for (int c = 0; c < CELLS + 8; c++) begin
      cell_bits = word[8*c +: 8];
      if (cell_bits != 0) begin
        weight = cell_weight(c);
        for (int s = 0; s < 8; s++) begin
          if (cell_bits[s]) begin
            level[s] += weight;
          end
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      level_ring[int'((8 * drive_cycles + longint'(s)) % LEVEL_RING)] = level[s];
    end
  endtask

  function automatic logic [11:0] sample_at(longint index);
    longint position;
    position = 4 * index - longint'(loop_delay);
    if (position < 0 || position >= 8 * drive_cycles || position < 8 * drive_cycles - LEVEL_RING) begin
      return adc(0);
    end
    return adc(level_ring[int'(position % LEVEL_RING)]);
  endfunction

  function automatic logic [47:0] group(longint index);
    return group_ring[int'(index % GROUP_RING)];
  endfunction

  // DRIVE BUS TO SAMPLES
  initial begin
    forever begin
      @(posedge clk_core);
      #(sample_delay);
      store_levels(drive_data);
      drive_cycles++;
      while (16 * groups_made + 12 - longint'(loop_delay) < 8 * drive_cycles) begin
        group_ring[int'(groups_made % GROUP_RING)] = {sample_at(4 * groups_made + 3), sample_at(4 * groups_made + 2),
                                                      sample_at(4 * groups_made + 1), sample_at(4 * groups_made)};
        groups_made++;
      end
    end
  end

  // LANE TRANSMITTERS
  // Both lanes raise valid with the same group, unless one is set to start some words later.
  task automatic start_streams();
    longint first;
    first = groups_made - longint'(start_lag);
    for (int lane = 0; lane < 2; lane++) begin
      next_group[lane] = first + longint'(lane_skew[lane]);
      if (lane_skew[lane] == 0) begin
        stream_on[lane] = 1'b1;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_skew[lane] != 0) begin
        #(lane_period[lane] * real'(lane_skew[lane]));
        stream_on[lane] = 1'b1;
      end
    end
  endtask

  task automatic start_stream(int lane);
    next_group[lane] = groups_made - longint'(start_lag);
    stream_on[lane] = 1'b1;
  endtask

  task automatic stop_streams();
    stream_on[0] = 1'b0;
    stream_on[1] = 1'b0;
  endtask

  function automatic logic [24:0] lane_word(int lane);
    logic [47:0] samples;
    if (!stream_on[lane]) begin
      return {1'b0, 24'($urandom)};
    end
    if (next_group[lane] >= groups_made) begin
      underruns++;
      return {1'b1, 24'($urandom)};
    end
    samples = group(next_group[lane]);
    next_group[lane]++;
    words_sent[lane]++;
    if (drop_valid[lane]) begin
      drop_valid[lane] = 1'b0;
      return {1'b0, (lane == 0) ? samples[23:0] : samples[47:24]};
    end
    return {1'b1, (lane == 0) ? samples[23:0] : samples[47:24]};
  endfunction

  logic        lane_clock [2];
  logic [24:0] lane_out [2];

  assign fbrx_clk0 = lane_clock[0];
  assign fbrx_clk1 = lane_clock[1];
  assign fbrx0_valid = lane_out[0][24];
  assign fbrx0_data = lane_out[0][23:0];
  assign fbrx1_valid = lane_out[1][24];
  assign fbrx1_data = lane_out[1][23:0];

  task automatic run_lane(int lane);
    lane_clock[lane] = 1'b0;
    @(clocks_go);
    #(lane_phase[lane]);
    forever begin
      if (phase_step[lane] > 0.0) begin
        #(phase_step[lane]);
        phase_step[lane] = 0.0;
      end
      if (lane_clock_run[lane]) begin
        lane_clock[lane] = 1'b1;
      end
      #(lane_period[lane] / 2.0);
      lane_clock[lane] = 1'b0;
      #(lane_period[lane] / 2.0);
    end
  endtask

  // Data and valid change inside the window that the interface allows after each rising edge.
  task automatic launch_lane(int lane);
    lane_out[lane] = '0;
    forever begin
      @(posedge lane_clock[lane]);
      #(launch_delay[lane]);
      lane_out[lane] = lane_word(lane);
    end
  endtask

  initial begin
    fork
      run_lane(0);
      run_lane(1);
      launch_lane(0);
      launch_lane(1);
    join_none
  end

endmodule
