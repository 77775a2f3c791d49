// ---------------------------------------------------------------------------
// link_rx.sv  DDR link capture and word FIFO into clk
// ---------------------------------------------------------------------------

module link_rx (
  input  logic        link_clk,
  input  logic        rst_link_n,
  input  logic [23:0] link_data,
  input  logic [1:0]  link_ctl,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        test_mode,
  output logic        lw_valid,
  output logic [1:0]  lw_ctl,
  output logic [23:0] lw_data,
  output logic        fifo_overflow
);

  // Each entry holds the two words of one link_clk cycle, so a pointer moves
  // by at most one step per write and its Gray code stays safe to sample
  localparam int POINTER_BITS = 4;
  localparam int ENTRIES      = 8;

  typedef struct packed {
    logic [1:0]  second_ctl;
    logic [23:0] second_data;
    logic [1:0]  first_ctl;
    logic [23:0] first_data;
  } entry_t;

  // ---------------------------------------------------------------------------
  // FIFO reset
  // ---------------------------------------------------------------------------

  // Either domain's reset clears both sides at once, and each side leaves
  // reset through its own synchronizer. Test mode bypasses the synchronizers so
  // that rst_n controls the flops directly.
  logic fifo_reset_n;
  logic link_released;
  logic core_released;
  logic link_side_rst_n;
  logic core_side_rst_n;
  logic write_ready;

  assign fifo_reset_n = rst_core_n & rst_link_n;

  sync_2ff #(.WIDTH(1)) u_link_reset_sync (
    .clk   (link_clk),
    .rst_n (fifo_reset_n),
    .d     (1'b1),
    .q     (link_released)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (fifo_reset_n),
    .d     (1'b1),
    .q     (core_released)
  );

  assign link_side_rst_n = test_mode ? fifo_reset_n : link_released;
  assign core_side_rst_n = test_mode ? fifo_reset_n : core_released;

  // The write side waits until it has seen the read side leave reset
  sync_2ff #(.WIDTH(1)) u_ready_sync (
    .clk   (link_clk),
    .rst_n (link_side_rst_n),
    .d     (core_released),
    .q     (write_ready)
  );

  // ---------------------------------------------------------------------------
  // DDR capture
  // ---------------------------------------------------------------------------

  // In test mode the capture registers keep their value. The link pins then
  // carry scan data that changes on the falling test clock edge, and these
  // registers would take it about 5 ns later through the shift group's tree:
  // the capture-mode report of the second sign-off run read -5.557 ns of hold
  // at their D pins. Holding them in test mode takes the link pins out of
  // every capture path; the registers stay on their scan chains.

  logic [1:0]  first_ctl;
  logic [23:0] first_data;
  logic [1:0]  second_ctl;
  logic [23:0] second_data;

  always_ff @(posedge link_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      first_ctl <= 2'd0;
    end else if (!test_mode) begin
      first_ctl <= link_ctl;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!test_mode) begin
      first_data <= link_data;
    end
  end

  always_ff @(negedge link_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      second_ctl <= 2'd0;
    end else if (!test_mode) begin
      second_ctl <= link_ctl;
    end
  end

  always_ff @(negedge link_clk) begin
    if (!test_mode) begin
      second_data <= link_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  entry_t                  storage [ENTRIES];
  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    pair_has_word;
  logic                    push;
  logic                    full;
  logic                    overflow_toggle;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk   (link_clk),
    .rst_n (link_side_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Idle words (ctl 0) stay behind as empty slots, and a cycle with two idle
  // words writes nothing
  assign pair_has_word    = (first_ctl != 2'd0) | (second_ctl != 2'd0);
  assign push             = write_ready & pair_has_word;
  assign full             = (write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                            read_gray_synced[POINTER_BITS-3:0]});
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge link_clk or negedge link_side_rst_n) begin
    if (!link_side_rst_n) begin
      write_count     <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else if (push) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_count     <= write_count_next;
        write_gray      <= write_count_next ^ (write_count_next >> 1);
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (push && !full) begin
      storage[write_count[POINTER_BITS-2:0]] <= '{second_ctl, second_data, first_ctl, first_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // The read pointer is also kept one-hot, and every entry picks its own
  // word before the entries are multiplexed, so that neither a pointer
  // decode nor the word choice follows the storage multiplexer
  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_count_next;
  logic [ENTRIES-1:0]      read_select;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    second_half;
  logic                    not_empty;
  logic [ENTRIES-1:0]      entry_second;
  logic [25:0]             entry_word [ENTRIES];
  logic [ENTRIES-1:0]      entry_done;
  logic [25:0]             head_word;
  logic                    advance;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign not_empty       = (read_gray != write_gray_synced);
  assign read_count_next = read_count + 1'b1;

  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    entry_t stored;

    assign stored              = storage[index];
    assign entry_second[index] = second_half | (stored.first_ctl == 2'd0);
    assign entry_word[index]   = entry_second[index] ? {stored.second_ctl, stored.second_data}
                                                     : {stored.first_ctl, stored.first_data};
    assign entry_done[index]   = entry_second[index] | (stored.second_ctl == 2'd0);
  end

  always_comb begin
    head_word = 26'd0;
    advance   = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      head_word = head_word | (entry_word[index] & {26{read_select[index]}});
      advance   = advance | (entry_done[index] & read_select[index]);
    end
  end

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      read_count  <= '0;
      read_gray   <= '0;
      read_select <= ENTRIES'(1);
      second_half <= 1'b0;
      lw_valid    <= 1'b0;
      lw_ctl      <= 2'd0;
    end else begin
      lw_valid <= not_empty;
      if (not_empty) begin
        lw_ctl      <= head_word[25:24];
        second_half <= ~advance;
        if (advance) begin
          read_count  <= read_count_next;
          read_gray   <= read_count_next ^ (read_count_next >> 1);
          read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (not_empty) begin
      lw_data <= head_word[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow flag
  // ---------------------------------------------------------------------------

  logic overflow_synced;
  logic overflow_previous;

  sync_2ff #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      overflow_previous <= 1'b0;
      fifo_overflow     <= 1'b0;
    end else begin
      overflow_previous <= overflow_synced;
      fifo_overflow     <= overflow_synced ^ overflow_previous;
    end
  end

endmodule
