// Remap selector: scores the solved weights against their mean and retires the eight worst cells.
module mce_selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        pause,
  input  logic [70:0] observed,
  output logic        busy,
  output logic        done,

  // WEIGHT MACRO
  output logic        wmem_ce,
  output logic        wmem_we,
  output logic [6:0]  wmem_addr,
  output logic [63:0] wmem_wdata,
  input  logic [63:0] wmem_rdata,

  // SHADOW TABLE
  output logic        table_write,
  output logic [6:0]  table_cell,
  output logic [7:0]  table_data
);

  localparam logic [6:0] LAST_CELL  = 7'd70;
  localparam logic [5:0] LAST_PASS  = 6'd63;  // pass 63 retires the cells left over
  localparam logic [5:0] DIVIDE_STEPS = 6'd40;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_MEAN,
    PHASE_DIVIDE,
    PHASE_SCORE,
    PHASE_HOLD,
    PHASE_RANK,
    PHASE_PLACE
  } phase_t;

  typedef enum logic [1:0] {
    SCORE_ISSUE,
    SCORE_WAIT,
    SCORE_WRITE
  } score_step_t;

  // CLOCK GATE
  logic   gated_clk;
  logic   gate_enable;
  phase_t phase_q;
  logic   busy_q;
  logic   done_q;
  logic   wmem_ce_q;
  logic   table_write_q;

  // A selection paused between passes stops its clock once its last pulse outputs have cleared.
  assign gate_enable = ~rst_n | start | done_q | wmem_ce_q | table_write_q
                       | (busy_q & ~((phase_q == PHASE_HOLD) & pause));

  mce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // READ STREAM
  // One macro read a cycle. Stage 1 holds the address cycle, stage 2 the cycle
  // in which the macro drives its data, and stages 3 to 5 the ranking pipeline.
  logic        issue_q;
  logic [6:0]  cell_q;
  logic        read_now;
  logic        scores_kept_q;  // every word has held a score since the last core reset
  logic        last_pass;

  logic        stage1_valid_q;
  logic [6:0]  stage1_cell_q;
  logic        stage1_observed_q;
  logic        stage2_valid_q;
  logic [6:0]  stage2_cell_q;
  logic        stage2_observed_q;
  logic        stage3_valid_q;
  logic [6:0]  stage3_cell_q;
  logic        stage3_observed_q;
  logic [31:0] stage3_data_q;
  logic        stage4_valid_q;
  logic [6:0]  stage4_cell_q;
  logic [31:0] stage4_magnitude_q;
  logic        stage5_valid_q;
  logic [38:0] stage5_key_q;
  logic        stage5_above_q;
  logic        stream_empty;

  score_step_t score_step_q;
  logic        score_read;
  logic        score_write;

  assign score_read   = (phase_q == PHASE_SCORE) && (score_step_q == SCORE_ISSUE);
  assign score_write  = (phase_q == PHASE_SCORE) && (score_step_q == SCORE_WRITE);
  assign read_now     = issue_q || score_read;
  assign stream_empty = !issue_q && !stage1_valid_q && !stage2_valid_q && !stage3_valid_q
                        && !stage4_valid_q && !stage5_valid_q;

  logic [38:0] stage4_key;
  logic        ranking;
  logic [5:0]  pass_q;
  logic [38:0] previous_key_q;

  assign stage4_key = {stage4_magnitude_q, stage4_cell_q};
  assign ranking    = (phase_q == PHASE_RANK);
  assign last_pass  = (pass_q == LAST_PASS);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
      stage5_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= read_now;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      stage4_valid_q <= stage3_valid_q && ranking;
      stage5_valid_q <= stage4_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_cell_q      <= cell_q;
    stage1_observed_q  <= observed[cell_q];
    stage2_cell_q      <= stage1_cell_q;
    stage2_observed_q  <= stage1_observed_q;
    stage3_cell_q      <= stage2_cell_q;
    stage3_observed_q  <= stage2_observed_q;
    stage4_cell_q      <= stage3_cell_q;
    stage4_magnitude_q <= stage3_data_q[31] ? (~stage3_data_q + 32'd1) : stage3_data_q;
    stage5_key_q       <= stage4_key;
    stage5_above_q     <= (pass_q == 6'd0) || (stage4_key > previous_key_q);
    if (ranking) begin
      stage3_data_q <= wmem_rdata[63:32];
    end else begin
      stage3_data_q <= wmem_rdata[31:0];
    end
  end

  // MEAN OF THE OBSERVED WEIGHTS
  logic signed [39:0] sum_q;
  logic [6:0]         count_q;
  logic [39:0]        quotient_q;   // the dividend, shifted out as the quotient comes in
  logic [6:0]         remainder_q;
  logic [7:0]         remainder_shifted;
  logic               remainder_fits;
  logic [5:0]         divide_count_q;
  logic               negative_q;
  logic signed [32:0] mean_q;

  assign remainder_shifted = {remainder_q, quotient_q[39]};
  assign remainder_fits    = (remainder_shifted >= {1'b0, count_q});

  // SCORE
  logic signed [33:0] difference;
  logic [31:0]        score;

  assign difference = 34'(signed'(stage3_data_q)) - 34'(mean_q);

  always_comb begin
    if (difference[33:31] == 3'b000 || difference[33:31] == 3'b111) begin
      score = difference[31:0];
    end else if (difference[33]) begin
      score = 32'h80000000;
    end else begin
      score = 32'h7FFFFFFF;
    end
  end

  // RANKING
  logic [38:0] best_key_q;
  logic        best_found_q;
  logic        candidate;

  assign candidate = stage5_valid_q && stage5_above_q;

  // SEQUENCER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase_q        <= PHASE_IDLE;
      busy_q         <= 1'b0;
      done_q         <= 1'b0;
      issue_q        <= 1'b0;
      cell_q         <= 7'd0;
      score_step_q   <= SCORE_ISSUE;
      pass_q         <= 6'd0;
      best_found_q   <= 1'b0;
      divide_count_q <= 6'd0;
      scores_kept_q  <= 1'b0;
    end else begin
      done_q <= 1'b0;

      if (issue_q) begin
        cell_q <= cell_q + 7'd1;
        if (cell_q == LAST_CELL) begin
          issue_q <= 1'b0;
        end
      end

      if (ranking && candidate && (!best_found_q || (stage5_key_q < best_key_q))) begin
        best_found_q <= 1'b1;
      end

      case (phase_q)
        PHASE_IDLE: begin
          if (start) begin
            busy_q  <= 1'b1;
            phase_q <= PHASE_MEAN;
            issue_q <= 1'b1;
            cell_q  <= 7'd0;
          end
        end
        PHASE_MEAN: begin
          if (stream_empty) begin
            phase_q        <= PHASE_DIVIDE;
            divide_count_q <= DIVIDE_STEPS;
          end
        end
        PHASE_DIVIDE: begin
          divide_count_q <= divide_count_q - 6'd1;
          if (divide_count_q == 6'd0) begin
            phase_q      <= PHASE_SCORE;
            score_step_q <= SCORE_ISSUE;
            cell_q       <= 7'd0;
          end
        end
        PHASE_SCORE: begin
          case (score_step_q)
            SCORE_ISSUE: begin
              score_step_q <= SCORE_WAIT;
            end
            SCORE_WAIT: begin
              if (stage3_valid_q) begin
                score_step_q <= SCORE_WRITE;
              end
            end
            default: begin
              score_step_q <= SCORE_ISSUE;
              if (cell_q == LAST_CELL) begin
                phase_q       <= PHASE_HOLD;
                pass_q        <= 6'd0;
                scores_kept_q <= 1'b1;
              end else begin
                cell_q <= cell_q + 7'd1;
              end
            end
          endcase
        end
        PHASE_HOLD: begin
          if (!pause) begin
            phase_q      <= PHASE_RANK;
            issue_q      <= 1'b1;
            cell_q       <= 7'd0;
            best_found_q <= 1'b0;
          end
        end
        PHASE_RANK: begin
          if (stream_empty) begin
            if (last_pass) begin
              phase_q <= PHASE_IDLE;
              busy_q  <= 1'b0;
              done_q  <= 1'b1;
            end else begin
              phase_q <= PHASE_PLACE;
            end
          end
        end
        default: begin
          pass_q  <= pass_q + 6'd1;
          phase_q <= PHASE_HOLD;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge gated_clk) begin
    if (phase_q == PHASE_IDLE) begin
      sum_q   <= 40'sd0;
      count_q <= 7'd0;
    end else if (phase_q == PHASE_MEAN && stage3_valid_q && stage3_observed_q) begin
      sum_q   <= sum_q + 40'(signed'(stage3_data_q));
      count_q <= count_q + 7'd1;
    end

    if (phase_q == PHASE_MEAN) begin
      quotient_q  <= sum_q[39] ? 40'(-sum_q) : 40'(sum_q);
      remainder_q <= 7'd0;
      negative_q  <= sum_q[39];
    end else if (phase_q == PHASE_DIVIDE && divide_count_q != 6'd0) begin
      quotient_q  <= {quotient_q[38:0], remainder_fits};
      remainder_q <= remainder_fits ? 7'(remainder_shifted - {1'b0, count_q}) : remainder_shifted[6:0];
    end

    // A count of zero leaves every quotient bit set, so the mean is forced to 0.
    if (phase_q == PHASE_DIVIDE && divide_count_q == 6'd0) begin
      if (count_q == 7'd0) begin
        mean_q <= 33'sd0;
      end else if (negative_q) begin
        mean_q <= -$signed({1'b0, quotient_q[31:0]});
      end else begin
        mean_q <= $signed({1'b0, quotient_q[31:0]});
      end
    end

    if (candidate && (!best_found_q || (stage5_key_q < best_key_q))) begin
      best_key_q <= stage5_key_q;
    end

    if (phase_q == PHASE_PLACE) begin
      previous_key_q <= best_key_q;
    end
  end

  // OUTPUT REGISTERS
  logic        wmem_we_q;
  logic [6:0]  wmem_addr_q;
  logic [63:0] wmem_wdata_q;
  logic [6:0]  table_cell_q;
  logic [7:0]  table_data_q;
  logic        retire;
  logic        scoring;

  assign retire  = ranking && last_pass && candidate;
  assign scoring = (phase_q == PHASE_SCORE);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wmem_ce_q     <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      wmem_ce_q     <= read_now || score_write;
      table_write_q <= (phase_q == PHASE_PLACE) || retire;
    end
  end

  always_ff @(posedge gated_clk) begin
    wmem_we_q   <= score_write;
    wmem_addr_q <= cell_q;
    // The word is taken whole as the macro drives it, then its score half is
    // replaced: a new score if observed, else the kept one, or 0 after a reset.
    if (scoring && stage2_valid_q) begin
      wmem_wdata_q <= wmem_rdata;
    end else if (scoring && stage3_valid_q) begin
      if (stage3_observed_q) begin
        wmem_wdata_q[63:32] <= score;
      end else if (!scores_kept_q) begin
        wmem_wdata_q[63:32] <= 32'd0;
      end
    end
    if (phase_q == PHASE_PLACE) begin
      table_cell_q <= best_key_q[6:0];
      table_data_q <= {2'b10, pass_q};
    end else begin
      table_cell_q <= stage5_key_q[6:0];
      table_data_q <= {1'b0, 7'd127};
    end
  end

  assign busy        = busy_q;
  assign done        = done_q;
  assign wmem_ce     = wmem_ce_q;
  assign wmem_we     = wmem_we_q;
  assign wmem_addr   = wmem_addr_q;
  assign wmem_wdata  = wmem_wdata_q;
  assign table_write = table_write_q;
  assign table_cell  = table_cell_q;
  assign table_data  = table_data_q;

endmodule
