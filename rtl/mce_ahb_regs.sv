// AHB-Lite register block on the fabric clock, with the request side of the core handshake.
module mce_ahb_regs #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,  // synchronous here, asynchronous in the synchronizers
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,

  // AHB-LITE SLAVE
  input  logic        hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] haddr,   // word aligned: bits 1:0 are not decoded
  input  logic [1:0]  htrans,  // SEQ and NONSEQ are treated alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // HANDSHAKE TO THE CORE
  input  logic        core_in_reset,
  output logic        req_toggle,
  output logic [1:0]  req_kind,
  output logic [14:0] req_addr,
  output logic [63:0] req_wdata,
  output logic [2:0]  req_ctrl,
  output logic [23:0] req_gain,
  output logic [31:0] req_offset,
  output logic [3:0]  req_forget,
  output logic [30:0] req_delta,
  output logic [19:0] req_align,
  output logic        req_align_written,
  output logic [5:0]  req_command,
  input  logic        ack_toggle,
  input  logic [63:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_WRITE  = 2'd2;

  localparam logic [2:0] SPACE_CORE  = 3'd5;

  localparam logic [31:0] BUILD_VALUE = {8'h4D, 8'd71, 8'd8, 4'd0, 4'(LANES)};

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_BUILD,
    TARGET_CTRL,
    TARGET_GAIN,
    TARGET_OFFSET,
    TARGET_FORGET,
    TARGET_DELTA,
    TARGET_ALIGN,
    TARGET_COMMAND,
    TARGET_LINK,
    TARGET_IND_ADDR,
    TARGET_IND_HI,
    TARGET_IND_LO,
    TARGET_CORE
  } target_t;

  // Data phase: IDLE, WRITE and ERROR_END drive hreadyout high.
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_ERROR,
    PHASE_ERROR_END,
    PHASE_HOLD,
    PHASE_QUEUE,
    PHASE_CORE
  } phase_t;

  // CORE LINK
  logic armed;
  logic ack_change;
  logic [2:0] fresh_q;
  logic core_known_in_reset;

  mce_toggle_receiver u_ack (
    .clk              (hclk),
    .rst_n            (rst_n),
    .toggle           (ack_toggle),
    .other_in_reset   (core_in_reset),
    .armed            (armed),
    .change           (ack_change)
  );

  // After our own reset the receiver stays unarmed for three cycles while its
  // synchronizers refill. Only a core reset seen after that gives an immediate ERROR.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      fresh_q <= 3'b000;
    end else begin
      fresh_q <= {fresh_q[1:0], 1'b1};
    end
  end

  assign core_known_in_reset = ~armed & fresh_q[2];

  // ADDRESS DECODE
  target_t target;
  logic    access;
  logic    size_ok;
  logic    target_config;
  logic    target_writable;
  logic    target_core_access;

  always_comb begin
    target = TARGET_NONE;
    if (haddr[11:7] == 5'd0) begin
      case (haddr[6:2])
        5'h00: target = TARGET_BUILD;
        5'h01: target = TARGET_CTRL;
        5'h02: target = TARGET_GAIN;
        5'h03: target = TARGET_OFFSET;
        5'h04: target = TARGET_FORGET;
        5'h05: target = TARGET_DELTA;
        5'h06: target = TARGET_ALIGN;
        5'h07: target = TARGET_COMMAND;
        5'h08: target = TARGET_LINK;
        5'h0C: target = TARGET_IND_ADDR;
        5'h0D: target = TARGET_IND_HI;
        5'h0E: target = TARGET_IND_LO;
        5'h10: target = TARGET_CORE;
        5'h11: target = TARGET_CORE;
        5'h12: target = TARGET_CORE;
        5'h13: target = TARGET_CORE;
        default: target = TARGET_NONE;
      endcase
    end
  end

  assign access             = hsel & htrans[1] & hready;
  assign size_ok            = (hsize == 3'd2);
  assign target_config      = (target >= TARGET_CTRL) && (target <= TARGET_COMMAND);
  assign target_writable    = target_config || (target == TARGET_IND_ADDR) || (target == TARGET_IND_HI);
  assign target_core_access = (target == TARGET_IND_LO) || ((target == TARGET_CORE) && !hwrite);

  // DATA PHASE STATE
  phase_t     phase_q;
  phase_t     phase_next;
  target_t    data_target_q;
  logic       data_write_q;
  logic [1:0] data_core_index_q;
  logic       data_config;
  logic       data_command;
  logic       hreadyout_q;
  logic       hresp_q;
  logic [31:0] hrdata_q;

  assign data_config  = (data_target_q >= TARGET_CTRL) && (data_target_q <= TARGET_COMMAND);
  assign data_command = (data_target_q == TARGET_COMMAND);

  // REGISTER BANK
  logic        bank_clk;
  logic        bank_enable;
  logic [2:0]  ctrl_q;
  logic [23:0] gain_q;
  logic [31:0] offset_q;
  logic [3:0]  forget_q;
  logic [30:0] delta_q;
  logic [5:0]  align_delay_q;
  logic [3:0]  align_position_q;
  logic [1:0]  align_lane0_q;
  logic [1:0]  align_lane1_q;
  logic [10:0] index_q;
  logic [2:0]  space_q;
  logic        auto_increment_q;
  logic [31:0] indirect_high_q;

  logic commit;
  logic write_ctrl;
  logic write_gain;
  logic write_offset;
  logic write_forget;
  logic write_delta;
  logic write_align;
  logic write_indirect_address;
  logic write_indirect_high;

  assign commit                 = (phase_q == PHASE_WRITE);
  assign write_ctrl             = commit && (data_target_q == TARGET_CTRL);
  assign write_gain             = commit && (data_target_q == TARGET_GAIN);
  assign write_offset           = commit && (data_target_q == TARGET_OFFSET);
  assign write_forget           = commit && (data_target_q == TARGET_FORGET);
  assign write_delta            = commit && (data_target_q == TARGET_DELTA);
  assign write_align            = commit && (data_target_q == TARGET_ALIGN);
  assign write_indirect_address = commit && (data_target_q == TARGET_IND_ADDR);
  assign write_indirect_high    = commit && (data_target_q == TARGET_IND_HI);

  // Register values including a write that commits in this cycle. The read mux
  // and the transfer fields use these, so a read right behind a write sees it.
  logic [2:0]  ctrl_view;
  logic [23:0] gain_view;
  logic [31:0] offset_view;
  logic [3:0]  forget_view;
  logic [30:0] delta_view;
  logic [5:0]  align_delay_view;
  logic [3:0]  align_position_view;
  logic [1:0]  align_lane0_view;
  logic [1:0]  align_lane1_view;
  logic [10:0] index_view;
  logic [2:0]  space_view;
  logic        auto_increment_view;
  logic [31:0] indirect_high_view;

  assign ctrl_view           = write_ctrl ? hwdata[2:0] : ctrl_q;
  assign gain_view           = write_gain ? hwdata[23:0] : gain_q;
  assign offset_view         = write_offset ? hwdata : offset_q;
  assign forget_view         = !write_forget ? forget_q : (hwdata[3] ? hwdata[3:0] : 4'd8);
  assign delta_view          = write_delta ? hwdata[30:0] : delta_q;
  assign align_delay_view    = write_align ? hwdata[5:0] : align_delay_q;
  assign align_position_view = write_align ? hwdata[11:8] : align_position_q;
  assign align_lane0_view    = write_align ? hwdata[17:16] : align_lane0_q;
  assign align_lane1_view    = write_align ? hwdata[19:18] : align_lane1_q;
  assign index_view          = write_indirect_address ? hwdata[10:0] : index_q;
  assign space_view          = write_indirect_address ? hwdata[14:12] : space_q;
  assign auto_increment_view = write_indirect_address ? hwdata[16] : auto_increment_q;
  assign indirect_high_view  = write_indirect_high ? hwdata : indirect_high_q;

  // INDIRECT RANGE CHECK
  logic range_error;

  always_comb begin
    case (space_view)
      3'd0: range_error = (index_view > 11'd70);
      3'd1: range_error = (index_view > 11'd70) || hwrite;
      3'd2: range_error = (index_view > 11'd70);
      3'd3: range_error = (index_view > 11'd511);
      3'd4: range_error = (index_view > 11'd511);
      default: range_error = 1'b1;
    endcase
  end

  // TRANSFERS
  logic in_flight_q;
  logic in_flight_next;
  logic config_dirty_q;
  logic abandon;
  logic commit_config;
  logic config_start;
  logic core_start;
  logic start_transfer;
  logic core_done;
  logic core_okay;
  logic step_index;
  logic latch_high;
  logic req_toggle_q;

  assign abandon        = in_flight_q & ~armed;
  assign commit_config  = commit & data_config;
  assign config_start   = armed & ~in_flight_q & (commit_config | config_dirty_q);
  assign core_start     = (phase_q == PHASE_QUEUE) & armed & ~in_flight_q & ~config_dirty_q;
  assign start_transfer = config_start | core_start;
  assign in_flight_next = start_transfer | (in_flight_q & ~ack_change & ~abandon);

  assign core_done  = (phase_q == PHASE_CORE) & ack_change;
  assign core_okay  = core_done & ~ack_error;
  assign step_index = core_okay & (data_target_q == TARGET_IND_LO) & auto_increment_q;
  assign latch_high = core_okay & (data_target_q == TARGET_IND_LO) & ~data_write_q;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      in_flight_q    <= 1'b0;
      config_dirty_q <= 1'b1;
      req_toggle_q   <= 1'b0;
    end else begin
      in_flight_q  <= in_flight_next;
      req_toggle_q <= req_toggle_q ^ start_transfer;
      if (!armed) begin
        config_dirty_q <= 1'b1;
      end else if (config_start) begin
        config_dirty_q <= 1'b0;
      end
    end
  end

  // ADDRESS PHASE OUTCOME
  phase_t address_next;

  always_comb begin
    if (!size_ok || (target == TARGET_NONE)) begin
      address_next = PHASE_ERROR;
    end else if (target_core_access && (core_known_in_reset || ((target == TARGET_IND_LO) && range_error))) begin
      address_next = PHASE_ERROR;
    end else if (target_core_access) begin
      address_next = PHASE_QUEUE;
    end else if (hwrite && (target == TARGET_COMMAND) && core_known_in_reset) begin
      address_next = PHASE_ERROR;
    end else if (hwrite && target_config && (in_flight_next || ((target == TARGET_COMMAND) && !armed))) begin
      address_next = PHASE_HOLD;
    end else if (hwrite && target_writable) begin
      address_next = PHASE_WRITE;
    end else begin
      address_next = PHASE_IDLE;
    end
  end

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_ERROR: begin
        phase_next = PHASE_ERROR_END;
      end
      PHASE_HOLD: begin
        if (data_command && core_known_in_reset) begin
          phase_next = PHASE_ERROR;
        end else if (!in_flight_next && (armed || !data_command)) begin
          phase_next = PHASE_WRITE;
        end
      end
      PHASE_QUEUE: begin
        if (core_known_in_reset) begin
          phase_next = PHASE_ERROR;
        end else if (core_start) begin
          phase_next = PHASE_CORE;
        end
      end
      PHASE_CORE: begin
        if (abandon) begin
          phase_next = PHASE_ERROR;
        end else if (ack_change) begin
          phase_next = ack_error ? PHASE_ERROR : PHASE_IDLE;
        end
      end
      default: begin
        phase_next = access ? address_next : PHASE_IDLE;
      end
    endcase
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (target)
      TARGET_BUILD:    read_value = BUILD_VALUE;
      TARGET_CTRL:     read_value = {29'd0, ctrl_view};
      TARGET_GAIN:     read_value = {8'd0, gain_view};
      TARGET_OFFSET:   read_value = offset_view;
      TARGET_FORGET:   read_value = {28'd0, forget_view};
      TARGET_DELTA:    read_value = {1'b0, delta_view};
      TARGET_ALIGN:    read_value = {12'd0, align_lane1_view, align_lane0_view, 4'd0, align_position_view, 2'd0, align_delay_view};
      TARGET_LINK:     read_value = {30'd0, ~armed, in_flight_q | start_transfer};
      TARGET_IND_ADDR: read_value = {15'd0, auto_increment_view, 1'b0, space_view, 1'b0, index_view};
      TARGET_IND_HI:   read_value = indirect_high_view;
      default:         read_value = 32'd0;
    endcase
  end

  // AHB OUTPUT REGISTERS
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      phase_q           <= PHASE_IDLE;
      data_target_q     <= TARGET_NONE;
      data_write_q      <= 1'b0;
      data_core_index_q <= 2'd0;
      hreadyout_q       <= 1'b1;
      hresp_q           <= 1'b0;
      hrdata_q          <= 32'd0;
    end else begin
      phase_q     <= phase_next;
      hreadyout_q <= (phase_next == PHASE_IDLE) || (phase_next == PHASE_WRITE) || (phase_next == PHASE_ERROR_END);
      hresp_q     <= (phase_next == PHASE_ERROR) || (phase_next == PHASE_ERROR_END);
      if (access && hreadyout_q) begin
        data_target_q     <= target;
        data_write_q      <= hwrite;
        data_core_index_q <= haddr[3:2];
      end
      if (access && hreadyout_q && !hwrite) begin
        hrdata_q <= read_value;
      end else if (core_done && !data_write_q) begin
        hrdata_q <= ack_rdata[31:0];
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;
  assign hrdata    = hrdata_q;

  // REGISTER BANK CLOCK GATE
  assign bank_enable = ~rst_n | (phase_q != PHASE_IDLE) | in_flight_q | config_dirty_q;

  mce_clock_gate u_bank_gate (
    .clk         (hclk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      ctrl_q           <= 3'd0;
      gain_q           <= 24'h000100;
      offset_q         <= 32'd0;
      forget_q         <= 4'd8;
      delta_q          <= 31'h10000000;
      align_delay_q    <= 6'd0;
      align_position_q <= 4'd0;
      align_lane0_q    <= 2'd0;
      align_lane1_q    <= 2'd0;
      index_q          <= 11'd0;
      space_q          <= 3'd0;
      auto_increment_q <= 1'b0;
      indirect_high_q  <= 32'd0;
    end else begin
      ctrl_q           <= ctrl_view;
      gain_q           <= gain_view;
      offset_q         <= offset_view;
      forget_q         <= forget_view;
      delta_q          <= delta_view;
      align_delay_q    <= align_delay_view;
      align_position_q <= align_position_view;
      align_lane0_q    <= align_lane0_view;
      align_lane1_q    <= align_lane1_view;
      space_q          <= space_view;
      auto_increment_q <= auto_increment_view;
      if (step_index) begin
        index_q <= index_q + 11'd1;
      end else begin
        index_q <= index_view;
      end
      if (latch_high) begin
        indirect_high_q <= ack_rdata[63:32];
      end else begin
        indirect_high_q <= indirect_high_view;
      end
    end
  end

  // HELD REQUEST FIELDS
  // These change only when req_toggle changes, and a reset leaves them alone, so
  // the core never samples a field that is moving.
  logic [1:0]  held_kind_q;
  logic [2:0]  held_space_q;
  logic [10:0] held_index_q;
  logic [63:0] held_wdata_q;
  logic [2:0]  held_ctrl_q;
  logic [23:0] held_gain_q;
  logic [31:0] held_offset_q;
  logic [3:0]  held_forget_q;
  logic [30:0] held_delta_q;
  logic [5:0]  held_align_delay_q;
  logic [3:0]  held_align_position_q;
  logic [1:0]  held_align_lane0_q;
  logic [1:0]  held_align_lane1_q;
  logic        held_align_written_q;
  logic [5:0]  held_command_q;

  always_ff @(posedge bank_clk) begin
    if (config_start) begin
      held_kind_q           <= KIND_CONFIG;
      held_ctrl_q           <= ctrl_view;
      held_gain_q           <= gain_view;
      held_offset_q         <= offset_view;
      held_forget_q         <= forget_view;
      held_delta_q          <= delta_view;
      held_align_delay_q    <= align_delay_view;
      held_align_position_q <= align_position_view;
      held_align_lane0_q    <= align_lane0_view;
      held_align_lane1_q    <= align_lane1_view;
      held_align_written_q  <= commit_config && (data_target_q == TARGET_ALIGN);
      held_command_q        <= (commit_config && data_command) ? hwdata[5:0] : 6'd0;
      held_space_q          <= 3'd0;
      held_index_q          <= 11'd0;
      held_wdata_q          <= 64'd0;
    end else if (core_start) begin
      held_kind_q          <= data_write_q ? KIND_WRITE : KIND_READ;
      held_align_written_q <= 1'b0;
      held_command_q       <= 6'd0;
      if (data_target_q == TARGET_IND_LO) begin
        held_space_q <= space_q;
        held_index_q <= index_q;
      end else begin
        held_space_q <= SPACE_CORE;
        held_index_q <= {9'd0, data_core_index_q};
      end
      held_wdata_q <= {indirect_high_q, hwdata};
    end
  end

  assign req_toggle        = req_toggle_q;
  assign req_kind          = held_kind_q;
  assign req_addr          = {held_space_q, 1'b0, held_index_q};
  assign req_wdata         = held_wdata_q;
  assign req_ctrl          = held_ctrl_q;
  assign req_gain          = held_gain_q;
  assign req_offset        = held_offset_q;
  assign req_forget        = held_forget_q;
  assign req_delta         = held_delta_q;
  assign req_align         = {held_align_lane1_q, held_align_lane0_q, 4'd0, held_align_position_q, 2'd0, held_align_delay_q};
  assign req_align_written = held_align_written_q;
  assign req_command       = held_command_q;

endmodule
