// ---------------------------------------------------------------------------
// fft_seq.sv  transform sequencer shared by the four lines
// ---------------------------------------------------------------------------

module fft_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_start,
  input  logic        burst_done,

  input  logic [87:0] band_first,
  input  logic [87:0] band_last,
  input  logic [7:0]  band_enable,

  output logic        eng_en,
  output logic        eng_we,
  output logic [9:0]  eng_addr,
  output logic        transform_done,
  output logic        transform_late,

  output logic        eng_tw_en,
  output logic [8:0]  eng_tw_addr,
  input  logic [31:0] eng_tw_rdata,

  // Line controls, defined at the ports of fft_line
  output logic [3:0]  bank_load,   // bank capture
  output logic        opd_load,    // operand load
  output logic [3:0]  opd_src,     // operand layout
  output logic [1:0]  opd_keep,    // band-table mask (high, low)
  output logic [3:0]  pre_op,      // output issue
  output logic [1:0]  mul_op,      // result form
  output logic [16:0] rot_c,       // twiddle
  output logic [16:0] rot_s
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Times count the cycles of the registered outputs from the first read of
  // a pass; step is the time being decoded. Word n of a pass is read at
  // time 2n and written at time 2n + ISSUE + OUT_LAG, so reads take the even
  // cycles and writes the odd ones. Output k is issued at ISSUE + k, with
  // the operands of its group loaded three cycles after the last read. The
  // pair pass reads its lone words 0 and 512 two cycles late, so that they
  // cannot overwrite the banks of the group before them.
  localparam int ISSUE_FOUR  = 10;
  localparam int ISSUE_OTHER = 6;
  localparam int OUT_LAG     = 9;
  localparam int ROT_LEAD    = 1;
  localparam int MUL_LAG     = 6;
  localparam int TABLE_LAG   = 3;

  logic        busy;
  logic [2:0]  pass;
  logic [11:0] step;
  logic        kind_pair;
  logic        kind_two;
  logic        kind_four;
  logic        kind_radix2;
  logic [11:0] issue;
  logic [12:0] since_issue;
  logic        pass_end;

  assign kind_pair   = (pass == 3'd0);
  assign kind_two    = (pass == 3'd1);
  assign kind_four   = (pass >= 3'd2) && (pass <= 3'd5);
  assign kind_radix2 = (pass == 3'd6);
  assign issue       = kind_four ? 12'(ISSUE_FOUR) : 12'(ISSUE_OTHER);
  assign since_issue = {1'b0, step} - {1'b0, issue};
  assign pass_end    = (since_issue == 13'(OUT_LAG + 2046));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pass <= 3'd0;
      step <= 12'd0;
    end else if (busy) begin
      if (symbol_start) begin
        busy <= 1'b0;
      end else if (pass_end) begin
        step <= 12'd0;
        if (pass == 3'd6) begin
          busy <= 1'b0;
        end else begin
          pass <= pass + 3'd1;
        end
      end else begin
        step <= step + 12'd1;
      end
    end else if (burst_done && !symbol_start) begin
      busy <= 1'b1;
      pass <= 3'd0;
      step <= 12'd0;
    end
  end

  // A boundary takes the buffer away, so every output stops at once. A
  // transform whose last write and transform_done fall in the boundary
  // cycle itself still counts as finished.
  logic running;

  assign running = busy & ~symbol_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_done <= 1'b0;
      transform_late <= 1'b0;
    end else begin
      transform_done <= running & pass_end & (pass == 3'd6);
      transform_late <= busy & symbol_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer addresses
  // ---------------------------------------------------------------------------

  // Word order of a pass, n = 0..1023. Radix-4 groups read i0 + q*s for
  // q = 0..3; the pair pass reads w and 1024 - w, then words 0 and 512.
  function automatic logic [9:0] word_of(input logic [2:0] pass_number, input logic [9:0] n);
    case (pass_number)
      3'd0: begin
        if (n == 10'd1022) begin
          word_of = 10'd0;
        end else if (n == 10'd1023) begin
          word_of = 10'd512;
        end else if (n[0]) begin
          word_of = {1'b1, ~n[9:1]};
        end else begin
          word_of = {1'b0, n[9:1]} + 10'd1;
        end
      end
      3'd1:    word_of = {n[0], n[9:1]};
      3'd2:    word_of = {n[9], n[1:0], n[8:2]};
      3'd3:    word_of = {n[9:7], n[1:0], n[6:2]};
      3'd4:    word_of = {n[9:5], n[1:0], n[4:2]};
      3'd5:    word_of = {n[9:3], n[1:0], n[2]};
      default: word_of = n;
    endcase
  endfunction

  logic        read_now;
  logic [9:0]  read_index;
  logic [12:0] write_time;
  logic        write_now;
  logic [9:0]  write_index;
  logic [3:0]  read_banks_next;

  always_comb begin
    read_index = step[10:1];
    if (kind_pair) begin
      read_now = !step[0] && ((step <= 12'd2042) || (step == 12'd2046) || (step == 12'd2048));
      if (step >= 12'd2046) begin
        read_index = step[10:1] - 10'd1;
      end
    end else begin
      read_now = !step[0] && (step <= 12'd2046);
    end
  end

  assign write_time  = since_issue - 13'(OUT_LAG);
  assign write_now   = (write_time <= 13'd2046) && !write_time[0];
  assign write_index = write_time[10:1];

  always_comb begin
    if (kind_four) begin
      read_banks_next = 4'b0001 << read_index[1:0];
    end else if (kind_radix2) begin
      read_banks_next = read_index[0] ? 4'b1010 : 4'b0101;
    end else if (kind_pair && (read_index >= 10'd1022)) begin
      read_banks_next = 4'b0011;
    end else begin
      read_banks_next = read_index[0] ? 4'b0010 : 4'b0001;
    end
  end

  logic [3:0] read_banks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_en     <= 1'b0;
      eng_we     <= 1'b0;
      eng_addr   <= 10'd0;
      read_banks <= 4'd0;
      bank_load  <= 4'd0;
    end else begin
      eng_en     <= running & (read_now | write_now);
      eng_we     <= running & write_now;
      eng_addr   <= word_of(pass, read_now ? read_index : write_index);
      read_banks <= (running & read_now) ? read_banks_next : 4'd0;
      bank_load  <= running ? read_banks : 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Band table
  // ---------------------------------------------------------------------------

  // Tones w and w + 1024 of the word being read are tested together: one
  // 10-bit comparison per band limit serves both.
  logic active_low;
  logic active_high;

  always_comb begin
    active_low  = 1'b0;
    active_high = 1'b0;
    for (int b = 0; b < 8; b++) begin
      logic [10:0] first;
      logic [10:0] last;
      logic        above;
      logic        below;

      first = band_first[11 * b +: 11];
      last  = band_last[11 * b +: 11];
      above = (eng_addr >= first[9:0]);
      below = (eng_addr <= last[9:0]);
      if (band_enable[b]) begin
        active_low  = active_low | (~first[10] & above & (last[10] | below));
        active_high = active_high | ((~first[10] | above) & last[10] & below);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opd_keep <= 2'b00;
    end else begin
      opd_keep <= kind_pair ? {active_high, active_low} : 2'b11;
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly control
  // ---------------------------------------------------------------------------

  // Output k of a pass. Four words: (low, high) of q = 0..3. Two words:
  // q = 0, 2, 1, 3. Radix-2: sum and difference, low then high. Pairs:
  // Z[w], Z[1024+w], Z[1024-w], Z[2048-w]; then Z[0], Z[1024], Z[512],
  // Z[1536].
  logic [11:0] issue_index;
  logic        issue_now;
  logic [12:0] next_index;
  logic        group_start;
  logic [3:0]  pre_op_next;
  logic [1:0]  mul_op_next;

  assign issue_index = since_issue[11:0];
  assign issue_now   = (since_issue <= 13'd2047);
  assign next_index  = since_issue + 13'd1;

  always_comb begin
    if (next_index > 13'd2047) begin
      group_start = 1'b0;
    end else if (kind_four) begin
      group_start = (next_index[2:0] == 3'd0);
    end else if (kind_pair && (next_index >= 13'd2044)) begin
      group_start = !next_index[0];
    end else begin
      group_start = (next_index[1:0] == 2'd0);
    end
  end

  always_comb begin
    pre_op_next = 4'd0;
    mul_op_next = 2'b00;
    if (kind_pair) begin
      if (issue_index >= 12'd2044) begin
        pre_op_next = {1'b1, issue_index[1:0] == 2'd1, 2'b00};
        mul_op_next = {issue_index[1:0] == 2'd3, 1'b1};
      end else begin
        pre_op_next = {1'b1, issue_index[0] ^ issue_index[1], 2'b00};
        mul_op_next = {issue_index[0], 1'b1};
      end
    end else if (kind_two) begin
      pre_op_next = {2'b00, issue_index[0], issue_index[1]};
    end else if (kind_four) begin
      pre_op_next = {1'b0, issue_index[0], issue_index[2:1]};
    end else begin
      pre_op_next = {1'b0, issue_index[0], issue_index[1], 1'b0};
    end
  end

  logic [MUL_LAG-1:0][1:0] mul_op_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opd_load     <= 1'b0;
      opd_src      <= 4'd0;
      pre_op       <= 4'd0;
      mul_op_delay <= '0;
      mul_op       <= 2'b00;
    end else begin
      opd_load     <= running & group_start;
      if (kind_pair) begin
        opd_src <= (next_index == 13'd2044) ? 4'b1100 : 4'b0100;
      end else if (kind_two) begin
        opd_src <= 4'b0010;
      end else begin
        opd_src <= 4'b0001;
      end
      pre_op       <= (running & issue_now) ? pre_op_next : 4'd0;
      mul_op_delay <= {mul_op_delay[MUL_LAG-2:0], (running & issue_now) ? mul_op_next : 2'b00};
      mul_op       <= mul_op_delay[MUL_LAG-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle fetch
  // ---------------------------------------------------------------------------

  // The table is read TABLE_LAG cycles before the output it serves is
  // issued, and only for the first output that uses a row: the high half of
  // a four-word group and the later outputs of a pair reuse it.
  logic [12:0] fetch_time;
  logic [11:0] fetch_index;
  logic        fetch_valid;
  logic [11:0] angle;
  logic        first_use;
  logic [9:0]  spread;
  logic [9:0]  pair_tone;

  assign fetch_time  = since_issue + 13'(TABLE_LAG);
  assign fetch_index = fetch_time[11:0];
  assign fetch_valid = (fetch_time <= 13'd2047);
  assign pair_tone   = {1'b0, fetch_index[10:2]} + 10'd1;

  // Radix-4 step j * 1024 / s for the stride of the pass
  always_comb begin
    case (pass)
      3'd1:    spread = {fetch_index[10:2], 1'b0};
      3'd2:    spread = {fetch_index[9:3], 3'd0};
      3'd3:    spread = {fetch_index[7:3], 5'd0};
      3'd4:    spread = {fetch_index[5:3], 7'd0};
      default: spread = {fetch_index[3], 9'd0};
    endcase
  end

  always_comb begin
    logic [1:0] q;

    q         = kind_two ? {fetch_index[0], fetch_index[1]} : fetch_index[2:1];
    angle     = (q[0] ? {2'b00, spread} : 12'd0) + (q[1] ? {1'b0, spread, 1'b0} : 12'd0);
    first_use = kind_two | ~fetch_index[0];
    if (kind_pair) begin
      if (fetch_index == 12'd2044) begin
        angle = 12'd0;
      end else if (fetch_index == 12'd2045) begin
        angle = 12'd1024;
      end else if (fetch_index >= 12'd2046) begin
        angle = 12'd512;
      end else if (fetch_index[0] ^ fetch_index[1]) begin
        angle = 12'd1024 - {2'b00, pair_tone};
      end else begin
        angle = {2'b00, pair_tone};
      end
      if (fetch_index >= 12'd2044) begin
        first_use = (fetch_index == 12'd2046);
      end else begin
        first_use = (fetch_index[1:0] == 2'd0);
      end
    end else if (kind_radix2) begin
      angle = 12'd0;
    end
  end

  // Octant folding: b <= 512 uses row b - 1, b > 512 row 1023 - b with
  // cosine and sine swapped. For b = 0 the twiddle is the exact j^quadrant
  // (2^15 = 1.0 is representable in 17 bits), and no row is read.
  logic [9:0] residue;
  logic       swap;
  logic       exact;
  logic [8:0] row;

  assign residue = angle[9:0];
  assign exact   = (residue == 10'd0);
  assign swap    = residue[9] & (|residue[8:0]);
  assign row     = swap ? ~residue[8:0] : 9'(residue - 10'd1);

  // Fold tags: quadrant, swap, exact
  localparam int TAG_STAGES = TABLE_LAG + ROT_LEAD;

  logic [TAG_STAGES-1:0][3:0] tag;
  logic [1:0]                 fetch_delay;

  // The table's enable and address are cleared at a clock edge only, so a
  // reset never moves them inside a ring write's cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_tw_en   <= 1'b0;
      eng_tw_addr <= 9'd0;
    end else begin
      eng_tw_en   <= running & fetch_valid & first_use & ~exact;
      eng_tw_addr <= row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag         <= '0;
      fetch_delay <= '0;
    end else begin
      tag         <= {tag[TAG_STAGES-2:0], angle[11:10], swap, exact};
      fetch_delay <= {fetch_delay[0], eng_tw_en};
    end
  end

  // Table row as read (two cycles after the request), held for the
  // outputs that share it
  logic [31:0] table_row;

  always_ff @(posedge clk) begin
    if (fetch_delay[1]) begin
      table_row <= eng_tw_rdata;
    end
  end

  logic [1:0]  fold_quadrant;
  logic        fold_swap;
  logic        fold_exact;
  logic [16:0] base_c;
  logic [16:0] base_s;

  assign fold_quadrant = tag[TAG_STAGES-1][3:2];
  assign fold_swap     = tag[TAG_STAGES-1][1];
  assign fold_exact    = tag[TAG_STAGES-1][0];

  always_comb begin
    if (fold_exact) begin
      base_c = 17'h08000;
      base_s = 17'd0;
    end else if (fold_swap) begin
      base_c = {table_row[15], table_row[15:0]};
      base_s = {table_row[31], table_row[31:16]};
    end else begin
      base_c = {table_row[31], table_row[31:16]};
      base_s = {table_row[15], table_row[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    case (fold_quadrant)
      2'd0: begin
        rot_c <= base_c;
        rot_s <= base_s;
      end
      2'd1: begin
        rot_c <= -base_s;
        rot_s <= base_c;
      end
      2'd2: begin
        rot_c <= -base_c;
        rot_s <= -base_s;
      end
      default: begin
        rot_c <= base_s;
        rot_s <= -base_c;
      end
    endcase
  end

endmodule
