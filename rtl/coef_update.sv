// ---------------------------------------------------------------------------
// coef_update.sv  coefficient run decoder and bank write buffer
// ---------------------------------------------------------------------------

module coef_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_mode,
  input  logic        lw_valid,
  input  logic [1:0]  lw_ctl,
  input  logic [23:0] lw_data,
  input  logic        read_busy,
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
  output logic        update_overrun
);

  localparam logic [1:0] CTL_HEADER  = 2'd2;
  localparam logic [1:0] CTL_PAYLOAD = 2'd3;

  // ---------------------------------------------------------------------------
  // Run header and payload unpacking
  // ---------------------------------------------------------------------------

  logic        header_word;
  logic        header_valid;
  logic        payload_word;
  logic        run_active;
  logic [10:0] run_tone;
  logic [1:0]  run_line;
  logic [13:0] words_left;
  logic [63:0] stream_bits;
  logic [2:0]  fill_bytes;
  logic [87:0] combined;
  logic        word_complete;
  logic        emit;

  assign header_word   = lw_valid & (lw_ctl == CTL_HEADER);
  // Every header ends the run in progress, and a malformed one opens none
  assign header_valid  = ~lw_data[23] & (lw_data[11:0] != 12'd0);
  assign payload_word  = lw_valid & (lw_ctl == CTL_PAYLOAD) & run_active;

  // Fill levels are whole bytes (24j mod 64). A word is complete once 40 or
  // more bits were waiting before this payload word.
  assign combined      = {24'd0, stream_bits} | ({64'd0, lw_data} << {fill_bytes, 3'd0});
  assign word_complete = (fill_bytes >= 3'd5);
  assign emit          = payload_word & word_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active  <= 1'b0;
      run_tone    <= 11'd0;
      run_line    <= 2'd0;
      words_left  <= 14'd0;
      stream_bits <= 64'd0;
      fill_bytes  <= 3'd0;
    end else if (header_word) begin
      run_active  <= header_valid;
      run_tone    <= lw_data[22:12];
      run_line    <= 2'd0;
      words_left  <= {lw_data[11:0], 2'b00};
      stream_bits <= 64'd0;
      fill_bytes  <= 3'd0;
    end else if (payload_word) begin
      if (word_complete) begin
        stream_bits <= {40'd0, combined[87:64]};
        fill_bytes  <= fill_bytes - 3'd5;
        run_line    <= run_line + 2'd1;
        words_left  <= words_left - 14'd1;
        if (run_line == 2'd3) begin
          run_tone <= run_tone + 11'd1;
        end
        if (words_left == 14'd1) begin
          run_active <= 1'b0;
        end
      end else begin
        stream_bits <= combined[63:0];
        fill_bytes  <= fill_bytes + 3'd3;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Holding registers, one per line
  // ---------------------------------------------------------------------------

  logic [3:0]  hold_valid;
  logic [10:0] hold_addr [4];
  logic [63:0] hold_data [4];
  logic [3:0]  writing;
  logic [3:0]  emit_line;
  logic [3:0]  emit_taken;

  assign writing    = hold_valid & {4{~read_busy}};
  assign emit_line  = {4{emit}} & (4'b0001 << run_line);
  assign emit_taken = emit_line & ~(hold_valid & ~writing);

  // hold_valid is the banks' write enable, so it is cleared at a clock edge
  // only and a reset never cuts a row write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 4'd0;
    end else begin
      hold_valid <= (hold_valid & ~writing) | emit_taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_overrun <= 1'b0;
    end else begin
      update_overrun <= |(emit_line & ~emit_taken);
    end
  end

  // A line's holding register can take a word only while a run is open, its
  // line is next and a whole word is waiting
  for (genvar line = 0; line < 4; line++) begin : gen_hold
    logic        hold_clk;
    logic [10:0] addr;
    logic [63:0] data;

    clock_gate u_hold_gate (
      .clk    (clk),
      .enable ((run_active & word_complete & (run_line == 2'(line))) | shift_mode),
      .gclk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (emit_taken[line]) begin
        addr <= run_tone;
        data <= combined[63:0];
      end
    end

    assign hold_addr[line] = addr;
    assign hold_data[line] = data;
  end

  assign wr_en0   = writing[0];
  assign wr_en1   = writing[1];
  assign wr_en2   = writing[2];
  assign wr_en3   = writing[3];
  assign wr_addr0 = hold_addr[0];
  assign wr_addr1 = hold_addr[1];
  assign wr_addr2 = hold_addr[2];
  assign wr_addr3 = hold_addr[3];
  assign wr_data0 = hold_data[0];
  assign wr_data1 = hold_data[1];
  assign wr_data2 = hold_data[2];
  assign wr_data3 = hold_data[3];

endmodule
