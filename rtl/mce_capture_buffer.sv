// Capture buffer: two code and two sample macros with their write, pair-read and host ports.
module mce_capture_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capturing,

  // CAPTURE WRITES
  input  logic        code_write,
  input  logic [8:0]  code_word,
  input  logic [63:0] code_data,
  input  logic        sample_write,
  input  logic [8:0]  sample_word,
  input  logic [63:0] sample_data,

  // PAIR READ
  input  logic        pair_read,
  input  logic [8:0]  pair_word,
  output logic [63:0] pair_code_word,
  output logic [63:0] pair_sample_word,

  // HOST PORT
  input  logic        host_read,
  input  logic        host_write,
  input  logic        host_sample,
  input  logic [8:0]  host_word,
  input  logic [63:0] host_wdata,
  output logic [63:0] host_rdata,

  output logic        read_pending
);

  // PORT SELECTION
  // A capture owns the macros. Otherwise a pair read wins over a host access in the same cycle.
  logic       host_access;
  logic       code_access;
  logic       sample_access;
  logic       port_write;
  logic [8:0] port_word;

  assign host_access   = (host_read | host_write) & ~pair_read;
  assign code_access   = pair_read | (host_access & ~host_sample);
  assign sample_access = pair_read | (host_access & host_sample);
  assign port_write    = host_access & host_write;
  assign port_word     = pair_read ? pair_word : host_word;

  // MACRO INPUTS
  logic [1:0]       code_ce;
  logic [1:0]       sample_ce;
  logic             code_we;
  logic             sample_we;
  logic [7:0]       code_addr;
  logic [7:0]       sample_addr;
  logic [63:0]      code_wdata;
  logic [63:0]      sample_wdata;
  logic [1:0][63:0] code_rdata;
  logic [1:0][63:0] sample_rdata;

  always_comb begin
    if (capturing) begin
      code_ce[0]   = code_write & ~code_word[8];
      code_ce[1]   = code_write & code_word[8];
      sample_ce[0] = sample_write & ~sample_word[8];
      sample_ce[1] = sample_write & sample_word[8];
      code_we      = 1'b1;
      sample_we    = 1'b1;
      code_addr    = code_word[7:0];
      sample_addr  = sample_word[7:0];
      code_wdata   = code_data;
      sample_wdata = sample_data;
    end else begin
      code_ce[0]   = code_access & ~port_word[8];
      code_ce[1]   = code_access & port_word[8];
      sample_ce[0] = sample_access & ~port_word[8];
      sample_ce[1] = sample_access & port_word[8];
      code_we      = port_write;
      sample_we    = port_write;
      code_addr    = port_word[7:0];
      sample_addr  = port_word[7:0];
      code_wdata   = host_wdata;
      sample_wdata = host_wdata;
    end
  end

  // MACROS
  for (genvar index = 0; index < 2; index++) begin : g_macro
    mce_sram_256x64 u_code (
      .clk   (clk),
      .ce    (code_ce[index]),
      .we    (code_we),
      .addr  (code_addr),
      .wdata (code_wdata),
      .rdata (code_rdata[index])
    );

    mce_sram_256x64 u_sample (
      .clk   (clk),
      .ce    (sample_ce[index]),
      .we    (sample_we),
      .addr  (sample_addr),
      .wdata (sample_wdata),
      .rdata (sample_rdata[index])
    );
  end

  // OUTPUT REGISTERS
  // Macro outputs are only valid in the cycle after a read, so each register loads only then.
  logic code_read_q;
  logic sample_read_q;
  logic read_macro_q;
  logic host_sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_read_q   <= 1'b0;
      sample_read_q <= 1'b0;
      host_sample_q <= 1'b0;
    end else begin
      code_read_q   <= ~capturing & code_access & ~port_write;
      sample_read_q <= ~capturing & sample_access & ~port_write;
      if (host_access && !capturing) begin
        host_sample_q <= host_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q <= port_word[8];
  end

  always_ff @(posedge clk) begin
    if (code_read_q) begin
      pair_code_word <= code_rdata[read_macro_q];
    end
    if (sample_read_q) begin
      pair_sample_word <= sample_rdata[read_macro_q];
    end
  end

  assign host_rdata   = host_sample_q ? pair_sample_word : pair_code_word;
  assign read_pending = code_read_q | sample_read_q;

endmodule
