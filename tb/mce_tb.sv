module mce_tb;

  import mce_ref_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_BUILD    = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_GAIN     = 12'h008;
  localparam logic [11:0] ADDR_OFFSET   = 12'h00C;
  localparam logic [11:0] ADDR_FORGET   = 12'h010;
  localparam logic [11:0] ADDR_DELTA    = 12'h014;
  localparam logic [11:0] ADDR_ALIGN    = 12'h018;
  localparam logic [11:0] ADDR_COMMAND  = 12'h01C;
  localparam logic [11:0] ADDR_LINK     = 12'h020;
  localparam logic [11:0] ADDR_IND_ADDR = 12'h030;
  localparam logic [11:0] ADDR_IND_HI   = 12'h034;
  localparam logic [11:0] ADDR_IND_LO   = 12'h038;
  localparam logic [11:0] ADDR_STATUS   = 12'h040;
  localparam logic [11:0] ADDR_LEVELS   = 12'h044;
  localparam logic [11:0] ADDR_UPDATES  = 12'h048;
  localparam logic [11:0] ADDR_CYCLES   = 12'h04C;

  // Configuration registers
  localparam logic [11:0] CONFIGURATION [7] = '{ADDR_CTRL, ADDR_GAIN, ADDR_OFFSET, ADDR_FORGET, ADDR_DELTA, ADDR_ALIGN,
                                                ADDR_COMMAND};

  // First and last word of each gap in the map
  localparam logic [11:0] UNLISTED [7] = '{12'h024, 12'h02C, 12'h03C, 12'h050, 12'h07C, 12'h080, 12'hFFC};

  localparam logic [31:0] CTRL_LANES = 32'h3;
  localparam logic [31:0] CTRL_PAUSE = 32'h4;

  localparam logic [31:0] CMD_CAPTURE = 32'h01;
  localparam logic [31:0] CMD_SOLVE   = 32'h02;
  localparam logic [31:0] CMD_SWAP    = 32'h04;
  localparam logic [31:0] CMD_AT_ONCE = 32'h08;
  localparam logic [31:0] CMD_DISCARD = 32'h10;
  localparam logic [31:0] CMD_CLEAR   = 32'h20;

  localparam int ST_CADENCE  = 0;
  localparam int ST_LANE0    = 1;
  localparam int ST_LANE1    = 2;
  localparam int ST_ALIGNED  = 3;
  localparam int ST_CAPTURE  = 4;
  localparam int ST_CAPTURED = 5;
  localparam int ST_FIT      = 6;
  localparam int ST_SOLVE    = 7;
  localparam int ST_SELECT   = 8;
  localparam int ST_SELECTED = 9;
  localparam int ST_PENDING  = 10;
  localparam int ST_HOLD_OFF = 11;
  localparam int ST_PAUSED   = 12;
  localparam int ST_OVERFLOW = 16;
  localparam int ST_UNDERFLOW = 17;
  localparam int ST_DROPPED  = 18;
  localparam int ST_REFUSED  = 19;

  localparam int SPACE_SHADOW  = 0;
  localparam int SPACE_ACTIVE  = 1;
  localparam int SPACE_WEIGHTS = 2;
  localparam int SPACE_CODES   = 3;
  localparam int SPACE_SAMPLES = 4;

  localparam longint DECODER_CODES = 24;      // codes between the input register and the drive pins
  localparam real RESET_NS = 16.0;        // minimum reset length of the specification
  localparam int LINK_READS = 40;         // hclk edges of a LINK read stream across a reset
  localparam int SELECTOR_STEPS = 4;      // core cycles that each request is stepped across
  localparam int STOPPED_WORDS = 256;     // code words cleared for a capture that a lane disable ends

  // CLOCKS AND RESETS
  logic clk_core;
  logic hclk;
  logic rst_core_n;
  logic hresetn;
  real  core_period;
  real  hclk_period;
  real  hclk_phase;
  real  hclk_stretch;   // added once to the next low phase of hclk, then cleared
  event clocks_go;   // after the periods and phases of the run are set

  initial begin
    clk_core = 1'b0;
    @(clocks_go);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    hclk = 1'b0;
    @(clocks_go);
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  // DESIGN
  logic [111:0] code_data;
  logic         code_valid;
  logic [631:0] drive_data;
  logic         fbrx_clk0;
  logic [23:0]  fbrx0_data;
  logic         fbrx0_valid;
  logic         fbrx_clk1;
  logic [23:0]  fbrx1_data;
  logic         fbrx1_valid;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  assign hready = hreadyout;   // single slave, so the bus ready is its own

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  mce dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .code_data   (code_data),
    .code_valid  (code_valid),
    .drive_data  (drive_data),
    .fbrx_clk0   (fbrx_clk0),
    .fbrx0_data  (fbrx0_data),
    .fbrx0_valid (fbrx0_valid),
    .fbrx_clk1   (fbrx_clk1),
    .fbrx1_data  (fbrx1_data),
    .fbrx1_valid (fbrx1_valid),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH MODELS
  mce_code_source codes (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .code_data  (code_data),
    .code_valid (code_valid)
  );

  mce_feedback_model feedback (
    .clk_core    (clk_core),
    .drive_data  (drive_data),
    .fbrx_clk0   (fbrx_clk0),
    .fbrx0_data  (fbrx0_data),
    .fbrx0_valid (fbrx0_valid),
    .fbrx_clk1   (fbrx_clk1),
    .fbrx1_data  (fbrx1_data),
    .fbrx1_valid (fbrx1_valid)
  );

  mce_drive_checker drive_check (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .code_data  (code_data),
    .code_valid (code_valid),
    .drive_data (drive_data)
  );

  mce_ahb_master ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // BENCH STATE
  string  test_name;
  int     seed;
  int     errors;
  real    watchdog_ns;
  real    poll_ns;

  logic [31:0] fabric_ctrl;
  logic [23:0] setting_gain;
  logic [31:0] setting_offset;
  int          setting_m;
  logic [30:0] setting_delta;
  int          align_delay;
  int          align_position;
  int          lane0_offset;
  int          lane1_offset;

  remap_t      shadow_model;
  cell_value_t score_model;
  logic [70:0] score_valid_model;

  buffer_t     buffer_codes;
  buffer_t     buffer_samples;
  int          words_read [$];
  longint      capture_edge;
  longint      found_code_start;
  longint      found_group [2];
  int          alignment_residue;   // 16 D - p that pairs every sample with its own code
  int          designated [8];
  int          lanes;

  remap_t      solve_table;
  cell_value_t solve_weights;
  remap_t      solve_shadow;
  int          solve_updates;
  logic [70:0] solve_observed;
  longint      solve_cycles;
  longint      solve_bench_cycles;

  localparam int CASE_WORDS = 1242;
  localparam int VECTOR_WORDS = 8 * CASE_WORDS + 1;
  logic [63:0] vectors [VECTOR_WORDS];

  always @(posedge hclk) begin
    if (drive_check.enabled && hresetn && ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(scan_out))) begin
      errors++;
      $display("ERROR %0.1f ns %s: AHB or scan output unknown", $realtime, test_name);
    end
  end

  // BENCH PROCEDURES
  // Held in a class, so that each task is compiled once and not copied into every caller.
  class mce_bench;

    task automatic fail(input string message);
      errors++;
      $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
      if (errors + ahb.errors + drive_check.errors > 40) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endtask

    task automatic note(input string what);
      $display("%0.1f ns %s: %s", $realtime, test_name, what);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
      if (actual !== expected) begin
        fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
      end
    endtask

    task automatic expect_word(input string what, input logic [63:0] actual, input logic [63:0] expected);
      if (actual !== expected) begin
        fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
      end
    endtask

    task automatic wait_core(input int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_hclk(input int cycles);
      repeat (cycles) @(posedge hclk);
    endtask

    // REGISTER ACCESS
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output int waits);
      ahb.request(write, address, 3'd2, data, read_data, error, waits);
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      int waits;
      access(1'b1, address, data, unused, error, waits);
      if (error) begin
        fail($sformatf("write 0x%08h to 0x%03h answered ERROR", data, address));
      end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      bit error;
      int waits;
      access(1'b0, address, '0, data, error, waits);
      if (error) begin
        fail($sformatf("read of 0x%03h answered ERROR", address));
      end
    endtask

    task automatic read_status(output logic [31:0] status);
      read_register(ADDR_STATUS, status);
    endtask

    task automatic wait_link_idle();
      logic [31:0] link;
      int polls;
      polls = 0;
      do begin
        read_register(ADDR_LINK, link);
        polls++;
        if (polls > 200) begin
          fail("configuration transfer never completed (LINK[0] stays 1)");
          return;
        end
      end while (link[0]);
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns,
                               input string what, output logic [31:0] status);
      realtime limit;
      limit = $realtime + timeout_ns;
      forever begin
        read_status(status);
        if ((status & mask) == value) begin
          return;
        end
        if ($realtime > limit) begin
          fail($sformatf("%s: STATUS 0x%08h after %0.0f ns", what, status, timeout_ns));
          return;
        end
        #(poll_ns);
      end
    endtask

    task automatic write_ctrl(input logic [31:0] value);
      fabric_ctrl = value;
      write_register(ADDR_CTRL, value);
      wait_link_idle();
    endtask

    task automatic write_settings();
      write_register(ADDR_GAIN, 32'(setting_gain));
      write_register(ADDR_OFFSET, setting_offset);
      write_register(ADDR_FORGET, 32'(setting_m));
      write_register(ADDR_DELTA, 32'(setting_delta));
      wait_link_idle();
    endtask

    task automatic write_align();
      write_register(ADDR_ALIGN, {12'b0, 2'(lane1_offset), 2'(lane0_offset), 4'b0, 4'(align_position), 2'b0, 6'(align_delay)});
      wait_link_idle();
    endtask

    task automatic command(input logic [31:0] bits);
      write_register(ADDR_COMMAND, bits);
      wait_link_idle();
    endtask

    task automatic clear_errors();
      command(CMD_CLEAR);
    endtask

    // A refused command sets STATUS[19]; the bench clears it first, so that it reads one command alone.
    task automatic expect_refused(input logic [31:0] bits, input bit refused, input string what);
      logic [31:0] status;
      clear_errors();
      command(bits);
      read_status(status);
      if (status[ST_REFUSED] != refused) begin
        fail($sformatf("%s: command 0x%02h %s (STATUS 0x%08h)", what, bits, refused ? "accepted" : "refused", status));
      end
    endtask

    // INDIRECT ACCESS
    task automatic set_index(input int space, input int index, input bit increment);
      write_register(ADDR_IND_ADDR, {15'b0, increment, 1'b0, 3'(space), 1'b0, 11'(index)});
    endtask

    task automatic indirect_read(input int space, input int index, output logic [63:0] word, output bit error);
      logic [31:0] low;
      logic [31:0] high;
      int waits;
      set_index(space, index, 1'b0);
      access(1'b0, ADDR_IND_LO, '0, low, error, waits);
      read_register(ADDR_IND_HI, high);
      word = {high, low};
    endtask

    task automatic indirect_write(input int space, input int index, input logic [63:0] word, output bit error);
      logic [31:0] unused;
      int waits;
      set_index(space, index, 1'b0);
      write_register(ADDR_IND_HI, word[63:32]);
      access(1'b1, ADDR_IND_LO, word[31:0], unused, error, waits);
    endtask

    task automatic read_words(input int space, input int first, input int count, output logic [63:0] words [$]);
      logic [31:0] low;
      logic [31:0] high;
      bit error;
      int waits;
      words = {};
      set_index(space, first, 1'b1);
      for (int i = 0; i < count; i++) begin
        access(1'b0, ADDR_IND_LO, '0, low, error, waits);
        if (error) begin
          fail($sformatf("indirect read of space %0d index %0d answered ERROR", space, first + i));
        end
        read_register(ADDR_IND_HI, high);
        words.push_back({high, low});
      end
    endtask

    task automatic read_table(input int space, output remap_t table_read);
      logic [63:0] words [$];
      read_words(space, 0, CELLS, words);
      for (int c = 0; c < CELLS; c++) begin
        table_read[c] = words[c][7:0];
        if (words[c][63:8] != 0) begin
          fail($sformatf("table space %0d cell %0d has upper bits 0x%0h", space, c, words[c][63:8]));
        end
      end
    endtask

    task automatic check_table(input int space, input remap_t expected, input string what);
      remap_t table_read;
      read_table(space, table_read);
      for (int c = 0; c < CELLS; c++) begin
        if (table_read[c] !== expected[c]) begin
          fail($sformatf("%s: %s cell %0d is 0x%02h, expected 0x%02h", what, space == SPACE_ACTIVE ? "active" : "shadow",
                         c, table_read[c], expected[c]));
        end
      end
    endtask

    task automatic write_shadow(input remap_t next_table);
      bit error;
      set_index(SPACE_SHADOW, 0, 1'b1);
      write_register(ADDR_IND_HI, 32'h0);
      for (int c = 0; c < CELLS; c++) begin
        logic [31:0] unused;
        int waits;
        access(1'b1, ADDR_IND_LO, {24'b0, next_table[c]}, unused, error, waits);
        if (error) begin
          fail($sformatf("shadow write of cell %0d answered ERROR", c));
        end
      end
      shadow_model = next_table;
    endtask

    task automatic write_shadow_cell(input int cell_index, input logic [7:0] entry);
      bit error;
      indirect_write(SPACE_SHADOW, cell_index, {56'b0, entry}, error);
      if (error) begin
        fail($sformatf("shadow write of cell %0d answered ERROR", cell_index));
      end
      shadow_model[cell_index] = entry;
    endtask

    // Two cells exchange their entries, which changes the table with two writes.
    task automatic exchange_cells(inout remap_t table_io);
      int first;
      int second;
      logic [7:0] hold;
      first = int'($urandom_range(CELLS - 1));
      second = (first + 1 + int'($urandom_range(CELLS - 2))) % CELLS;
      hold = table_io[first];
      table_io[first] = table_io[second];
      table_io[second] = hold;
      write_shadow_cell(first, table_io[first]);
      write_shadow_cell(second, table_io[second]);
    endtask

    function automatic bit drives_differ(remap_t first, remap_t second);
      for (int level = 0; level <= CELLS; level++) begin
        if (activation(level, first) != activation(level, second)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // TABLES
    function automatic void random_table(output remap_t table_out, input int disabled);
      int order [CELLS];
      int swap_with;
      int hold;
      for (int c = 0; c < CELLS; c++) begin
        order[c] = c;
      end
      for (int c = CELLS - 1; c > 0; c--) begin
        swap_with = int'($urandom_range(c));
        hold = order[c];
        order[c] = order[swap_with];
        order[swap_with] = hold;
      end
      for (int position = 0; position < CELLS; position++) begin
        table_out[order[position]] = (position < CELLS - disabled) ? {1'b1, 7'(position)} : {1'b0, 7'($urandom_range(127))};
      end
    endfunction

    task automatic swap_now(input remap_t next_table);
      drive_check.expect_swap(next_table, 1'b0);
      command(CMD_SWAP | CMD_AT_ONCE);
      wait_swap("swap at once");
      check_table(SPACE_ACTIVE, next_table, "after a swap at once");
    endtask

    // The drive bus shows a swap only on unmuted codes, so a muted stream is opened up meanwhile.
    task automatic wait_swap(input string what);
      realtime limit;
      bit muted;
      muted = (codes.mute_mode == codes.MUTED);
      if (muted) begin
        codes.mute_mode = codes.SPARSE;
        codes.unmuted_per_mille = 300;
      end
      limit = $realtime + 20000.0;
      while (drive_check.swap_expected && $realtime < limit) begin
        #(50.0);
      end
      if (muted) begin
        codes.mute_mode = codes.MUTED;
      end
      if (drive_check.swap_expected) begin
        fail($sformatf("%s never reached the drive bus", what));
        drive_check.swap_expected = 1'b0;
      end
    endtask

    // FEEDBACK PATH
    task automatic load_cell_errors(input int profile);
      int state;
      int draw;
      longint spread;
      int worst [8];
      longint worst_error [8];
      worst = '{4, 11, 19, 26, 34, 41, 49, 57};
      worst_error = '{2621, -2097, 2294, -2884, 1966, -2359, 3015, -2032};   // 3.0 to 4.6 percent
      spread = (profile == 0) ? 1114 : 524;                                  // 1.7 or 0.8 percent
      state = 20240611 + profile;
      for (int c = 0; c < CELLS; c++) begin
        state = state * 1103515245 + 12345;
        draw = (state >>> 8) & 32'h7FFF;
        feedback.cell_error[c] = longint'(draw) % (2 * spread + 1) - spread;
        if (c >= ENABLED_CELLS) begin
          feedback.cell_error[c] = feedback.cell_error[c] / 2;
        end
      end
      // Cells just under the worst, pushed up by the common gain error, catch a selector that
      // ranks raw weights.
      if (profile == 0) begin
        feedback.cell_error[7] = spread;
        feedback.cell_error[15] = spread;
        feedback.cell_error[30] = spread;
      end
      for (int i = 0; i < 8; i++) begin
        designated[i] = worst[i];
        feedback.cell_error[worst[i]] = (profile == 0) ? worst_error[i] : 2 * worst_error[i];
      end
    endtask

    // The error former cancels the ADC's own scale and zero, so that a muted sample gives d = 0.
    task automatic set_solver_settings(input int m, input logic [30:0] delta);
      longint muted_sample;
      setting_gain = 24'd299593;   // 2^24 / 56 ADC codes per unit cell
      muted_sample = longint'(signed'(feedback.adc(0)));
      setting_offset = 32'((muted_sample * longint'(setting_gain)) >>> 8);
      setting_m = m;
      setting_delta = delta;
      write_settings();
    endtask

    // Lanes start at the first rising valid after they are enabled, so the ADC streams start last.
    task automatic start_lanes();
      logic [31:0] status;
      if ((fabric_ctrl & CTRL_LANES) != 0) begin
        write_ctrl(fabric_ctrl & ~CTRL_LANES);
      end
      feedback.stop_streams();
      #(20.0);
      write_ctrl(fabric_ctrl | CTRL_LANES);
      #(40.0);
      feedback.start_streams();
      wait_status(32'h7, 32'h7, 2000.0, "pop cadence did not start", status);
    endtask

    task automatic stop_lanes();
      write_ctrl(fabric_ctrl & ~CTRL_LANES);
      feedback.stop_streams();
    endtask

    // CAPTURE
    task automatic capture(input bit expect_fit);
      logic [31:0] status;
      capture_edge = codes.edges;
      command(CMD_CAPTURE);
      wait_status(32'h30, 32'h20, 4000.0 + 32.0 * align_delay, "capture did not finish", status);
      if (status[ST_FIT] != expect_fit) begin
        fail($sformatf("capture fit is %0b, expected %0b (STATUS 0x%08h)", status[ST_FIT], expect_fit, status));
      end
      if (status[18:16] != 0) begin
        fail($sformatf("capture ended with lane errors (STATUS 0x%08h)", status));
      end
    endtask

    task automatic read_capture(input int first, input int count);
      logic [63:0] words [$];
      read_words(SPACE_CODES, first, count, words);
      for (int i = 0; i < count; i++) begin
        buffer_codes[first + i] = words[i];
      end
      read_words(SPACE_SAMPLES, first, count, words);
      for (int i = 0; i < count; i++) begin
        buffer_samples[first + i] = words[i];
        words_read.push_back(first + i);
      end
    endtask

    function automatic bit code_word_matches(logic [63:0] word, longint position);
      logic [14:0] expected;
      logic [14:0] actual;
      if (word[63:60] != 4'b0) begin
        return 1'b0;
      end
      for (int q = 0; q < 4; q++) begin
        expected = codes.code_at(position + 4 * q);
        actual = word[15*q +: 15];
        if (actual != (expected[14] ? expected : 15'b0)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function automatic bit lane_window_matches(int lane, longint first_group);
      foreach (words_read[i]) begin
        if (buffer_samples[words_read[i]][24*lane +: 24] != feedback.group(first_group + longint'(words_read[i]))[24*lane +: 24]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Finds the code positions and sample groups that the words read so far hold. The code side
    // starts at 8 T + p for the pop cycle T that started the capture.
    task automatic locate_capture(output bit found);
      longint centre;
      bit code_found;
      bit lane_found [2];

      code_found = 1'b0;
      for (longint edge_index = capture_edge - 64; edge_index < capture_edge + 800 && !code_found; edge_index++) begin
        longint position;
        bit window_ok;
        position = 8 * edge_index + longint'(align_position);
        window_ok = 1'b1;
        foreach (words_read[i]) begin
          if (window_ok && !code_word_matches(buffer_codes[words_read[i]], position + 16 * longint'(words_read[i]))) begin
            window_ok = 1'b0;
          end
        end
        if (window_ok) begin
          code_found = 1'b1;
          found_code_start = position;
        end
      end
      if (!code_found) begin
        fail($sformatf("capture code words match no window of the code stream (word %0d is 0x%016h)",
                       words_read[0], buffer_codes[words_read[0]]));
        found = 1'b0;
        return;
      end

      centre = (found_code_start + DECODER_CODES + longint'(feedback.loop_delay)) / 16;
      for (int lane = 0; lane < 2; lane++) begin
        lane_found[lane] = 1'b0;
        for (longint k = centre + 8; k > centre - 80 && !lane_found[lane]; k--) begin
          if (lane_window_matches(lane, k)) begin
            lane_found[lane] = 1'b1;
            found_group[lane] = k;
          end
        end
        if (!lane_found[lane]) begin
          fail($sformatf("capture lane %0d samples match no window of the ADC stream (word %0d is 0x%016h)",
                         lane, words_read[0], buffer_samples[words_read[0]]));
        end
      end
      foreach (words_read[i]) begin
        if (buffer_samples[words_read[i]][63:48] != 0) begin
          fail($sformatf("sample word %0d has upper bits set", words_read[i]));
        end
      end
      found = code_found && lane_found[0] && lane_found[1];
    endtask

    // Every pair of an aligned capture holds a code and the sample of that same code. Each lane
    // is held to the group that its codes give. Under sparse codes a lane's window may hold only
    // muted samples, which match the stream at several groups, so the group that the search
    // finds first is used only to say how far a lane is off.
    task automatic check_aligned(input string what);
      bit found;
      longint aligned_codes;
      longint aligned_group;
      locate_capture(found);
      if (!found) begin
        return;
      end
      aligned_codes = found_code_start + DECODER_CODES;
      aligned_group = (aligned_codes + longint'(feedback.loop_delay)) / 16;
      for (int lane = 0; lane < 2; lane++) begin
        if ((aligned_codes + longint'(feedback.loop_delay)) % 16 != 0 || !lane_window_matches(lane, aligned_group)) begin
          fail($sformatf("%s: lane %0d samples are %0d codes away from their codes (D %0d p %0d)", what, lane,
                         16 * found_group[lane] - longint'(feedback.loop_delay) - aligned_codes,
                         align_delay, align_position));
        end else begin
          found_group[lane] = aligned_group;
        end
      end
    endtask

    task automatic find_alignment();
      bit found;
      align_delay = 0;
      align_position = 0;
      write_align();
      capture(1'b1);
      words_read = {};
      read_capture(0, 8);
      locate_capture(found);
      if (!found) begin
        return;
      end
      alignment_residue = int'(found_code_start + DECODER_CODES + longint'(feedback.loop_delay) - 16 * found_group[0]);
      if (alignment_residue < 0 || alignment_residue > 1008) begin
        fail($sformatf("loop delay of %0d codes is out of the reach of D and p", alignment_residue));
        return;
      end
      set_alignment();
    endtask

    task automatic set_alignment();
      align_delay = (alignment_residue + 15) / 16;
      align_position = 16 * align_delay - alignment_residue;
      write_align();
    endtask

    task automatic capture_full(input string what);
      capture(1'b1);
      words_read = {};
      read_capture(0, BUFFER_WORDS);
      check_aligned(what);
    endtask

    // SOLVE AND SELECTION
    task automatic reference_solve();
      rls_solve(buffer_codes, buffer_samples, solve_table, setting_gain, setting_offset, setting_m, setting_delta,
            solve_weights, solve_updates, solve_observed);
      select(solve_weights, solve_observed, score_model, score_valid_model, solve_shadow);
    endtask

    task automatic start_solve();
      solve_table = drive_check.active;
      reference_solve();
      solve_bench_cycles = codes.edges;
      command(CMD_SOLVE);
    endtask

    task automatic finish_solve(input string what);
      logic [31:0] status;
      logic [31:0] value;
      logic [63:0] words [$];
      int level_min;
      int level_max;

      wait_status(32'h380, 32'h200, 4000.0 + 600.0 * solve_updates + 20000.0, {what, ": selection did not finish"}, status);
      solve_bench_cycles = codes.edges - solve_bench_cycles;

      read_register(ADDR_UPDATES, value);
      expect_equal({what, ": UPDATES"}, value, solve_updates);
      read_register(ADDR_CYCLES, value);
      solve_cycles = longint'(value);
      read_register(ADDR_LEVELS, value);
      capture_levels(buffer_codes, level_min, level_max);
      expect_equal({what, ": LEVELS"}, value, {18'b0, 6'(level_max), 2'b0, 6'(level_min)});

      read_words(SPACE_WEIGHTS, 0, CELLS, words);
      for (int c = 0; c < CELLS; c++) begin
        if (from_signed32(words[c][31:0]) != solve_weights[c]) begin
          fail($sformatf("%s: weight of cell %0d is %0d, model %0d", what, c, from_signed32(words[c][31:0]),
                         solve_weights[c]));
        end
        if (from_signed32(words[c][63:32]) != score_model[c]) begin
          fail($sformatf("%s: score of cell %0d is %0d, model %0d", what, c, from_signed32(words[c][63:32]),
                         score_model[c]));
        end
      end
      shadow_model = solve_shadow;
      check_table(SPACE_SHADOW, solve_shadow, {what, ": selection"});
    endtask

    task automatic solve_and_check(input string what);
      start_solve();
      finish_solve(what);
    endtask

    function automatic int retired_count(remap_t table_in);
      int count;
      count = 0;
      for (int c = 0; c < CELLS; c++) begin
        count += int'(!table_in[c][7]);
      end
      return count;
    endfunction

    function automatic string retired_list(remap_t table_in);
      string list;
      list = "";
      for (int c = 0; c < CELLS; c++) begin
        if (!table_in[c][7]) begin
          list = {list, $sformatf(" %0d (%0d)", c, score_model[c])};
        end
      end
      return list;
    endfunction

    task automatic check_designated_retired(input remap_t table_in, input string what);
      if (retired_count(table_in) != 8) begin
        fail($sformatf("%s: %0d cells retired, expected 8", what, retired_count(table_in)));
      end
      foreach (designated[i]) begin
        if (table_in[designated[i]][7]) begin
          fail($sformatf("%s: cell %0d with error %0d/65536 and score %0d is still enabled, retired %s", what,
                         designated[i], feedback.cell_error[designated[i]], score_model[designated[i]],
                         retired_list(table_in)));
        end
      end
    endtask

    // RESETS
    task automatic core_reset(input real length);
      rst_core_n = 1'b0;
      #(length);
      rst_core_n = 1'b1;
      identity_table(shadow_model);
      score_valid_model = '0;
    endtask

    task automatic fabric_reset(input real length);
      hresetn = 1'b0;
      ahb.abandon = 1'b1;
      #(length);
      hresetn = 1'b1;
      fabric_ctrl = 0;
      wait_hclk(3);
      ahb.abandon = 1'b0;
    endtask

    task automatic check_core_out_of_reset();
      logic [31:0] link;
      int polls;
      polls = 0;
      do begin
        read_register(ADDR_LINK, link);
        polls++;
      end while ((link[1] || link[0]) && polls < 100);
      if (link[1] || link[0]) begin
        fail($sformatf("core still seen in reset or busy after release (LINK 0x%08h)", link));
      end
    endtask

    // LINK AROUND A TRANSFER START
    // The LINK read is pipelined behind the write, with no IDLE between, so that it falls in the
    // cycle in which the write's transfer starts.
    task automatic check_link_behind_write(input logic [11:0] address, input string what);
      logic [31:0] written;
      logic [31:0] link;
      logic [31:0] unused;
      bit write_error;
      bit read_error;
      int write_waits;
      int read_waits;

      // Same value written back
      written = 32'h0;
      if (address != ADDR_COMMAND) begin
        read_register(address, written);
      end
      wait_link_idle();

      // Write, then LINK at the next edge
      ahb.request_pair(1'b1, address, written, 1'b0, ADDR_LINK, '0, unused, write_error, write_waits, link,
                       read_error, read_waits);
      if (write_error || write_waits != 0 || read_error || read_waits != 0) begin
        fail($sformatf("%s: write of 0x%03h then LINK read answered error %0b/%0b after %0d/%0d wait states", what,
                       address, write_error, read_error, write_waits, read_waits));
      end else if (link !== 32'h1) begin
        fail($sformatf("%s: LINK read at the edge after a write of 0x%03h is 0x%08h, expected 0x00000001", what,
                       address, link));
      end
      wait_link_idle();
    endtask

    // From the first read with LINK[1] low the fabric resends its registers, so LINK[0] reads 1
    // from that read until the transfer ends.
    task automatic check_link_across_reset(input bit fabric, input string what);
      logic [31:0] values [$];
      int last_in_reset;
      int first_idle;
      string trace;

      // LINK at every edge
      fork
        ahb.read_stream(ADDR_LINK, LINK_READS, values);
        begin
          wait_hclk(3);
          #(0.3 * hclk_period);
          if (fabric) begin
            fabric_reset(RESET_NS);
          end else begin
            core_reset(RESET_NS);
          end
        end
      join
      if (values.size() != LINK_READS) begin
        return;
      end

      // Last read in reset, first idle read
      trace = "";
      last_in_reset = -1;
      foreach (values[i]) begin
        trace = {trace, $sformatf(" %0h", values[i])};
        if (values[i][1]) begin
          last_in_reset = i;
        end
      end
      first_idle = -1;
      for (int i = last_in_reset + 1; i < LINK_READS && first_idle < 0; i++) begin
        if (values[i] == 0) begin
          first_idle = i;
        end
      end

      // Resend from the fall of LINK[1]
      if (last_in_reset < 0 || last_in_reset == LINK_READS - 1) begin
        fail($sformatf("%s: LINK[1] never read 1, or never fell (LINK at each edge:%s)", what, trace));
      end else if (values[last_in_reset + 1] !== 32'h1) begin
        fail($sformatf("%s: LINK is 0x%0h in the first read after LINK[1] fell, expected 1 (LINK at each edge:%s)",
                       what, values[last_in_reset + 1], trace));
      end else if (first_idle < 0) begin
        fail($sformatf("%s: the transfer after the reset did not end (LINK at each edge:%s)", what, trace));
      end else begin
        for (int i = last_in_reset + 1; i < LINK_READS; i++) begin
          if (values[i] !== ((i < first_idle) ? 32'h1 : 32'h0)) begin
            fail($sformatf("%s: LINK at each edge:%s", what, trace));
            break;
          end
        end
      end

      check_link_behind_write(ADDR_CTRL, {what, ", then a CTRL write"});
    endtask

    // The bench starts its clocks only after every model has set its defaults.
    task automatic start_clocks();
      -> feedback.clocks_go;
      -> clocks_go;
    endtask

    task automatic power_on();
      rst_core_n = 1'b0;
      hresetn = 1'b0;
      start_clocks();
      #(RESET_NS);
      rst_core_n = 1'b1;
      hresetn = 1'b1;
      wait_hclk(4);
      drive_check.enabled = 1'b1;
      check_outputs_known("after reset");
    endtask

    task automatic check_outputs_known(input string what);
      if ($isunknown(drive_data) || $isunknown(hreadyout) || $isunknown(hresp) || $isunknown(hrdata) ||
          $isunknown(scan_out)) begin
        fail($sformatf("an output is unknown %s", what));
      end
    endtask


    // LATENCY
    task automatic measure_latency(output int latency);
      longint applied;
      codes.mute_mode = codes.MUTED;
      wait_core(8);
      @(posedge clk_core);
      #(codes.drive_delay + 0.01);
      codes.code_valid = 1'b1;
      codes.code_data = {8{14'h3FFF}};
      applied = codes.edges;
      latency = -1;
      for (int cycle = 1; cycle <= 12 && latency < 0; cycle++) begin
        @(posedge clk_core);
        #(drive_check.sample_delay);
        if (drive_data != '0) begin
          latency = int'(codes.edges - applied);
        end
      end
      if (latency != 4) begin
        fail($sformatf("code pin to drive pin takes %0d cycles, expected 4", latency));
      end
    endtask

    // TEST: WORKLOAD
    task automatic test_workload();
      int latency;
      logic [31:0] build;
      real power_from;
      real power_to;
      real bench_mean;
      real mean;
      logic [31:0] status;

      measure_latency(latency);
      $display("FIGURE latency_cycles %0d", latency);
      read_register(ADDR_BUILD, build);
      lanes = int'(build[3:0]);
      $display("FIGURE solver_lanes %0d", lanes);

      load_cell_errors(0);
      set_solver_settings(8, 31'h1000_0000);
      codes.mute_mode = codes.UNMUTED;
      codes.muted_per_mille = 0;
      start_lanes();
      find_alignment();
      capture_full("workload capture");
      if (unmuted_pairs(buffer_codes) != PAIRS) begin
        fail($sformatf("workload capture holds %0d unmuted pairs", unmuted_pairs(buffer_codes)));
      end

      power_from = $realtime;
      poll_ns = 2000.0;
      solve_and_check("workload solve");
      poll_ns = 20.0;
      power_to = $realtime;
      check_designated_retired(solve_shadow, "workload selection");

      mean = (solve_updates == 0) ? 0.0 : real'(solve_cycles) / real'(solve_updates);
      bench_mean = (solve_updates == 0) ? 0.0 : real'(solve_bench_cycles) / real'(solve_updates);
      $display("FIGURE update_cycles %0d", int'(mean + 0.5));
      $display("workload: %0d updates, CYCLES %0d, %0.1f cycles per update; bench saw %0.1f from command to done",
               solve_updates, solve_cycles, mean, bench_mean);
      if (bench_mean < mean || bench_mean > mean * 1.03 + 10.0) begin
        fail($sformatf("CYCLES gives %0.1f cycles per update but the bench measured %0.1f", mean, bench_mean));
      end
      $display("FIGURE power_from_ns %0d", int'(power_from));
      $display("FIGURE power_to_ns %0d", int'(power_to));

      // A swap at the next muted cycle, with a muted cycle now and then.
      codes.muted_per_mille = 20;
      drive_check.expect_swap(solve_shadow, 1'b1);
      command(CMD_SWAP);
      wait_swap("workload swap");
      check_table(SPACE_ACTIVE, solve_shadow, "workload swap");
      read_status(status);
      if (status[ST_PENDING] || status[ST_HOLD_OFF]) begin
        fail($sformatf("swap still pending after it took effect (STATUS 0x%08h)", status));
      end
      wait_core(2000);
    endtask

    // TEST: IDLE
    task automatic test_idle();
      logic [31:0] status;
      logic [31:0] updates_before;
      logic [31:0] value;
      real idle_from;
      real idle_to;

      load_cell_errors(0);
      set_solver_settings(9, 31'h0800_0000);
      codes.mute_mode = codes.UNMUTED;
      start_lanes();
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 12;
      capture_full("idle capture");

      start_solve();
      write_ctrl(CTRL_PAUSE);
      feedback.stop_streams();
      codes.mute_mode = codes.MUTED;
      wait_status(32'h1080, 32'h1080, 5000.0, "solver did not pause", status);
      wait_core(2000);
      read_register(ADDR_UPDATES, updates_before);
      read_status(status);

      idle_from = $realtime;
      $display("FIGURE idle_from_ns %0d", int'(idle_from));
      #(20000.0);
      idle_to = $realtime;
      $display("FIGURE idle_to_ns %0d", int'(idle_to));

      read_status(value);
      if (value != status || !value[ST_SOLVE] || value[ST_SELECTED] || !value[ST_PAUSED]) begin
        fail($sformatf("STATUS moved while paused: 0x%08h then 0x%08h", status, value));
      end
      read_register(ADDR_UPDATES, value);
      expect_equal("UPDATES while paused", value, updates_before);

      write_ctrl(0);
      finish_solve("solve after pause");
    endtask

    // TEST: CORE RESET
    task automatic test_reset_core();
      logic [31:0] status;
      logic [31:0] value;
      logic [63:0] word;
      remap_t table_now;
      remap_t identity;
      bit error;
      int waits;

      identity_table(identity);
      load_cell_errors(0);
      set_solver_settings(8, 31'h1000_0000);
      codes.mute_mode = codes.UNMUTED;
      random_table(table_now, 8);
      write_shadow(table_now);
      swap_now(table_now);

      // During decoding
      #(3.3 + 0.1 * ($urandom % 10));
      core_reset(RESET_NS);
      wait_core(30);
      check_table(SPACE_ACTIVE, identity, "after a core reset");
      check_table(SPACE_SHADOW, identity, "after a core reset");
      read_status(status);
      expect_equal("STATUS after a core reset", status, 0);
      read_register(ADDR_LEVELS, value);
      expect_equal("LEVELS after a core reset", value, 0);

      // During a capture, then during a solve
      start_lanes();
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 15;
      capture_edge = codes.edges;
      command(CMD_CAPTURE);
      #(300.0);
      core_reset(RESET_NS);
      feedback.stop_streams();
      wait_core(20);
      read_status(status);
      expect_equal("STATUS after a core reset in a capture", status, 0);
      check_core_out_of_reset();
      start_lanes();
      read_status(status);
      if (status[ST_ALIGNED]) begin
        fail("align_valid set after a core reset");
      end
      expect_refused(CMD_SOLVE, 1'b1, "solve after a core reset");
      codes.mute_mode = codes.UNMUTED;
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      capture_full("capture before an interrupted solve");
      start_solve();
      #(2000.0);
      core_reset(RESET_NS);
      feedback.stop_streams();
      wait_core(20);
      read_status(status);
      expect_equal("STATUS after a core reset in a solve", status, 0);

      // The first solve after a reset finds no stored scores.
      start_lanes();
      codes.mute_mode = codes.UNMUTED;
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      capture_full("capture after a core reset");
      solve_and_check("solve after a core reset");

      // Core accesses while the core is in reset end with ERROR at once; configuration goes through.
      rst_core_n = 1'b0;
      wait_hclk(3);
      access(1'b0, ADDR_STATUS, '0, value, error, waits);
      if (!error || waits != 0) begin
        fail($sformatf("STATUS read in core reset: error %0b after %0d waits", error, waits));
      end
      indirect_read(SPACE_ACTIVE, 3, word, error);
      if (!error) begin
        fail("indirect read in core reset answered OKAY");
      end
      read_register(ADDR_LINK, value);
      if (!value[1]) begin
        fail($sformatf("LINK does not show the core in reset (0x%08h)", value));
      end
      fabric_ctrl = CTRL_PAUSE;
      write_register(ADDR_CTRL, CTRL_PAUSE);
      wait_hclk(2);
      rst_core_n = 1'b1;
      identity_table(shadow_model);
      score_valid_model = '0;
      feedback.stop_streams();
      check_core_out_of_reset();
      wait_status(32'h1000, 32'h1000, 1000.0, "configuration written in core reset did not reach the core", status);
      write_ctrl(0);

      // A core access that is waiting when the reset begins
      set_index(SPACE_ACTIVE, 0, 1'b0);
      fork
        begin
          access(1'b0, ADDR_IND_LO, '0, value, error, waits);
        end
        begin
          wait (hsel === 1'b1);
          @(posedge hclk);
          #(1.5);
          core_reset(RESET_NS);
        end
      join
      if (!error) begin
        fail("a core read waiting at a core reset answered OKAY");
      end
      check_core_out_of_reset();

      // An access in the first cycle after release
      rst_core_n = 1'b0;
      #(RESET_NS);
      @(posedge hclk);
      #(0.3);
      rst_core_n = 1'b1;
      identity_table(shadow_model);
      access(1'b0, ADDR_STATUS, '0, value, error, waits);
      if (!error && value != 0) begin
        fail($sformatf("first STATUS read after a core reset gives 0x%08h", value));
      end
      check_core_out_of_reset();
      read_status(value);
      expect_equal("STATUS after the first access", value, 0);

      sweep_core_reset();
      check_link_across_reset(1'b0, "LINK across a core reset");
    endtask

    // A core reset is placed at every step of a core read, of a table write and of a configuration
    // write, and the outcome is checked against the rules for an access that meets a core reset.
    task automatic sweep_core_reset();
      logic [31:0] value;
      logic [31:0] unused;
      logic [63:0] word;
      remap_t table_now;
      bit error;
      int waits;
      realtime reset_start;
      realtime reset_end;
      realtime access_start;
      realtime access_end;
      real step;
      logic [7:0] marker;

      for (int kind = 0; kind < 3; kind++) begin
        for (int position = 0; position < 24; position++) begin
          step = 1.7 * position + 0.13 * kind;
          marker = {1'b1, 7'(100 + position)};
          if (kind == 0) begin
            identity_table(table_now);
            table_now[0] = marker;
            write_shadow_cell(0, marker);
            swap_now(table_now);
            set_index(SPACE_ACTIVE, 0, 1'b0);
          end else if (kind == 1) begin
            set_index(SPACE_SHADOW, 5, 1'b0);
            write_register(ADDR_IND_HI, 0);
          end

          fork
            begin
              @(posedge hclk);
              case (kind)
                0: access(1'b0, ADDR_IND_LO, '0, value, error, waits);
                1: access(1'b1, ADDR_IND_LO, 32'(marker), unused, error, waits);
                default: access(1'b1, ADDR_CTRL, CTRL_PAUSE, unused, error, waits);
              endcase
              access_start = ahb.address_time;
              access_end = ahb.end_time;
            end
            begin
              @(posedge hclk);
              #(step);
              reset_start = $realtime;
              core_reset(RESET_NS);
              reset_end = $realtime;
            end
          join
          if (kind == 2) begin
            fabric_ctrl = CTRL_PAUSE;
          end
          check_core_out_of_reset();

          case (kind)
            0: begin
              if (error) begin
                if (access_end < reset_start) begin
                  fail($sformatf("core read that ended before a core reset answered ERROR (step %0.2f ns)", step));
                end
              end else if (access_end < reset_start) begin
                expect_equal("read that ended before the reset", value, 32'(marker));
              end else if (access_start >= reset_start) begin
                if (access_start <= reset_end) begin
                  fail($sformatf("core read that began in a core reset answered OKAY 0x%08h", value));
                end else begin
                  expect_equal("read that began after the reset", value, 32'h80);
                end
              end else if (access_end - reset_start < 3.0 * hclk_period) begin
                expect_equal("read answered as the reset began", value, 32'(marker));
              end else begin
                fail($sformatf("core read waiting %0.2f ns into a core reset answered OKAY 0x%08h",
                               access_end - reset_start, value));
              end
            end
            1: begin
              logic [7:0] expected;
              expected = (!error && access_start > reset_end) ? marker : 8'h85;
              indirect_read(SPACE_SHADOW, 5, word, error);
              if (error || word[7:0] !== expected) begin
                fail($sformatf("table write met a core reset at step %0.2f ns, then shadow cell 5 is 0x%02h, expected 0x%02h",
                               step, word[7:0], expected));
              end
              write_shadow_cell(5, 8'h85);
            end
            default: begin
              wait_status(32'h1000, 32'h1000, 1000.0, "CTRL written across a core reset did not reach the core", value);
              write_ctrl(0);
            end
          endcase
          read_status(value);
          if (value[ST_PENDING]) begin
            fail("a swap is pending after a core reset");
          end
        end
      end
    endtask

    // TEST: FABRIC RESET
    task automatic test_reset_fabric();
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] unused;
      logic [63:0] word;
      remap_t table_first;
      remap_t table_second;
      bit error;
      int waits;

      load_cell_errors(0);
      codes.mute_mode = codes.UNMUTED;
      random_table(table_first, 8);
      write_shadow(table_first);
      swap_now(table_first);

      // During decoding; the active table and the drive bus carry on.
      #(2.1 + 0.3 * ($urandom % 7));
      fabric_reset(RESET_NS);
      check_registers_at_reset("after a fabric reset");
      check_table(SPACE_ACTIVE, table_first, "after a fabric reset");

      // During a capture; the reset value of CTRL stops the cadence and ends the capture.
      set_solver_settings(10, 31'h0800_0000);
      start_lanes();
      find_alignment();
      capture_edge = codes.edges;
      command(CMD_CAPTURE);
      #(200.0);
      fabric_reset(RESET_NS);
      feedback.stop_streams();
      wait_link_idle();
      wait_core(200);
      read_status(status);
      if (status[ST_CAPTURE] || status[ST_CAPTURED] || status[ST_FIT] || status[ST_CADENCE]) begin
        fail($sformatf("capture or cadence survived a fabric reset that disabled the lanes (STATUS 0x%08h)", status));
      end

      // During a solve; the solve keeps the settings that it copied at its start.
      clear_errors();
      set_solver_settings(10, 31'h0800_0000);
      setting_gain = 24'd301000;
      write_settings();
      start_lanes();
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 20;
      capture_full("capture before a fabric reset in a solve");
      start_solve();
      #(3000.0);
      fabric_reset(RESET_NS);
      feedback.stop_streams();
      finish_solve("solve across a fabric reset");

      // A swap command, then a fabric reset at each step after it: exactly one swap.
      for (int position = 0; position < 16; position++) begin
        table_first = shadow_model;
        exchange_cells(table_first);
        // A pair drawn twice in a row undoes the last exchange, and two retired cells drive nothing,
        // so the exchange is drawn again until the swap changes the drive bus.
        while (!drives_differ(table_first, drive_check.active)) begin
          exchange_cells(table_first);
        end
        drive_check.expect_swap(table_first, 1'b0);
        fork
          begin
            access(1'b1, ADDR_COMMAND, CMD_SWAP | CMD_AT_ONCE, unused, error, waits);
          end
          begin
            wait (hsel === 1'b1);
            @(posedge hclk);
            #(2.3 * position);
            fabric_reset(RESET_NS);
          end
        join
        wait_link_idle();
        #(200.0);
        if (drive_check.swap_expected) begin
          command(CMD_SWAP | CMD_AT_ONCE);
          wait_swap("swap after a fabric reset");
        end
        table_second = table_first;
        exchange_cells(table_second);
        #(300.0);
      end
      check_table(SPACE_ACTIVE, table_first, "no second swap after a fabric reset");

      // A core read, a configuration write and a status read cut by a fabric reset
      for (int position = 0; position < 24; position++) begin
        set_index(SPACE_ACTIVE, 7, 1'b0);
        fork
          begin
            case (position % 3)
              0: access(1'b0, ADDR_IND_LO, '0, value, error, waits);
              1: access(1'b1, ADDR_CTRL, CTRL_PAUSE, unused, error, waits);
              default: access(1'b0, ADDR_STATUS, '0, value, error, waits);
            endcase
          end
          begin
            wait (hsel === 1'b1);
            @(posedge hclk);
            #(1.9 * position);
            fabric_reset(RESET_NS);
          end
        join
        wait_link_idle();
        read_register(ADDR_CTRL, value);
        expect_equal("CTRL after a fabric reset", value, 0);
        indirect_read(SPACE_ACTIVE, 7, word, error);
        if (error || word[7:0] != table_first[7]) begin
          fail($sformatf("core read after a fabric reset: error %0b, cell 7 0x%02h", error, word[7:0]));
        end
        read_status(status);
        if (status[ST_PAUSED]) begin
          fail("core keeps a pause that a fabric reset cleared");
        end
      end

      // An access in the first cycle after release, written or dropped as a whole
      hresetn = 1'b0;
      #(RESET_NS);
      @(posedge hclk);
      #(0.2);
      hresetn = 1'b1;
      fabric_ctrl = 0;
      access(1'b1, ADDR_ALIGN, 32'h0003_0A05, unused, error, waits);
      read_register(ADDR_ALIGN, value);
      if (value != 0 && value != 32'h0003_0A05) begin
        fail($sformatf("ALIGN written in the first cycle after a fabric reset reads 0x%08h", value));
      end
      write_register(ADDR_ALIGN, 32'h0003_0A05);
      read_register(ADDR_ALIGN, value);
      expect_equal("ALIGN written after a fabric reset", value, 32'h0003_0A05);

      check_release_window();
      check_link_across_reset(1'b1, "LINK across a fabric reset");
    endtask

    // The register block leaves reset at the second hclk edge after hresetn rises. A transfer
    // whose address phase falls on edge 1, 2 or 3 after the rise is placed here, and the edge is
    // checked against the master's record of it.
    task automatic access_at_release(input int edge_number, input bit write, input logic [11:0] address,
                                     input logic [31:0] data, output logic [31:0] read_data, output bit error,
                                     output int waits);
      realtime release_edge;
      hresetn = 1'b0;
      #(RESET_NS);
      @(posedge hclk);
      #(0.2);
      fork
        begin
          repeat (edge_number - 1) @(posedge hclk);
          #(0.2);
          access(write, address, data, read_data, error, waits);
        end
        begin
          @(posedge hclk);
          release_edge = $realtime;
          #(0.2);
          hresetn = 1'b1;
        end
      join
      fabric_ctrl = 0;
      if (ahb.address_time - release_edge < (edge_number - 0.5) * hclk_period ||
          ahb.address_time - release_edge > (edge_number + 0.5) * hclk_period) begin
        fail($sformatf("address phase of 0x%03h %0.1f ns after the edge before release, not at edge %0d",
                       address, ahb.address_time - release_edge, edge_number));
      end
    endtask

    task automatic check_release_window();
      logic [31:0] build;
      logic [31:0] value;
      logic [31:0] unused;
      bit error;
      int waits;
      string what;

      read_register(ADDR_BUILD, build);

      // Ignored with OKAY at the first two edges, listed or not
      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
        what = $sformatf("at edge %0d after hresetn rises", edge_number);
        access_at_release(edge_number, 1'b0, ADDR_BUILD, '0, value, error, waits);
        if (error || waits != 0 || value != 0) begin
          fail($sformatf("BUILD read %s: error %0b after %0d wait states, data 0x%08h", what, error, waits, value));
        end
        access_at_release(edge_number, 1'b0, 12'h03C, '0, value, error, waits);
        if (error || waits != 0 || value != 0) begin
          fail($sformatf("read of unlisted 0x03C %s: error %0b after %0d wait states, data 0x%08h", what, error,
                         waits, value));
        end
        access_at_release(edge_number, 1'b1, 12'h050, 32'hFFFF_FFFF, unused, error, waits);
        if (error || waits != 0) begin
          fail($sformatf("write to unlisted 0x050 %s: error %0b after %0d wait states", what, error, waits));
        end
        check_registers_at_reset({"after an unlisted write ", what});
        access_at_release(edge_number, 1'b1, ADDR_GAIN, 32'h0012_3456, unused, error, waits);
        if (error || waits != 0) begin
          fail($sformatf("GAIN write %s: error %0b after %0d wait states", what, error, waits));
        end
        check_registers_at_reset({"after a GAIN write ", what});
      end

      // Answered from the third edge on
      what = "at edge 3 after hresetn rises";
      access_at_release(3, 1'b0, ADDR_BUILD, '0, value, error, waits);
      if (error || waits != 0 || value != build) begin
        fail($sformatf("BUILD read %s: error %0b after %0d wait states, data 0x%08h", what, error, waits, value));
      end
      access_at_release(3, 1'b0, 12'h03C, '0, value, error, waits);
      if (!error || waits != 0 || value != 0) begin
        fail($sformatf("read of unlisted 0x03C %s: error %0b after %0d wait states, data 0x%08h", what, error,
                       waits, value));
      end
      access_at_release(3, 1'b1, 12'h050, 32'hFFFF_FFFF, unused, error, waits);
      if (!error || waits != 0) begin
        fail($sformatf("write to unlisted 0x050 %s: error %0b after %0d wait states", what, error, waits));
      end
      check_registers_at_reset({"after an unlisted write ", what});
      access_at_release(3, 1'b1, ADDR_GAIN, 32'h0012_3456, unused, error, waits);
      if (error || waits != 0) begin
        fail($sformatf("GAIN write %s: error %0b after %0d wait states", what, error, waits));
      end
      read_register(ADDR_GAIN, value);
      expect_equal({"GAIN written ", what}, value, 32'h0012_3456);
      wait_link_idle();
    endtask

    // TEST: BOTH RESETS
    task automatic test_reset_both();
      logic [31:0] status;
      remap_t identity;
      remap_t table_now;
      real gap;

      identity_table(identity);
      load_cell_errors(0);
      for (int round = 0; round < 6; round++) begin
        codes.mute_mode = (round % 2 == 0) ? codes.UNMUTED : codes.SPARSE;
        set_solver_settings(8 + round, 31'h1000_0000);
        random_table(table_now, 8);
        write_shadow(table_now);
        swap_now(table_now);
        start_lanes();
        command(CMD_CAPTURE);
        #(100.0 * round + real'($urandom % 97));

        gap = (round < 2) ? 0.0 : 0.37 * real'($urandom % 40);
        fork
          core_reset(RESET_NS);
          begin
            #(gap);
            fabric_reset(RESET_NS);
          end
        join
        feedback.stop_streams();
        wait_core(30);
        check_outputs_known("after both resets");
        check_core_out_of_reset();
        check_registers_at_reset("after both resets");
        check_table(SPACE_ACTIVE, identity, "after both resets");
        check_table(SPACE_SHADOW, identity, "after both resets");
        read_status(status);
        expect_equal("STATUS after both resets", status, 0);
      end

      set_solver_settings(8, 31'h1000_0000);
      codes.mute_mode = codes.UNMUTED;
      start_lanes();
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 15;
      capture_full("capture after both resets");
      solve_and_check("solve after both resets");
    endtask

    // TEST: ALIGNMENT
    task automatic test_align();
      logic [31:0] status;
      int base_delay;
      int base_residue;

      load_cell_errors(0);
      set_solver_settings(8, 31'h1000_0000);
      codes.mute_mode = codes.UNMUTED;
      start_lanes();
      base_delay = feedback.loop_delay;
      find_alignment();
      base_residue = alignment_residue;

      // Every code offset p, with captures started on either parity of the pop cadence
      for (int step = 0; step < 16; step++) begin
        feedback.loop_delay = base_delay + 5 * step + 1;
        alignment_residue = base_residue + 5 * step + 1;
        set_alignment();
        #(200.0);
        for (int start = 0; start < 2; start++) begin
          #(real'(start) * 1.0 + 0.25 * real'($urandom % 4));
          capture(1'b1);
          words_read = {};
          read_capture(0, 6);
          read_capture(506, 6);
          check_aligned($sformatf("loop delay %0d, p %0d, start %0d", feedback.loop_delay, align_position, start));
        end
      end

      // Lanes disabled and enabled again clear align_valid, and a solve waits for a new ALIGN.
      stop_lanes();
      read_status(status);
      if (status[ST_ALIGNED] || status[ST_CADENCE]) begin
        fail($sformatf("align_valid or cadence survive disabled lanes (STATUS 0x%08h)", status));
      end
      start_lanes();
      read_status(status);
      if (status[ST_ALIGNED]) begin
        fail("align_valid set again without an ALIGN write");
      end
      capture(1'b0);
      expect_refused(CMD_SOLVE, 1'b1, "solve on a capture taken without align_valid");
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 10;
      capture_full("capture after the lanes restarted");
      solve_and_check("solve after the lanes restarted");
    endtask

    // TEST: LANES
    task automatic test_lanes();
      logic [31:0] status;

      load_cell_errors(0);
      codes.mute_mode = codes.UNMUTED;

      // Lanes that start several words and phases apart, lined up by the word offsets
      for (int skew = 0; skew < 4; skew++) begin
        stop_lanes();
        feedback.phase_step[1] = 0.4 + 1.1 * skew;
        feedback.lane_skew[1] = skew;
        start_lanes();
        lane0_offset = 0;
        lane1_offset = skew;
        find_alignment();
        capture(1'b1);
        words_read = {};
        read_capture(0, 8);
        check_aligned($sformatf("lane 1 started %0d words late", skew));
      end
      feedback.lane_skew[1] = 0;
      lane1_offset = 0;
      stop_lanes();
      start_lanes();
      find_alignment();

      // A lane clock stopped through a core reset leaves no stale words behind.
      feedback.lane_clock_run[1] = 1'b0;
      #(11.0);
      core_reset(RESET_NS);
      feedback.stop_streams();
      #(30.0);
      feedback.lane_clock_run[1] = 1'b1;
      check_core_out_of_reset();
      read_status(status);
      if (status[2:0] != 0) begin
        fail($sformatf("lanes still ready after a core reset (STATUS 0x%08h)", status));
      end
      start_lanes();
      find_alignment();
      capture(1'b1);
      words_read = {};
      read_capture(0, 16);
      check_aligned("after a lane clock stopped through a core reset");

      // Lane clocks stopped through a core reset with valid held high
      feedback.lane_clock_run[0] = 1'b0;
      feedback.lane_clock_run[1] = 1'b0;
      #(11.0);
      core_reset(RESET_NS);
      check_core_out_of_reset();
      wait_link_idle();
      #(20.0);
      feedback.lane_clock_run[0] = 1'b1;
      feedback.lane_clock_run[1] = 1'b1;
      #(200.0);
      read_status(status);
      if (status[2:0] != 0) begin
        fail($sformatf("a lane started without a rising valid after a core reset (STATUS 0x%08h)", status));
      end
      stop_lanes();
      start_lanes();
      find_alignment();

      // Overflow: lane 0 fills up while lane 1 waits for valid, and the cadence stops as it starts.
      stop_lanes();
      write_ctrl(fabric_ctrl | CTRL_LANES);
      #(40.0);
      feedback.start_stream(0);
      #(100.0);
      read_status(status);
      if (status[ST_CADENCE] || status[ST_OVERFLOW]) begin
        fail($sformatf("cadence or overflow error with one lane streaming (STATUS 0x%08h)", status));
      end
      feedback.start_stream(1);
      wait_status(32'h1_0001, 32'h1_0000, 2000.0, "an overflowed lane did not stop the cadence", status);
      note("overflow before the cadence start stopped it");
      stop_lanes();
      clear_errors();

      // Overflow while the cadence runs: a lane clock 0.3 percent fast
      feedback.start_lag = 24;
      feedback.lane_period[0] = 1.994 * core_period;
      start_lanes();
      wait_status(32'h1_0001, 32'h1_0000, 20000.0, "a fast lane clock never overflowed its FIFO", status);
      note("fast lane clock overflowed its FIFO");
      if (status[ST_UNDERFLOW] || status[ST_DROPPED]) begin
        fail($sformatf("a fast lane clock gave other errors (STATUS 0x%08h)", status));
      end
      stop_lanes();
      feedback.lane_period[0] = 2.0 * core_period;
      feedback.start_lag = 3;
      clear_errors();

      // Underflow: a lane clock stops while the cadence runs, and a capture in progress ends.
      start_lanes();
      command(CMD_CAPTURE);
      #(100.0);
      feedback.lane_clock_run[0] = 1'b0;
      wait_status(32'h2_0011, 32'h2_0000, 2000.0, "no underflow with a stopped lane clock", status);
      note("stopped lane clock gave an underflow");
      if (status[ST_CAPTURED] || status[ST_ALIGNED]) begin
        fail($sformatf("capture finished or alignment kept across an underflow (STATUS 0x%08h)", status));
      end
      feedback.lane_clock_run[0] = 1'b1;
      stop_lanes();
      clear_errors();

      // Dropped valid
      start_lanes();
      find_alignment();
      #(100.0);
      feedback.drop_valid[1] = 1'b1;
      wait_status(32'h4_0009, 32'h4_0000, 2000.0, "no valid-dropped error", status);
      note("dropped valid stopped the cadence");
      stop_lanes();
      clear_errors();
      read_status(status);
      if (status[19:16] != 0) begin
        fail($sformatf("clear errors left STATUS 0x%08h", status));
      end

      // A lane clock 0.3 percent slow runs its FIFO dry.
      feedback.lane_period[1] = 2.006 * core_period / 1.0;
      start_lanes();
      wait_status(32'h2_0001, 32'h2_0000, 20000.0, "a slow lane clock never ran its FIFO dry", status);
      note("slow lane clock ran its FIFO dry");
      if (status[ST_OVERFLOW] || status[ST_DROPPED]) begin
        fail($sformatf("a slow lane clock gave other errors (STATUS 0x%08h)", status));
      end
      stop_lanes();
      feedback.lane_period[1] = 2.0 * core_period;
      clear_errors();
    endtask

    // TEST: CAPTURE
    task automatic test_capture();
      int muted_slots;
      logic [31:0] status;

      load_cell_errors(0);
      set_solver_settings(8, 31'h1000_0000);
      codes.mute_mode = codes.UNMUTED;
      start_lanes();
      find_alignment();

      // Muted cycles inside a capture are stored with their valid bit and skipped by the solver.
      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 40;
      capture_full("capture with muted cycles");
      muted_slots = PAIRS - unmuted_pairs(buffer_codes);
      if (muted_slots == 0) begin
        fail("capture with muted cycles holds no muted pair");
      end
      solve_and_check("solve on a capture with muted cycles");

      // Codes clustered around midscale leave the outer cells rarely toggled, so their variance
      // passes delta and the solver stops scaling them.
      codes.level_low = 29;
      codes.level_high = 34;
      codes.wide_per_mille = 30;
      codes.unmuted_per_mille = 40;
      capture_full("capture clustered around midscale");
      solve_and_check("solve on a clustered capture");
      codes.level_low = 0;
      codes.level_high = 63;
      codes.wide_per_mille = 0;

      // Sample order across the lanes: slot q of a sample word is sample 4k + q.
      codes.mute_mode = codes.UNMUTED;
      capture(1'b1);
      words_read = {};
      read_capture(100, 4);
      check_aligned("sample order");
      for (int n = 100; n < 104; n++) begin
        logic [47:0] expected;
        expected = feedback.group(found_group[0] + longint'(n));
        for (int q = 0; q < 4; q++) begin
          if (buffer_samples[n][12*q +: 12] != expected[12*q +: 12]) begin
            fail($sformatf("sample word %0d slot %0d holds 0x%03h, the ADC sent 0x%03h as sample 4k+%0d", n, q,
                           buffer_samples[n][12*q +: 12], expected[12*q +: 12], q));
          end
        end
      end

      // Lane 0 offset moves its samples by whole pop periods.
      lane0_offset = 2;
      write_align();
      capture(1'b1);
      words_read = {};
      read_capture(0, 8);
      begin
        bit found;
        locate_capture(found);
        if (found && found_group[1] - found_group[0] != 2) begin
          fail($sformatf("lane 0 word offset 2 moves lane 0 by %0d words", found_group[1] - found_group[0]));
        end
      end
      lane0_offset = 0;
      write_align();

      check_held_settings();

      check_levels_after_stop();

      // A capture with no unmuted code observes no cell, and the solve clears the weights.
      codes.mute_mode = codes.MUTED;
      capture(1'b1);
      words_read = {};
      read_capture(0, BUFFER_WORDS);
      solve_and_check("solve on a muted capture");
      read_status(status);
      if (status[ST_FIT]) begin
        fail("a capture is still fit after its solve");
      end
      expect_refused(CMD_SOLVE, 1'b1, "second solve on one capture");
    endtask

    // LEVELS AFTER A CAPTURE THAT A LANE DISABLE ENDED
    // The code buffer is cleared first, so that the words that the capture stored are known. The
    // codes move to other levels once the capture has ended, and LEVELS must hold through the reads.
    // Across the disable the level climbs by one every cycle, so that each code word reaches
    // higher than the one before it: a stored word left out of the range, or a word taken after
    // the end, moves the highest level whatever the pop phase. The capture stops after about 120
    // words, so only the first half of the buffer is cleared and read back.
    task automatic check_levels_after_stop();
      logic [31:0] held;
      logic [31:0] value;
      logic [31:0] unused;
      logic [63:0] words [$];
      buffer_t stored;
      int level_min;
      int level_max;
      bit error;
      int waits;

      // Clear the first half
      set_index(SPACE_CODES, 0, 1'b1);
      write_register(ADDR_IND_HI, 32'h0);
      for (int n = 0; n < STOPPED_WORDS; n++) begin
        access(1'b1, ADDR_IND_LO, 32'h0, unused, error, waits);
      end
      codes.mute_mode = codes.UNMUTED;
      codes.level_low = 29;
      codes.level_high = 34;
      // Capture, ended by a lane disable
      command(CMD_CAPTURE);
      #(200.0);
      fork
        stop_lanes();
        begin
          wait_hclk(2);
          for (int level = 35; level < 64; level++) begin
            #(0.5 * core_period);
            codes.level_low = level;
            codes.level_high = level;
            @(posedge clk_core);
          end
        end
      join
      #(100.0);
      codes.level_low = 58;
      codes.level_high = 63;
      #(100.0);

      // LEVELS against the stored words
      read_register(ADDR_LEVELS, held);
      read_words(SPACE_CODES, 0, STOPPED_WORDS, words);
      for (int n = 0; n < BUFFER_WORDS; n++) begin
        stored[n] = (n < STOPPED_WORDS) ? words[n] : 64'h0;
      end
      if (stored[STOPPED_WORDS - 1] != 0) begin
        fail($sformatf("a capture that a lane disable ended after 200 ns stored code word %0d", STOPPED_WORDS - 1));
      end
      capture_levels(stored, level_min, level_max);
      expect_equal("LEVELS of a capture that a lane disable ended", held, {18'b0, 6'(level_max), 2'b0, 6'(level_min)});
      read_register(ADDR_LEVELS, value);
      expect_equal("LEVELS after reading the buffer of a capture that a lane disable ended", value, held);

      codes.level_low = 0;
      codes.level_high = 63;
      start_lanes();
      find_alignment();
    endtask

    // HELD CAPTURE SETTINGS
    // ALIGN is rewritten, D, p and both word offsets, while a capture runs. That capture must hold
    // the settings of its start and the next must take the new ones. The lanes start aligned with
    // both word offsets at 0.
    task automatic check_held_settings();
      logic [31:0] status;
      int start_delay;
      int start_position;
      int new_delay;
      int new_position;
      int new_offset [2];
      longint start_codes;
      longint first_group;   // lane group popped in the first pop period of the capture
      longint expected_group;
      bit found;

      start_delay = align_delay;
      start_position = align_position;
      new_delay = (align_delay < 60) ? align_delay + 3 : align_delay - 3;
      new_position = (align_position + 7) % 16;
      new_offset = '{1, 2};

      capture_edge = codes.edges;
      command(CMD_CAPTURE);
      align_delay = new_delay;
      align_position = new_position;
      lane0_offset = new_offset[0];
      lane1_offset = new_offset[1];
      write_align();
      read_status(status);
      if (!status[ST_CAPTURE]) begin
        fail($sformatf("capture ended before ALIGN was rewritten (STATUS 0x%08h)", status));
      end
      wait_status(32'h30, 32'h20, 4000.0 + 32.0 * 63, "capture with ALIGN rewritten did not finish", status);
      if (!status[ST_FIT]) begin
        fail($sformatf("an ALIGN write during a capture left it unfit (STATUS 0x%08h)", status));
      end
      words_read = {};
      read_capture(0, 8);
      read_capture(BUFFER_WORDS - 8, 8);
      align_delay = start_delay;
      align_position = start_position;
      check_aligned("capture with ALIGN rewritten while it ran");

      // The next capture, with the new settings
      align_delay = new_delay;
      align_position = new_position;
      capture(1'b1);
      words_read = {};
      read_capture(0, 8);
      read_capture(BUFFER_WORDS - 8, 8);
      locate_capture(found);
      if (found) begin
        start_codes = found_code_start - longint'(new_position) + DECODER_CODES + longint'(feedback.loop_delay)
                      - longint'(alignment_residue);
        if (start_codes % 16 != 0) begin
          fail($sformatf("capture after an ALIGN rewrite starts its codes at %0d with p %0d, off the pop cadence",
                         found_code_start, new_position));
        end
        first_group = start_codes / 16;
        for (int lane = 0; lane < 2; lane++) begin
          expected_group = first_group + longint'(new_delay) - longint'(new_offset[lane]);
          if (!lane_window_matches(lane, expected_group)) begin
            fail($sformatf("capture after an ALIGN rewrite: lane %0d samples are %0d groups from D %0d and word offset %0d",
                           lane, found_group[lane] - expected_group, new_delay, new_offset[lane]));
          end
        end
      end

      align_delay = start_delay;
      align_position = start_position;
      lane0_offset = 0;
      lane1_offset = 0;
      write_align();
    endtask

    // TEST: AHB
    task automatic check_registers_at_reset(input string what);
      logic [31:0] value;
      read_register(ADDR_CTRL, value);
      expect_equal({what, ": CTRL"}, value, 0);
      read_register(ADDR_GAIN, value);
      expect_equal({what, ": GAIN"}, value, 32'h100);
      read_register(ADDR_OFFSET, value);
      expect_equal({what, ": OFFSET"}, value, 0);
      read_register(ADDR_FORGET, value);
      expect_equal({what, ": FORGET"}, value, 8);
      read_register(ADDR_DELTA, value);
      expect_equal({what, ": DELTA"}, value, 32'h1000_0000);
      read_register(ADDR_ALIGN, value);
      expect_equal({what, ": ALIGN"}, value, 0);
      read_register(ADDR_COMMAND, value);
      expect_equal({what, ": COMMAND"}, value, 0);
      read_register(ADDR_IND_ADDR, value);
      expect_equal({what, ": IND_ADDR"}, value, 0);
      read_register(ADDR_IND_HI, value);
      expect_equal({what, ": IND_HI"}, value, 0);
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] written, input logic [31:0] expected);
      logic [31:0] value;
      write_register(address, written);
      read_register(address, value);
      expect_equal($sformatf("register 0x%03h after writing 0x%08h", address, written), value, expected);
    endtask

    // UNLISTED ADDRESSES
    task automatic set_kept_registers();
      write_ctrl(CTRL_PAUSE);
      write_register(ADDR_GAIN, 32'h0065_4321);
      write_register(ADDR_OFFSET, 32'h1357_9BDF);
      write_register(ADDR_FORGET, 32'hB);
      write_register(ADDR_DELTA, 32'h0246_8ACE);
      write_register(ADDR_ALIGN, 32'h0009_0705);
      write_register(ADDR_IND_ADDR, 32'h0001_2009);
      write_register(ADDR_IND_HI, 32'hC0DE_F00D);
      wait_link_idle();
    endtask

    task automatic check_kept_registers(input string what, input logic [31:0] status_before);
      logic [31:0] value;
      read_register(ADDR_CTRL, value);
      expect_equal({what, ": CTRL"}, value, CTRL_PAUSE);
      read_register(ADDR_GAIN, value);
      expect_equal({what, ": GAIN"}, value, 32'h0065_4321);
      read_register(ADDR_OFFSET, value);
      expect_equal({what, ": OFFSET"}, value, 32'h1357_9BDF);
      read_register(ADDR_FORGET, value);
      expect_equal({what, ": FORGET"}, value, 32'hB);
      read_register(ADDR_DELTA, value);
      expect_equal({what, ": DELTA"}, value, 32'h0246_8ACE);
      read_register(ADDR_ALIGN, value);
      expect_equal({what, ": ALIGN"}, value, 32'h0009_0705);
      read_register(ADDR_IND_ADDR, value);
      expect_equal({what, ": IND_ADDR"}, value, 32'h0001_2009);
      read_register(ADDR_IND_HI, value);
      expect_equal({what, ": IND_HI"}, value, 32'hC0DE_F00D);
      read_register(ADDR_STATUS, value);
      expect_equal({what, ": STATUS"}, value, status_before);
    endtask

    task automatic check_unlisted();
      logic [31:0] value;
      logic [31:0] unused;
      logic [31:0] status;
      logic [31:0] second_value;
      bit error;
      bit second_error;
      int waits;
      int second_waits;
      string kind;
      bit write_access;
      real reset_fraction;   // of the hclk period, from the edge that starts the ERROR response

      // Each gap read and written, with the listed registers away from their reset values
      set_kept_registers();
      read_status(status);
      if (!status[ST_PAUSED]) begin
        fail($sformatf("STATUS 0x%08h shows no pause", status));
      end
      foreach (UNLISTED[i]) begin
        read_register(ADDR_BUILD, unused);   // nonzero data left on hrdata
        access(1'b0, UNLISTED[i], '0, value, error, waits);
        if (!error || waits != 0 || value != 0) begin
          fail($sformatf("read of unlisted 0x%03h: error %0b after %0d wait states, data 0x%08h",
                         UNLISTED[i], error, waits, value));
        end
        access(1'b1, UNLISTED[i], 32'hFFFF_FFFF, unused, error, waits);
        if (!error || waits != 0) begin
          fail($sformatf("write to unlisted 0x%03h: error %0b after %0d wait states", UNLISTED[i], error, waits));
        end
        read_register(ADDR_LINK, value);
        expect_equal($sformatf("LINK right after a write to unlisted 0x%03h", UNLISTED[i]), value, 0);
      end
      ahb.request(1'b0, 12'h03C, 3'd0, '0, value, error, waits);
      if (!error) fail("byte read of unlisted 0x03C answered OKAY");
      ahb.request(1'b1, 12'h03C, 3'd1, 32'hFFFF_FFFF, unused, error, waits);
      if (!error) fail("halfword write to unlisted 0x03C answered OKAY");
      check_kept_registers("after unlisted accesses", status);

      // Held behind a core read, which ends first with its data
      for (int write = 0; write < 2; write++) begin
        kind = write ? "write" : "read";
        ahb.request_pair(1'b0, ADDR_STATUS, '0, 1'(write), write ? 12'hFFC : 12'h050, 32'hFFFF_FFFF,
                         value, error, waits, second_value, second_error, second_waits);
        if (error || waits == 0 || value !== status) begin
          fail($sformatf("STATUS read ahead of an unlisted %s: error %0b after %0d wait states, data 0x%08h",
                         kind, error, waits, value));
        end
        if (!second_error || second_waits != 0 || (!write && second_value != 0)) begin
          fail($sformatf("unlisted %s behind a STATUS read: error %0b after %0d wait states, data 0x%08h",
                         kind, second_error, second_waits, second_value));
        end
        read_register(ADDR_LINK, value);
        expect_equal("LINK right after an unlisted access behind a STATUS read", value, 0);
      end
      check_kept_registers("after unlisted accesses behind a core read", status);

      // Fabric reset in the first ERROR cycle, before and after the master samples that cycle.
      // Either way the master gives the transfer up instead of judging a response that the reset
      // cut short.
      for (int step = 0; step < 4; step++) begin
        write_access = 1'(step % 2);
        reset_fraction = (step < 2) ? 0.1 + 0.4 * step : 0.9;
        write_register(ADDR_IND_HI, 32'hC0DE_F00D);
        fork
          access(write_access, 12'h03C, 32'hFFFF_FFFF, value, error, waits);
          begin
            wait (hsel === 1'b1);
            @(posedge hclk);
            #(reset_fraction * hclk_period);
            if (hresp !== 1'b1 || hreadyout !== 1'b0) begin
              fail($sformatf("no first ERROR cycle under way at the fabric reset (hresp %b, hreadyout %b)",
                             hresp, hreadyout));
            end
            fabric_reset(RESET_NS);
          end
        join
        if (!error) begin
          kind = write_access ? "write" : "read";
          fail($sformatf("unlisted %s cut by a fabric reset %0.1f ns into its first ERROR cycle answered OKAY",
                         kind, reset_fraction * hclk_period));
        end
        read_register(ADDR_IND_HI, value);
        expect_equal("IND_HI read first after a fabric reset in an ERROR response", value, 0);
        check_registers_at_reset("after a fabric reset in an ERROR response");
      end
      access(1'b0, 12'h03C, '0, value, error, waits);
      if (!error) fail("unlisted read after a fabric reset answered OKAY");
    endtask

    task automatic test_ahb();
      logic [31:0] value;
      logic [31:0] unused;
      logic [63:0] word;
      logic [63:0] words [$];
      logic [31:0] status;
      remap_t table_now;
      bit error;
      int waits;

      check_model_vectors();

      // Reset values, read-only and unlisted addresses
      check_registers_at_reset("at reset");
      read_register(ADDR_BUILD, value);
      lanes = int'(value[3:0]);
      if (value[31:4] != 28'h4D4708_0 || lanes < 6 || lanes > 9) begin
        fail($sformatf("BUILD is 0x%08h", value));
      end
      write_register(ADDR_BUILD, 32'hFFFF_FFFF);
      read_register(ADDR_BUILD, unused);
      expect_equal("BUILD after a write", unused, value);
      read_register(ADDR_LINK, value);
      expect_equal("LINK at rest", value, 0);
      read_register(ADDR_STATUS, value);
      expect_equal("STATUS at reset", value, 0);
      read_register(ADDR_LEVELS, value);
      expect_equal("LEVELS at reset", value, 0);
      read_register(ADDR_UPDATES, value);
      expect_equal("UPDATES at reset", value, 0);
      read_register(ADDR_CYCLES, value);
      expect_equal("CYCLES at reset", value, 0);
      check_register(ADDR_LINK, 32'hFFFF_FFFF, 0);
      check_register(ADDR_STATUS, 32'hFFFF_FFFF, 0);
      check_register(ADDR_LEVELS, 32'hFFFF_FFFF, 0);
      check_register(ADDR_UPDATES, 32'hFFFF_FFFF, 0);
      check_register(ADDR_CYCLES, 32'hFFFF_FFFF, 0);
      check_unlisted();

      // Fields
      check_register(ADDR_CTRL, 32'hFFFF_FFF8, 0);
      check_register(ADDR_CTRL, 32'h4, 32'h4);
      check_register(ADDR_CTRL, 32'h0, 32'h0);
      check_register(ADDR_GAIN, 32'hFFFF_FFFF, 32'h00FF_FFFF);
      check_register(ADDR_GAIN, 32'h0012_3456, 32'h0012_3456);
      check_register(ADDR_OFFSET, 32'hDEAD_BEEF, 32'hDEAD_BEEF);
      check_register(ADDR_FORGET, 32'h3, 32'h8);
      check_register(ADDR_FORGET, 32'h0, 32'h8);
      check_register(ADDR_FORGET, 32'hF, 32'hF);
      check_register(ADDR_FORGET, 32'hFFFF_FFF9, 32'h9);
      check_register(ADDR_DELTA, 32'hFFFF_FFFF, 32'h7FFF_FFFF);
      check_register(ADDR_ALIGN, 32'hFFFF_FFFF, 32'h000F_0F3F);
      check_register(ADDR_ALIGN, 32'h0, 32'h0);
      check_register(ADDR_IND_ADDR, 32'hFFFF_FFFF, 32'h0001_77FF);
      check_register(ADDR_IND_HI, 32'h8765_4321, 32'h8765_4321);
      write_register(ADDR_COMMAND, 32'hFFFF_FFC0);
      read_register(ADDR_COMMAND, value);
      expect_equal("COMMAND reads", value, 0);
      wait_link_idle();
      clear_errors();

      // Sizes other than a word
      for (int size = 0; size < 8; size++) begin
        if (size == 2) begin
          continue;
        end
        ahb.request(1'b1, ADDR_GAIN, 3'(size), 32'h0000_0777, unused, error, waits);
        if (!error) begin
          fail($sformatf("write with hsize %0d answered OKAY", size));
        end
        ahb.request(1'b0, ADDR_BUILD, 3'(size), '0, unused, error, waits);
        if (!error) begin
          fail($sformatf("read with hsize %0d answered OKAY", size));
        end
        ahb.request(1'b0, ADDR_STATUS, 3'(size), '0, unused, error, waits);
        if (!error) begin
          fail($sformatf("core read with hsize %0d answered OKAY", size));
        end
      end
      read_register(ADDR_GAIN, value);
      expect_equal("GAIN after refused writes", value, 32'h0012_3456);

      // Wait states: none for fabric registers, some for core registers and for a write that
      // follows a transfer still in flight.
      access(1'b0, ADDR_CTRL, '0, value, error, waits);
      expect_equal("wait states of a fabric read", waits, 0);
      access(1'b1, ADDR_OFFSET, 32'h10, unused, error, waits);
      expect_equal("wait states of a first configuration write", waits, 0);
      read_register(ADDR_LINK, value);
      if (!value[0]) begin
        fail("LINK shows no transfer just after a configuration write");
      end
      access(1'b1, ADDR_OFFSET, 32'h20, unused, error, waits);
      if (waits == 0) begin
        fail("a configuration write behind another took no wait state");
      end
      access(1'b0, ADDR_STATUS, '0, value, error, waits);
      if (waits == 0 || error) begin
        fail($sformatf("STATUS read took %0d wait states, error %0b", waits, error));
      end
      wait_link_idle();

      // LINK behind configuration writes
      foreach (CONFIGURATION[i]) begin
        check_link_behind_write(CONFIGURATION[i], "LINK behind a configuration write");
      end

      // Indirect spaces: limits, read-only space, auto-increment
      indirect_read(SPACE_SHADOW, 71, word, error);
      if (!error) fail("shadow index 71 answered OKAY");
      indirect_read(SPACE_ACTIVE, 71, word, error);
      if (!error) fail("active index 71 answered OKAY");
      indirect_read(SPACE_WEIGHTS, 71, word, error);
      if (!error) fail("weight index 71 answered OKAY");
      indirect_read(SPACE_CODES, 512, word, error);
      if (!error) fail("code index 512 answered OKAY");
      indirect_read(SPACE_SAMPLES, 1023, word, error);
      if (!error) fail("sample index 1023 answered OKAY");
      for (int space = 5; space < 8; space++) begin
        indirect_read(space, 0, word, error);
        if (!error) fail($sformatf("space %0d answered OKAY", space));
      end
      indirect_write(SPACE_ACTIVE, 2, 64'h81, error);
      if (!error) fail("write to the active table answered OKAY");
      set_index(SPACE_SHADOW, 69, 1'b1);
      access(1'b0, ADDR_IND_LO, '0, value, error, waits);
      access(1'b0, ADDR_IND_LO, '0, value, error, waits);
      access(1'b0, ADDR_IND_LO, '0, value, error, waits);
      if (!error) fail("auto-increment past the shadow table answered OKAY");
      read_register(ADDR_IND_ADDR, value);
      expect_equal("IND_ADDR after an ERROR", value, 32'h0001_0047);

      // Shadow and active tables
      random_table(table_now, 8);
      write_shadow(table_now);
      check_table(SPACE_SHADOW, table_now, "shadow write");
      check_table(SPACE_ACTIVE, drive_check.active, "active before a swap");
      swap_now(table_now);
      set_index(SPACE_SHADOW, 0, 1'b1);
      for (int c = 0; c < CELLS; c++) begin
        access(1'b0, ADDR_IND_LO, '0, value, error, waits);
      end
      read_register(ADDR_IND_ADDR, value);
      expect_equal("IND_ADDR after 71 reads", value, 32'h0001_0047);

      // Weights are writable while the solver rests.
      indirect_write(SPACE_WEIGHTS, 9, 64'h0123_4567_89AB_CDEF, error);
      if (error) fail("weight write answered ERROR");
      indirect_read(SPACE_WEIGHTS, 9, word, error);
      expect_word("weight word 9", word, 64'h0123_4567_89AB_CDEF);

      // Full buffer read through the window, and ERROR while a capture or solve runs
      load_cell_errors(0);
      set_solver_settings(8, 31'h1000_0000);
      codes.mute_mode = codes.UNMUTED;
      start_lanes();
      find_alignment();
      capture_edge = codes.edges;
      command(CMD_CAPTURE);
      indirect_read(SPACE_CODES, 3, word, error);
      if (!error) fail("capture buffer read during a capture answered OKAY");
      indirect_read(SPACE_WEIGHTS, 3, word, error);
      if (error) fail("weight read during a capture answered ERROR");
      expect_refused(CMD_CAPTURE, 1'b1, "capture start during a capture");
      wait_status(32'h30, 32'h20, 4000.0, "capture did not finish", status);
      words_read = {};
      read_capture(0, BUFFER_WORDS);
      check_aligned("full buffer read");
      read_register(ADDR_IND_ADDR, value);
      expect_equal("IND_ADDR after the sample buffer", value, 32'h0001_4200);

      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 10;
      capture_full("capture for a solve");
      start_solve();
      indirect_read(SPACE_WEIGHTS, 0, word, error);
      if (!error) fail("weight read during a solve answered OKAY");
      indirect_write(SPACE_SAMPLES, 0, 64'h0, error);
      if (!error) fail("sample write during a solve answered OKAY");
      expect_refused(CMD_CAPTURE, 1'b1, "capture start during a solve");
      expect_refused(CMD_SOLVE, 1'b1, "solve start during a solve");
      expect_refused(CMD_DISCARD, 1'b1, "discard during a solve");
      finish_solve("solve with refused accesses");

      // Capture buffer words are writable at rest.
      indirect_write(SPACE_CODES, 17, 64'h0BAD_CAFE_1234_5678, error);
      if (error) fail("code buffer write answered ERROR");
      indirect_read(SPACE_CODES, 17, word, error);
      expect_word("code buffer word 17", word, 64'h0BAD_CAFE_1234_5678);

      // Discard forgets a capture, and a solve on it is refused.
      capture(1'b1);
      expect_refused(CMD_DISCARD, 1'b0, "discard of a finished capture");
      read_status(status);
      if (status[ST_CAPTURED] || status[ST_FIT]) begin
        fail($sformatf("discard left STATUS 0x%08h", status));
      end
      expect_refused(CMD_SOLVE, 1'b1, "solve on a discarded capture");
      stop_lanes();
      expect_refused(CMD_CAPTURE, 1'b1, "capture with the cadence stopped");
    endtask

    // MODEL CROSS-CHECK
    // The vectors come from the Python reference model of the project; every case must come out
    // word for word in the bench's own model.

    task automatic check_model_vectors();
      int handle;
      int base;
      int cases;
      remap_t active;
      remap_t shadow;
      cell_value_t weights;
      cell_value_t scores;
      logic [70:0] valid;
      logic [70:0] observed;
      int updates;
      int level_min;
      int level_max;

      handle = $fopen("tests/cases/solve_vectors.mem", "r");
      if (handle == 0) begin
        fail("vectors missing: tests/cases/solve_vectors.mem, so the bench model is not checked against the reference model");
        return;
      end
      $fclose(handle);
      for (int i = 0; i < VECTOR_WORDS; i++) begin
        vectors[i] = '0;
      end
      $readmemh("tests/cases/solve_vectors.mem", vectors);

      base = 0;
      cases = 0;
      while (base + CASE_WORDS < VECTOR_WORDS && vectors[base] == 64'h4D43_455F_5645_4331) begin
        for (int c = 0; c < CELLS; c++) begin
          active[c] = vectors[base + 4 + c][7:0];
        end
        for (int n = 0; n < BUFFER_WORDS; n++) begin
          buffer_codes[n] = vectors[base + 75 + n];
          buffer_samples[n] = vectors[base + 587 + n];
        end
        capture_levels(buffer_codes, level_min, level_max);
        if (level_min != int'(vectors[base + 3][63:32]) || level_max != int'(vectors[base + 3][31:0])) begin
          fail($sformatf("vector case %0d: levels %0d to %0d, file %0d to %0d", cases, level_min, level_max,
                         vectors[base + 3][63:32], vectors[base + 3][31:0]));
        end
        rls_solve(buffer_codes, buffer_samples, active, vectors[base + 1][55:32], vectors[base + 1][31:0],
              int'(vectors[base + 2][63:32]), vectors[base + 2][30:0], weights, updates, observed);
        valid = '0;
        for (int c = 0; c < CELLS; c++) begin
          scores[c] = 0;
        end
        select(weights, observed, scores, valid, shadow);
        for (int c = 0; c < CELLS; c++) begin
          if (from_signed32(vectors[base + 1099 + c][31:0]) != weights[c]) begin
            fail($sformatf("vector case %0d: weight of cell %0d is %0d, file %0d", cases, c, weights[c],
                           from_signed32(vectors[base + 1099 + c][31:0])));
          end
          if (from_signed32(vectors[base + 1099 + c][63:32]) != scores[c]) begin
            fail($sformatf("vector case %0d: score of cell %0d is %0d, file %0d", cases, c, scores[c],
                           from_signed32(vectors[base + 1099 + c][63:32])));
          end
          if (vectors[base + 1170 + c][7:0] != shadow[c]) begin
            fail($sformatf("vector case %0d: shadow entry of cell %0d is 0x%02h, file 0x%02h", cases, c, shadow[c],
                           vectors[base + 1170 + c][7:0]));
          end
        end
        if (updates != int'(vectors[base + 1241][63:32]) || $countones(observed) != int'(vectors[base + 1241][31:0])) begin
          fail($sformatf("vector case %0d: %0d updates and %0d observed cells, file %0d and %0d", cases, updates,
                         $countones(observed), vectors[base + 1241][63:32], vectors[base + 1241][31:0]));
        end
        base += CASE_WORDS;
        cases++;
      end
      if (cases == 0 || vectors[base] != 64'h0) begin
        fail($sformatf("vector file holds %0d cases and no closing zero word", cases));
      end
      $display("model vectors: %0d cases checked", cases);
    endtask

    // TEST: SWAPS
    task automatic test_swap();
      logic [31:0] status;
      remap_t table_first;
      remap_t table_second;
      remap_t table_held;
      bit error;

      load_cell_errors(0);
      set_solver_settings(8, 31'h1000_0000);
      codes.mute_mode = codes.UNMUTED;

      // At once, then at the next muted cycle
      random_table(table_first, 8);
      write_shadow(table_first);
      swap_now(table_first);
      random_table(table_second, 8);
      write_shadow(table_second);
      codes.muted_per_mille = 0;
      drive_check.expect_swap(table_second, 1'b1);
      command(CMD_SWAP);
      wait_core(3000);
      read_status(status);
      if (!status[ST_PENDING] || drive_check.swaps_seen != 1) begin
        fail($sformatf("swap at the next muted cycle did not wait for one (STATUS 0x%08h)", status));
      end
      codes.muted_per_mille = 30;
      wait_swap("swap at the next muted cycle");
      check_table(SPACE_ACTIVE, table_second, "swap at the next muted cycle");

      // A pending request takes the mode of a later one.
      random_table(table_first, 8);
      write_shadow(table_first);
      codes.muted_per_mille = 0;
      drive_check.expect_swap(table_first, 1'b1);
      command(CMD_SWAP);
      wait_core(500);
      drive_check.swap_at_muted = 1'b0;
      command(CMD_SWAP | CMD_AT_ONCE);
      wait_swap("swap whose mode a later request changed");
      check_table(SPACE_ACTIVE, table_first, "swap whose mode a later request changed");

      // Requested during a capture, it waits for the selector's last entry.
      start_lanes();
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 10;
      random_table(table_held, 8);
      write_shadow(table_held);
      capture_edge = codes.edges;
      command(CMD_CAPTURE);
      command(CMD_SWAP | CMD_AT_ONCE);
      read_status(status);
      if (!status[ST_PENDING] || !status[ST_HOLD_OFF]) begin
        fail($sformatf("swap during a capture is not held (STATUS 0x%08h)", status));
      end
      wait_status(32'h30, 32'h20, 4000.0, "held capture did not finish", status);
      words_read = {};
      read_capture(0, BUFFER_WORDS);
      check_aligned("capture with a swap held");
      start_solve();
      drive_check.expect_swap(solve_shadow, 1'b0);
      wait_status(32'h100, 32'h100, 200000.0, "selection did not start", status);
      indirect_write(SPACE_SHADOW, 3, 64'h83, error);
      if (!error) begin
        fail("shadow write during the selection answered OKAY");
      end
      finish_solve("solve with a swap held");
      wait_swap("swap held through a solve");
      check_table(SPACE_ACTIVE, solve_shadow, "swap held through a solve");

      // Discard clears the hold-off.
      codes.mute_mode = codes.UNMUTED;
      codes.muted_per_mille = 25;
      random_table(table_held, 8);
      write_shadow(table_held);
      capture(1'b1);
      drive_check.expect_swap(table_held, 1'b1);
      command(CMD_SWAP);
      wait_core(2000);
      if (!drive_check.swap_expected) begin
        fail("swap went through the hold-off of a finished capture");
      end
      read_status(status);
      if (!status[ST_HOLD_OFF]) begin
        fail($sformatf("finished capture does not hold swaps off (STATUS 0x%08h)", status));
      end
      command(CMD_DISCARD);
      wait_swap("swap after a discard");
      check_table(SPACE_ACTIVE, table_held, "swap after a discard");

      check_selector_start();
    endtask

    // SELECTOR START
    // The solver's done pulse starts the selector in cycle T, the first in which the solver's
    // busy is low, but the selector's busy shows only from T + 1. A discard, a capture start and
    // a weight read are each stepped across T one core cycle at a time, behind the solve of a
    // muted capture, which always takes as long.
    task automatic check_selector_start();
      int lead_first;

      // Muted solve, and its length
      codes.mute_mode = codes.MUTED;
      capture(1'b1);
      for (int n = 0; n < BUFFER_WORDS; n++) begin
        buffer_codes[n] = '0;
        buffer_samples[n] = '0;
      end
      solve_and_check("solve on a muted capture");
      if (solve_updates != 0) begin
        fail($sformatf("a muted capture gave %0d updates", solve_updates));
      end
      note($sformatf("solve of a muted capture: CYCLES %0d", solve_cycles));

      // The request crosses by the same path as the solve start, so its lead on the bus is its
      // lead in the core. The solver's busy rises at least a cycle after the command is taken.
      lead_first = int'(solve_cycles) + 1;
      for (int kind = 0; kind < 3; kind++) begin
        for (int lead = lead_first; lead < lead_first + SELECTOR_STEPS; lead++) begin
          request_at_selector_start(kind, lead);
        end
      end

      check_table(SPACE_ACTIVE, solve_shadow, "active table after the selector sweep");
      wait_swap("swap after the selector sweep");
      codes.mute_mode = codes.UNMUTED;
    endtask

    // Kind 0 is a discard, 1 a capture start and 2 a weight read, with its address phase lead
    // core cycles after the solve start's. Each must be refused or answered with ERROR, and the
    // held swap must then load what the selection wrote.
    task automatic request_at_selector_start(input int kind, input int lead);
      string what;
      remap_t table_before;
      logic [31:0] status;
      logic [31:0] value;
      logic [63:0] word;
      realtime solve_edge;
      realtime request_edge;
      bit error;
      int waits;

      case (kind)
        0: what = $sformatf("discard %0d core cycles after the solve start", lead);
        1: what = $sformatf("capture start %0d core cycles after the solve start", lead);
        default: what = $sformatf("weight read %0d core cycles after the solve start", lead);
      endcase

      // Capture, shadow, held swap
      capture(1'b1);
      table_before = solve_shadow;
      while (!drives_differ(table_before, solve_shadow)) begin
        exchange_cells(table_before);
      end
      clear_errors();
      drive_check.expect_swap(solve_shadow, 1'b1);
      command(CMD_SWAP);
      set_index(SPACE_WEIGHTS, 5, 1'b0);

      // Solve start
      write_register(ADDR_COMMAND, CMD_SOLVE);
      solve_edge = ahb.address_time;
      wait_link_idle();

      // Request at its edge. hclk is a quarter of the core clock, so one of its low phases is
      // stretched by whole core periods, which keeps the phase at which the core samples it.
      request_edge = solve_edge + real'(lead) * core_period;
      hclk_stretch = real'(lead % 4) * core_period;
      #(request_edge - 1.5 * hclk_period - $realtime);
      case (kind)
        0: access(1'b1, ADDR_COMMAND, CMD_DISCARD, value, error, waits);
        1: access(1'b1, ADDR_COMMAND, CMD_CAPTURE, value, error, waits);
        default: access(1'b0, ADDR_IND_LO, '0, value, error, waits);
      endcase
      if (ahb.address_time < request_edge - 0.01 || ahb.address_time > request_edge + 0.01) begin
        fail($sformatf("%s: address phase came %0.2f ns after the solve start's", what, ahb.address_time - solve_edge));
      end

      // Request outcome
      read_status(status);
      case (kind)
        0: begin
          if (error || !status[ST_REFUSED] || !status[ST_CAPTURED] || !status[ST_HOLD_OFF]) begin
            fail($sformatf("%s: not refused (error %0b, STATUS 0x%08h)", what, error, status));
          end
        end
        1: begin
          if (error || !status[ST_REFUSED] || status[ST_CAPTURE]) begin
            fail($sformatf("%s: not refused (error %0b, STATUS 0x%08h)", what, error, status));
          end
        end
        default: begin
          if (!error) begin
            fail($sformatf("%s: answered OKAY with 0x%08h (STATUS 0x%08h)", what, value, status));
          end
        end
      endcase

      // Selection end and swap
      wait_status(32'h380, 32'h200, 20000.0, {what, ": selection did not finish"}, status);
      shadow_model = solve_shadow;
      for (int c = 0; c < CELLS; c++) begin
        if (table_before[c] != solve_shadow[c]) begin
          indirect_read(SPACE_ACTIVE, c, word, error);
          if (error || word[7:0] !== solve_shadow[c]) begin
            fail($sformatf("%s: active cell %0d is 0x%02h after the swap, the selection wrote 0x%02h (shadow before 0x%02h)",
                           what, c, word[7:0], solve_shadow[c], table_before[c]));
          end
        end
      end
      read_status(status);
      if (status[ST_PENDING] || status[ST_HOLD_OFF]) begin
        fail($sformatf("%s: swap still held after the selection (STATUS 0x%08h)", what, status));
      end
    endtask

    // TEST: SECOND SOLVE
    task automatic test_resolve();

      load_cell_errors(1);
      set_solver_settings(8, 31'h1000_0000);
      codes.mute_mode = codes.UNMUTED;
      start_lanes();
      find_alignment();
      codes.mute_mode = codes.SPARSE;
      codes.unmuted_per_mille = 90;
      codes.level_cycle = 1'b1;
      capture_full("first capture");
      solve_and_check("first solve");
      check_designated_retired(solve_shadow, "first selection");
      drive_check.expect_swap(solve_shadow, 1'b0);
      command(CMD_SWAP | CMD_AT_ONCE);
      wait_swap("first swap");

      // The common gain drifts by 2 percent before the second capture.
      feedback.gain_ppm = 30000;
      #(500.0);
      capture_full("second capture");
      solve_and_check("second solve");
      check_designated_retired(solve_shadow, "second selection");
      foreach (designated[i]) begin
        if (solve_observed[designated[i]]) begin
          fail($sformatf("retired cell %0d observed in the second solve", designated[i]));
        end
      end
    endtask

  endclass

  // RUN
  initial begin
    mce_bench bench;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    core_period = 1.0;
    bench = new();
    errors = 0;
    seed = 1;
    poll_ns = 20.0;
    fabric_ctrl = 0;
    align_delay = 0;
    align_position = 0;
    lane0_offset = 0;
    lane1_offset = 0;
    alignment_residue = 0;
    identity_table(shadow_model);
    score_valid_model = '0;
    for (int c = 0; c < CELLS; c++) begin
      score_model[c] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));

    #(0.01);
    hclk_period = 4.0 * core_period;
    hclk_phase = 1.37 + 0.11 * (seed % 7);
    hclk_stretch = 0.0;
    feedback.lane_period[0] = 2.0 * core_period;
    feedback.lane_period[1] = 2.0 * core_period;
    feedback.lane_phase[0] = 0.29 + 0.07 * (seed % 5);
    feedback.lane_phase[1] = 1.13 + 0.19 * (seed % 3);
    ahb.drive_delay = 0.25 * hclk_period;
    ahb.sample_delay = 0.75 * hclk_period;
    codes.drive_delay = 0.25 * core_period;
    drive_check.sample_delay = 0.7 * core_period;
    feedback.sample_delay = 0.7 * core_period;

    case (test_name)
      "workload": watchdog_ns = 3.0e6;
      default:    watchdog_ns = 1.0e6;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    bench.power_on();
    case (test_name)
      "workload":     bench.test_workload();
      "idle":         bench.test_idle();
      "reset_core":   bench.test_reset_core();
      "reset_fabric": bench.test_reset_fabric();
      "reset_both":   bench.test_reset_both();
      "align":        bench.test_align();
      "lanes":        bench.test_lanes();
      "capture":      bench.test_capture();
      "ahb":          bench.test_ahb();
      "swap":         bench.test_swap();
      "resolve":      bench.test_resolve();
      default:        bench.fail($sformatf("no test named %s", test_name));
    endcase
    bench.wait_core(50);

    if (feedback.underruns != 0) begin
      bench.fail($sformatf("the lane model ran out of ADC groups %0d times", feedback.underruns));
    end
    errors += ahb.errors + drive_check.errors;
    $display("%s: %0d drive words checked, %0d unmuted, %0d AHB transfers, %0d swaps seen, ends at %0.0f ns", test_name,
             drive_check.words_checked, drive_check.words_unmuted, ahb.transfers, drive_check.swaps_seen, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
