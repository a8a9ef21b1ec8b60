// Four-stage code decoder with shadowed remap table and re-decode port.
module mce_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CODE INPUT
  input  logic [111:0] code_data,
  input  logic         code_valid,

  // CELL DRIVE
  output logic [631:0] drive_data,

  // CAPTURE TAP
  output logic [111:0] tap_code,
  output logic         tap_valid,

  // TABLE PORTS
  input  logic         table_write,
  input  logic [6:0]   table_cell,
  input  logic [7:0]   table_data,
  input  logic         swap,
  output logic         muted_ahead,
  input  logic [6:0]   read_cell,
  output logic [7:0]   read_shadow,
  output logic [7:0]   read_active,

  // RE-DECODE
  input  logic [5:0]   redecode_level,
  output logic [70:0]  redecode_x
);

  // STAGE VALID FLAGS
  // The flags run on the free clock, so the gate below can follow them.
  logic input_valid;
  logic spine_valid;
  logic segment_valid;
  logic lsb_valid;
  logic drive_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      spine_valid   <= 1'b0;
      segment_valid <= 1'b0;
      lsb_valid     <= 1'b0;
      drive_loaded  <= 1'b0;
    end else begin
      input_valid   <= code_valid;
      spine_valid   <= input_valid;
      segment_valid <= spine_valid;
      lsb_valid     <= spine_valid;
      drive_loaded  <= segment_valid;
    end
  end

  // The control registers its swap from this flag, so the swap lands while stage 3 holds this muted code.
  assign muted_ahead = ~input_valid;

  // CLOCK GATES
  // The datapath clock stays on one edge past the last unmuted code, so that the drive register loads zeros.
  logic datapath_enable;
  logic datapath_clk;
  logic table_enable;
  logic table_clk;

  assign datapath_enable = code_valid | input_valid | spine_valid | segment_valid | drive_loaded | ~rst_n;
  assign table_enable    = table_write | swap | ~rst_n;

  mce_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  mce_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // INPUT STAGE
  logic [111:0] input_code;

  always_ff @(posedge datapath_clk) begin
    input_code <= code_data;
  end

  assign tap_code  = input_code;
  assign tap_valid = input_valid;

  // SPINE STAGE
  logic [47:0] spine_level;
  logic [63:0] spine_lsb;

  always_ff @(posedge datapath_clk) begin
    for (int sample = 0; sample < 8; sample++) begin
      spine_level[6*sample +: 6] <= input_code[14*sample + 8 +: 6];
      spine_lsb[8*sample +: 8]   <= input_code[14*sample +: 8];
    end
  end

  // THERMOMETER SEGMENTS
  logic [7:0][7:0] segment_shadow;
  logic [7:0][7:0] segment_active;
  logic [5:0]      redecode_level_q;

  for (genvar segment = 0; segment < 8; segment++) begin : g_segment
    localparam int FIRST = 9 * segment;
    localparam int COUNT = (segment == 7) ? 8 : 9;

    mce_decoder_segment #(
      .FIRST_CELL (FIRST),
      .CELLS      (COUNT)
    ) u_segment (
      .clk            (clk),
      .datapath_clk   (datapath_clk),
      .table_clk      (table_clk),
      .rst_n          (rst_n),
      .spine_level    (spine_level),
      .spine_valid    (spine_valid),
      .table_write    (table_write),
      .table_cell     (table_cell),
      .table_data     (table_data),
      .swap           (swap),
      .read_cell      (read_cell),
      .read_shadow    (segment_shadow[segment]),
      .read_active    (segment_active[segment]),
      .redecode_level (redecode_level_q),
      .redecode_x     (redecode_x[FIRST +: COUNT]),
      .drive          (drive_data[8*FIRST +: 8*COUNT])
    );
  end

  // BINARY CELLS
  logic [63:0] lsb_q;
  logic [63:0] lsb_drive;

  always_ff @(posedge datapath_clk) begin
    lsb_q <= spine_lsb;
  end

  always_ff @(posedge datapath_clk) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int sample = 0; sample < 8; sample++) begin
        if (!rst_n || !lsb_valid) begin
          lsb_drive[8*bit_index + sample] <= 1'b0;
        end else begin
          lsb_drive[8*bit_index + sample] <= lsb_q[8*sample + bit_index];
        end
      end
    end
  end

  assign drive_data[631:568] = lsb_drive;

  // TABLE READ REGISTER
  logic [7:0] shadow_any;
  logic [7:0] active_any;

  always_comb begin
    shadow_any = '0;
    active_any = '0;
    for (int segment = 0; segment < 8; segment++) begin
      shadow_any = shadow_any | segment_shadow[segment];
      active_any = active_any | segment_active[segment];
    end
  end

  always_ff @(posedge clk) begin
    read_shadow <= shadow_any;
    read_active <= active_any;
  end

  // RE-DECODE LEVEL
  always_ff @(posedge clk) begin
    redecode_level_q <= redecode_level;
  end

endmodule
