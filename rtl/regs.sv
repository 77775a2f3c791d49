// ---------------------------------------------------------------------------
// regs.sv  configuration and status registers, band table
// ---------------------------------------------------------------------------

module regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  // ring requests
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [14:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  input  logic        ack_seen,
  // timing
  input  logic        symbol_start,
  input  logic [8:0]  superframe_pos,
  output logic        sf_load,
  output logic [8:0]  sf_value,
  // status events
  input  logic        transform_late,
  input  logic        burst_late,
  input  logic        strobe_realign,
  input  logic        point_drop,
  input  logic        update_overrun,
  input  logic        fifo_overflow,
  // configuration
  output logic [15:0] gain,
  output logic [87:0] band_first,
  output logic [87:0] band_last,
  output logic [7:0]  band_enable,
  output logic [10:0] tone_count,
  output logic        soft_core_reset,
  output logic        soft_link_reset,
  // twiddle window
  output logic        tw_req,
  output logic        tw_we,
  output logic [8:0]  tw_addr,
  output logic [31:0] tw_wdata,
  input  logic        tw_ack,
  input  logic [31:0] tw_rdata
);

  localparam logic [31:0] CHIP_ID         = 32'h4F425658;
  localparam logic [15:0] GAIN_RESET      = 16'h1000;
  localparam logic [13:0] TONE_LIMIT      = 14'd1760;
  localparam logic [10:0] LOWEST_TONE     = 11'd32;
  localparam logic [14:0] ADDR_ID         = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL    = 15'h0001;
  localparam logic [14:0] ADDR_STATUS     = 15'h0002;
  localparam logic [14:0] ADDR_SUPERFRAME = 15'h0003;
  localparam logic [14:0] ADDR_GAIN       = 15'h0004;
  localparam logic [14:0] ADDR_COMMIT     = 15'h0005;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  logic req_synced;
  logic req_taken;
  logic echo_synced;
  logic start;
  logic busy;
  logic access_done;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  sync_2ff u_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_seen),
    .q     (echo_synced)
  );

  assign start = (req_synced != req_taken) && !busy;

  // ---------------------------------------------------------------------------
  // Register clock
  // ---------------------------------------------------------------------------

  // Everything below but the status bits and the soft resets changes only
  // from an access start to its completion, in a commit check, or when a
  // pending table is taken at a boundary.
  logic simple_access;
  logic check_run;
  logic check_done;
  logic pending;
  logic config_enable;
  logic config_clk;

  assign config_enable = start | simple_access | tw_req | check_run | check_done
                         | (symbol_start & pending);

  clock_gate u_config_gate (
    .clk    (clk),
    .enable (config_enable | shift_mode),
    .gclk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_taken  <= 1'b0;
      busy       <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (start) begin
      req_taken <= req_synced;
      busy      <= 1'b1;
    end else if (access_done) begin
      busy       <= 1'b0;
      ack_toggle <= ~ack_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       hit_band;
  logic       hit_twiddle;
  logic [2:0] band_index;
  logic       write_start;

  assign hit_band    = (req_addr[14:3] == 12'h002);
  assign hit_twiddle = (req_addr[14:9] == 6'b001000);
  assign band_index  = req_addr[2:0];
  assign write_start = start && req_write;

  // ---------------------------------------------------------------------------
  // Control, gain, superframe
  // ---------------------------------------------------------------------------

  logic [1:0] control;
  logic       settled;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      control  <= 2'd0;
      gain     <= GAIN_RESET;
      sf_load  <= 1'b0;
      sf_value <= 9'd0;
    end else begin
      sf_load <= write_start && (req_addr == ADDR_SUPERFRAME);
      if (write_start && (req_addr == ADDR_CONTROL)) begin
        control <= req_wdata[1:0];
      end
      if (write_start && (req_addr == ADDR_GAIN)) begin
        gain <= req_wdata[15:0];
      end
      if (write_start && (req_addr == ADDR_SUPERFRAME)) begin
        sf_value <= req_wdata[8:0];
      end
    end
  end

  // A soft reset follows CONTROL only while the ring side has seen every
  // acknowledge, so the reset never overtakes the handshake of its own write.
  assign settled = (echo_synced == ack_toggle) && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_core_reset <= 1'b0;
      soft_link_reset <= 1'b0;
    end else if (settled) begin
      soft_core_reset <= control[0];
      soft_link_reset <= control[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [6:0] status;
  logic [6:0] status_events;
  logic [6:0] status_clear;
  logic       band_reject;

  assign status_events = {fifo_overflow, update_overrun, point_drop, strobe_realign, burst_late,
                          transform_late, band_reject};
  assign status_clear  = (write_start && (req_addr == ADDR_STATUS)) ? req_wdata[6:0] : 7'd0;

  // a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 7'd0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Band table: shadow, commit check, pending and active copies
  // ---------------------------------------------------------------------------

  logic [7:0]  shadow_enable;
  logic [10:0] shadow_first [8];
  logic [10:0] shadow_last [8];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_enable <= 8'd0;
      for (int b = 0; b < 8; b++) begin
        shadow_first[b] <= 11'd0;
        shadow_last[b]  <= 11'd0;
      end
    end else if (write_start && hit_band) begin
      shadow_enable[band_index] <= req_wdata[31];
      shadow_first[band_index]  <= req_wdata[10:0];
      shadow_last[band_index]   <= req_wdata[26:16];
    end
  end

  // The check visits one band per cycle and gives its verdict in the cycle
  // after band 7; the ring acknowledge waits for the verdict.
  logic [2:0]  check_band;
  logic        check_seen;
  logic [10:0] check_last;
  logic [13:0] check_total;
  logic        check_fail;
  logic        band_enabled;
  logic [10:0] band_low;
  logic [10:0] band_high;
  logic        band_bad;
  logic        check_pass;

  assign band_enabled = shadow_enable[check_band];
  assign band_low     = shadow_first[check_band];
  assign band_high    = shadow_last[check_band];
  assign band_bad     = (band_low < LOWEST_TONE) || (band_low > band_high)
                        || (check_seen && (band_low <= check_last));
  assign check_pass   = !check_fail && (check_total <= TONE_LIMIT);

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_run   <= 1'b0;
      check_done  <= 1'b0;
      check_band  <= 3'd0;
      check_seen  <= 1'b0;
      check_last  <= 11'd0;
      check_total <= 14'd0;
      check_fail  <= 1'b0;
    end else if (write_start && (req_addr == ADDR_COMMIT)) begin
      check_run   <= 1'b1;
      check_done  <= 1'b0;
      check_band  <= 3'd0;
      check_seen  <= 1'b0;
      check_last  <= 11'd0;
      check_total <= 14'd0;
      check_fail  <= 1'b0;
    end else begin
      check_done <= check_run && (check_band == 3'd7);
      if (check_run) begin
        check_run  <= (check_band != 3'd7);
        check_band <= check_band + 3'd1;
        if (band_enabled) begin
          check_seen  <= 1'b1;
          check_last  <= band_high;
          check_total <= check_total + 14'(band_high - band_low) + 14'd1;
          check_fail  <= check_fail || band_bad;
        end
      end
    end
  end

  assign band_reject = check_done && !check_pass;

  logic [7:0]  pending_enable;
  logic [10:0] pending_first [8];
  logic [10:0] pending_last [8];
  logic [10:0] pending_count;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      pending_enable <= 8'd0;
      pending_count  <= 11'd0;
      for (int b = 0; b < 8; b++) begin
        pending_first[b] <= 11'd0;
        pending_last[b]  <= 11'd0;
      end
    end else if (check_done && check_pass) begin
      pending        <= 1'b1;
      pending_enable <= shadow_enable;
      pending_count  <= 11'(check_total);
      for (int b = 0; b < 8; b++) begin
        pending_first[b] <= shadow_first[b];
        pending_last[b]  <= shadow_last[b];
      end
    end else if (symbol_start) begin
      pending <= 1'b0;
    end
  end

  // the active table changes only at a boundary
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_enable <= 8'd0;
      band_first  <= 88'd0;
      band_last   <= 88'd0;
      tone_count  <= 11'd0;
    end else if (symbol_start && pending) begin
      band_enable <= pending_enable;
      tone_count  <= pending_count;
      for (int b = 0; b < 8; b++) begin
        band_first[11 * b +: 11] <= pending_first[b];
        band_last[11 * b +: 11]  <= pending_last[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle window
  // ---------------------------------------------------------------------------

  // These drive the table's pins, so rst_n clears them at a clock edge only.
  // A request still pending at a reset keeps config_clk running through it.
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      tw_req   <= 1'b0;
      tw_we    <= 1'b0;
      tw_addr  <= 9'd0;
      tw_wdata <= 32'd0;
    end else if (start && hit_twiddle) begin
      tw_req   <= 1'b1;
      tw_we    <= req_write;
      tw_addr  <= req_addr[8:0];
      tw_wdata <= req_wdata;
    end else if (tw_ack) begin
      tw_req <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and completion
  // ---------------------------------------------------------------------------

  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (hit_band) begin
      register_value = {shadow_enable[band_index], 4'd0, shadow_last[band_index], 5'd0,
                        shadow_first[band_index]};
    end else begin
      case (req_addr)
        ADDR_ID:         register_value = CHIP_ID;
        ADDR_CONTROL:    register_value = {30'd0, control};
        ADDR_STATUS:     register_value = {25'd0, status};
        ADDR_SUPERFRAME: register_value = {23'd0, superframe_pos};
        ADDR_GAIN:       register_value = {16'd0, gain};
        ADDR_COMMIT:     register_value = {21'd0, tone_count};
        default:         register_value = 32'd0;
      endcase
    end
  end

  // Register accesses finish in the cycle after start, a commit after its
  // check, a twiddle access with tw_ack.
  logic commit_access;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      simple_access <= 1'b0;
      commit_access <= 1'b0;
    end else begin
      simple_access <= start && !hit_twiddle && !(req_write && (req_addr == ADDR_COMMIT));
      if (start) begin
        commit_access <= req_write && (req_addr == ADDR_COMMIT);
      end else if (check_done) begin
        commit_access <= 1'b0;
      end
    end
  end

  assign access_done = simple_access || (commit_access && check_done) || (tw_req && tw_ack);

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= 32'd0;
    end else if (start && !req_write && !hit_twiddle) begin
      ack_rdata <= register_value;
    end else if (tw_req && tw_ack && !tw_we) begin
      ack_rdata <= tw_rdata;
    end
  end

endmodule
