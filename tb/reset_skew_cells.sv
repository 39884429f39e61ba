// Reset skew flop models

`timescale 1ns / 1ps

package reset_skew_pkg;

  // Largest reset arrival delay of a flop bit, in ps
  int unsigned skew_spread_ps = 1000;

  // Seed of the arrival delays, which the testbench changes between trials
  int unsigned skew_seed = 1;

  // Bits whose reset net is asserted but has not reached them yet, and bits held in reset
  int skew_pending_bits = 0;
  int skew_held_bits = 0;

  // Start of the latest burst of reset arrivals. Arrivals less than burst_gap_ns apart belong to one burst.
  localparam real burst_gap_ns = 4.0;
  realtime skew_burst_start = -1.0e9;
  realtime skew_last_arrival = -1.0e9;

  // A clock edge up to mix_window_ns after a burst starts lets the SRAM input flops mix old and new inputs
  localparam real mix_window_ns = 4.0;
  int unsigned skew_mix_inputs = 1;

  // SRAM input flops whose input a reset changed before they sampled it
  int unsigned skew_changed_inputs = 0;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int unsigned name_hash(input string name);
    int unsigned hash;
    hash = 32'h811C_9DC5;
    for (int k = 0; k < name.len(); k++)
      hash = (hash ^ int'(name[k])) * 32'h0100_0193;
    return hash;
  endfunction

  // Mix the bit's name hash with the seed (murmur3 finalizer) and scale it to the spread
  function automatic realtime arrival(input int unsigned hash);
    int unsigned x;
    x = hash ^ (skew_seed * 32'h9E37_79B9);
    x ^= x >> 16;
    x *= 32'h85EB_CA6B;
    x ^= x >> 13;
    x *= 32'hC2B2_AE35;
    x ^= x >> 16;
    return (x % (skew_spread_ps + 1)) / 1000.0;
  endfunction

  // Draw 32 old-or-new choices for one word of a flop from its name hash and the seed
  function automatic logic [31:0] choices(input int unsigned hash, input int unsigned word);
    int unsigned x;
    x = (hash + word * 32'h27D4_EB2F) ^ (skew_seed * 32'h1656_67B1);
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    x *= 32'h297A_2D39;
    x ^= x >> 15;
    return x;
  endfunction

endpackage

// One bit of an asynchronously cleared or preset flop
// The reset reaches the bit after its own arrival delay, drawn anew on every edge of the reset net.
// Assertion and release are both delayed, as by a reset buffer tree.
module reset_skew_bit
  import reset_skew_pkg::*;
#(
  parameter bit CLK_POLARITY = 1'b1,
  parameter bit RESET_POLARITY = 1'b0
) (
  input  wire clk,
  input  wire reset,
  input  wire reset_value,
  input  wire d,
  output reg  q
);

  int unsigned hash;
  bit counted;
  bit was_held = 1'b0;
  reg held = 1'bx;
  wire clk_active = (clk == CLK_POLARITY);

  initial hash = name_hash($sformatf("%m"));

  // Leave the reset synchronizers out of the count, because their flops see the reset pin itself
  initial counted = !contains($sformatf("%m"), "reset_sync");

  always @(reset) begin
    if (counted && reset === RESET_POLARITY && held !== 1'b1)
      skew_pending_bits++;
    held <= #(arrival(hash)) (reset === RESET_POLARITY) ? 1'b1 : (reset === !RESET_POLARITY) ? 1'b0 : 1'bx;
  end

  always @(held) begin
    if (held === 1'b1 && !was_held) begin
      if ($realtime - skew_last_arrival > burst_gap_ns)
        skew_burst_start = $realtime;
      skew_last_arrival = $realtime;
      if (counted) begin
        skew_pending_bits--;
        skew_held_bits++;
      end
    end else if (held !== 1'b1 && was_held && counted) begin
      skew_held_bits--;
    end
    was_held = (held === 1'b1);
  end

  always @(posedge clk_active or posedge held)
    if (held === 1'b1) begin
      q <= reset_value;
    end else if (held !== 1'b0) begin
      q <= 1'bx;
    end else begin
      q <= d;
    end

endmodule

// Yosys $adff with a skewed reset
module reset_skew_adff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter ARST_POLARITY = 1'b1,
  parameter [WIDTH-1:0] ARST_VALUE = 0
) (
  input  wire             CLK,
  input  wire             ARST,
  input  wire [WIDTH-1:0] D,
  output wire [WIDTH-1:0] Q
);

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    reset_skew_bit #(
      .CLK_POLARITY(CLK_POLARITY),
      .RESET_POLARITY(ARST_POLARITY)
    ) flop (
      .clk(CLK),
      .reset(ARST),
      .reset_value(ARST_VALUE[i]),
      .d(D[i]),
      .q(Q[i])
    );
  end

endmodule

// Yosys $aldff with a skewed load, for flops whose load value is the reset value
module reset_skew_aldff #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1,
  parameter ALOAD_POLARITY = 1'b1
) (
  input  wire             CLK,
  input  wire             ALOAD,
  input  wire [WIDTH-1:0] AD,
  input  wire [WIDTH-1:0] D,
  output wire [WIDTH-1:0] Q
);

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    reset_skew_bit #(
      .CLK_POLARITY(CLK_POLARITY),
      .RESET_POLARITY(ALOAD_POLARITY)
    ) flop (
      .clk(CLK),
      .reset(ALOAD),
      .reset_value(AD[i]),
      .d(D[i]),
      .q(Q[i])
    );
  end

endmodule

// Yosys $dff without reset that drives an SRAM macro input
// Logic between flops has no delay here, so a reset that clears a flop changes this flop's D at once. At
// the first clock edge after a reset burst starts, each bit takes either its input from before the burst or
// its present input, chosen per bit from the trial's seed.
module reset_skew_dff
  import reset_skew_pkg::*;
#(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1'b1
) (
  input  wire             CLK,
  input  wire [WIDTH-1:0] D,
  output reg  [WIDTH-1:0] Q
);

  int unsigned hash;
  realtime last_edge = 0.0;
  logic [WIDTH-1:0] before_reset;
  logic [WIDTH-1:0] take_old;
  logic [31:0] drawn;
  wire clk_active = (CLK == CLK_POLARITY);

  initial hash = name_hash($sformatf("%m"));

  // Follow D until a reset burst starts in this cycle
  always @(D)
    if (skew_burst_start <= last_edge)
      before_reset = D;

  always @(posedge clk_active) begin
    if (skew_mix_inputs && skew_burst_start > last_edge && $realtime - skew_burst_start <= mix_window_ns
        && before_reset !== D) begin
      for (int word = 0; word * 32 < WIDTH; word++) begin
        drawn = choices(hash, word);
        for (int k = 0; k < 32 && word * 32 + k < WIDTH; k++)
          take_old[word * 32 + k] = drawn[k];
      end
      skew_changed_inputs++;
      Q <= (before_reset & take_old) | (D & ~take_old);
    end else begin
      Q <= D;
    end
    before_reset = D;
    last_edge = $realtime;
  end

endmodule
