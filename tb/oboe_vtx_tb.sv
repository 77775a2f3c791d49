// ---------------------------------------------------------------------------
// oboe_vtx_tb.sv  self-checking chip-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module oboe_vtx_tb;

  // ---------------------------------------------------------------- limits
  localparam int          LINK_MAX         = 262144;
  localparam int          EVENT_MAX        = 4096;
  localparam int          RING_MAX         = 4096;
  localparam int          EXPECT_MAX       = 262144;
  localparam int          SAMPLE_MAX       = 262144;
  localparam int          SYMBOL_SAMPLES   = 4416;
  localparam int          ALIGN_SAMPLES    = 16;
  localparam int          SHIFT_CYCLES     = 8704;
  localparam int          SHIFT_FLUSH      = 8192;
  localparam int          SHIFT_PERIOD_PS  = 10000;
  localparam int          SHIFT_LEAD       = 64;
  localparam int          SHIFT_TAIL       = 256;
  localparam int          SHIFT_GAP        = 4;
  localparam int          SCAN_CHAINS      = 8;
  localparam int          POWER_RESET      = 8;
  localparam int          POWER_FILL       = 6144;
  localparam int          POWER_WINDOW     = 1024;
  localparam int          CHAIN_COMPARE    = 64;
  localparam int          ZERO_AFTER_RESET = 2000;
  localparam int          CAPTURE_CYCLES   = 640;
  localparam int          CAPTURE_WORDS    = 3;
  localparam int          PUMP_CYCLES      = 40;
  localparam logic [23:0] PUMP_POINT       = 24'h5A0FF0;
  localparam logic [23:0] PUMP_PAYLOAD     = 24'hA5F00F;
  localparam int          OUT_IDLE_LIMIT   = 64;
  localparam int          SYMBOL_CYCLES    = 22080;
  localparam int          HOLD_SAMPLES     = 64;
  localparam int          HOLD_FROM        = 200;
  localparam int          HOLD_ENTER       = 40;
  localparam int          HOLD_LEAVE       = 15200;
  localparam int          LAST_CYCLE       = 2147483647;
  localparam int          STROBE_HOLD      = 3000;
  localparam int          FRAME_CUT        = 100;
  localparam int          FRAME_HOLD       = 300;
  localparam int          RING_SLOW_HALF   = 50000;
  localparam logic [14:0] ADDR_CONTROL     = 15'h0001;
  localparam logic [14:0] ADDR_STATUS      = 15'h0002;
  localparam logic [14:0] ADDR_ID          = 15'h0000;
  localparam logic [14:0] ADDR_GAIN        = 15'h0004;
  localparam logic [14:0] ADDR_COMMIT      = 15'h0005;
  localparam logic [14:0] ADDR_BAND0       = 15'h0010;
  localparam logic [14:0] ADDR_TWIDDLE_ROW = 15'h1100;
  localparam logic [31:0] CHIP_ID          = 32'h4F425658;
  localparam logic [31:0] GAIN_RESET       = 32'h00001000;
  localparam logic [31:0] STATUS_CLEAR     = 32'h0000007F;
  localparam logic [31:0] STATUS_REALIGN   = 32'h00000008;

  // ---------------------------------------------------------------- pins
  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        link_clk   = 1'b0;
  logic [23:0] link_data  = '0;
  logic [1:0]  link_ctl   = '0;
  logic        sym_strobe = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        ring_frame = 1'b0;
  logic        ring_in    = 1'b0;
  wire         ring_out;
  wire         out_clk0;
  wire         out_clk1;
  wire  [13:0] out_data0;
  wire  [13:0] out_data1;

  oboe_vtx dut (
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_ctl   (link_ctl),
    .out_clk0   (out_clk0),
    .out_clk1   (out_clk1),
    .out_data0  (out_data0),
    .out_data1  (out_data1),
    .clk        (clk),
    .rst_n      (rst_n),
    .sym_strobe (sym_strobe),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ring_clk   (ring_clk),
    .ring_frame (ring_frame),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // ---------------------------------------------------------------- run state
  string       test_name;
  string       case_dir;
  real         period_ns;
  int          period_ps = 0;
  int          clk_ps = 0;
  int          ring_half_ps = 0;
  logic [31:0] params [0:7];
  logic [63:0] link_mem   [0:LINK_MAX-1];
  logic [63:0] event_mem  [0:EVENT_MAX-1];
  logic [63:0] ring_mem   [0:RING_MAX-1];
  logic [63:0] mid_mem    [0:RING_MAX-1];
  logic [63:0] expect_mem [0:EXPECT_MAX-1];
  logic [63:0] shift_link_mem [0:RING_MAX-1];
  logic [63:0] shift_ring_mem [0:RING_MAX-1];
  int          link_count = 0;
  int          event_count = 0;
  int          expect_count = 0;
  int          ring_count = 0;
  int          mid_count = 0;
  int          shift_link_count = 0;
  int          shift_ring_count = 0;

  int          cycle = -1000000000;
  int          end_cycle = LAST_CYCLE;
  bit          timeline_on = 1'b0;
  bit          traffic_done = 1'b0;
  bit          functional = 1'b0;
  bit          failed = 1'b0;
  event        never;

  // ---------------------------------------------------------------- reporting
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR %0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL %s", message);
      $finish;
    end
    // $finish ends the run only after this time step, so the caller is
    // parked here to keep it from acting on the failed state
    @(never);
  endtask

  function automatic string lines_text(input logic [55:0] value);
    return $sformatf("%04h %04h %04h %04h", value[55:42], value[41:28], value[27:14], value[13:0]);
  endfunction

  // ---------------------------------------------------------------- vector files
  // number of lines holding a value
  function automatic int value_lines(input string path);
    int    fd;
    int    lines;
    string text;
    lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(text, fd) > 0)
      if (text.len() > 1 || (text.len() == 1 && text != "\n"))
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_table(input string name, input int count, input bit required, output int lines);
    string path;
    path = {case_dir, "/", name};
    lines = value_lines(path);
    if (lines < 0 && required)
      fail($sformatf("missing vector file %s", path));
    if (count >= 0 && lines != count)
      fail($sformatf("%s holds %0d entries, params.hex says %0d", path, lines, count));
  endtask

  task automatic load_vectors();
    int lines;

    load_table("params.hex", 8, 1'b1, lines);
    $readmemh({case_dir, "/params.hex"}, params);

    link_count   = int'(params[0]);
    event_count  = int'(params[1]);
    expect_count = int'(params[2]);
    ring_count   = int'(params[7]);
    ring_half_ps = int'(params[3]);
    if (link_count > LINK_MAX || event_count > EVENT_MAX || expect_count > EXPECT_MAX || ring_count > RING_MAX)
      fail($sformatf("vector counts exceed the bench arrays (link %0d, events %0d, expect %0d, ring %0d)",
                     link_count, event_count, expect_count, ring_count));
    if (ring_half_ps < 1000)
      fail($sformatf("ring_clk half period of %0d ps is not usable", ring_half_ps));
    if (expect_count < 1)
      fail("expect.hex holds no entries");

    load_table("ring.hex", ring_count, 1'b1, lines);
    if (ring_count > 0)
      $readmemh({case_dir, "/ring.hex"}, ring_mem, 0, ring_count - 1);

    load_table("link.hex", link_count, 1'b1, lines);
    if (link_count > 0)
      $readmemh({case_dir, "/link.hex"}, link_mem, 0, link_count - 1);

    load_table("events.hex", event_count, 1'b1, lines);
    if (event_count > 0)
      $readmemh({case_dir, "/events.hex"}, event_mem, 0, event_count - 1);

    load_table("expect.hex", expect_count, 1'b1, lines);
    $readmemh({case_dir, "/expect.hex"}, expect_mem, 0, expect_count - 1);

    load_table("ring_mid.hex", -1, 1'b0, mid_count);
    if (mid_count > RING_MAX)
      fail($sformatf("ring_mid.hex holds %0d entries, the bench takes %0d", mid_count, RING_MAX));
    if (mid_count > 0)
      $readmemh({case_dir, "/ring_mid.hex"}, mid_mem, 0, mid_count - 1);
    for (int i = 0; i < event_count; i++)
      if ((event_mem[i][31:24] == 8'd2 || event_mem[i][31:24] == 8'd3) && int'(event_mem[i][23:0]) >= mid_count)
        fail($sformatf("event %0d refers to ring_mid.hex entry %0d, which does not exist", i, event_mem[i][23:0]));

    // activity during a scan shift phase (event kind 7)
    load_table("shift_link.hex", -1, 1'b0, shift_link_count);
    load_table("shift_ring.hex", -1, 1'b0, shift_ring_count);
    if (shift_link_count > RING_MAX || shift_ring_count > RING_MAX)
      fail("shift activity files exceed the bench arrays");
    if (shift_link_count > 0)
      $readmemh({case_dir, "/shift_link.hex"}, shift_link_mem, 0, shift_link_count - 1);
    if (shift_ring_count > 0)
      $readmemh({case_dir, "/shift_ring.hex"}, shift_ring_mem, 0, shift_ring_count - 1);
    if (shift_link_count < 0)
      shift_link_count = 0;
    if (shift_ring_count < 0)
      shift_ring_count = 0;

    if (expect_mem[0][63:56] != 8'hFF)
      fail("expect.hex does not open with a realign marker");

    // link stops and the end of the run are known before the run starts
    end_cycle = int'(params[5]);
    for (int i = 0; i < event_count; i++) begin
      if (event_mem[i][31:24] == 8'd5) begin
        stop_from.push_back(int'(event_mem[i][63:32]));
        stop_to.push_back(int'(event_mem[i][63:32]) + int'(event_mem[i][23:0]));
      end
      if (event_mem[i][31:24] == 8'd6 && int'(event_mem[i][63:32]) < end_cycle)
        end_cycle = int'(event_mem[i][63:32]);
    end
  endtask

  // ---------------------------------------------------------------- clocks and link
  // clk, link_clk and the link words come from one loop, so the link edge
  // keeps a fixed phase of T/5 after each clk rising edge and one word is
  // sent per clk cycle. The word of cycle c changes at the clk falling edge
  // before it (T/2 - T/5 = 3.4 ns of hold, 7.9 ns of setup at 11.322 ns).
  int          link_index = 0;
  int          stop_from [$];
  int          stop_to [$];
  logic [23:0] idle_pattern   = 24'h5A3C96;
  int          rst_low_cycles = 0;
  int          zero_cycles = 0;
  realtime     zero_from = 0.0;
  string       zero_cause = "";
  int          out_idle_cycles = 0;
  bit          out_checks_on = 1'b0;
  bit          core_quiet = 1'b0;
  int          disturb_until = -1;
  int          ring_edges_since_release = 1000;
  bit          ring_busy = 1'b0;
  int          ring_out_settle = 0;
  bit          shift_driving = 1'b0;
  bit          clk_stopped = 1'b0;
  bit          link_clk_off = 1'b0;
  int          zero_left = 0;
  bit          zero_hold = 1'b0;

  function automatic bit link_stopped(input int at_cycle);
    foreach (stop_from[i])
      if (at_cycle >= stop_from[i] && at_cycle < stop_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit disturbed();
    return disturb_until == LAST_CYCLE || cycle <= disturb_until;
  endfunction

  task automatic drive_link_word(input int next_cycle);
    logic [63:0] entry;
    if (shift_driving)
      return;
    if (test_mode) begin
      link_ctl  = 2'b00;
      link_data = '0;
      return;
    end
    if (timeline_on && !traffic_done && link_index < link_count) begin
      entry = link_mem[link_index];
      if (int'(entry[63:32]) < next_cycle)
        fail($sformatf("link.hex entry %0d (cycle %0d) is out of order", link_index, entry[63:32]));
      if (int'(entry[63:32]) == next_cycle) begin
        if (link_stopped(next_cycle))
          fail($sformatf("link.hex entry %0d falls in cycle %0d while link_clk is stopped", link_index, next_cycle));
        link_ctl  = entry[25:24];
        link_data = entry[23:0];
        link_index++;
        return;
      end
    end
    idle_pattern = {idle_pattern[22:0], idle_pattern[23] ^ idle_pattern[22] ^ idle_pattern[21] ^ idle_pattern[16]};
    link_ctl  = 2'b00;
    link_data = idle_pattern;
  endtask

  initial begin : clock_engine
    int fifth;
    int half;
    wait (clk_ps > 0);
    forever begin
      fifth = (clk_ps + 2) / 5;
      half  = (clk_ps + 1) / 2;
      wait (!clk_stopped);

      cycle++;
      clk = 1'b1;

      #(real'(fifth) / 1000.0);
      if (!link_clk_off && !link_stopped(cycle))
        link_clk = ~link_clk;
      cycle_checks();

      #(real'(half - fifth) / 1000.0);
      clk = 1'b0;
      drive_link_word(cycle + 1);

      #(real'(clk_ps - half) / 1000.0);
    end
  end

  // The ring clock loop also counts rising edges since rst_n rose and
  // checks that ring_out is low between frames.
  initial begin : ring_clock
    wait (ring_half_ps > 0);
    forever begin
      #(real'(ring_half_ps) / 1000.0);
      ring_clk = ~ring_clk;
      if (ring_clk && rst_n && ring_edges_since_release < 1000)
        ring_edges_since_release++;
      if (!ring_clk) begin
        if (ring_out_settle > 0)
          ring_out_settle--;
        else if (functional && rst_n && ring_edges_since_release >= 3 && !ring_busy && ring_out !== 1'b0)
          fail($sformatf("ring_out is %b between frames", ring_out));
      end
    end
  end

  task automatic set_reset(input logic level);
    rst_n = level;
    if (!level)
      ring_edges_since_release = 0;
    else
      zero_left = ZERO_AFTER_RESET;
  endtask

  // ---------------------------------------------------------------- per-cycle checks
  // Outputs are zero while the core is in reset (rst_n low, or the window
  // in which a core soft reset is certainly applied). The first symbol
  // period after a reset streams zeros, and the next one streams a symbol
  // that has had no time for its transform, so out_data stays zero for
  // ZERO_AFTER_RESET cycles after the release as well.
  task automatic cycle_checks();
    if (!rst_n)
      rst_low_cycles++;
    else
      rst_low_cycles = 0;

    if (!functional)
      return;

    if (rst_n && !disturbed()) begin
      assert (!$isunknown({out_clk0, out_clk1, out_data0, out_data1, ring_out}))
      else fail("control output is X or Z after reset");
      if (out_clk0 !== out_clk1)
        fail($sformatf("out_clk0 and out_clk1 differ (%b, %b)", out_clk0, out_clk1));
    end

    if (rst_low_cycles >= 1 || core_quiet) begin
      if (out_data0 != '0 || out_data1 != '0 || out_clk0 || out_clk1)
        fail($sformatf("outputs not zero while the core is in reset (out_data0 %04h out_data1 %04h out_clk %b%b)",
                       out_data0, out_data1, out_clk0, out_clk1));
      if (zero_cycles == 0) begin
        zero_from = $realtime;
        if (core_quiet)
          zero_cause = "core soft reset";
        else
          zero_cause = "rst_n";
      end
      zero_cycles++;
    end else begin
      if (zero_cycles > 0) begin
        $display("outputs held at zero for %0d checked cycles from %0.3f ns (%s)", zero_cycles, zero_from, zero_cause);
        zero_cycles = 0;
      end
      if ((zero_hold || zero_left > 0) && rst_n && (out_data0 !== '0 || out_data1 !== '0))
        fail($sformatf("outputs not zero in the first symbol periods after a reset (out_data0 %04h out_data1 %04h)",
                       out_data0, out_data1));
    end
    if (zero_left > 0 && !zero_hold)
      zero_left--;

    if (out_checks_on && rst_n && !core_quiet && !disturbed()) begin
      out_idle_cycles++;
      if (out_idle_cycles > OUT_IDLE_LIMIT)
        fail($sformatf("out_clk0 has not toggled for %0d clk cycles", OUT_IDLE_LIMIT));
    end else begin
      out_idle_cycles = 0;
    end
  endtask

  // ---------------------------------------------------------------- ring frames
  // Slot k of a frame ends at the k-th ring_clk rising edge with ring_frame
  // high. The bench drives slot k on the falling edge before that rising
  // edge and samples ring_out there, which is mid-slot for a bit launched
  // on the rising edge that starts the slot.
  task automatic ring_frame_start();
    forever begin
      @(negedge ring_clk);
      if (rst_n && ring_edges_since_release >= 3)
        break;
    end
  endtask

  task automatic ring_frame_end();
    ring_frame = 1'b0;
    ring_in    = 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic ring_slot(input logic bit_in, output logic bit_out);
    bit_out    = ring_out;
    ring_frame = 1'b1;
    ring_in    = bit_in;
  endtask

  task automatic ring_quiet_slot(input logic bit_in, input string what);
    logic sampled;
    ring_slot(bit_in, sampled);
    if (sampled !== 1'b0)
      fail($sformatf("ring_out is %b during %s", sampled, what));
  endtask

  // A core soft reset is certainly applied from 8 ring_clk and 16 clk
  // cycles after the frame that sets CONTROL[0] until the frame that clears
  // it starts. Output timing is not judged from the first of these frames
  // until the same margin after the second.
  bit core_soft_bit = 1'b0;
  int control_writes = 0;

  task automatic settle_then(input bit set_quiet, input int generation);
    fork
      begin
        repeat (8)
          @(posedge ring_clk);
        repeat (16)
          @(posedge clk);
        if (generation == control_writes) begin
          if (set_quiet) begin
            core_quiet = 1'b1;
            zero_hold  = 1'b1;
          end else begin
            disturb_until = cycle + 16;
            zero_hold     = 1'b0;
            zero_left     = ZERO_AFTER_RESET;
          end
        end
      end
    join_none
  endtask

  task automatic control_write_started(input logic [31:0] value);
    control_writes++;
    if (!value[0])
      core_quiet = 1'b0;
    if (value[0] || core_soft_bit)
      disturb_until = LAST_CYCLE;
  endtask

  task automatic control_write_done(input logic [31:0] value);
    if (value[0])
      settle_then(1'b1, control_writes);
    else if (core_soft_bit)
      settle_then(1'b0, control_writes);
    core_soft_bit = value[0];
  endtask

  function automatic logic [63:0] ring_entry(input bit from_mid, input int index);
    return from_mid ? mid_mem[index] : ring_mem[index];
  endfunction

  task automatic ring_write(input logic [14:0] address, input int first, input int count, input bit from_mid);
    logic [15:0] command;
    logic [31:0] word;
    int          control_at;

    ring_busy = 1'b1;
    control_at = -1;
    command = {1'b1, address};
    ring_frame_start();
    for (int b = 15; b >= 0; b--) begin
      ring_quiet_slot(command[b], "a write command");
      if (b > 0)
        @(negedge ring_clk);
    end
    for (int w = 0; w < count; w++) begin
      word = ring_entry(from_mid, first + w)[31:0];
      if (address + 15'(w) == ADDR_CONTROL) begin
        control_at = w;
        control_write_started(word);
      end
      for (int b = 31; b >= 0; b--) begin
        @(negedge ring_clk);
        ring_quiet_slot(word[b], "write data");
      end
    end
    @(negedge ring_clk);
    if (control_at >= 0)
      control_write_done(ring_entry(from_mid, first + control_at)[31:0]);
    ring_frame_end();
    ring_busy = 1'b0;
  endtask

  // write frame of count copies of one word, for the bench's own sequences
  task automatic ring_fill(input logic [14:0] address, input int count, input logic [31:0] value);
    logic [15:0] command;

    ring_busy = 1'b1;
    command = {1'b1, address};
    ring_frame_start();
    for (int b = 15; b >= 0; b--) begin
      ring_quiet_slot(command[b], "a write command");
      if (b > 0)
        @(negedge ring_clk);
    end
    for (int w = 0; w < count; w++)
      for (int b = 31; b >= 0; b--) begin
        @(negedge ring_clk);
        ring_quiet_slot(value[b], "write data");
      end
    @(negedge ring_clk);
    ring_frame_end();
    ring_busy = 1'b0;
  endtask

  logic [31:0] read_words [$];

  task automatic ring_read_frame(input logic [14:0] address, input int count);
    logic        sampled;
    logic [15:0] command;
    logic [31:0] word;

    ring_busy = 1'b1;
    read_words.delete();
    command = {1'b0, address};
    ring_frame_start();
    for (int b = 15; b >= 0; b--) begin
      ring_quiet_slot(command[b], "a read command");
      if (b > 0)
        @(negedge ring_clk);
    end
    for (int k = 0; k < 16; k++) begin
      @(negedge ring_clk);
      ring_quiet_slot(1'b0, $sformatf("turnaround slot %0d of a read of 0x%04h", 17 + k, address));
    end
    for (int w = 0; w < count; w++) begin
      for (int b = 31; b >= 0; b--) begin
        @(negedge ring_clk);
        ring_slot(1'b0, sampled);
        word[b] = sampled;
      end
      read_words.push_back(word);
    end
    @(negedge ring_clk);
    ring_out_settle = 1;
    ring_frame_end();
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(input logic [14:0] address, input int first, input int count, input bit from_mid);
    logic [31:0] wanted;
    string       source;
    if (from_mid)
      source = "ring_mid.hex";
    else
      source = "ring.hex";
    ring_read_frame(address, count);
    for (int w = 0; w < count; w++) begin
      wanted = ring_entry(from_mid, first + w)[31:0];
      if (read_words[w] !== wanted)
        fail($sformatf("ring read of 0x%04h (entry %0d of %s): expected %08h, read %08h",
                       address + 15'(w), first + w, source, wanted, read_words[w]));
    end
  endtask

  task automatic ring_status_check(input logic [31:0] wanted);
    ring_read_frame(ADDR_STATUS, 1);
    if (read_words[0] !== wanted)
      fail($sformatf("STATUS at the end of the run: expected %08h, read %08h", wanted, read_words[0]));
    $display("STATUS %08h as expected", read_words[0]);
  endtask

  // one frame per run of same-kind operations to consecutive addresses
  function automatic int ring_run_length(input bit from_mid, input int first, input int last);
    int n;
    n = 1;
    while (first + n <= last
           && ring_entry(from_mid, first + n)[63:56] == ring_entry(from_mid, first)[63:56]
           && ring_entry(from_mid, first + n)[46:32] == ring_entry(from_mid, first)[46:32] + 15'(n))
      n++;
    return n;
  endfunction

  task automatic ring_operations(input int first, input int count, input bit from_mid);
    int          index;
    int          n;
    logic [63:0] entry;
    index = first;
    while (index < first + count) begin
      n = ring_run_length(from_mid, index, first + count - 1);
      entry = ring_entry(from_mid, index);
      case (entry[63:56])
        8'd1:    ring_write(entry[46:32], index, n, from_mid);
        8'd2:    ring_read(entry[46:32], index, n, from_mid);
        default: fail($sformatf("ring operation %0d has unknown op %0d", index, entry[63:56]));
      endcase
      index += n;
    end
  endtask

  // mid-run requests: {first entry, count}
  int   ring_queue_first [$];
  int   ring_queue_count [$];
  event ring_request;

  initial begin : ring_server
    int first;
    int count;
    forever begin
      if (ring_queue_first.size() == 0)
        @(ring_request);
      first = ring_queue_first.pop_front();
      count = ring_queue_count.pop_front();
      ring_operations(first, count, 1'b1);
    end
  end

  // ---------------------------------------------------------------- events
  // Jump to the cycle before the target, then step on clk edges. Jumps are
  // timed with the shorter of the two clock periods, so that a scan shift
  // phase inside a jump cannot carry it past the target.
  task automatic wait_cycle(input int at_cycle);
    int step_ps;
    while (timeline_on && at_cycle - cycle > 2) begin
      step_ps = clk_ps < SHIFT_PERIOD_PS ? clk_ps : SHIFT_PERIOD_PS;
      #(real'((longint'(at_cycle) - longint'(cycle) - 64'sd2) * longint'(step_ps)) / 1000.0);
    end
    while (cycle < at_cycle)
      @(posedge clk);
  endtask

  task automatic event_delay();
    #(real'((2 * clk_ps + 2) / 5) / 1000.0);
  endtask

  initial begin : event_player
    logic [63:0] entry;
    int          at_cycle;
    int          argument;
    int          n;
    wait (timeline_on);
    for (int i = 0; i < event_count; i++) begin
      entry    = event_mem[i];
      at_cycle = int'(entry[63:32]);
      argument = int'(entry[23:0]);
      if (at_cycle < cycle)
        fail($sformatf("events.hex entry %0d (cycle %0d) is out of order", i, at_cycle));
      wait_cycle(at_cycle - 2);
      case (entry[31:24])
        8'd1: begin
          wait_cycle(at_cycle);
          event_delay();
          sym_strobe = 1'b1;
          fork
            begin
              repeat (4)
                @(posedge clk);
              event_delay();
              sym_strobe = 1'b0;
            end
          join_none
        end
        8'd2, 8'd3: begin
          wait_cycle(at_cycle);
          n = 1;
          while (i + n < event_count
                 && event_mem[i + n][63:32] == entry[63:32]
                 && event_mem[i + n][31:24] == entry[31:24]
                 && mid_mem[argument + n][63:56] == mid_mem[argument][63:56]
                 && int'(event_mem[i + n][23:0]) == argument + n
                 && mid_mem[argument + n][46:32] == mid_mem[argument][46:32] + 15'(n))
            n++;
          if ((entry[31:24] == 8'd2) != (mid_mem[argument][63:56] == 8'd1))
            fail($sformatf("event %0d (kind %0d) refers to ring_mid entry %0d of op %0d",
                           i, entry[31:24], argument, mid_mem[argument][63:56]));
          ring_queue_first.push_back(argument);
          ring_queue_count.push_back(n);
          -> ring_request;
          i += n - 1;
        end
        8'd4: begin
          wait_cycle(at_cycle);
          event_delay();
          set_reset(1'b0);
          disturb_until = LAST_CYCLE;
          // Copy the release cycle, because the player loop loads the next event
          // into at_cycle and argument before this process runs.
          fork
            automatic int release_cycle = at_cycle + argument;
            begin
              wait_cycle(release_cycle);
              event_delay();
              set_reset(1'b1);
              disturb_until = release_cycle + 16;
            end
          join_none
        end
        8'd7: begin
          wait_cycle(at_cycle);
          shift_phase(at_cycle + argument);
        end
        8'd5, 8'd6: ;
        default:
          fail($sformatf("events.hex entry %0d has unknown kind %0d", i, entry[31:24]));
      endcase
    end
  end

  // ---------------------------------------------------------------- output monitor
  // Line A (0 and 2) is taken at the rising edge of its out_clk, line B
  // (1 and 3) at the following falling edge. One index per rising edge.
  logic [55:0] actual [0:SAMPLE_MAX-1];
  realtime     time_line [0:3][0:SAMPLE_MAX-1];
  int          bus_count [0:1] = '{0, 0};
  bit          capture_on = 1'b0;
  event        sample_added;

  function automatic int sample_count();
    return bus_count[0] < bus_count[1] ? bus_count[0] : bus_count[1];
  endfunction

  task automatic store_half(input int bus, input bit line_b, input logic [13:0] value);
    int index;
    int shift;
    index = bus_count[bus];
    if (index >= SAMPLE_MAX)
      fail("output sample store is full");
    shift = 42 - 28 * bus - (line_b ? 14 : 0);
    actual[index] = (actual[index] & ~(56'h3FFF << shift)) | (56'(value) << shift);
    time_line[2 * bus + (line_b ? 1 : 0)][index] = $realtime;
  endtask

  // The checker is woken every 16 samples, which is enough to fail fast.
  bit have_line_a [0:1] = '{1'b0, 1'b0};

  task automatic capture_edge(input int bus, input bit rising, input logic [13:0] value);
    if (rising) begin
      have_line_a[bus] = capture_on;
      if (capture_on)
        store_half(bus, 1'b0, value);
    end else if (have_line_a[bus] && capture_on) begin
      store_half(bus, 1'b1, value);
      bus_count[bus]++;
      if (bus_count[bus] % 16 == 0 && bus_count[bus] == sample_count())
        -> sample_added;
    end
  endtask

  // ---------------------------------------------------------------- output timing
  // Forwarded clock period 5 T with 2.5 T high, both clocks alike, and bus
  // data changing at least 12 ns before each forwarded edge.
  realtime last_rise [0:1] = '{-1.0, -1.0};
  realtime last_edge [0:1] = '{-1.0, -1.0};
  realtime last_change [0:1] = '{-1.0, -1.0};

  function automatic bit timing_checked();
    return out_checks_on && rst_n && !core_quiet && !disturbed();
  endfunction

  task automatic clock_edge(input int bus, input bit rising);
    realtime now;
    realtime expected;
    now = $realtime;
    out_idle_cycles = 0;
    if (!timing_checked()) begin
      last_rise[bus] = -1.0;
      last_edge[bus] = -1.0;
      return;
    end
    if (last_change[bus] >= 0.0 && now - last_change[bus] < 12.0)
      fail($sformatf("out_data%0d changed %0.3f ns before an out_clk%0d edge (12 ns required)",
                     bus, now - last_change[bus], bus));
    if (rising && last_rise[bus] >= 0.0) begin
      expected = 5.0 * real'(clk_ps) / 1000.0;
      if (now - last_rise[bus] > expected + 0.005 || now - last_rise[bus] < expected - 0.005)
        fail($sformatf("out_clk%0d period %0.3f ns, expected %0.3f ns", bus, now - last_rise[bus], expected));
    end
    if (!rising && last_rise[bus] >= 0.0) begin
      expected = 2.5 * real'(clk_ps) / 1000.0;
      if (now - last_rise[bus] > expected + 0.005 || now - last_rise[bus] < expected - 0.005)
        fail($sformatf("out_clk%0d high for %0.3f ns, expected %0.3f ns", bus, now - last_rise[bus], expected));
    end
    if (rising)
      last_rise[bus] = now;
    last_edge[bus] = now;
  endtask

  task automatic data_change(input int bus);
    if (timing_checked() && last_edge[bus] >= 0.0 && $realtime == last_edge[bus])
      fail($sformatf("out_data%0d changed on an out_clk%0d edge (no hold)", bus, bus));
    last_change[bus] = $realtime;
  endtask

  always @(out_clk0) begin
    clock_edge(0, out_clk0);
    capture_edge(0, out_clk0, out_data0);
  end

  always @(out_clk1) begin
    clock_edge(1, out_clk1);
    capture_edge(1, out_clk1, out_data1);
  end

  always @(out_data0) data_change(0);
  always @(out_data1) data_change(1);

  // ---------------------------------------------------------------- expect checker
  int      checked_samples = 0;
  int      whole_symbols = 0;
  realtime first_symbol_time [0:3] = '{0.0, 0.0, 0.0, 0.0};
  realtime last_symbol_time [0:3] = '{0.0, 0.0, 0.0, 0.0};
  bit      checker_done = 1'b0;

  task automatic wait_samples(input int needed, input int entry);
    while (sample_count() < needed) begin
      if (traffic_done)
        fail($sformatf("output ended at sample %0d, expect.hex entry %0d needs sample %0d",
                       sample_count(), entry, needed - 1));
      @(sample_added or posedge traffic_done);
    end
  endtask

  task automatic close_stretch(input int start, input int length);
    int symbols;
    symbols = length / SYMBOL_SAMPLES;
    for (int s = 0; s < symbols; s++) begin
      for (int line = 0; line < 4; line++) begin
        if (whole_symbols == 0)
          first_symbol_time[line] = time_line[line][start + s * SYMBOL_SAMPLES];
        last_symbol_time[line] = time_line[line][start + s * SYMBOL_SAMPLES];
      end
      whole_symbols++;
    end
  endtask

  initial begin : expect_checker
    int          entry;
    int          position;
    int          window;
    int          matched;
    int          stretch_start;
    int          stretch_length;
    int          lo;
    int          hi;
    bit          all_zero;
    bit          found;
    logic [63:0] item;

    wait (timeline_on);
    entry = 0;
    position = 0;
    stretch_start = 0;
    stretch_length = 0;
    while (entry < expect_count) begin
      item = expect_mem[entry];
      case (item[63:56])
        8'hFF: begin
          close_stretch(stretch_start, stretch_length);
          stretch_length = 0;
          window = int'(item[31:0]);
          matched = 0;
          while (matched < ALIGN_SAMPLES && entry + 1 + matched < expect_count
                 && expect_mem[entry + 1 + matched][63:56] == 8'h00)
            matched++;
          if (matched == 0)
            fail($sformatf("realign marker at expect.hex entry %0d is not followed by samples", entry));
          all_zero = 1'b1;
          for (int k = 0; k < matched; k++)
            if (expect_mem[entry + 1 + k][55:0] != '0)
              all_zero = 1'b0;
          if (all_zero && window != 0)
            fail($sformatf("realign marker at expect.hex entry %0d is followed by zeros only (ambiguous)", entry));
          lo = position - window < 0 ? 0 : position - window;
          hi = position + window;
          found = 1'b0;
          for (int q = lo; q <= hi && !found; q++) begin
            wait_samples(q + matched, entry + matched);
            found = 1'b1;
            for (int k = 0; k < matched && found; k++)
              if (actual[q + k] !== expect_mem[entry + 1 + k][55:0])
                found = 1'b0;
            if (found)
              position = q;
          end
          if (!found) begin
            wait_samples(position + matched, entry + matched);
            for (int k = matched - 1; k >= 0; k--)
              if (actual[position + k] !== expect_mem[entry + 1 + k][55:0])
                lo = k;
            fail($sformatf("no alignment for expect.hex entry %0d within %0d samples of sample %0d; without a shift, entry %0d expects %s, sample %0d at %0.3f ns is %s",
                           entry + 1, window, position, entry + 1 + lo, lines_text(expect_mem[entry + 1 + lo][55:0]),
                           position + lo, time_line[0][position + lo], lines_text(actual[position + lo])));
          end
          $display("aligned expect.hex entry %0d to output sample %0d at %0.3f ns", entry + 1, position,
                   time_line[0][position]);
          stretch_start = position;
          entry++;
        end
        8'hFE: begin
          close_stretch(stretch_start, stretch_length);
          stretch_length = 0;
          position += int'(item[31:0]);
          stretch_start = position;
          entry++;
        end
        8'h00: begin
          wait_samples(position + 1, entry);
          if (actual[position] !== item[55:0])
            fail($sformatf("output mismatch at %0.3f ns, sample %0d (expect.hex entry %0d): expected %s, actual %s",
                           time_line[0][position], position, entry, lines_text(item[55:0]), lines_text(actual[position])));
          checked_samples++;
          stretch_length++;
          position++;
          entry++;
        end
        default:
          fail($sformatf("expect.hex entry %0d has unknown marker %02h", entry, item[63:56]));
      endcase
    end
    close_stretch(stretch_start, stretch_length);
    checker_done = 1'b1;
  end

  // ---------------------------------------------------------------- sequences
  task automatic set_clock(input int ps);
    clk_ps = ps;
  endtask

  task automatic chip_reset(input int cycles);
    set_reset(1'b0);
    repeat (cycles)
      @(posedge clk);
    event_delay();
    set_reset(1'b1);
  endtask

  // Scan shift phase inside a run (event kind 7). The memories must keep
  // their contents through test mode, so the phase drives coefficient run
  // words on the link pins (one word per group 0 pulse, taken by gclk[0]) and
  // twiddle writes on the ring pins (one bit per group 3 pulse, taken by
  // gclk[3]) before the flush. On a netlist with chains the link words only
  // pass through the chains, which the flush then empties. After the phase
  // the chip stays in reset until the event's end cycle.
  bit shift_ring_frame [$];
  bit shift_ring_bit [$];

  task automatic shift_ring_slots();
    int          index;
    int          n;
    logic [15:0] command;
    logic [31:0] word;
    shift_ring_frame.delete();
    shift_ring_bit.delete();
    index = 0;
    while (index < shift_ring_count) begin
      if (shift_ring_mem[index][63:56] != 8'd1)
        fail($sformatf("shift_ring.hex entry %0d is not a write", index));
      n = 1;
      while (index + n < shift_ring_count && shift_ring_mem[index + n][63:56] == 8'd1
             && shift_ring_mem[index + n][46:32] == shift_ring_mem[index][46:32] + 15'(n))
        n++;
      command = {1'b1, shift_ring_mem[index][46:32]};
      for (int b = 15; b >= 0; b--) begin
        shift_ring_frame.push_back(1'b1);
        shift_ring_bit.push_back(command[b]);
      end
      for (int w = 0; w < n; w++) begin
        word = shift_ring_mem[index + w][31:0];
        for (int b = 31; b >= 0; b--) begin
          shift_ring_frame.push_back(1'b1);
          shift_ring_bit.push_back(word[b]);
        end
      end
      for (int g = 0; g < SHIFT_GAP; g++) begin
        shift_ring_frame.push_back(1'b0);
        shift_ring_bit.push_back(1'b0);
      end
      index += n;
    end
  endtask

  task automatic idle_link_after_edge();
    fork
      begin
        @(posedge clk);
        #(real'(SHIFT_PERIOD_PS) / 4000.0);
        link_ctl  = 2'b00;
        link_data = '0;
      end
    join_none
  endtask

  // Capture mode (test_mode 1, scan_en 0) clocks every group, link_clk
  // and ring_clk with clk. The tester moves rst_n only while clk is
  // stopped, and the reset synchronizers are bypassed, so a flip-flop that
  // the reset misses keeps its old value into the first cycle after it.
  // A first reset puts the link FIFO pointers at zero, so that the words
  // sent next leave them at a known, non-zero place. A second reset must
  // then drop those words: out_data[13:4] stays zero and the ring reads ID
  // and a clear STATUS.
  task automatic capture_ring_read(input logic [14:0] address, input logic [31:0] wanted);
    logic [15:0] command;
    logic [31:0] word;
    command = {1'b0, address};
    repeat (4)
      @(negedge clk);
    for (int k = 0; k < 64; k++) begin
      if (k >= 32)
        word[63 - k] = ring_out;
      ring_frame = 1'b1;
      ring_in    = k < 16 ? command[15 - k] : 1'b0;
      @(negedge clk);
    end
    word[0]    = ring_out;
    ring_frame = 1'b0;
    ring_in    = 1'b0;
    if (word !== wanted)
      fail($sformatf("capture mode: ring read of 0x%04h after the reset gives %08h, expected %08h",
                     address, word, wanted));
  endtask

  task automatic stopped_clock_reset();
    @(negedge clk);
    clk_stopped = 1'b1;
    #(real'(SHIFT_PERIOD_PS) / 1000.0);
    set_reset(1'b0);
    #(real'(SHIFT_PERIOD_PS) / 1000.0);
    set_reset(1'b1);
    #(real'(SHIFT_PERIOD_PS) / 1000.0);
    clk_stopped = 1'b0;
  endtask

  // Link words held across the switch into test mode. The header of
  // shift_link.hex opens a run, and every later link cycle carries a point
  // word first and a payload word second. Only two payload words reach the
  // precoder before test mode, which is too few for a coefficient word, so
  // every bank write of the run falls in test mode and must miss the
  // disabled macros. The capture registers may hold their value in test
  // mode, so the last pair is left in them, and the pins keep sending the
  // same pair in case the registers sample them.
  task automatic link_pins(input logic [1:0] ctl, input logic [23:0] data);
    link_ctl  = ctl;
    link_data = data;
  endtask

  task automatic link_pump_open();
    int payloads;
    if (shift_link_count == 0 || shift_link_mem[0][25:24] != 2'd2)
      fail("shift_link.hex does not open with a run header");
    @(negedge clk);
    link_pins(2'd2, shift_link_mem[0][23:0]);
    payloads = 0;
    while (payloads < 2) begin
      @(negedge clk);
      // link_clk high: the next link edge falls and takes the second word
      if (link_clk) begin
        link_pins(2'd3, PUMP_PAYLOAD);
        payloads++;
      end else begin
        link_pins(2'd1, PUMP_POINT);
      end
    end
    @(negedge clk);
    link_pins(2'd1, PUMP_POINT);
  endtask

  // in capture mode gclk[0] takes the point on its rising edge and the
  // payload on its falling edge
  task automatic link_pump();
    for (int c = 0; c < PUMP_CYCLES; c++) begin
      @(posedge clk);
      #(real'(SHIFT_PERIOD_PS) / 4000.0);
      link_pins(2'd3, PUMP_PAYLOAD);
      @(negedge clk);
      #(real'(SHIFT_PERIOD_PS) / 4000.0);
      if (c < PUMP_CYCLES - 1)
        link_pins(2'd1, PUMP_POINT);
      else
        link_pins(2'd0, '0);
    end
  endtask

  // out_data[13:4] keeps its functional value in test mode, so it must
  // stay zero from the first capture-mode reset to the end of the check
  bit capture_quiet = 1'b0;

  always @(negedge clk)
    if (capture_quiet && (out_data0[13:4] !== '0 || out_data1[13:4] !== '0))
      fail($sformatf("capture mode: out_data0 %04h out_data1 %04h after a reset, expected zero",
                     out_data0, out_data1));

  // The pump leaves the FIFO pointers away from zero, so after the first
  // reset the core must see no word at all: a stale point word would set
  // point_drop.
  task automatic capture_reset_check(input int start_cycle);
    link_pump();
    stopped_clock_reset();
    capture_quiet = 1'b1;
    repeat (16)
      @(negedge clk);
    capture_ring_read(ADDR_STATUS, 32'd0);
    repeat (16)
      @(negedge clk);
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      @(negedge clk);
      link_ctl  = 2'b01;
      link_data = 24'h7FF800 ^ 24'(w);
      @(posedge clk);
      #(real'(SHIFT_PERIOD_PS) / 4000.0);
      link_ctl  = 2'b00;
      link_data = '0;
    end
    repeat (48)
      @(negedge clk);
    stopped_clock_reset();

    for (int c = 0; c < 200; c++) begin
      @(negedge clk);
      if (out_data0[13:4] !== '0 || out_data1[13:4] !== '0)
        fail($sformatf("capture mode: out_data0 %04h out_data1 %04h %0d cycles after a reset, expected zero",
                       out_data0, out_data1, c));
    end
    capture_ring_read(ADDR_ID, CHIP_ID);
    capture_ring_read(ADDR_STATUS, 32'd0);
    capture_quiet = 1'b0;
    if (cycle >= start_cycle + CAPTURE_CYCLES)
      fail("capture mode: the reset check overruns its cycles");
    wait_cycle(start_cycle + CAPTURE_CYCLES);
  endtask

  task automatic shift_phase(input int release_cycle);
    int activity;
    int slots;
    int word_index;
    int slot_index;
    int start_cycle;
    int read_slot;
    bit chains_seen;
    logic [15:0] read_command;
    logic [31:0] read_word;

    if (ring_busy || ring_queue_first.size() != 0)
      fail("a ring frame is in progress at the start of the shift phase");
    shift_ring_slots();
    slots = shift_ring_frame.size();
    activity = SHIFT_LEAD + 4 * (slots > shift_link_count ? slots : shift_link_count) + SHIFT_TAIL;
    $display("shift: test_mode 1, scan_en 1, clk at %0d ps for %0d cycles, %0d link words and %0d ring slots first",
             SHIFT_PERIOD_PS, activity + SHIFT_CYCLES, shift_link_count, slots);
    functional    = 1'b0;
    capture_on    = 1'b0;
    disturb_until = LAST_CYCLE;
    shift_driving = 1'b1;
    link_ctl      = 2'b00;
    link_data     = '0;
    set_clock(SHIFT_PERIOD_PS);
    start_cycle = cycle;
    link_pump_open();
    test_mode = 1'b1;
    scan_en   = 1'b0;
    capture_reset_check(start_cycle);
    chip_reset(8);
    @(posedge clk);
    scan_en = 1'b1;
    $display("FIGURE shift_start_ns %0.3f", $realtime);

    // Pulse c + 1 after scan_en rises reaches group c % 4. scan_out is tied
    // low in RTL; on a netlist it shows the chains, so the check starts
    // after 8,192 pulses of scan_in at 0, which empty chains of up to 2,048
    // flip-flops.
    // After the writes a read frame of ID follows on the group 3 pulses.
    // Without chains the ring side and the registers run their own logic
    // on those pulses alone, so the read must return ID. A netlist with
    // chains shifts instead, and shows it on scan_out, so there the read
    // is not judged.
    read_command = {1'b0, ADDR_ID};
    read_word    = '0;
    chains_seen  = 1'b0;
    for (int c = 0; c < activity + SHIFT_CYCLES; c++) begin
      @(negedge clk);
      if (out_data0[3:0] !== 4'h0 || out_data1[3:0] !== 4'h0)
        chains_seen = 1'b1;
      word_index = (c - SHIFT_LEAD) / 4;
      slot_index = (c - SHIFT_LEAD - 3) / 4;
      read_slot  = slot_index - slots;
      if (c >= SHIFT_LEAD && c % 4 == 0 && word_index < shift_link_count) begin
        link_ctl  = shift_link_mem[word_index][25:24];
        link_data = shift_link_mem[word_index][23:0];
        idle_link_after_edge();
      end
      if (c % 4 == 3) begin
        if (c >= SHIFT_LEAD + 3 && slot_index < slots) begin
          ring_frame = shift_ring_frame[slot_index];
          ring_in    = shift_ring_bit[slot_index];
        end else if (c >= SHIFT_LEAD + 3 && read_slot >= 0 && read_slot < 64) begin
          if (read_slot >= 32)
            read_word[63 - read_slot] = ring_out;
          ring_frame = 1'b1;
          ring_in    = read_slot < 16 ? read_command[15 - read_slot] : 1'b0;
        end else begin
          ring_frame = 1'b0;
          ring_in    = 1'b0;
        end
      end
      if (c >= activity + SHIFT_FLUSH) begin
        if (out_data0[3:0] !== 4'h0 || out_data1[3:0] !== 4'h0)
          fail($sformatf("shift cycle %0d: scan_out on out_data0[3:0] %h, out_data1[3:0] %h, expected 0",
                         c, out_data0[3:0], out_data1[3:0]));
        if ($isunknown({out_clk0, out_clk1, out_data0, out_data1, ring_out}))
          fail($sformatf("shift cycle %0d: an output is X or Z", c));
      end
    end
    $display("FIGURE shift_end_ns %0.3f", $realtime);
    if (chains_seen)
      $display("shift: scan_out shows chain data, the ring read of ID in shift is not judged");
    else if (read_word !== CHIP_ID)
      fail($sformatf("shift: ring read of ID on the group 3 pulses gives %08h, expected %08h",
                     read_word, CHIP_ID));
    else
      $display("shift: ring read of ID on the group 3 pulses gives %08h", read_word);
    @(posedge clk);
    scan_en = 1'b0;
    @(posedge clk);
    test_mode = 1'b0;
    set_reset(1'b0);
    set_clock(period_ps);
    shift_driving = 1'b0;
    if (cycle > release_cycle - 8)
      fail($sformatf("the shift phase ends at cycle %0d, after its event's release cycle %0d", cycle, release_cycle));
    $display("shift: done at cycle %0d, back to functional mode, reset until cycle %0d", cycle, release_cycle);
    wait_cycle(release_cycle);
    event_delay();
    set_reset(1'b1);
    disturb_until = release_cycle + 16;
    functional    = 1'b1;
    capture_on    = 1'b1;
  endtask

  // ---------------------------------------------------------------- shift power run
  // Test mode from the first clk edge to the last, clk at 10 ns, link_clk
  // and ring_clk held low because the group clocks replace them. Pulse c + 1
  // after scan_en rises reaches group c % 4, so each chain shifts on every
  // fourth pulse. The fill takes four pulses per bit of a chain of up to
  // 1,536 flip-flops, so that every chain holds random data throughout the
  // power window.
  bit scan_loaded [SCAN_CHAINS][$];
  bit scan_seen [SCAN_CHAINS][$];

  function automatic logic chain_out(input int chain);
    return chain < 4 ? out_data0[chain] : out_data1[chain - 4];
  endfunction

  // new scan_in bits for the next pulse of a group
  task automatic load_group(input int group);
    logic bit_in;
    for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
      bit_in = 1'($urandom);
      scan_loaded[chain].push_back(bit_in);
      link_data[chain] = bit_in;
    end
  endtask

  // Bit k seen on a chain of length L is the bit loaded L pulses before it.
  // The RTL ties scan_out low, since the chains are stitched on the placed
  // database. A run in which all eight chains read zero throughout is taken
  // as the RTL and compares nothing, but a netlist must return every chain.
  task automatic check_chains();
    int  pulses;
    int  length;
    int  zero_chains;
    bit  fits;
    pulses = scan_seen[0].size();
    zero_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (scan_seen[chain].sum() with (int'(item)) == 0)
        zero_chains++;
    if (zero_chains == SCAN_CHAINS) begin
      $display("shift_power: scan_out low on all %0d chains over %0d pulses each, no chain to compare",
               SCAN_CHAINS, pulses);
      return;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      length = 0;
      for (int l = 1; l <= pulses - CHAIN_COMPARE && length == 0; l++) begin
        fits = 1'b1;
        for (int k = l; k < pulses && fits; k++)
          if (scan_seen[chain][k] != scan_loaded[chain][k - l])
            fits = 1'b0;
        if (fits)
          length = l;
      end
      if (length == 0)
        fail($sformatf("shift_power: chain %0d does not return its scan_in bits within %0d pulses",
                       chain, pulses - CHAIN_COMPARE));
      $display("shift_power: chain %0d returns its scan_in bits %0d pulses later, %0d bits compared",
               chain, length, pulses - length);
    end
  endtask

  task automatic shift_power_run();
    shift_driving = 1'b1;
    link_clk_off  = 1'b1;
    test_mode     = 1'b1;
    scan_en       = 1'b0;
    set_reset(1'b0);
    set_clock(SHIFT_PERIOD_PS);
    $display("run %s: test_mode 1, clk at %0d ps, link_clk and ring_clk low, %0d fill and %0d window cycles",
             test_name, SHIFT_PERIOD_PS, POWER_FILL, POWER_WINDOW);

    fork
      begin
        #(real'(2 * (POWER_RESET + POWER_FILL + POWER_WINDOW) * SHIFT_PERIOD_PS) / 1000.0);
        fail($sformatf("watchdog: shift_power still going at %0.0f ns", $realtime));
      end
    join_none

    // reset with every group clocked, released while clk is low
    repeat (POWER_RESET)
      @(negedge clk);
    set_reset(1'b1);
    load_group(0);
    load_group(1);
    @(negedge clk);

    // scan_en rises at a falling edge, since at a rising edge the slot
    // counter could take it a pulse early. A group's inputs change at the
    // falling edge that follows its pulse, 10 ns after the pulse falls, where
    // only another group is clocked. Its chain outputs are read before its
    // next pulse.
    for (int c = 0; c < POWER_FILL + POWER_WINDOW; c++) begin
      @(negedge clk);
      if (c == 0)
        scan_en = 1'b1;
      if (c == POWER_FILL)
        $display("FIGURE shift_power_from_ns %0.3f", $realtime);
      if ($isunknown({out_clk0, out_clk1, out_data0, out_data1, ring_out}))
        fail($sformatf("shift_power cycle %0d: an output is X or Z", c));
      for (int chain = 2 * (c % 4); chain < 2 * (c % 4) + 2; chain++)
        scan_seen[chain].push_back(chain_out(chain));
      load_group((c + 2) % 4);
    end
    @(negedge clk);
    $display("FIGURE shift_power_to_ns %0.3f", $realtime);

    check_chains();
  endtask

  // ---------------------------------------------------------------- buffer hold in capture mode
  // Symbol L, the last burst of the run, streams in period L+1 from the
  // buffer that receives symbol L+2. An empty band table committed in period
  // L+1 makes the transform of period L+2 run on zeros, and it runs in
  // capture mode. The line buffers are disabled in test mode, so that
  // transform must leave symbol L in place, and period L+3 must stream it
  // again. The comparison starts near stream index 40, past the 16 samples
  // that overlap the tail of the period before.
  bit          hold_check    = 1'b0;
  bit          hold_recorded = 1'b0;
  int          hold_boundary = 0;
  logic [55:0] hold_first [0:HOLD_SAMPLES-1];
  logic [55:0] hold_again [0:HOLD_SAMPLES-1];

  // Boundary of period L+1, from the strobe of the last burst. The boundary
  // lies 3 to 12 cycles after a strobe, and the timer keeps its period.
  function automatic int hold_period_start();
    int last_point;
    int strobe;
    last_point = -1;
    strobe     = -1;
    for (int i = 0; i < link_count; i++)
      if (link_mem[i][25:24] == 2'd1)
        last_point = int'(link_mem[i][63:32]);
    for (int i = 0; i < event_count; i++)
      if (event_mem[i][31:24] == 8'd1 && int'(event_mem[i][63:32]) <= last_point)
        strobe = int'(event_mem[i][63:32]);
    if (strobe < 0)
      return -1;
    return strobe + SYMBOL_CYCLES + 8;
  endfunction

  // one sample of all four lines per out_clk0 period
  task automatic hold_record(input int from_cycle, input bit again);
    logic [55:0] value;
    wait_cycle(from_cycle);
    for (int k = 0; k < HOLD_SAMPLES; k++) begin
      @(posedge out_clk0);
      value[55:42] = out_data0;
      value[27:14] = out_data1;
      @(negedge out_clk0);
      value[41:28] = out_data0;
      value[13:0]  = out_data1;
      if (again)
        hold_again[k] = value;
      else
        hold_first[k] = value;
    end
  endtask

  task automatic hold_reference();
    hold_boundary = hold_period_start();
    if (hold_boundary < 0)
      fail("capture hold: the run has no burst to repeat");
    hold_record(hold_boundary + HOLD_FROM, 1'b0);
    hold_recorded = 1'b1;
  endtask

  task automatic capture_hold_check();
    int boundary;
    bit seen [0:3];

    wait (hold_recorded);
    seen = '{1'b0, 1'b0, 1'b0, 1'b0};
    for (int k = 0; k < HOLD_SAMPLES; k++)
      for (int line = 0; line < 4; line++)
        if (hold_first[k][55 - 14 * line -: 14] != '0)
          seen[line] = 1'b1;
    for (int line = 0; line < 4; line++)
      if (!seen[line])
        fail($sformatf("capture hold: line %0d streams only zeros in the reference period", line));

    // empty band table from period L+2
    boundary = hold_boundary + SYMBOL_CYCLES;
    ring_fill(ADDR_BAND0, 8, 32'd0);
    ring_fill(ADDR_COMMIT, 1, 32'd0);
    if (cycle > boundary - 64)
      fail($sformatf("capture hold: the band commit ends at cycle %0d, after the boundary of cycle %0d",
                     cycle, boundary));

    // transform of period L+2 in capture mode
    wait_cycle(boundary + HOLD_ENTER);
    @(negedge clk);
    disturb_until = LAST_CYCLE;
    test_mode = 1'b1;
    wait_cycle(boundary + HOLD_LEAVE);
    @(negedge clk);
    test_mode = 1'b0;
    disturb_until = cycle + 64;
    $display("capture hold: test mode from cycle %0d to %0d of the period from cycle %0d",
             HOLD_ENTER, HOLD_LEAVE, boundary);

    ring_read_frame(ADDR_COMMIT, 1);
    if (read_words[0] !== 32'd0)
      fail($sformatf("capture hold: BAND_COMMIT reads %08h in the held period, expected 0", read_words[0]));

    hold_record(boundary + SYMBOL_CYCLES + HOLD_FROM, 1'b1);
    for (int k = 0; k < HOLD_SAMPLES; k++)
      if (hold_again[k] !== hold_first[k])
        fail($sformatf("capture hold: sample %0d after the capture-mode transform is %s, two periods before %s",
                       k, lines_text(hold_again[k]), lines_text(hold_first[k])));
    $display("capture hold: %0d samples repeat those of two periods before", HOLD_SAMPLES);
  endtask

  // ---------------------------------------------------------------- levels across a reset
  // A strobe or a frame that is already high when a reset ends is a level
  // and must not act as an edge. These phases run after the checks of the
  // reset_chip, reset_core and ring runs have passed.
  int out_clk_rises [0:1] = '{0, 0};

  always @(posedge out_clk0) out_clk_rises[0]++;
  always @(posedge out_clk1) out_clk_rises[1]++;

  task automatic strobe_after(input int cycles, input logic level);
    repeat (cycles)
      @(posedge clk);
    event_delay();
    sym_strobe = level;
  endtask

  task automatic control_fill(input logic [31:0] value);
    control_write_started(value);
    ring_fill(ADDR_CONTROL, 1, value);
    control_write_done(value);
  endtask

  // same margin as settle_then
  task automatic control_settle();
    repeat (8)
      @(posedge ring_clk);
    repeat (16)
      @(posedge clk);
  endtask

  task automatic pin_reset(input int cycles);
    disturb_until = LAST_CYCLE;
    chip_reset(cycles);
    disturb_until = cycle + 16;
  endtask

  task automatic status_expect(input string phase, input logic [31:0] mask, input logic [31:0] wanted);
    ring_read_frame(ADDR_STATUS, 1);
    if ((read_words[0] & mask) !== wanted)
      fail($sformatf("%s: STATUS reads %08h, expected %08h in bits %08h", phase, read_words[0], wanted, mask));
    $display("%s: STATUS %08h", phase, read_words[0]);
  endtask

  // strobe rising after rst_n
  task automatic strobe_after_pin_reset();
    $display("reset edge: rst_n low for 64 cycles, sym_strobe rises 8 cycles after the release");
    pin_reset(64);
    strobe_after(8, 1'b1);
    strobe_after(8, 1'b0);
    repeat (200)
      @(posedge clk);
    status_expect("strobe rising after rst_n", STATUS_REALIGN, STATUS_REALIGN);
  endtask

  // strobe rising during rst_n
  task automatic strobe_across_pin_reset();
    $display("reset edge: sym_strobe rises 32 cycles into a 64-cycle rst_n pulse and falls %0d cycles after the release",
             STROBE_HOLD);
    fork
      pin_reset(64);
      strobe_after(32, 1'b1);
    join
    strobe_after(STROBE_HOLD, 1'b0);
    repeat (64)
      @(posedge clk);
    status_expect("strobe held across rst_n", '1, 32'd0);
  endtask

  // The core soft reset keeps STATUS, so STATUS is cleared while the reset
  // is applied.
  task automatic strobe_after_core_reset();
    $display("reset edge: core soft reset, sym_strobe rises 4 cycles after CONTROL = 0 has taken effect");
    control_fill(32'd1);
    control_settle();
    ring_fill(ADDR_STATUS, 1, STATUS_CLEAR);
    control_fill(32'd0);
    control_settle();
    strobe_after(4, 1'b1);
    strobe_after(8, 1'b0);
    repeat (200)
      @(posedge clk);
    status_expect("strobe rising after the core soft reset", STATUS_REALIGN, STATUS_REALIGN);
  endtask

  // strobe rising during the core soft reset
  task automatic strobe_across_core_reset();
    $display("reset edge: sym_strobe rises 50 cycles after CONTROL = 1 and falls %0d cycles after CONTROL = 0",
             STROBE_HOLD);
    control_fill(32'd1);
    strobe_after(50, 1'b1);
    ring_fill(ADDR_STATUS, 1, STATUS_CLEAR);
    control_fill(32'd0);
    control_settle();
    strobe_after(STROBE_HOLD, 1'b0);
    repeat (64)
      @(posedge clk);
    status_expect("strobe held across the core soft reset", '1, 32'd0);
  endtask

  // Decoded from the release, the rest of this frame would be a write of
  // all ones from 0x7FFF upward, over CONTROL and GAIN.
  task automatic frame_across_pin_reset();
    logic [31:0] control;
    logic [31:0] gain;
    int          rises [0:1];

    $display("reset edge: ring_clk at 10 MHz, all-ones write frame to 0x7FFF, rst_n low for 20 cycles after %0d slots, frame held %0d slots after the release",
             FRAME_CUT, FRAME_HOLD);
    @(negedge ring_clk);
    ring_half_ps = RING_SLOW_HALF;
    repeat (2)
      @(negedge ring_clk);

    disturb_until = LAST_CYCLE;
    ring_busy = 1'b1;
    ring_frame_start();
    for (int slot = 0; slot < FRAME_CUT; slot++) begin
      ring_quiet_slot(1'b1, "a frame cut by rst_n");
      @(negedge ring_clk);
    end
    chip_reset(20);
    for (int slot = 0; slot < FRAME_HOLD; slot++) begin
      @(negedge ring_clk);
      ring_quiet_slot(1'b1, "a frame held across rst_n");
    end
    @(negedge ring_clk);
    ring_frame_end();
    ring_busy = 1'b0;

    ring_read_frame(ADDR_CONTROL, 1);
    control = read_words[0];
    ring_read_frame(ADDR_GAIN, 1);
    gain = read_words[0];
    rises = out_clk_rises;
    repeat (100)
      @(posedge clk);
    for (int bus = 0; bus < 2; bus++)
      rises[bus] = out_clk_rises[bus] - rises[bus];
    if (control !== 32'd0 || gain !== GAIN_RESET || rises[0] < 19 || rises[1] < 19)
      fail($sformatf("frame held across rst_n: CONTROL %08h, GAIN %08h, %0d and %0d out_clk0/1 rising edges in 100 cycles; expected 0, %08h and 20",
                     control, gain, rises[0], rises[1], GAIN_RESET));
    $display("frame held across rst_n: CONTROL %08h, GAIN %08h, %0d and %0d out_clk0/1 rising edges in 100 cycles",
             control, gain, rises[0], rises[1]);
    disturb_until = cycle + 16;
    ring_half_ps = int'(params[3]);
    repeat (100)
      @(posedge clk);
  endtask

  // last value the run's ring files write to an address
  task automatic configured_word(input logic [14:0] address, output logic [31:0] value);
    bit found;
    found = 1'b0;
    for (int i = 0; i < ring_count; i++)
      if (ring_mem[i][63:56] == 8'd1 && ring_mem[i][46:32] == address) begin
        value = ring_mem[i][31:0];
        found = 1'b1;
      end
    for (int i = 0; i < mid_count; i++)
      if (mid_mem[i][63:56] == 8'd1 && mid_mem[i][46:32] == address) begin
        value = mid_mem[i][31:0];
        found = 1'b1;
      end
    if (!found)
      fail($sformatf("no ring file of this run writes 0x%04h", address));
  endtask

  // twiddle row across the core soft reset
  // A TWIDDLE read that is never acknowledged also returns 0, so ID is read
  // while the reset is still held. A lost acknowledge turns that read into
  // zeros as well.
  task automatic twiddle_across_core_reset();
    logic [31:0] loaded;
    logic [31:0] during;
    logic [31:0] id_during;
    logic [31:0] after;
    logic [31:0] id_after;
    int          rises [0:1];

    configured_word(ADDR_TWIDDLE_ROW, loaded);

    control_fill(32'd1);
    control_settle();
    ring_read_frame(ADDR_TWIDDLE_ROW, 1);
    during = read_words[0];
    ring_fill(ADDR_TWIDDLE_ROW, 1, ~loaded);
    ring_read_frame(ADDR_ID, 1);
    id_during = read_words[0];
    if (during !== 32'd0 || id_during !== CHIP_ID)
      fail($sformatf("core soft reset: TWIDDLE 0x%04h reads %08h and ID %08h, expected 0 and %08h",
                     ADDR_TWIDDLE_ROW, during, id_during, CHIP_ID));

    control_fill(32'd0);
    control_settle();
    ring_read_frame(ADDR_TWIDDLE_ROW, 1);
    after = read_words[0];
    ring_read_frame(ADDR_ID, 1);
    id_after = read_words[0];
    rises = out_clk_rises;
    repeat (100)
      @(posedge clk);
    for (int bus = 0; bus < 2; bus++)
      rises[bus] = out_clk_rises[bus] - rises[bus];
    if (after !== loaded || id_after !== CHIP_ID || rises[0] < 19 || rises[1] < 19)
      fail($sformatf("after the core soft reset: TWIDDLE 0x%04h %08h, ID %08h, %0d and %0d out_clk0/1 rising edges in 100 cycles; expected %08h, %08h and 20",
                     ADDR_TWIDDLE_ROW, after, id_after, rises[0], rises[1], loaded, CHIP_ID));
    $display("twiddle across the core soft reset: 0x%04h read %08h and ignored a write of %08h, then read %08h with ID %08h, %0d and %0d out_clk0/1 rising edges in 100 cycles",
             ADDR_TWIDDLE_ROW, during, ~loaded, after, id_after, rises[0], rises[1]);
  endtask

  // ---------------------------------------------------------------- watchdog
  initial begin : watchdog
    real limit_ns;
    wait (ring_half_ps > 0 && clk_ps > 0);
    limit_ns = 2.0 * real'(ring_half_ps) / 1000.0 * (real'(ring_count) * 80.0 + 4000.0)
             + real'(period_ps) / 1000.0 * (real'(params[5]) + 60000.0)
             + real'(SHIFT_CYCLES * SHIFT_PERIOD_PS) / 1000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run still going at %0.0f ns (cycle %0d)", limit_ns, cycle));
  end

  // ---------------------------------------------------------------- main
  initial begin : main
    real rate;
    real min_rate;
    real span;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.322;
    period_ps = int'(period_ns * 1000.0);

    // shift power run, without vectors
    if (test_name == "shift_power") begin
      shift_power_run();
      $display("BENCH PASS");
      $finish;
      @(never);
    end

    hold_check = $test$plusargs("capture_hold");
    case_dir = {"tests/cases/", test_name};
    $display("run %s: clk %0d ps, vectors from %s", test_name, period_ps, case_dir);
    load_vectors();
    $display("ring_clk half period %0d ps, run length %0d cycles, %0d link words, %0d events, %0d expect entries",
             ring_half_ps, end_cycle, link_count, event_count, expect_count);

    set_clock(period_ps);

    // reset and configuration
    set_reset(1'b0);
    repeat (16)
      @(posedge clk);
    event_delay();
    set_reset(1'b1);
    functional = 1'b1;
    repeat (8)
      @(posedge clk);
    repeat (4)
      @(posedge ring_clk);
    ring_operations(0, ring_count, 1'b0);
    repeat (4)
      @(posedge ring_clk);
    repeat (16)
      @(posedge clk);
    $display("configuration done: %0d ring operations", ring_count);

    // traffic from cycle 0
    @(posedge clk);
    cycle = -2;
    timeline_on = 1'b1;
    if (hold_check)
      fork
        hold_reference();
      join_none
    out_checks_on = 1'b1;
    wait_cycle(0);
    capture_on = 1'b1;
    $display("cycle 0 at %0.3f ns", $realtime);
    wait_cycle(end_cycle);
    capture_on = 1'b0;
    while (ring_queue_first.size() != 0 || ring_busy)
      @(posedge ring_clk);
    traffic_done = 1'b1;
    $display("traffic done at cycle %0d: %0d output samples, %0d link words sent", cycle, sample_count(), link_index);
    if (link_index < link_count)
      fail($sformatf("link.hex entries from %0d on lie beyond the end of the run", link_index));

    wait (checker_done);
    $display("%0d output samples checked", checked_samples);

    if (params[4] != 32'hFFFFFFFF)
      ring_status_check(params[4]);

    if (hold_check)
      capture_hold_check();

    if (params[6][0]) begin
      if (whole_symbols < 2)
        fail($sformatf("workload checked %0d whole symbols, at least 2 needed for the figure", whole_symbols));
      min_rate = 1.0e12;
      for (int line = 0; line < 4; line++) begin
        span = (last_symbol_time[line] - first_symbol_time[line]) * 1.0e-9;
        rate = real'(whole_symbols - 1) / span;
        $display("line %0d: %0d whole symbols checked, %0.3f symbols per second", line, whole_symbols, rate);
        if (rate < min_rate)
          min_rate = rate;
      end
      $display("FIGURE symbols_per_second %0d", longint'($floor(min_rate)));
      if (min_rate < 4000.0)
        fail($sformatf("workload gives %0.3f symbols per second per line, at least 4000 required", min_rate));
    end

    // levels across a reset
    case (test_name)
      "reset_chip": begin
        strobe_after_pin_reset();
        strobe_across_pin_reset();
      end
      "reset_core": begin
        strobe_after_core_reset();
        strobe_across_core_reset();
        twiddle_across_core_reset();
      end
      "ring":
        frame_across_pin_reset();
      default: ;
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
