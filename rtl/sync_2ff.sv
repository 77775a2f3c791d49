// ---------------------------------------------------------------------------
// sync_2ff.sv  two-flop synchronizer with asynchronous clear
// ---------------------------------------------------------------------------

module sync_2ff #(
  parameter int WIDTH        = 1,
  parameter bit FALLING_EDGE = 1'b0,
  parameter bit RESET_VALUE  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  if (FALLING_EDGE) begin : gen_falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta   <= {WIDTH{RESET_VALUE}};
        stable <= {WIDTH{RESET_VALUE}};
      end else begin
        meta   <= d;
        stable <= meta;
      end
    end
  end else begin : gen_rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta   <= {WIDTH{RESET_VALUE}};
        stable <= {WIDTH{RESET_VALUE}};
      end else begin
        meta   <= d;
        stable <= meta;
      end
    end
  end

  assign q = stable;

endmodule
