// Core-side control: handshake receiver, configuration copies, commands, swap control and host accesses.
module mce_core_ctrl #(
  // verilator lint_off UNUSEDPARAM
  parameter int LANES = 8  // the top level passes it to every unit; control needs no lane count
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,  // synchronous here, asynchronous in the synchronizers
  // verilator lint_on SYNCASYNCNET
  input  logic        fabric_in_reset,

  // HANDSHAKE FROM THE FABRIC
  input  logic        req_toggle,
  input  logic [1:0]  req_kind,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [14:0] req_addr,   // index bits above 8 are range-checked by the fabric
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0] req_wdata,
  input  logic [2:0]  req_ctrl,
  input  logic [23:0] req_gain,
  input  logic [31:0] req_offset,
  input  logic [3:0]  req_forget,
  input  logic [30:0] req_delta,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] req_align,  // reserved bits of ALIGN are always 0
  // verilator lint_on UNUSEDSIGNAL
  input  logic        req_align_written,
  input  logic [5:0]  req_command,
  output logic        ack_toggle,
  output logic [63:0] ack_rdata,
  output logic        ack_error,

  // CONFIGURATION COPIES
  output logic        lane0_enable,
  output logic        lane1_enable,
  output logic        pause,
  output logic [23:0] gain,
  output logic [31:0] offset,
  output logic [3:0]  forget_m,
  output logic [30:0] delta,
  output logic [5:0]  align_delay,
  output logic [3:0]  align_position,
  output logic [1:0]  lane0_offset,
  output logic [1:0]  lane1_offset,
  output logic        align_written,

  // COMMANDS
  output logic        capture_start,
  output logic        capture_discard,
  output logic        clear_errors,
  output logic        solve_start,
  output logic        swap,
  input  logic        muted_ahead,

  // REMAP TABLE
  output logic        table_write,
  output logic [6:0]  table_cell,
  output logic [7:0]  table_data,
  output logic [6:0]  table_read_cell,
  input  logic [7:0]  table_read_shadow,
  input  logic [7:0]  table_read_active,
  input  logic        select_table_write,
  input  logic [6:0]  select_table_cell,
  input  logic [7:0]  select_table_data,

  // CAPTURE
  input  logic        cadence_running,
  input  logic        lane0_ready,
  input  logic        lane1_ready,
  input  logic        align_valid,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        capture_fit,
  input  logic        err_overflow,
  input  logic        err_underflow,
  input  logic        err_valid_drop,
  input  logic [5:0]  level_min,
  input  logic [5:0]  level_max,
  output logic        host_capture_read,
  output logic        host_capture_write,
  output logic        host_capture_sample,
  output logic [8:0]  host_capture_word,
  output logic [63:0] host_capture_wdata,
  input  logic [63:0] host_capture_rdata,

  // SOLVER AND SELECTOR
  input  logic        solve_busy,
  input  logic        solve_done,
  input  logic [11:0] solve_updates,
  input  logic [31:0] solve_cycles,
  input  logic        select_busy,
  input  logic        select_done,
  output logic        host_wmem_ce,
  output logic        host_wmem_we,
  output logic [6:0]  host_wmem_addr,
  output logic [63:0] host_wmem_wdata,
  input  logic [63:0] wmem_rdata
);

  localparam logic [2:0] SPACE_SHADOW  = 3'd0;
  localparam logic [2:0] SPACE_ACTIVE  = 3'd1;
  localparam logic [2:0] SPACE_WEIGHTS = 3'd2;
  localparam logic [2:0] SPACE_CODES   = 3'd3;
  localparam logic [2:0] SPACE_SAMPLES = 3'd4;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_DECODE,
    STEP_COMMAND,
    STEP_WAIT,
    STEP_FETCH
  } step_t;

  typedef enum logic [1:0] {
    SOURCE_SHADOW,
    SOURCE_ACTIVE,
    SOURCE_WEIGHTS,
    SOURCE_CAPTURE
  } source_t;

  // REQUEST RECEIVER
  logic armed;
  logic request;

  mce_toggle_receiver u_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .toggle           (req_toggle),
    .other_in_reset   (fabric_in_reset),
    .armed            (armed),
    .change           (request)
  );

  // REQUEST CAPTURE
  logic [1:0]  request_kind_q;
  logic [2:0]  request_space_q;
  logic [8:0]  request_index_q;
  logic [63:0] request_wdata_q;
  logic [5:0]  request_command_q;
  logic        request_align_written_q;

  always_ff @(posedge clk) begin
    if (request) begin
      request_kind_q          <= req_kind;
      request_space_q         <= req_addr[14:12];
      request_index_q         <= req_addr[8:0];
      request_wdata_q         <= req_wdata;
      request_command_q       <= req_command;
      request_align_written_q <= req_align_written;
    end
  end

  // CONFIGURATION COPIES
  // Every transfer carries the last configuration that the fabric sent, so
  // loading it on each request is the same as loading it on configuration
  // transfers only, and keeps the load enable a pure function of the receiver.
  logic [2:0]  ctrl_q;
  logic [23:0] gain_q;
  logic [31:0] offset_q;
  logic [3:0]  forget_q;
  logic [30:0] delta_q;
  logic [13:0] align_q;  // lane 1 offset, lane 0 offset, p, D

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q   <= 3'd0;
      gain_q   <= 24'h000100;
      offset_q <= 32'd0;
      forget_q <= 4'd8;
      delta_q  <= 31'h10000000;
      align_q  <= 14'd0;
    end else if (request) begin
      ctrl_q   <= req_ctrl;
      gain_q   <= req_gain;
      offset_q <= req_offset;
      forget_q <= req_forget;
      delta_q  <= req_delta;
      align_q  <= {req_align[19:16], req_align[11:8], req_align[5:0]};
    end
  end

  assign lane0_enable   = ctrl_q[0];
  assign lane1_enable   = ctrl_q[1];
  assign pause          = ctrl_q[2];
  assign gain           = gain_q;
  assign offset         = offset_q;
  assign forget_m       = forget_q;
  assign delta          = delta_q;
  assign align_delay    = align_q[5:0];
  assign align_position = align_q[9:6];
  assign lane0_offset   = align_q[11:10];
  assign lane1_offset   = align_q[13:12];

  // REQUEST DECODE
  step_t   step_q;
  source_t source_q;
  logic    wait_q;
  logic    request_write;
  logic    space_table;
  logic    space_core;
  logic    decoding;
  logic    table_busy;
  logic    weights_busy;
  logic    capture_locked;
  logic    decode_error;
  logic    decode_answer;
  logic    decode_fetch;
  logic    host_table_write;
  logic    select_running;

  // The solver's done pulse starts the selector, whose busy rises a cycle later,
  // so every decision counts that pulse as a selection running.
  assign select_running = select_busy || solve_done;

  assign decoding      = (step_q == STEP_DECODE) && armed;
  assign request_write = request_kind_q[1];
  assign space_table   = (request_space_q == SPACE_SHADOW) || (request_space_q == SPACE_ACTIVE);
  assign space_core    = (request_space_q > SPACE_SAMPLES);

  assign table_busy     = request_write && select_running;
  assign weights_busy   = solve_busy || select_running;
  assign capture_locked = capture_busy || solve_busy || select_running;

  always_comb begin
    decode_error     = 1'b0;
    decode_fetch     = 1'b0;
    host_table_write = 1'b0;
    case (request_space_q)
      SPACE_SHADOW: begin
        decode_error     = table_busy;
        decode_fetch     = !request_write;
        host_table_write = decoding && request_write && !select_running && (request_kind_q != 2'd0);
      end
      SPACE_ACTIVE: begin
        decode_fetch = 1'b1;
      end
      SPACE_WEIGHTS: begin
        decode_error = weights_busy;
        decode_fetch = !weights_busy;
      end
      SPACE_CODES, SPACE_SAMPLES: begin
        decode_error = capture_locked;
        decode_fetch = !capture_locked;
      end
      default: begin
        decode_fetch = 1'b0;
      end
    endcase
  end

  // A table write, a refused access or a core register read is answered at once.
  assign decode_answer = decoding && (request_kind_q != 2'd0) && !(decode_fetch && !decode_error);

  // CORE REGISTERS
  logic        refused_q;
  logic        select_done_q;
  logic        holdoff_q;
  logic        swap_pending_q;
  logic        swap_at_once_q;
  logic [31:0] status;
  logic [31:0] core_register;

  assign status = {12'd0, refused_q, err_valid_drop, err_underflow, err_overflow, 3'd0,
                   ctrl_q[2], holdoff_q, swap_pending_q, select_done_q, select_running, solve_busy,
                   capture_fit, capture_done, capture_busy, align_valid, lane1_ready, lane0_ready,
                   cadence_running};

  always_comb begin
    case (request_index_q[1:0])
      2'd0: core_register = status;
      2'd1: core_register = {18'd0, level_max, 2'd0, level_min};
      2'd2: core_register = {20'd0, solve_updates};
      default: core_register = solve_cycles;
    endcase
  end

  // COMMAND SEQUENCE
  // Bits of one write are taken one at a time, three cycles apart, so that each
  // decision sees the busy flags that the one before it has set.
  logic [4:0] command_left_q;  // discard, capture start, solve start, swap, clear errors
  logic       command_at_once_q;
  logic [1:0] command_gap_q;
  logic       stepping;
  logic       do_discard;
  logic       do_capture;
  logic       do_solve;
  logic       do_swap;
  logic       do_clear;
  logic       accept_discard;
  logic       accept_capture;
  logic       accept_solve;
  logic       refuse;
  logic       command_finished;

  assign stepping         = (step_q == STEP_COMMAND) && armed && (command_gap_q == 2'd0);
  assign command_finished = stepping && (command_left_q == 5'd0);

  assign do_discard = stepping && command_left_q[0];
  assign do_capture = stepping && (command_left_q[1:0] == 2'b10);
  assign do_solve   = stepping && (command_left_q[2:0] == 3'b100);
  assign do_swap    = stepping && (command_left_q[3:0] == 4'b1000);
  assign do_clear   = stepping && (command_left_q == 5'b10000);

  assign accept_discard = do_discard && !solve_busy && !select_running;
  assign accept_capture = do_capture && cadence_running && !capture_busy && !solve_busy && !select_running;
  assign accept_solve   = do_solve && capture_fit && !capture_busy && !solve_busy && !select_running;
  assign refuse         = (do_discard && !accept_discard) || (do_capture && !accept_capture) || (do_solve && !accept_solve);

  // SWAP CONTROL
  logic swap_fire;

  assign swap_fire = swap_pending_q && !holdoff_q && (swap_at_once_q || muted_ahead);

  // SEQUENCER
  logic answer;
  logic fetch_answer;

  assign fetch_answer = (step_q == STEP_FETCH) && armed;
  assign answer       = decode_answer || fetch_answer || command_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q            <= STEP_IDLE;
      source_q          <= SOURCE_SHADOW;
      wait_q            <= 1'b0;
      command_left_q    <= 5'd0;
      command_at_once_q <= 1'b0;
      command_gap_q     <= 2'd0;
    end else if (!armed) begin
      step_q <= STEP_IDLE;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (request) begin
            step_q <= STEP_DECODE;
          end
        end
        STEP_DECODE: begin
          command_left_q    <= {request_command_q[5], request_command_q[2], request_command_q[1],
                                request_command_q[0], request_command_q[4]};
          command_at_once_q <= request_command_q[3];
          command_gap_q     <= 2'd0;
          if (request_kind_q == 2'd0) begin
            step_q <= STEP_COMMAND;
          end else if (decode_answer) begin
            step_q <= STEP_IDLE;
          end else if (space_table) begin
            source_q <= (request_space_q == SPACE_ACTIVE) ? SOURCE_ACTIVE : SOURCE_SHADOW;
            wait_q   <= 1'b1;
            step_q   <= STEP_WAIT;
          end else if (request_space_q == SPACE_WEIGHTS) begin
            source_q <= SOURCE_WEIGHTS;
            wait_q   <= 1'b0;
            step_q   <= STEP_WAIT;
          end else begin
            source_q <= SOURCE_CAPTURE;
            wait_q   <= 1'b1;
            step_q   <= STEP_WAIT;
          end
        end
        STEP_COMMAND: begin
          if (command_finished) begin
            step_q <= STEP_IDLE;
          end else if (command_gap_q != 2'd0) begin
            command_gap_q <= command_gap_q - 2'd1;
          end else begin
            command_left_q <= command_left_q & (command_left_q - 5'd1);
            command_gap_q  <= 2'd2;
          end
        end
        STEP_WAIT: begin
          wait_q <= 1'b0;
          if (!wait_q) begin
            step_q <= STEP_FETCH;
          end
        end
        default: begin
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // Read data and error are loaded with the toggle and then held, so the fabric
  // samples them well after they have settled.
  logic        ack_toggle_q;
  logic [63:0] ack_rdata_q;
  logic        ack_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle_q <= 1'b0;
    end else if (answer) begin
      ack_toggle_q <= ~ack_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_answer) begin
      ack_error_q <= 1'b0;
      case (source_q)
        SOURCE_SHADOW:  ack_rdata_q <= {56'd0, table_read_shadow};
        SOURCE_ACTIVE:  ack_rdata_q <= {56'd0, table_read_active};
        SOURCE_WEIGHTS: ack_rdata_q <= wmem_rdata;
        default:        ack_rdata_q <= host_capture_rdata;
      endcase
    end else if (decode_answer || command_finished) begin
      ack_error_q <= decode_answer && decode_error;
      ack_rdata_q <= {32'd0, core_register};
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign ack_rdata  = ack_rdata_q;
  assign ack_error  = ack_error_q;

  // COMMAND PULSES AND STICKY STATUS
  logic capture_start_q;
  logic capture_discard_q;
  logic clear_errors_q;
  logic solve_start_q;
  logic swap_q;
  logic align_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_start_q   <= 1'b0;
      capture_discard_q <= 1'b0;
      clear_errors_q    <= 1'b0;
      solve_start_q     <= 1'b0;
      swap_q            <= 1'b0;
      align_written_q   <= 1'b0;
      refused_q         <= 1'b0;
      select_done_q     <= 1'b0;
      holdoff_q         <= 1'b0;
      swap_pending_q    <= 1'b0;
      swap_at_once_q    <= 1'b0;
    end else begin
      capture_start_q   <= accept_capture;
      capture_discard_q <= accept_discard;
      clear_errors_q    <= do_clear;
      solve_start_q     <= accept_solve;
      swap_q            <= swap_fire;
      align_written_q   <= decoding && (request_kind_q == 2'd0) && request_align_written_q;

      if (do_clear) begin
        refused_q <= 1'b0;
      end else if (refuse) begin
        refused_q <= 1'b1;
      end

      if (accept_capture || accept_solve) begin
        select_done_q <= 1'b0;
      end else if (select_done) begin
        select_done_q <= 1'b1;
      end

      if (accept_capture) begin
        holdoff_q <= 1'b1;
      end else if (select_done || accept_discard) begin
        holdoff_q <= 1'b0;
      end

      if (do_swap) begin
        swap_pending_q <= 1'b1;
        swap_at_once_q <= command_at_once_q;
      end else if (swap_fire) begin
        swap_pending_q <= 1'b0;
      end
    end
  end

  assign capture_start   = capture_start_q;
  assign capture_discard = capture_discard_q;
  assign clear_errors    = clear_errors_q;
  assign solve_start     = solve_start_q;
  assign swap            = swap_q;
  assign align_written   = align_written_q;

  // SHADOW TABLE PORT
  // The selector has the port whenever it writes. Host writes are refused while
  // it runs, so the two never meet.
  logic       table_write_q;
  logic [6:0] table_cell_q;
  logic [7:0] table_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_q     <= 1'b0;
      table_cell_q      <= 7'd0;
      table_data_q      <= 8'd0;
    end else begin
      table_write_q <= select_table_write || host_table_write;
      if (select_table_write) begin
        table_cell_q <= select_table_cell;
        table_data_q <= select_table_data;
      end else if (host_table_write) begin
        table_cell_q <= request_index_q[6:0];
        table_data_q <= request_wdata_q[7:0];
      end
    end
  end

  assign table_write     = table_write_q;
  assign table_cell      = table_cell_q;
  assign table_data      = table_data_q;
  assign table_read_cell = request_index_q[6:0];

  // WEIGHT AND CAPTURE PORTS
  // Address and data come straight from the request registers, which hold
  // still until the next request. Only the strobes have their own flops.
  logic weights_go;
  logic capture_go;
  logic wmem_ce_q;
  logic capture_read_q;
  logic capture_write_q;

  assign weights_go = decoding && (request_kind_q != 2'd0) && (request_space_q == SPACE_WEIGHTS) && !weights_busy;
  assign capture_go = decoding && (request_kind_q != 2'd0) && !space_table && !space_core
                      && (request_space_q != SPACE_WEIGHTS) && !capture_locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wmem_ce_q       <= 1'b0;
      capture_read_q  <= 1'b0;
      capture_write_q <= 1'b0;
    end else begin
      wmem_ce_q       <= weights_go;
      capture_read_q  <= capture_go && !request_write;
      capture_write_q <= capture_go && request_write;
    end
  end

  assign host_wmem_ce        = wmem_ce_q;
  assign host_wmem_we        = request_write;
  assign host_wmem_addr      = request_index_q[6:0];
  assign host_wmem_wdata     = request_wdata_q;
  assign host_capture_read   = capture_read_q;
  assign host_capture_write  = capture_write_q;
  assign host_capture_sample = (request_space_q == SPACE_SAMPLES);
  assign host_capture_word   = request_index_q;
  assign host_capture_wdata  = request_wdata_q;

endmodule
