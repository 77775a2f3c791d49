// ---------------------------------------------------------------------------
// sym_timer.sv  symbol counter, strobe alignment and superframe position
// ---------------------------------------------------------------------------

module sym_timer (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        sym_strobe,
  input  logic        sf_load,
  input  logic [8:0]  sf_value,
  output logic        symbol_start,
  output logic [14:0] symbol_cycle,
  output logic        sample_tick,
  output logic [2:0]  sample_phase,
  output logic        symbol_sync,
  output logic [8:0]  superframe_pos,
  output logic        strobe_realign
);

  localparam logic [14:0] LAST_CYCLE     = 15'd22079;
  localparam logic [14:0] WINDOW_FIRST   = 15'd22071;
  localparam logic [14:0] REALIGN_TARGET = 15'd22076;
  localparam logic [8:0]  SYNC_POSITION  = 9'd256;

  // ---------------------------------------------------------------------------
  // Strobe edge
  // ---------------------------------------------------------------------------

  logic strobe_synced;
  logic strobe_previous;
  logic strobe_rise;

  // The synchronizer and the previous level reset high, so a strobe that is
  // already high at the release is not taken as a rising edge. A strobe must
  // be sampled low after the release before its next rise counts.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_strobe_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (sym_strobe),
    .q     (strobe_synced)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      strobe_previous <= 1'b1;
    end else begin
      strobe_previous <= strobe_synced;
    end
  end

  assign strobe_rise = strobe_synced & ~strobe_previous;

  // ---------------------------------------------------------------------------
  // Symbol counter
  // ---------------------------------------------------------------------------

  // The expected detection is cycle 22,075 and the window spans 22,071 to
  // 22,079. Outside it the counter is loaded so that the detection cycle
  // becomes 22,075 plus the detection's sample phase taken in -2..2, which is
  // the move by the multiple of five nearest to -d and keeps the sample phase.
  logic        in_window;
  logic        realign;
  logic        wrap;
  logic [14:0] realign_value;
  logic [14:0] cycle_next;
  logic [2:0]  phase_next;

  assign realign = strobe_rise & ~in_window;
  assign wrap    = (symbol_cycle == LAST_CYCLE);

  always_comb begin
    case (sample_phase)
      3'd1:    realign_value = REALIGN_TARGET + 15'd1;
      3'd2:    realign_value = REALIGN_TARGET + 15'd2;
      3'd3:    realign_value = REALIGN_TARGET - 15'd2;
      3'd4:    realign_value = REALIGN_TARGET - 15'd1;
      default: realign_value = REALIGN_TARGET;
    endcase
  end

  always_comb begin
    if (realign) begin
      cycle_next = realign_value;
    end else if (wrap) begin
      cycle_next = 15'd0;
    end else begin
      cycle_next = symbol_cycle + 15'd1;
    end
  end

  assign phase_next = (sample_phase == 3'd4) ? 3'd0 : sample_phase + 3'd1;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      symbol_cycle   <= 15'd0;
      sample_phase   <= 3'd0;
      symbol_start   <= 1'b1;
      sample_tick    <= 1'b1;
      in_window      <= 1'b0;
      strobe_realign <= 1'b0;
    end else begin
      symbol_cycle   <= cycle_next;
      sample_phase   <= phase_next;
      symbol_start   <= wrap;
      sample_tick    <= (sample_phase == 3'd4);
      in_window      <= (cycle_next >= WINDOW_FIRST);
      strobe_realign <= realign;
    end
  end

  // ---------------------------------------------------------------------------
  // Superframe position
  // ---------------------------------------------------------------------------

  // A load waits for the next boundary. A load in the last cycle of a symbol
  // still reaches the boundary at the end of that cycle.
  logic       load_pending;
  logic [8:0] load_value;
  logic [8:0] position_next;

  always_comb begin
    if (sf_load) begin
      position_next = sf_value;
    end else if (load_pending) begin
      position_next = load_value;
    end else if (superframe_pos == SYNC_POSITION) begin
      position_next = 9'd0;
    end else begin
      position_next = superframe_pos + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_pending   <= 1'b0;
      load_value     <= 9'd0;
      superframe_pos <= 9'd0;
      symbol_sync    <= 1'b0;
    end else if (wrap) begin
      load_pending   <= 1'b0;
      superframe_pos <= position_next;
      symbol_sync    <= (position_next == SYNC_POSITION);
    end else if (sf_load) begin
      load_pending   <= 1'b1;
      load_value     <= sf_value;
    end
  end

endmodule
