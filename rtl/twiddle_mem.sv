// ---------------------------------------------------------------------------
// twiddle_mem.sv  twiddle table with engine and ring ports
// ---------------------------------------------------------------------------

module twiddle_mem (
  input  logic        clk,
  input  logic        rst_n,        // core reset, gates table access
  input  logic        rst_regs_n,   // register-file reset, ring handshake
  input  logic        test_mode,

  input  logic        eng_tw_en,
  input  logic [8:0]  eng_tw_addr,
  output logic [31:0] eng_tw_rdata,

  input  logic        tw_req,
  input  logic        tw_we,
  input  logic [8:0]  tw_addr,
  input  logic [31:0] tw_wdata,
  output logic        tw_ack,
  output logic [31:0] tw_rdata
);

  // ---------------------------------------------------------------------------
  // Ring handshake
  // ---------------------------------------------------------------------------

  // A ring request is served in a cycle without an engine read. It stays
  // blocked until its acknowledge, which comes with the read data two
  // cycles after the access; the requester drops tw_req on tw_ack.
  // The handshake runs on rst_regs_n, the chip reset without the core soft
  // reset, so a request made while the core is in reset is still
  // acknowledged. Such a request leaves the table untouched and reads as
  // zero.
  logic       core_running;
  logic       ring_start;
  logic       ring_go;
  logic       ring_skip;
  logic [1:0] ring_busy;
  logic [1:0] ring_void;

  // The core reset reaches the table's pins through a register, and the
  // handshake is cleared at a clock edge, so a reset never cuts an access
  always_ff @(posedge clk) begin
    core_running <= rst_n;
  end

  assign ring_start = tw_req & ~(|ring_busy);
  assign ring_go    = ring_start & core_running & ~eng_tw_en;
  assign ring_skip  = ring_start & ~core_running;

  always_ff @(posedge clk) begin
    if (!rst_regs_n) begin
      ring_busy <= 2'b00;
      ring_void <= 2'b00;
    end else begin
      ring_busy <= {ring_busy[0], ring_go | ring_skip};
      ring_void <= {ring_void[0], ring_skip};
    end
  end

  assign tw_ack = ring_busy[1];

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------

  logic [31:0] table_rdata;

  sram_512x32 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (eng_tw_en | ring_go),
    .write     (ring_go & tw_we),
    .addr      (eng_tw_en ? eng_tw_addr : tw_addr),
    .wdata     (tw_wdata),
    .wmask     ({32{1'b1}}),
    .rdata     (table_rdata)
  );

  assign eng_tw_rdata = table_rdata;
  assign tw_rdata     = ring_void[1] ? 32'd0 : table_rdata;

endmodule
