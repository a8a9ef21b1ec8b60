// Weight update of the solver, with the centre multiplier and the error former.
module mce_solver_weights (
  input  logic               clk,              // free-running core clock, weight macro
  input  logic               centre_clk,       // gated centre clock
  input  logic               rst_n,
  input  logic               busy,             // the solver owns the macro

  // SOLVE SETTINGS
  input  logic [23:0]        gain,
  input  logic signed [31:0] offset,

  // K PRODUCT
  input  logic               k_request,        // g of a column start, ahead of every other use
  input  logic signed [31:0] k_g,
  input  logic [28:0]        k_reciprocal,
  output logic signed [35:0] k_product,        // (g r) >>> 28, three cycles after the request

  // K STREAM
  input  logic               k_push,
  input  logic signed [31:0] k_value,

  // UPDATE
  input  logic               update_start,     // pass start, or the clearing run of an empty solve
  input  logic               update_fresh,     // old weights count as zero
  input  logic               update_clear,     // zero weights without k
  output logic [6:0]         weight_index,
  input  logic               weight_x,         // x_next of weight_index
  output logic               update_done,      // e of the next pair is ready

  // ERROR FORMER
  input  logic               sample_request,
  input  logic [13:0]        sample_code,
  input  logic signed [11:0] sample_value,
  output logic               sample_done,
  input  logic               error_seed,       // e = d * 256 before the first update

  // WEIGHT MACRO PORTS
  input  logic               select_wmem_ce,
  input  logic               select_wmem_we,
  input  logic [6:0]         select_wmem_addr,
  input  logic [63:0]        select_wmem_wdata,
  input  logic               host_wmem_ce,
  input  logic               host_wmem_we,
  input  logic [6:0]         host_wmem_addr,
  input  logic [63:0]        host_wmem_wdata,
  output logic [63:0]        wmem_rdata
);

  function automatic logic signed [31:0] saturate(input logic signed [47:0] value);
    if (value[47:31] == '0 || value[47:31] == '1) begin
      return value[31:0];
    end
    return value[47] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  endfunction

  // K QUEUE
  // Up to LANES values wait here, because the first columns bring one a cycle while their requests hold the multiplier.
  logic signed [31:0] k_queue_q [16];
  logic [3:0]         k_write_q;
  logic [3:0]         k_read_q;
  logic [4:0]         k_count_q;
  logic               k_pop;

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      k_write_q <= '0;
      k_read_q  <= '0;
      k_count_q <= '0;
    end else if (update_start) begin
      k_write_q <= '0;
      k_read_q  <= '0;
      k_count_q <= '0;
    end else begin
      k_write_q <= k_write_q + 4'(k_push);
      k_read_q  <= k_read_q + 4'(k_pop);
      k_count_q <= k_count_q + 5'(k_push) - 5'(k_pop);
    end
  end

  always_ff @(posedge centre_clk) begin
    if (k_push) begin
      k_queue_q[k_write_q] <= k_value;
    end
  end

  // READ-MODIFY-WRITE ISSUE
  // A read issued in cycle t has its write in cycle t + 3, so no read may follow a read three cycles later.
  logic       rmw_active_q;
  logic       rmw_fresh_q;
  logic       rmw_clear_q;
  logic [6:0] rmw_index_q;
  logic [2:0] issue_history_q;
  logic       issue;

  assign issue = rmw_active_q && (rmw_clear_q || k_count_q != 5'd0) && !issue_history_q[2] && !k_request;
  assign k_pop = issue && !rmw_clear_q;

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      rmw_active_q    <= 1'b0;
      rmw_index_q     <= '0;
      issue_history_q <= '0;
    end else begin
      issue_history_q <= {issue_history_q[1:0], issue};
      if (update_start) begin
        rmw_active_q <= 1'b1;
        rmw_index_q  <= '0;
      end else if (issue) begin
        rmw_index_q  <= rmw_index_q + 7'd1;
        rmw_active_q <= rmw_index_q != 7'd70;
      end
    end
  end

  always_ff @(posedge centre_clk) begin
    if (update_start) begin
      rmw_fresh_q <= update_fresh;
      rmw_clear_q <= update_clear;
    end
  end

  // CENTRE MULTIPLIER
  // A sample is only taken once the weights are done, when no request or weight step can claim the multiplier.
  logic signed [31:0] multiplier_a;
  logic signed [31:0] multiplier_b;
  logic signed [55:0] product;   // full product >>> 8
  logic signed [31:0] error_q;

  always_ff @(posedge centre_clk) begin
    if (k_request) begin
      multiplier_a <= k_g;
      multiplier_b <= {3'd0, k_reciprocal};
    end else if (issue) begin
      multiplier_a <= k_queue_q[k_read_q];
      multiplier_b <= error_q;
    end else if (sample_request) begin
      multiplier_a <= 32'(sample_value);
      multiplier_b <= {8'd0, gain};
    end
  end

  mce_multiplier #(
    .A_WIDTH (32),
    .B_WIDTH (32),
    .DROP    (8)
  ) u_multiplier (
    .clk     (centre_clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  assign k_product = product[55:20];

  // TAGS ALONG THE MULTIPLIER
  logic [2:0]  rmw_tag_q;
  logic [6:0]  rmw_index_1;
  logic [6:0]  rmw_index_2;
  logic [6:0]  rmw_index_3;
  logic [6:0]  rmw_index_4;
  logic        sum_valid_q;
  logic [2:0]  sample_tag_q;

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      rmw_tag_q    <= '0;
      sum_valid_q  <= 1'b0;
      sample_tag_q <= '0;
    end else begin
      rmw_tag_q    <= {rmw_tag_q[1:0], issue};
      sum_valid_q  <= rmw_tag_q[2];
      sample_tag_q <= {sample_tag_q[1:0], sample_request && !issue && !k_request};
    end
  end

  always_ff @(posedge centre_clk) begin
    rmw_index_1 <= rmw_index_q;
    rmw_index_2 <= rmw_index_1;
    rmw_index_3 <= rmw_index_2;
    rmw_index_4 <= rmw_index_3;
  end

  // READ DATA
  logic [63:0] weight_word_q;

  always_ff @(posedge centre_clk) begin
    if (rmw_tag_q[1]) begin
      weight_word_q <= wmem_rdata;
    end
  end

  // WEIGHT UPDATE
  logic signed [31:0] weight_old;
  logic signed [47:0] weight_step;
  logic signed [31:0] weight_new;
  logic signed [31:0] weight_new_q;

  assign weight_old  = rmw_fresh_q ? 32'sd0 : weight_word_q[31:0];
  assign weight_step = rmw_clear_q ? 48'sd0 : 48'(signed'(product[55:20]));
  assign weight_new  = saturate(48'(weight_old) + weight_step);

  always_ff @(posedge centre_clk) begin
    if (rmw_tag_q[2]) begin
      weight_new_q <= weight_new;
    end
  end

  // MACRO REQUEST REGISTERS
  logic        request_ce_q;
  logic        request_we_q;
  logic [6:0]  request_addr_q;
  logic [63:0] request_wdata_q;

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      request_ce_q <= 1'b0;
      request_we_q <= 1'b0;
    end else begin
      request_ce_q <= issue || rmw_tag_q[2];
      request_we_q <= rmw_tag_q[2];
    end
  end

  // The score half of the word is written back as it was read.
  always_ff @(posedge centre_clk) begin
    if (rmw_tag_q[2]) begin
      request_addr_q  <= rmw_index_3;
      request_wdata_q <= {weight_word_q[63:32], weight_new};
    end else if (issue) begin
      request_addr_q  <= rmw_index_q;
    end
  end

  // X'W' SUM AND ERROR
  logic signed [39:0] weight_sum_q;
  logic signed [31:0] sample_error_q;
  logic               error_update;

  assign weight_index = rmw_index_4;
  assign error_update = error_seed || (sum_valid_q && rmw_index_4 == 7'd70);

  always_ff @(posedge centre_clk) begin
    if (update_start || error_seed) begin
      weight_sum_q <= '0;
    end else if (sum_valid_q && weight_x) begin
      weight_sum_q <= weight_sum_q + 40'(weight_new_q);
    end
  end

  logic               error_pending_q;

  always_ff @(posedge centre_clk) begin
    if (!rst_n) begin
      error_pending_q <= 1'b0;
      update_done     <= 1'b0;
      sample_done     <= 1'b0;
    end else begin
      error_pending_q <= error_update;
      update_done     <= error_pending_q;
      sample_done     <= sample_tag_q[2];
    end
  end

  always_ff @(posedge centre_clk) begin
    if (error_pending_q) begin
      error_q <= saturate(48'(signed'({sample_error_q, 8'd0})) - 48'(weight_sum_q));
    end
  end

  // ERROR FORMER
  logic [13:0]        sample_code_q;
  logic signed [47:0] scaled_sample;
  logic signed [47:0] ideal_level;

  always_ff @(posedge centre_clk) begin
    if (sample_request) begin
      sample_code_q <= sample_code;
    end
  end

  assign scaled_sample = 48'(signed'(product[39:0]));
  assign ideal_level   = {26'd0, sample_code_q, 8'd0};

  always_ff @(posedge centre_clk) begin
    if (sample_tag_q[2]) begin
      sample_error_q <= saturate(scaled_sample - 48'(offset) - ideal_level);
    end
  end

  // WEIGHT MACRO
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  always_comb begin
    if (busy) begin
      macro_ce    = request_ce_q;
      macro_we    = request_we_q;
      macro_addr  = request_addr_q;
      macro_wdata = request_wdata_q;
    end else if (select_wmem_ce) begin
      macro_ce    = 1'b1;
      macro_we    = select_wmem_we;
      macro_addr  = select_wmem_addr;
      macro_wdata = select_wmem_wdata;
    end else begin
      macro_ce    = host_wmem_ce;
      macro_we    = host_wmem_we;
      macro_addr  = host_wmem_addr;
      macro_wdata = host_wmem_wdata;
    end
  end

  mce_sram_128x64 u_weight_ram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (wmem_rdata)
  );

endmodule
