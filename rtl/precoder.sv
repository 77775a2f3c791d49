// ---------------------------------------------------------------------------
// precoder.sv  burst tracking and crosstalk precoding per tone
// ---------------------------------------------------------------------------

module precoder #(
  parameter int PRECODER_LANES = 3
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        shift_mode,
  input  logic        lw_valid,
  input  logic [1:0]  lw_ctl,
  input  logic [23:0] lw_data,
  input  logic        symbol_start,
  input  logic [14:0] symbol_cycle,
  input  logic        symbol_sync,
  input  logic [87:0] band_first,
  input  logic [87:0] band_last,
  input  logic [7:0]  band_enable,
  input  logic [10:0] tone_count,
  output logic        rd_en,
  output logic [10:0] rd_addr,
  input  logic [63:0] rd_data0,
  input  logic [63:0] rd_data1,
  input  logic [63:0] rd_data2,
  input  logic [63:0] rd_data3,
  output logic        wr_en0,
  output logic        wr_en1,
  output logic        wr_en2,
  output logic        wr_en3,
  output logic [10:0] wr_addr0,
  output logic [10:0] wr_addr1,
  output logic [10:0] wr_addr2,
  output logic [10:0] wr_addr3,
  output logic [63:0] wr_data0,
  output logic [63:0] wr_data1,
  output logic [63:0] wr_data2,
  output logic [63:0] wr_data3,
  output logic        pc_write,
  output logic [10:0] pc_tone,
  output logic [31:0] pc_point0,
  output logic [31:0] pc_point1,
  output logic [31:0] pc_point2,
  output logic [31:0] pc_point3,
  output logic        burst_done,
  output logic        burst_abandon,
  output logic        burst_late,
  output logic        point_drop,
  output logic        update_overrun
);

  localparam int          LANES           = PRECODER_LANES;
  localparam logic [14:0] DEADLINE_CYCLE  = 15'd7120;
  localparam logic [14:0] SYNC_START      = 15'd64;
  localparam logic [1:0]  CTL_POINT       = 2'd1;
  localparam logic [11:0] PILOT_POSITIVE  = 12'd1024;
  localparam logic [11:0] PILOT_NEGATIVE  = 12'hC00;

  // ---------------------------------------------------------------------------
  // Product schedule
  // ---------------------------------------------------------------------------

  // Product p = 3 * line + j (j-th other line ascending) runs in slot cycle k
  // on lane p - first(k). Cycle k always finishes line k, so one line leaves
  // the adder tree per cycle whatever the lane count. With four lanes a cycle
  // can start line k + 1, whose partial sum is held for the next cycle.
  function automatic int first_product(input int k);
    int start;
    int stop;
    start = 0;
    for (int cycle = 0; cycle < k; cycle++) begin
      stop = start + LANES;
      if (stop > 3 * cycle + 5) stop = 3 * cycle + 5;
      if (stop > 12) stop = 12;
      start = stop;
    end
    return start;
  endfunction

  function automatic int product_of(input int k, input int lane);
    int stop;
    stop = first_product(k) + LANES;
    if (stop > 3 * k + 5) stop = 3 * k + 5;
    if (stop > 12) stop = 12;
    if (first_product(k) + lane < stop) return first_product(k) + lane;
    return -1;
  endfunction

  function automatic int other_line(input int line, input int j);
    return (j < line) ? j : j + 1;
  endfunction

  // Line of the point that a lane multiplies in cycle k, -1 when idle
  function automatic int point_line_of(input int k, input int lane);
    if (product_of(k, lane) < 0) return -1;
    return other_line(product_of(k, lane) / 3, product_of(k, lane) % 3);
  endfunction

  function automatic bit current_of(input int k, input int lane);
    return (product_of(k, lane) >= 0) && (product_of(k, lane) / 3 == k);
  endfunction

  function automatic bit next_of(input int k, input int lane);
    return (product_of(k, lane) >= 0) && (product_of(k, lane) / 3 == k + 1);
  endfunction

  function automatic bit held_of(input int k);
    return first_product(k) > 3 * k;
  endfunction

  // Lanes whose tree input never changes role need no mask register
  function automatic bit always_current(input int lane);
    for (int k = 0; k < 4; k++) begin
      if (!current_of(k, lane)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit ever_next(input int lane);
    for (int k = 0; k < 4; k++) begin
      if (next_of(k, lane)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit ever_held();
    for (int k = 0; k < 4; k++) begin
      if (held_of(k)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // One row of a carry-save adder modulo 2^24: sum in [23:0], carry in [47:24]
  function automatic logic [47:0] carry_save(input logic [23:0] a, input logic [23:0] b,
                                             input logic [23:0] c);
    logic [22:0] carry;
    carry = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // ---------------------------------------------------------------------------
  // Band sequencing
  // ---------------------------------------------------------------------------

  logic [10:0] first_of [8];
  logic [10:0] last_of [8];
  logic [2:0]  first_band;
  logic [2:0]  next_band;
  logic [10:0] tone_q;
  logic [2:0]  band_q;
  logic [10:0] tones_left;
  logic [10:0] tone_after;
  logic [2:0]  band_after;
  logic [10:0] tone_after_q;
  logic [2:0]  band_after_q;

  always_comb begin
    for (int band = 0; band < 8; band++) begin
      first_of[band] = band_first[11 * band +: 11];
      last_of[band]  = band_last[11 * band +: 11];
    end
  end

  always_comb begin
    first_band = 3'd0;
    for (int band = 7; band >= 0; band--) begin
      if (band_enable[band]) first_band = 3'(band);
    end
  end

  always_comb begin
    next_band = band_q;
    for (int band = 7; band >= 0; band--) begin
      if (band_enable[band] && 3'(band) > band_q) next_band = 3'(band);
    end
  end

  always_comb begin
    if (tone_q == last_of[band_q]) begin
      tone_after = first_of[next_band];
      band_after = next_band;
    end else begin
      tone_after = tone_q + 11'd1;
      band_after = band_q;
    end
  end

  // The successor is registered. A step comes at least three cycles after
  // tone_q last changed, and the table changes only at a boundary, after
  // which the sequence starts afresh.
  always_ff @(posedge clk) begin
    tone_after_q <= tone_after;
    band_after_q <= band_after;
  end

  // ---------------------------------------------------------------------------
  // Burst tracking
  // ---------------------------------------------------------------------------

  // The burst and operand decode use their own copy of symbol_start, taken
  // a cycle early from the symbol counter, because the timer's pulse reaches
  // this wide logic late in the cycle. Both register the last cycle of the
  // symbol and are set by the reset.
  localparam logic [14:0] LAST_CYCLE = 15'd22079;

  logic boundary;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      boundary <= 1'b1;
    end else begin
      boundary <= (symbol_cycle == LAST_CYCLE);
    end
  end

  typedef enum logic [1:0] {
    BURST_WAIT,
    BURST_OPEN,
    BURST_CLOSED
  } burst_state_t;

  burst_state_t burst_state;
  logic [1:0]   point_line;
  logic [23:0]  collect [3];
  logic         point_word;
  logic         table_empty;
  logic         fresh;
  logic         burst_pending;
  logic         abandon;
  logic         accept;
  logic         tone_ready;
  logic         last_tone;
  logic         empty_done;

  assign point_word    = lw_valid & (lw_ctl == CTL_POINT);
  assign table_empty   = (tone_count == 11'd0);
  assign fresh         = boundary | (burst_state == BURST_WAIT);
  assign burst_pending = ~symbol_sync & ~table_empty & (fresh | (burst_state == BURST_OPEN));
  assign abandon       = burst_pending & (symbol_cycle == DEADLINE_CYCLE);
  assign accept        = point_word & burst_pending & ~abandon;
  assign tone_ready    = accept & ~fresh & (point_line == 2'd3);
  assign last_tone     = (tones_left == 11'd1);
  assign empty_done    = table_empty & (symbol_cycle == SYNC_START);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      burst_state <= BURST_WAIT;
      point_line  <= 2'd0;
    end else if (abandon) begin
      burst_state <= BURST_CLOSED;
    end else if (accept) begin
      point_line <= fresh ? 2'd1 : point_line + 2'd1;
      if (tone_ready && last_tone) begin
        burst_state <= BURST_CLOSED;
      end else begin
        burst_state <= BURST_OPEN;
      end
    end else if (boundary) begin
      burst_state <= BURST_WAIT;
    end
  end

  // Points are accepted only while a burst can open or is open
  logic collect_clk;

  clock_gate u_collect_gate (
    .clk    (clk),
    .enable ((burst_state != BURST_CLOSED) | boundary | shift_mode),
    .gclk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (accept && (fresh || point_line != 2'd3)) begin
      collect[fresh ? 2'd0 : point_line] <= lw_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Sync symbol generator
  // ---------------------------------------------------------------------------

  logic       generating;
  logic [1:0] generate_phase;
  logic       generate_start;
  logic       generate_step;

  assign generate_start = symbol_sync & ~table_empty & (symbol_cycle == SYNC_START);
  assign generate_step  = generating & (generate_phase == 2'd3);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      generating     <= 1'b0;
      generate_phase <= 2'd0;
    end else if (symbol_start) begin
      generating     <= 1'b0;
    end else if (generate_start) begin
      generating     <= 1'b1;
      generate_phase <= 2'd0;
    end else if (generating) begin
      generate_phase <= generate_phase + 2'd1;
      if (generate_step && last_tone) begin
        generating <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tone sequence
  // ---------------------------------------------------------------------------

  logic sequence_start;
  logic sequence_step;

  assign sequence_start = (accept & fresh) | generate_start;
  assign sequence_step  = tone_ready | generate_step;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tone_q     <= 11'd0;
      band_q     <= 3'd0;
      tones_left <= 11'd0;
    end else if (sequence_start) begin
      tone_q     <= first_of[first_band];
      band_q     <= first_band;
      tones_left <= tone_count;
    end else if (sequence_step) begin
      tone_q     <= tone_after_q;
      band_q     <= band_after_q;
      tones_left <= tones_left - 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath clock gate
  // ---------------------------------------------------------------------------

  // The row registers, operands and product pipeline only move during a burst
  // or a sync symbol, and for a few cycles after a read or a slot. The gate
  // stays open 16 cycles after the last of these so that the pipeline
  // settles, and through reset and 16 cycles after. The generator term is
  // taken directly, because its first pilot read comes in its first cycle.
  logic       read_pending;
  logic       product_run;
  logic [3:0] drain_count;
  logic       datapath_active;
  logic       datapath_clk;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drain_count     <= 4'd15;
      datapath_active <= 1'b1;
    end else begin
      datapath_active <= (burst_state == BURST_OPEN) | generating | read_pending | product_run
                       | (drain_count != 4'd0);
      if ((burst_state == BURST_OPEN) || generating || read_pending || product_run) begin
        drain_count <= 4'd15;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
    end
  end

  // The datapath is split over several gates with one enable, so that the
  // scan step can balance the shift groups by moving whole gates.
  logic datapath_enable;
  logic sum_clk;

  assign datapath_enable = datapath_active | generating | shift_mode;

  clock_gate u_datapath_gate (
    .clk    (clk),
    .enable (datapath_enable),
    .gclk   (datapath_clk)
  );

  clock_gate u_sum_gate (
    .clk    (clk),
    .enable (datapath_enable),
    .gclk   (sum_clk)
  );

  // ---------------------------------------------------------------------------
  // Coefficient and pilot reads
  // ---------------------------------------------------------------------------

  // Read data reaches rd_data two cycles after rd_en (macro edge, then the
  // wrapper register). Data symbols read row t at the tone's first point, so
  // the rows arrive by its fourth point at the latest. Sync symbols read the
  // pilot row in phase 0 and row t in phase 1 of each four-cycle slot, and
  // the operands load when row t arrives, in phase 0 of the following slot.
  logic        read_coef;
  logic        read_pilot;
  logic        rd_pilot;
  logic        rd_sync;
  logic        pending_pilot;
  logic        pending_sync;
  logic        due_coef;
  logic        due_pilot;
  logic        due_sync;
  logic [63:0] rd_data [4];
  logic [63:0] coef_q [4];
  logic [4:0]  pilot_index;
  logic [7:0]  pilot_bits;
  logic [10:0] sync_tone;
  logic        sync_last;

  assign read_coef  = (accept & (fresh | (point_line == 2'd0))) | (generating & (generate_phase == 2'd1));
  assign read_pilot = generating & (generate_phase == 2'd0);
  assign rd_data[0] = rd_data0;
  assign rd_data[1] = rd_data1;
  assign rd_data[2] = rd_data2;
  assign rd_data[3] = rd_data3;

  // rd_en and rd_addr drive the banks' pins, so they are cleared only at a
  // clock edge. An asynchronous clear inside a cycle could cut a write to a
  // row that rst_n keeps.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      rd_en   <= 1'b0;
      rd_addr <= 11'd0;
    end else begin
      rd_en <= read_coef | read_pilot;
      if (read_pilot) begin
        rd_addr <= {6'd0, tone_q[9:5]};
      end else if (read_coef) begin
        rd_addr <= sequence_start ? first_of[first_band] : tone_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_pilot      <= 1'b0;
      rd_sync       <= 1'b0;
      read_pending  <= 1'b0;
      pending_pilot <= 1'b0;
      pending_sync  <= 1'b0;
      due_coef      <= 1'b0;
      due_pilot     <= 1'b0;
      due_sync      <= 1'b0;
    end else begin
      rd_pilot      <= read_pilot;
      rd_sync       <= generating & ~symbol_start;
      read_pending  <= rd_en;
      pending_pilot <= rd_pilot;
      pending_sync  <= rd_sync & ~symbol_start;
      due_coef      <= read_pending & ~pending_pilot;
      due_pilot     <= read_pending & pending_pilot;
      due_sync      <= pending_sync & ~symbol_start;
    end
  end

  // The pilot bit pair is picked in the one cycle that the row spends on
  // rd_data, from a copy of the bit index taken when the row is read
  always_ff @(posedge datapath_clk) begin
    if (read_pilot) begin
      pilot_index <= tone_q[4:0];
    end
    if (due_coef) begin
      for (int line = 0; line < 4; line++) begin
        coef_q[line] <= rd_data[line];
      end
    end
    if (due_pilot) begin
      for (int line = 0; line < 4; line++) begin
        pilot_bits[2 * line +: 2] <= rd_data[line][{pilot_index, 1'b0} +: 2];
      end
    end
    if (generating && generate_phase == 2'd1) begin
      sync_tone <= tone_q;
      sync_last <= last_tone;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand load
  // ---------------------------------------------------------------------------

  // The operand registers also load on the fourth point of a tone that is
  // then refused (boundary or deadline). No slot starts for it, and a tone
  // in progress is never overwritten, because its next fourth point is at
  // least four cycles away.
  logic        sync_load;
  logic        point_take;
  logic        operand_load;
  logic [23:0] x_op [4];
  logic [10:0] tone_op;
  logic        last_op;

  assign sync_load    = due_coef & due_sync;
  assign point_take   = point_word & (point_line == 2'd3) & (burst_state == BURST_OPEN) & ~symbol_sync;
  assign operand_load = (tone_ready | sync_load) & ~boundary;

  always_ff @(posedge datapath_clk) begin
    if (point_take || sync_load) begin
      if (sync_load) begin
        tone_op <= sync_tone;
        last_op <= sync_last;
        for (int line = 0; line < 4; line++) begin
          x_op[line][23:12] <= pilot_bits[2 * line + 1] ? PILOT_NEGATIVE : PILOT_POSITIVE;
          x_op[line][11:0]  <= pilot_bits[2 * line] ? PILOT_NEGATIVE : PILOT_POSITIVE;
        end
      end else begin
        tone_op <= tone_q;
        last_op <= last_tone;
        x_op[0] <= collect[0];
        x_op[1] <= collect[1];
        x_op[2] <= collect[2];
        x_op[3] <= lw_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Product slot
  // ---------------------------------------------------------------------------

  // The operand selects of the next slot cycle are decoded here and
  // registered one-hot for each lane, so that no counter decode sits in
  // front of the operand multiplexers
  logic [1:0] product_cycle;
  logic [1:0] cycle_next;
  logic [3:0] line_pick;
  logic [3:0] coef_pick [LANES];
  logic [3:0] point_pick [LANES];

  always_comb begin
    if (operand_load) begin
      cycle_next = 2'd0;
    end else if (product_run && !boundary) begin
      cycle_next = product_cycle + 2'd1;
    end else begin
      cycle_next = product_cycle;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_run   <= 1'b0;
      product_cycle <= 2'd0;
    end else if (operand_load) begin
      product_run   <= 1'b1;
      product_cycle <= cycle_next;
    end else if (boundary) begin
      product_run   <= 1'b0;
    end else if (product_run) begin
      product_cycle <= cycle_next;
      product_run   <= (product_cycle != 2'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_pick <= 4'd1;
      for (int lane = 0; lane < LANES; lane++) begin
        coef_pick[lane]  <= 4'd0;
        point_pick[lane] <= 4'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        line_pick[k] <= (cycle_next == 2'(k));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 4; k++) begin
          coef_pick[lane][k] <= (cycle_next == 2'(k)) && (product_of(k, lane) >= 0);
        end
        for (int line = 0; line < 4; line++) begin
          point_pick[lane][line] <= 1'b0;
          for (int k = 0; k < 4; k++) begin
            if (point_line_of(k, lane) == line && cycle_next == 2'(k)) begin
              point_pick[lane][line] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0, lane operands
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        last;
    logic [10:0] tone;
    logic [3:0]  exponent;
    logic [23:0] point;
    logic [1:0]  line;
  } slot_t;

  logic        s0_valid;
  slot_t       s0_slot;
  slot_t       slot_now;
  logic [19:0] coef_now [LANES];
  logic [23:0] point_now [LANES];
  logic [19:0] op_coef [LANES];
  logic [23:0] op_point [LANES];

  always_comb begin
    slot_now.last     = last_op;
    slot_now.tone     = tone_op;
    slot_now.line     = product_cycle;
    slot_now.exponent = 4'd0;
    slot_now.point    = 24'd0;
    for (int k = 0; k < 4; k++) begin
      slot_now.exponent = slot_now.exponent | (coef_q[k][63:60] & {4{line_pick[k]}});
      slot_now.point    = slot_now.point | (x_op[k] & {24{line_pick[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= product_run & ~boundary;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      coef_now[lane]  = 20'd0;
      point_now[lane] = 24'd0;
      for (int k = 0; k < 4; k++) begin
        if (product_of(k, lane) >= 0) begin
          coef_now[lane] = coef_now[lane]
                         | (coef_q[product_of(k, lane) / 3][59 - 20 * (product_of(k, lane) % 3) -: 20]
                            & {20{coef_pick[lane][k]}});
        end
      end
      for (int line = 0; line < 4; line++) begin
        point_now[lane] = point_now[lane] | (x_op[line] & {24{point_pick[lane][line]}});
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    s0_slot <= slot_now;
    for (int lane = 0; lane < LANES; lane++) begin
      op_coef[lane]  <= coef_now[lane];
      op_point[lane] <= point_now[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1, Booth products
  // ---------------------------------------------------------------------------

  logic [23:0]      lane_re_sum [LANES];
  logic [23:0]      lane_re_carry [LANES];
  logic [23:0]      lane_im_sum [LANES];
  logic [23:0]      lane_im_carry [LANES];
  logic [LANES-1:0] lane_current;
  logic [LANES-1:0] lane_next;
  logic             held_used;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk    (clk),
      .enable (datapath_enable),
      .gclk   (lane_clk)
    );

    cmul_lane u_lane (
      .clk      (lane_clk),
      .coef     (op_coef[lane]),
      .point    (op_point[lane]),
      .re_sum   (lane_re_sum[lane]),
      .re_carry (lane_re_carry[lane]),
      .im_sum   (lane_im_sum[lane]),
      .im_carry (lane_im_carry[lane])
    );

    // Tree input masks of the slot cycle, registered with the lane outputs
    if (always_current(lane)) begin : gen_current_fixed
      assign lane_current[lane] = 1'b1;
    end else begin : gen_current_switched
      always_ff @(posedge lane_clk) begin
        lane_current[lane] <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (current_of(k, lane) && s0_slot.line == 2'(k)) begin
            lane_current[lane] <= 1'b1;
          end
        end
      end
    end

    if (ever_next(lane)) begin : gen_next_switched
      always_ff @(posedge lane_clk) begin
        lane_next[lane] <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (next_of(k, lane) && s0_slot.line == 2'(k)) begin
            lane_next[lane] <= 1'b1;
          end
        end
      end
    end else begin : gen_next_fixed
      assign lane_next[lane] = 1'b0;
    end
  end

  logic  s1_valid;
  slot_t s1_slot;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid & ~symbol_start;
    end
  end

  always_ff @(posedge sum_clk) begin
    s1_slot <= s0_slot;
  end

  // ---------------------------------------------------------------------------
  // Stage 2, carry-save tree
  // ---------------------------------------------------------------------------

  // Lane pairs are summed modulo 2^24, which holds every accumulator exactly.
  // The schedule only masks tree inputs, so one tree serves every slot cycle.
  logic [47:0] current_re;
  logic [47:0] current_im;
  logic [47:0] next_re;
  logic [47:0] next_im;
  logic [47:0] held_re;
  logic [47:0] held_im;

  always_comb begin
    current_re = {24'd0, 24'd0};
    current_im = {24'd0, 24'd0};
    next_re    = {24'd0, 24'd0};
    next_im    = {24'd0, 24'd0};
    for (int lane = 0; lane < LANES; lane++) begin
      current_re = carry_save(current_re[23:0], current_re[47:24], lane_re_sum[lane] & {24{lane_current[lane]}});
      current_re = carry_save(current_re[23:0], current_re[47:24], lane_re_carry[lane] & {24{lane_current[lane]}});
      current_im = carry_save(current_im[23:0], current_im[47:24], lane_im_sum[lane] & {24{lane_current[lane]}});
      current_im = carry_save(current_im[23:0], current_im[47:24], lane_im_carry[lane] & {24{lane_current[lane]}});
      next_re    = carry_save(next_re[23:0], next_re[47:24], lane_re_sum[lane] & {24{lane_next[lane]}});
      next_re    = carry_save(next_re[23:0], next_re[47:24], lane_re_carry[lane] & {24{lane_next[lane]}});
      next_im    = carry_save(next_im[23:0], next_im[47:24], lane_im_sum[lane] & {24{lane_next[lane]}});
      next_im    = carry_save(next_im[23:0], next_im[47:24], lane_im_carry[lane] & {24{lane_next[lane]}});
    end
    if (ever_held()) begin
      current_re = carry_save(current_re[23:0], current_re[47:24], held_re[23:0] & {24{held_used}});
      current_re = carry_save(current_re[23:0], current_re[47:24], held_re[47:24] & {24{held_used}});
      current_im = carry_save(current_im[23:0], current_im[47:24], held_im[23:0] & {24{held_used}});
      current_im = carry_save(current_im[23:0], current_im[47:24], held_im[47:24] & {24{held_used}});
    end
  end

  // The partial sum of line k + 1 waits here for the next slot cycle
  if (ever_held()) begin : gen_held
    always_ff @(posedge sum_clk) begin
      held_re   <= next_re;
      held_im   <= next_im;
      held_used <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (held_of(k) && s0_slot.line == 2'(k)) begin
          held_used <= 1'b1;
        end
      end
    end
  end else begin : gen_no_held
    assign held_re   = 48'd0;
    assign held_im   = 48'd0;
    assign held_used = 1'b0;
  end

  logic        s2_valid;
  slot_t       s2_slot;
  logic [47:0] tree_re;
  logic [47:0] tree_im;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~symbol_start;
    end
  end

  always_ff @(posedge sum_clk) begin
    tree_re <= current_re;
    tree_im <= current_im;
    s2_slot <= s1_slot;
  end

  // ---------------------------------------------------------------------------
  // Stage 3, accumulator
  // ---------------------------------------------------------------------------

  logic               s3_valid;
  slot_t              s3_slot;
  logic signed [23:0] acc_re;
  logic signed [23:0] acc_im;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~symbol_start;
    end
  end

  always_ff @(posedge sum_clk) begin
    acc_re  <= tree_re[23:0] + tree_re[47:24];
    acc_im  <= tree_im[23:0] + tree_im[47:24];
    s3_slot <= s2_slot;
  end

  // ---------------------------------------------------------------------------
  // Stage 4, exponent shift, rounding and saturation
  // ---------------------------------------------------------------------------

  // (acc + 2^(4+e)) >>> (5+e) is taken as t >>> 1 plus t[0], t = acc >>> (4+e)
  function automatic logic [15:0] scale_part(input logic signed [11:0] point,
                                             input logic signed [23:0] acc,
                                             input logic [3:0]         exponent);
    logic signed [19:0] scaled;
    logic signed [19:0] total;
    scaled = 20'(acc >>> 4) >>> exponent;
    total  = 20'(point * 16) + (scaled >>> 1) + signed'({19'd0, scaled[0]});
    if (total > 20'sd32767) begin
      return 16'h7FFF;
    end else if (total < -20'sd32768) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  logic [31:0] line_result;

  assign line_result = {scale_part(s3_slot.point[23:12], acc_re, s3_slot.exponent),
                        scale_part(s3_slot.point[11:0], acc_im, s3_slot.exponent)};

  always_ff @(posedge sum_clk) begin
    if (s3_valid) begin
      case (s3_slot.line)
        2'd0:    pc_point0 <= line_result;
        2'd1:    pc_point1 <= line_result;
        2'd2:    pc_point2 <= line_result;
        default: pc_point3 <= line_result;
      endcase
    end
    if (s3_valid && s3_slot.line == 2'd3) begin
      pc_tone <= s3_slot.tone;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pc_write      <= 1'b0;
      burst_done    <= 1'b0;
      burst_abandon <= 1'b0;
      point_drop    <= 1'b0;
    end else begin
      pc_write      <= s3_valid & (s3_slot.line == 2'd3) & ~symbol_start;
      burst_done    <= (s3_valid & (s3_slot.line == 2'd3) & s3_slot.last & ~symbol_start) | empty_done;
      burst_abandon <= abandon;
      point_drop    <= point_word & ~accept;
    end
  end

  assign burst_late = burst_abandon;

  // ---------------------------------------------------------------------------
  // Coefficient updates
  // ---------------------------------------------------------------------------

  coef_update u_coef_update (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .shift_mode     (shift_mode),
    .lw_valid       (lw_valid),
    .lw_ctl         (lw_ctl),
    .lw_data        (lw_data),
    .read_busy      (rd_en),
    .wr_en0         (wr_en0),
    .wr_en1         (wr_en1),
    .wr_en2         (wr_en2),
    .wr_en3         (wr_en3),
    .wr_addr0       (wr_addr0),
    .wr_addr1       (wr_addr1),
    .wr_addr2       (wr_addr2),
    .wr_addr3       (wr_addr3),
    .wr_data0       (wr_data0),
    .wr_data1       (wr_data1),
    .wr_data2       (wr_data2),
    .wr_data3       (wr_data3),
    .update_overrun (update_overrun)
  );

endmodule
