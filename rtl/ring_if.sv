// ---------------------------------------------------------------------------
// ring_if.sv  register ring frames and request handshake
// ---------------------------------------------------------------------------

module ring_if (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        req_toggle,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  output logic        ack_seen
);

  // ---------------------------------------------------------------------------
  // Acknowledge from the core side
  // ---------------------------------------------------------------------------

  // ack_seen also returns to the core side, which applies a soft reset only
  // once this side has seen the acknowledge of the write that set it.
  logic idle;

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign idle = (req_toggle == ack_seen);

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  // Bit slot s of a frame is sampled on the s-th rising edge with ring_frame
  // high (s from 0). A read loads word w into the output register on slot
  // 31 + 32w, so its MSB is on ring_out for slot 32 + 32w.
  logic        frame_armed;
  logic        in_command;
  logic        write_frame;
  logic [4:0]  bit_count;
  logic [30:0] shift_in;
  logic [31:0] shift_out;
  logic [14:0] next_addr;
  logic [14:0] command_addr;
  logic [31:0] word_in;
  logic        command_end;
  logic        word_end;
  logic        issue_read;
  logic        issue_write;

  assign command_addr = {shift_in[13:0], ring_in};
  assign word_in      = {shift_in, ring_in};
  assign command_end  = in_command && (bit_count == 5'd15);
  assign word_end     = !in_command && (bit_count == 5'd31);
  assign issue_read   = idle && ((command_end && !shift_in[14]) || (word_end && !write_frame));
  assign issue_write  = idle && word_end && write_frame;

  // A frame already in progress at the release is ignored. Decoding starts
  // only once ring_frame has been sampled low, so its remaining bits cannot
  // be taken as a new command.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_armed <= 1'b0;
      in_command  <= 1'b1;
      write_frame <= 1'b0;
      bit_count   <= 5'd0;
      next_addr   <= 15'd0;
      shift_out   <= 32'd0;
    end else if (!ring_frame) begin
      frame_armed <= 1'b1;
      in_command  <= 1'b1;
      bit_count   <= 5'd0;
      shift_out   <= 32'd0;
    end else if (frame_armed) begin
      if (command_end) begin
        in_command  <= 1'b0;
        write_frame <= shift_in[14];
        bit_count   <= shift_in[14] ? 5'd0 : 5'd16;
        next_addr   <= shift_in[14] ? command_addr : command_addr + 15'd1;
      end else begin
        bit_count <= bit_count + 5'd1;
        if (word_end) begin
          next_addr <= next_addr + 15'd1;
        end
        // a word not back in time goes out as zeros
        if (word_end && !write_frame) begin
          shift_out <= idle ? ack_rdata : 32'd0;
        end else begin
          shift_out <= {shift_out[30:0], 1'b0};
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    shift_in <= {shift_in[29:0], ring_in};
  end

  assign ring_out = shift_out[31];

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // Address, data and direction stay still from the toggle until the
  // acknowledge, because the core side samples them after its synchronizer.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= 15'd0;
      req_wdata  <= 32'd0;
    end else if (ring_frame && (issue_read || issue_write)) begin
      req_toggle <= ~req_toggle;
      req_write  <= issue_write;
      req_addr   <= command_end ? command_addr : next_addr;
      if (issue_write) begin
        req_wdata <= word_in;
      end
    end
  end

endmodule
